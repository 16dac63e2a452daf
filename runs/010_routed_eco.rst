.. ----------------------------------------------------------------------------
.. 010_routed_eco.rst
.. Full sign-off of run 009, and the routed ECO on its database
.. ----------------------------------------------------------------------------

Run 010: full sign-off of run 009, and the routed ECO on its database
=====================================================================

1 Setup
-------

Run 010 starts from the routed database of run 009 (``5_3_fillcell.odb``,
RTL 3e8af3b, tree of run 006) and runs the routed ECO stage of the flow
on it (the sessions of ``make eco``, started one by one on that database). The stage ran through its three repair sessions and
into detailed routing, which stopped with an error in its third pass
(section 4.2), so no finished database, GDS or sign-off run of the ECO
exists.
The ECO scripts are those of b94f34a; sections 3.4 and 4.1 give the
tries that led to them. Every session ran through ORFS with both corners
loaded. The full ``signoff`` run on run 009's finished database, which
run 009's record left unfinished in its timing audit, was given its whole
time first; its verdict is in section 2.

2 Sign-off of run 009
---------------------

``signoff run signoff/davao_scu.toml --record -j 8`` on run 009's finished
database (commit 018495a) ended after 73 minutes with ``SIGNOFF FAIL``:
25 checks passed, ``clocks`` failed, ``slack`` and ``electrical`` failed
with their items in ``signoff/pending``. The timing audit that had not
ended before now passed: ``exceptions`` 3 of 3, ``constrained`` 19 of 19,
``sdc`` 22 of 22, ``goals`` 1 of 1. The one new miss is clock slew.

