.. ----------------------------------------------------------------------------
.. 029_datapath_tree_routed.rst
.. Four-way datapath tree routed, extracted and signed off
.. ----------------------------------------------------------------------------

Run 029: four-way datapath tree to GDS
======================================

1 Setup
-------

Run 029 is ``make signoff`` at 8 threads on 6c15926, with the four-way
datapath tree of run 027 (256 leaf buffers of about 54 registers). Its build
folder held run 028's databases, made by ``make grt`` from an empty folder
on 1545c01, and every stage input up to the global route was unchanged by
content, so the run started at the routed ECO. It went through the detailed
route, the closure and GDS, then the full ``signoff`` run and the own
checks.

2 Routed ECO and detailed route
-------------------------------

The routed ECO ended with +19.8 ps of setup at SS and +16.0 ps of hold at
FF on global routes, no pin over the slew limit and 938 cells added, moved
or resized. The detailed route ended with no violation after pass 4::

   [INFO FLW-0980] func  hold_again   slow setup WNS    19.8 ps, TNS       0.0 ps, hold WNS    41.3 ps, TNS       0.0 ps
   [INFO FLW-0980] func  hold_again   fast setup WNS   247.5 ps, TNS       0.0 ps, hold WNS    16.0 ps, TNS       0.0 ps
   [INFO FLW-0935] Route 0: 0 violations left.

The following table gives the passes of the detailed route.

=====  ==========  ==========
Pass   Violations  Time
=====  ==========  ==========
0      47,227      37.9 min
1      10,139      47.7 min
2      8,645       37.7 min
3      251         21.2 min
4      0           2.7 min
=====  ==========  ==========

