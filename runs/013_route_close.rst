.. ----------------------------------------------------------------------------
.. 013_route_close.rst
.. Detailed route resumed, closure by threshold swaps, GDS and full sign-off
.. ----------------------------------------------------------------------------

Run 013: detailed route resumed, closure and full sign-off
==========================================================

1 Setup
-------

Run 013 goes on from the database that run 012's detailed route wrote
after its second pass (``5_4_eco_partial.odb``, 11,157 violations; first
ECO, scripts of 505861f, RTL 3e8af3b). The route ran at 12 threads with
both corners loaded, as in the runs before.

2 Resume that changed nothing
-----------------------------

The first resume (``ECO_DRT_RESUME=1`` on the scripts of 7334a22) ran pin
access again (7 minutes) and then its passes over the read wires:

=====  ==========  ==========  ============
Pass   Violations  Time        Wire length
=====  ==========  ==========  ============
0      10,665      28.1 min    1,289,032 um
1      10,665      26.6 min    1,289,032 um
=====  ==========  ==========  ============

The second pass left the count and the wire length exactly as they were:
the router counts the violations of the wires that it reads from a
database but does not take those wires up. The run was stopped in its
third pass.

3 Resume with the violations' nets taken up
-------------------------------------------

From 9879990 the resume reads the partial route's violation report
(``5_4_eco_partial_drc.rpt``, copied when the partial database is
written), and the signal nets that it names lose their wires before the
route starts (``eco_release_report_nets`` in ``flow/eco_util.tcl``):

::

   [INFO FLW-0967] 5712 nets in .../5_4_eco_partial_drc.rpt: 5709 routed nets taken up, 2 supply nets left.

The route then ran as follows (pin access 7.2 minutes before it):

=====  ==========  ==========  ========
Pass   Violations  Time        Peak
=====  ==========  ==========  ========
0      49,663      34.8 min    42.3 GB
1      6,592       31.6 min    44.1 GB
2      4,269       22.9 min    44.1 GB
3      393         19.6 min    44.1 GB
4      173         9.8 min     44.1 GB
5      101         8.5 min     44.1 GB
6      48          6.6 min     44.1 GB
=====  ==========  ==========  ========


4 Passes on guide tiles
-----------------------

Pass 7, the first that the router runs on guide tiles, took 43.4
minutes, nearly all of it on one thread in one worker (a stack sample
showed ``FlexDRWorker::route_queue`` under ``FlexDR::guideTilesFlow``), and
took the violations from 48 to 45. The eighth pass started on the same
flow. Since the remaining passes up to the flow's last (64) could not end
in the session, a debugger breakpoint on the router's pass function
(``FlexDR::searchRepair``) returned from every later pass at its entry, so
that the route ends after pass 8 and the session goes on to write
the routed database, fill and extract. This is an intervention on the
running process and not part of the scripted flow; the scripted route
still runs every pass.

5 Threshold swaps on global routes
----------------------------------

A probe loaded the second ECO's database (run 012, section 5.1) with
global-route parasitics at 2 threads and ran ``repair_timing -setup
-sequence vt_swap`` to a 60 ps margin. In about 14 minutes it swapped 506
cells to a faster threshold (BUFx2 81, OA211x2 54, BUFx6f 50, BUFx5 48,
BUFx3 47, OR4x1 33, OR3x1 29 and others), added, moved and resized none,
and took setup at SS from +18.7 to +42.1 ps; hold at FF stayed at +5.0 ps.
The RVT, LVT and SLVT views of each cell have the same outline and pins in
the kit's LEF and differ only in the implant layers of their obstructions,
so such swaps keep every route. This is the closure stage after routing
(``flow/close_vt.tcl``, ``make close``, 9879990 and 7872754). A second
probe ran its hold swaps (``close_hold_swaps``) on the same database with
a 10 ps hold margin: of 342 paths under it, one cell could go to a slower
threshold within a 25 ps setup margin, since the hold paths of that
database run through RVT cells already. Its first version stopped with a
segmentation fault: a swap freed the path objects that the timing search
had returned. From 7872754 the cells of every path are listed before the
first swap.

6 Routed database
-----------------

After pass 8 the route ended with 45 violations, 3 hours 37.5 minutes
after it started, and the session wrote ``5_4_eco_routed.odb``, placed
141,543 fill cells, passed ``check_placement``, wrote
``5_4_eco_done.odb``, extracted it and timed func:

::

   [INFO DRT-0199]   Number of violations = 45.
   [INFO DRT-0267] cpu time = 22:24:03, elapsed time = 03:37:31, memory = 35855.48 (MB), peak = 44139.82 (MB)
   [INFO DPL-0001] Placed 141543 filler instances.
   [INFO FLW-0980] func  after        slow setup WNS   -84.4 ps, TNS   -4687.9 ps, hold WNS    10.1 ps, TNS       0.0 ps
   [INFO FLW-0980] func  after        fast setup WNS   169.3 ps, TNS       0.0 ps, hold WNS    -6.6 ps, TNS    -134.0 ps

The wire length is 1,289,166 um with 1,518,499 vias. The 45 violations
are 36 of the rect-only rule, all on the two trunk nets
(``clock_trunk33710``, 30, and ``clock_trunk_end33709``, 6; 33 on M5 and 3
on M4), 5 of metal spacing and 4 shorts between signal nets (M2 to M4).
The trunk nets carry the rule of twice the width and spacing on M4 to M7
(``flow/grt_pre.tcl``): at twice the width, their jogs and via landings on
M4 and M5 make shapes that are not rectangles, which the router could not
mend in four passes. The passes on guide tiles spent their time on them.