::

   FAIL  clocks       11 of 13 items passed, 4370 s
           fail slew/func/TT: 244.67 ps (at most 60), u_snoop_slice2.s2_hit$_SDFF_PN0_/CLK; 2 of 13101 pins over
           fail slew/shift/TT: 244.67 ps (at most 60), u_snoop_slice2.s2_hit$_SDFF_PN0_/CLK; 2 of 13101 pins over
   SIGNOFF FAIL davao_scu (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two pins are ``u_snoop_slice2.s2_hit`` (245 ps at TT) and
``u_snoop_slice0.s2_hit_exclusive`` (74.5 ps). The tree builder left
``s2_hit`` of slice 2 on a leaf net whose buffer and 14 other sinks stand
at the west edge, 104 um away; it is also the latest register of the tree
(467.8 ps at SS).

3 Routed ECO
------------

3.1 Sessions
~~~~~~~~~~~~

The stage runs in four OpenROAD sessions, each writing a database.

=======================  ==========================================================  ========
Script                   What it does                                                Time
=======================  ==========================================================  ========
``flow/eco.tcl``         ``scan_en`` tree, ``sclk`` input buffer, shift delay, SPEF  249 s
``flow/eco_func.tcl``    func hold and setup repair, extracted parasitics            711 s
``flow/eco_shift.tcl``   shift hold repair, global-route parasitics                  192 s
``flow/eco_route.tcl``   clock repeaters, func hold repair, detailed route, fill     error
=======================  ==========================================================  ========

The structural changes are made in the database itself, in a session with
no parasitics estimated. Two ways were tried first and failed:

* ``insert_buffer`` estimates the parasitics of the net after each
  insertion, in a Steiner tree of all its loads; on ``scan_en`` (13,101
  loads) the first level of leaves had not ended after 10 minutes.
* Editing the database after ``estimate_parasitics`` leaves the estimator
  in a state that ``repair_timing`` refuses (``EST-0104 inconsistent
  parasitics state``). A small design showed the same, and showed that
  reading SPEF before the repair does not cause it.

Once incremental global routing has started, the estimator finds no
complete routes (``EST-0005``), so the func session reads both parasitic
sources first. On a small design the detailed router kept the wires of
every net that the ECO left alone and routed only the nets with no wire;
on this design it did not (section 4.2).

3.2 scan_en tree and sclk
~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/scan_enable_tree.tcl`` split the 13,101 scan-enable loads by median
cuts into 512 groups of 25 or 26 (at most 40 allowed) and built the tree
upwards with at most four loads per buffer: 512 BUFx4, 128
BUFx6f, 32 BUFx8, 8 BUFx12f, 3 BUFx16f, and one BUFx8 beside the pin, 684
cells in all. ``flow/shift_clock.tcl`` put an SLVT BUFx4 beside the
``sclk`` pin, driving both clock muxes, and a chain of 17 SLVT BUFx2 before
the ``sclk`` input of the ``hclk`` mux. Detailed placement moved the 702
new cells by 0.7 um on average and 15.0 um at most (the two pin buffers,
from the die edge into the core).

The chain length comes from the clock arrivals on run 009's routed tree
with global-route parasitics: ``hclk`` registers at 98 to 110 ps at FF and
159 to 170 ps at SS, ``bclk`` registers at 277 to 381 ps (mean 315) at FF
and 379 to 497 ps (mean 422) at SS. A BUFx2 stage adds 9.7 ps at FF and
17.2 ps at SS (Liberty, one BUFx2 load), so no stage count matches both
corners, since much of the ``bclk`` tree's delay is wire. 17 stages put the
``hclk`` registers 46 ps before the ``bclk`` mean at FF and 34 ps after it
at SS.

3.3 Repair
~~~~~~~~~~

The table gives the slack at each step, as the sessions printed it. The
func session times the routed nets with extracted parasitics and the new
nets with global-route parasitics; the other sessions use global-route
parasitics only, which read about 50 ps less setup slack than the
extraction at SS on run 009.

====================================  ===========  ===========  ==========  ==========
Step                                  Setup SS ps  Setup TNS    Hold SS ps  Hold FF ps
====================================  ===========  ===========  ==========  ==========
func, run 009, global route           -37.7        -0.17 ns     +14.1       -22.7
func, run 009, extracted              -89.7        -10.07 ns    -8.8        -28.5
func, after the structural changes    -88.7        -9.50 ns     -8.9        -28.5
func, after hold and setup repair     +20.0        0            +17.9       -13.1
shift, before repair                  met          0            -60.8       -16.4
shift, after hold repair              met          0            +6.1        +5.1
route session start, global route   +132.2       0            -31.2       -25.7
func, after the last hold repair      +108.5       0            +26.3       +5.0
====================================  ===========  ===========  ==========  ==========

The func hold repair inserted 173 buffers on 986 endpoints, most of them
the write-beat data registers of the core ports; the setup repair resized
591 cells (550 of them to a faster threshold voltage, 41 to a larger
size), inserted 46 buffers and swapped pins on 10 cells, against a target
of 20 ps. The shift repair inserted 47 hold buffers on 46 endpoints.
With the shift delay, the worst shift hold miss before repair was 60.8 ps
at SS, at the scan input of ``u_ahb_regs.shadow_table[26]``, against 159.5
ps at FF without it (run 009).

3.4 Clock repeaters
~~~~~~~~~~~~~~~~~~~

``flow/clock_repeaters.tcl`` put two SLVT BUFx4 on the clock wire of
``u_snoop_slice2.s2_hit`` (104 um) and one on that of
``u_snoop_slice0.s2_hit_exclusive`` (57 um). A first version chose
registers by distance alone (over 70 um): it also took two registers of
slice 0 at 74 um whose clock slew was 47 ps, and the hold repair after it
could not close their scan inputs (-23.3 ps at FF, ``RSZ-0064``). The
registers are therefore named, from the sign-off report. The last global
route of that first try stopped on congestion (``GRT-0116``), and the
session now lets the detailed router take the few overfilled cells.

4 Detailed route
----------------

4.1 First try
~~~~~~~~~~~~~

The first detailed route of the ECO (scripts of 3e09fc5 to ffc8c76) was
stopped after 25 minutes. Its first pass had reached 30% of the die with
2,351,839 violations and 46 GB of memory, where the full route of run 009
had 11,741 at the same point. The func session of those scripts had
extracted parasitics and then written its database. Of 119 nets sampled
every 997th, the wires of 118 differed in length and count between run
009's database and that of the func session, and none between run 009's
and that of the first session, which had not extracted. On the small stock
design of the flow, a detailed route of a database written after an
extraction found 5,698 violations in its first pass, against 4 on the same
database without the extraction. From b94f34a the first session extracts
after it has written its database, and no session writes a database after
an extraction before the route.

4.2 Route
~~~~~~~~~

The second try (b94f34a) started the detailed route at 12 threads. After
the shift session 4,922 nets had no wires and 115,483 kept those of run
009; the repeaters and the last hold repair of the route session took up a
few hundred more. The router did not keep to the changed nets: its first pass
took 38 minutes over the whole die and ended with 32,444 violations (run
009's full route: 40,664 after its first pass, in 65 minutes). The table
gives the passes.

=========  ==========  ==========  ========
Pass       Violations  Time        Peak
=========  ==========  ==========  ========
0          32,444      38 min      44.0 GB
1          2,318       38 min      45.8 GB
2          1,568 (90%) 16 min      44.1 GB
=========  ==========  ==========  ========

At 90% of the third pass the router stopped with an error, 6,555 s after
the session had started, and no database was written:

::

   [ERROR DRT-1231] Pin u_core_port3.snp_addr\[20\]$_SDFFE_PN0P_/D does not have access point

The pin belongs to a register that the ECO did not touch; whether a
neighbouring new or moved cell took its access, or the pass broke it, was
not examined. The machine was given 16 GB of swap for the route, as in
run 009.

On the small stock design the same steps kept the wires of all but 8 of
443 nets, with or without the supply pins of new cells connected first.
Why the router reworks the whole die here is not known. The global routes
of 27 of 114 sampled nets that kept their wires had changed by the time of
the route (none after the first session, which global-routes only its own
new nets), so the incremental global routes of the repair sessions moved
the guides of about a quarter of the routed nets, and a wire outside its
guides may send the router over the net again.

5 Checks on the ECO database
----------------------------

``make scan-sim`` on the database after the shift session (the
``scan_en`` tree in place, before the route) passed 9 of 9: eight chains
shift, and 13,086 of 13,096 scan registers are on chains, the 10 others
synchronizer stages. No other check ran on the ECO database, since it has
no routed, finished form.

6 Not done
----------

* The detailed route of the ECO, and with it fill, GDS, the own checks on
  the finished database and the full ``signoff`` run. The misses of run
  009 therefore stand as its sign-off gave them (section 2).
* The router's stop on a pin without access point (``DRT-1231``, section
  4.2), which a new route must not meet again.
* The cause of the router's full rework on this design (section 4.2). The
  next try is to keep the guides of every net that keeps its wire as they
  were before the ECO, and to see whether the router then leaves those
  nets alone. Building the ``scan_en`` tree and the ``sclk`` buffers before
  the clock tree, as part of placement, would take them out of the ECO,
  leaving it the repairs alone.
* The shift delay stands on the estimate of section 3.2 and on the shift
  session's figures; the ``shift`` hold of the routed ECO has not been
  timed with extracted parasitics.
* The repair figures of section 3.3 for the new nets come from global-route
  parasitics, which read setup about 50 ps better than extraction at SS.