The route took 2 h 27 min with a peak of 46.3 GB (the router's figure),
and left 1,404,868 um of wire and 1,772,450 vias (run 026: 1,423,696 um and
1,805,257).

3 Extraction and closure
------------------------

Extraction read setup at -53.1 ps at SS and hold at -10.4 ps at FF in
``func``. The threshold swaps took setup to +5.1 ps with 254 swaps, but the
hold swaps found no cell to make slower, because every cell on the failing
paths is a register::

   [INFO FLW-0980] func  extracted    fast setup WNS   238.8 ps, TNS       0.0 ps, hold WNS   -10.4 ps, TNS     -18.1 ps
   [INFO FLW-0977] Hold round 1: 7 paths under the margin, 0 cells one threshold slower.
   [INFO FLW-0980] func  slew_swaps   slow setup WNS     5.1 ps, TNS       0.0 ps, hold WNS    21.7 ps, TNS       0.0 ps

4 Clock tree on the closed database
-----------------------------------

``make clock-report-final`` on the closed database, extracted parasitics at
SS, gave the following figures.

=========  =========  =======  =========  =========  =========
Region     Gate       Sinks    Mean       Latest     Spread
=========  =========  =======  =========  =========  =========
datapath   100.8 ps   13,806   303.8 ps   331.3 ps   47.6 ps
slice 0    101.5 ps   106      275.3 ps   303.5 ps   41.0 ps
slice 1    101.7 ps   105      277.7 ps   286.8 ps   22.8 ps
slice 2    101.9 ps   105      285.2 ps   302.4 ps   30.2 ps
slice 3    102.0 ps   105      281.7 ps   288.3 ps   24.5 ps
free       n/a        1,355    294.5 ps   303.5 ps   40.1 ps
=========  =========  =======  =========  =========  =========

Insertion is 331.3 ps against 350 and skew 68.7 ps against 80, with the
five gate arrivals within 1.1 ps (run 026: 375.9 ps and 79.6 ps). The
latest sink's leaf net is 18.7 um long but adds 23.6 ps of wire delay::

   clkbuf_dp_137137   BUFx16f   23.6 ps    1.5 ps wire   fo 4     19.9 um   282.8 ps
   clkbuf_dp_037134   BUFx16f   24.9 ps   23.6 ps wire   fo 54    18.7 um   331.3 ps

5 Cause of the hold misses
--------------------------

Every failing hold path runs from a register's QN straight to the SI pin of
the next register in its scan chain, and both registers sit below the same
leaf buffer or two leaves of one parent. The worst path at FF in ``func``::

   clkbuf_dp_037109/Y (BUFx16f)   launch leaf                      185.3
   u_core_port2.queue_data[736]/CLK           slew 19.6   wire 1.9 187.2
   u_core_port2.rdata_data[235]/SI                                  224.8
   clkbuf_dp_037110/Y (BUFx16f)   capture leaf                     212.5
   u_core_port2.rdata_data[235]/CLK           slew 86.2  wire 28.2 240.7
   slack (VIOLATED)                                                 -10.4

The capture register lies 7 um from its leaf buffer, yet the extraction
gives 1.8 kohm between them. The leaf net ``net37108`` holds 54 registers
in a patch of about 15 x 10 um, and its route reaches them one after
another, so the resistance to a register grows along the net from 78 ohm
to 1,793 ohm. Registers of one leaf then differ by up to 27 ps at FF, and
clock pin slews reach 109 ps at SS on this report, against 34 ps at most
of the registers. The tree step had shown the same leaf nets with up to
40.5 ps of wire delay on global routes (run 027 record), which was read
then as a matter of insertion only.

6 Sign-off
----------

``make signoff`` ran the full ``signoff`` run on the closed database at 8
threads in 58 minutes. It ended::

   SIGNOFF FAIL davao_scu (not signed off): 24 passed; failed: slack, clocks, record; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The following table gives each check that did not pass.

==========  ===============================================================
Check       Report
==========  ===============================================================
slack       setup in ``func`` at SS -1.8 ps (``core2_rdata_ready`` to
            ``u_core_port2.rdata_data[56]``, 2 endpoints); hold -10.4 ps at
            FF in ``func`` (6 endpoints) and ``shift`` (7), -2.0 ps at TT
            in ``shift`` (1), all from QN to SI or D of a neighbouring
            register
clocks      clock pin slew 105.2 ps against 60 at TT in both modes
            (``u_core_port0.slot_addr[54]``), 365 of 15,943 pins over
record      power 101.7 mW against 109.4 recorded (2.19 mW allowed)
rtl         open on the ``tool:`` rows, with the same counts as run 026;
            ``--only rtl`` on run 026's database with ``signoff`` 1.6d
            gave the same items again (445 s)
==========  ===============================================================

Every other check passed, among them ``electrical``, ``drc``, ``lvs``,
``routing``, ``ir`` and ``goals`` (the die of 43,945 um2 against 43,950).
The figures of the run: cell area 18,632 um2, wire 1,404,868 um, power
101.7 mW at TT. ``lock`` is not applicable in the run's clone; ``signoff
lock`` in the workspace gave ``LOCK PASS``.

The own checks gave floorplan, layout, clock tree (insertion 331.3 ps),
four-state RTL and four-state netlist passing. The scan shift simulation
failed on chain 0, which it reports as forking after 1,939 registers into
``u_ahb_regs.u_sync_commit_accept.stage`` and
``u_perf_counters.snapshot_counters[250]``, with 52 scan registers on no
chain. Run 026 passed the same check 9 of 9 with the same stitching, so
the difference enters after placement. Its cause was not found in this
run. ``make cosim`` passed 40 of 40 runs, and every bad-input case failed
as it should. ``make signoff`` ended with 13 own checks passed and 2
failed (``signoff``, ``scan_shift``).

7 Outcome
---------

The flow goes back to run 026's datapath tree (d1a7cd5), whose stage
inputs equal run 026's by content, so ``make signoff`` rebuilds run 026's
closed database. The four-way tree stays in the history (799a24a). Its next
form needs leaf groups small enough that a leaf net does not chain its
registers, for example a further two-way stage to 512 leaves of about 27
registers, judged on the global routes' leaf wire delay before any route.

Not done in this run: a hold ECO on the routed database, such as a delay
cell in front of each failing SI pin. The hold misses, the setup miss and
the clock pin slews all come from the leaf nets, so the tree is changed
instead.