Setup at SS misses by 84.4 ps with the flow's extraction, against -10.9
ps on global routes for the same database (run 012): the extraction reads
73.5 ps less slack here, where run 009 read 52 ps less.

The clock report on this database (``make clock-report-final`` with
``CLOCK_REPORT_ODB`` naming ``5_4_eco_done.odb``, extracted parasitics at
SS, scripts of 7872754) gives:

::

   datapath   u_clock_gate_datapath.u_cell/CLK    107.9 ps  10979  313.9 ps  344.7 ps  386.4 ps   72.5 ps
   slice0     u_clock_gate_slice0.u_cell/CLK      109.1 ps    102  331.6 ps  337.0 ps  376.3 ps   44.7 ps
   slice1     u_clock_gate_slice1.u_cell/CLK      109.4 ps    102  313.3 ps  329.2 ps  342.3 ps   29.0 ps
   slice2     u_clock_gate_slice2.u_cell/CLK      109.5 ps    102  330.0 ps  336.8 ps  422.3 ps   92.3 ps
   slice3     u_clock_gate_slice3.u_cell/CLK      110.0 ps    102  327.5 ps  335.3 ps  356.4 ps   28.9 ps
   free       (ungated)                                  -   1355  313.8 ps  349.3 ps  360.6 ps   46.8 ps
   PASS gate arrivals within 2.1 ps, limit 20
   FAIL bclk insertion 422.3 ps, limit 350
   FAIL bclk skew 109.0 ps, limit 80
   SLVT 2284 of 116295 cells (2.0%)

The trunk at twice the width brings the clock to the gates at 107.9 to
110.0 ps, against 166.4 to 167.3 ps in run 009. The latest register is
still ``u_snoop_slice2.s2_hit`` (422.3 ps), behind its two clock
repeaters; without it the registers span 313.3 to 386.4 ps (73.1 ps).
The picture of this database is ``runs/routed.png``.

7 Closure by threshold swaps
----------------------------

The closure session (``flow/close_vt.tcl`` on 7872754) read the
extraction, timed func at -84.4 ps at SS with 909 endpoints under the
25 ps margin, and stopped with a segmentation fault at the first swap,
in the global router's callback for changed nets
(``GlobalRouter::addDirtyNet`` under ``dbInst::swapMaster``): the session
had not set the global router up from the database's routes, which the
probe on global routes had done. The session now does so before it reads
the extraction.

Started again with that change, the session's repair reported setup at
-1.4 ps after 313 swaps in its first round, from -84.4 ps. The repair
times the nets of each swapped cell on global-route parasitics, which read
paths faster than the extraction, so that figure is not the extracted
slack, and the session was stopped. From the next commit the session
reads the extraction again after each round of swaps (up to
``CLOSE_ROUNDS`` = 3), so that every net is back on it, and starts the
next round from the slack that it gives; its hold swaps are timed on the
extraction read again too. That session's first round ended
with 332 swaps and one pin swap (``RSZ-0043``: the repair exchanged the
inputs of a cell), which changes the nets on the cell's pins under the
wires and which the swap check did not yet look at. The session was
stopped again before it wrote a database. From the next commit the repair
runs with ``-skip_pin_swap``, and the check compares the nets on every
pin of every cell as well; ``make close-cases`` shows it stopping on a
NAND2 whose two inputs exchanged nets. In the third session the first round swapped 323 cells and sized one
up, and the extraction read again gave:

::

   [INFO RSZ-0051] Resized 324 instances: 1 up, 0 up match, 0 down, 323 VT
   [INFO FLW-0980] func  setup_swaps_1 slow setup WNS    -0.6 ps, TNS      -0.6 ps, hold WNS    10.1 ps, TNS       0.0 ps
   [INFO FLW-0980] func  setup_swaps_1 fast setup WNS   178.7 ps, TNS       0.0 ps, hold WNS    -6.6 ps, TNS    -134.0 ps

The second round sized one more cell up among 64 changes. A cell sized
up no longer fits its wires, and the check would have stopped the session
at its end, so it was stopped then. From the next commit the repair runs
with its last phase and every move but the threshold swap turned off. It
has not been shown that reading the extraction again replaces the
parasitics that the repair estimated for the swapped cells' nets, so the
-0.6 ps above stands until an extraction of the written database or
``signoff`` confirms it. The session was started a fourth time, with
fill, the final report and the GDS after it, and had not ended when this
record was written.

8 Not done
----------

- The closure session with rounds, the finish (fill, final report, GDS)
  and the full ``signoff`` run on its result had not ended, so run 013
  has no sign-off figures, and the pending rows keep run 009's beside
  this run's flow figures.
- The 45 route violations are left: 36 of the rect-only rule on the two
  trunk nets, which a narrower rule on M4 and M5 or a reroute of those
  nets by ECO may remove, 5 of spacing and 4 shorts.
- Own checks on the routed database other than the clock report (layout,
  scan shift, four-state on the final netlist) were not run.
- The route's end after pass 8 came from a debugger on the running
  process (section 4). A scripted limit on the passes, or a reroute of the
  trunk nets, is still to be chosen.
