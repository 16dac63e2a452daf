.. ----------------------------------------------------------------------------
.. 012_from_synthesis.rst
.. Flow from synthesis to the ECO's route, with the ECO on global routes
.. ----------------------------------------------------------------------------

Run 012: from synthesis to the routed ECO, the ECO on global routes
===================================================================

1 Setup
-------

Every database of the runs before was lost with the machine (run 011,
section 4), so run 012 starts from synthesis in an empty build folder. The
RTL is the frozen RTL of 3e8af3b. The stages ran through ``make grt`` at
12 threads.

Two changes to the flow come from the run records:

- The routed ECO starts from the global-route database
  (``ECO_FROM = grt``) and not from the stock detailed route. The stock
  route took 4 hours and 4 minutes (run 009), and the ECO's route after it
  worked over the whole die once more (runs 010 and 011), so the ECO's
  route is now the design's only detailed route. No net has wires when
  the ECO starts, so its first session extracts nothing, and the func
  session repairs on global-route parasitics alone.
- The two trunk nets get a non-default rule of twice the width and spacing
  (``flow/grt_pre.tcl``), since the routed trunk of run 009 reached the
  gates 62 ps later than its estimate (``doc/trunk_plan.rst``, section 3).

2 Synthesis to the tree
-----------------------

Synthesis, floorplan and placement gave the placement of runs 004 and 006
again: 108,867 cells, setup WNS -6.86 ps at SS with placement parasitics,
in about 50 minutes. The tree step (33 minutes) gave the tree of run 007 again;
``make clock-report`` on it reads the following (placement parasitics, SS).

::

   PASS gate arrivals within 0.6 ps, limit 20
   FAIL bclk insertion 357.1 ps, limit 350
   PASS bclk skew 65.1 ps, limit 80
   Setup WNS 0.9 ps, TNS 0.0 ps, hold WNS 25.1 ps (placement parasitics)
   SLVT 1359 of 113592 cells (1.2%)

3 Global route with clock nets on M5 to M7
------------------------------------------

The first global route held every clock net to M5 to M7, as run 008 had
proposed, besides the trunk rule. It did not clear its overflow: after 5
extra iterations 2,921 global-route cells were overfilled, after 20 and 25
still 2,553 (the reports of iterations 20 and 25 are the same), 99% of
them horizontal and 88% between x = 80 and 120 um, around the gate
cluster where the upper tree levels leave it. On M5 to M7, M6 is the only
horizontal clock layer, and the router derates its resources by 32% for
the grid's straps and the blockages. The route
was stopped in its 26th extra iteration, and the clock nets keep the
platform's M4 to M7.

4 Global route
--------------

The second global route, with the platform's clock layers and the trunk
rule, cleared its overflow in 21 extra iterations and 45 minutes, after
7 minutes of pin access. The whole step, repair included, took 83
minutes.

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              854057        479479           56.14%             0 /  0 /  0
   M3             1153774        629897           54.59%             0 /  0 /  0
   M4              889694        421026           47.32%             0 /  0 /  0
   M5              902771        352242           39.02%             0 /  0 /  0
   M6              631547        253638           40.16%             0 /  0 /  0
   M7              439514         61583           14.01%             0 /  0 /  0

With global-route parasitics, setup at SS fell to -360.2 ps on 1,434
endpoints, and hold at FF to -92.1 ps on 667. The repair at both corners
took setup to +0.18 ps (47 buffers inserted, 30 removed, 588 cells
resized, of which 545 to a faster Vt) and hold to +5.0 ps (1,011 hold
buffers; the worst endpoint stayed on scan inputs of
``u_core_port1.enter_addr`` for 770 iterations, as in run 006). After the step's last incremental route,
func setup at SS reads -30.6 ps on the written database.

``make clock-report-final CLOCK_EXTRACT=grt`` on the database
(global-route parasitics, SS) reads:

::

   PASS gate arrivals within 0.3 ps, limit 20
   FAIL bclk insertion 430.8 ps, limit 350
   FAIL bclk skew 125.8 ps, limit 80
   Setup WNS -30.6 ps, TNS -157.8 ps, hold WNS 23.3 ps (global-route parasitics)
   SLVT 1901 of 114898 cells (1.7%)

The gates see the clock at 99.6 to 99.9 ps, against 121.1 ps on run 007's
tree with the same layers and no trunk rule (run 008): the rule takes
21 ps off the trunk at global route. The datapath registers see it at
314.6 to 388.6 ps. The latest registers are those of the free branch,
``u_core_port1.busy`` and ``enter_addr`` at 430.8 ps. Their leaf buffers
hang on one net of the free tree (``clknet_3_3_0_clock_free33708``) with
eight other leaf buffers and a dummy load over 94 by 57 um and 70 fF, and
see 170 to 347 ps of slew at their inputs. The tree step's split had
passed that net over, since it splits only nets whose loads are all tree
buffers.

5 Routed ECO
------------

The ECO's sessions ran from the global-route database at 12 threads, with
both corners loaded, in 13 minutes in all. The func session was started
three times: first without the split and with a setup margin of 50 ps,
which had reached +13.0 ps after 1,200 iterations and 20 minutes when it
was stopped; then with the split as the tree step makes it, which passed
over nets with dummy loads (section 4) and was stopped after the split.
The table gives the sessions of the run that went on.

==============  ==========================================================
Session         Result
==============  ==========================================================
structure       684 ``scan_en`` buffers, the ``sclk`` input buffer and 17
                shift delay stages; 702 cells placed
func            33 group buffers on 155 tree nets; setup at SS -30.6 to
                +30.0 ps (26 buffers, 377 cells resized, 341 of them to a
                faster Vt), hold at FF +5.0 ps before the setup repair and
                +0.9 ps after it (69 hold buffers)
shift           hold -115.0 / -57.1 ps (SS / FF) to +14.7 / +5.0 ps, 243
                hold buffers
route           3 clock repeaters (``u_snoop_slice2.s2_hit``, 104.0 um from
                its driver, and ``u_snoop_slice0.s2_hit_exclusive``,
                56.9 um); func hold -36.5 / -31.3 ps to +20.5 / +5.0 ps,
                7 hold buffers
==============  ==========================================================

Every net of the databases of all four sessions has global routes (a
count on each database). Before its hold repair, the route session read
func setup at SS as +162.2 ps and hold at -36.5 ps, where the func session
had ended at +30.0 and +23.3 ps; on the route session's database,
``make clock-report-final CLOCK_EXTRACT=grt``, which loads the SS corner
alone, reads setup at -10.9 ps (TNS -156.1 ps). The repair sessions load
both corners, and such a session can mix the corners' clock latencies;
which of the figures stands is left to the timing of the routed database.

The clock report on the route session's database (global-route
parasitics, SS) reads:

::

   Region     Gate clock pin                          gate  sinks  earliest      mean    latest
   datapath   u_clock_gate_datapath.u_cell/CLK     99.6 ps  10979  314.6 ps  343.6 ps  382.4 ps
   slice0     u_clock_gate_slice0.u_cell/CLK       99.7 ps    102  331.3 ps  336.7 ps  372.0 ps
   slice1     u_clock_gate_slice1.u_cell/CLK       99.8 ps    102  308.3 ps  322.4 ps  335.4 ps
   slice2     u_clock_gate_slice2.u_cell/CLK       99.9 ps    102  328.3 ps  335.2 ps  413.0 ps
   slice3     u_clock_gate_slice3.u_cell/CLK       99.9 ps    102  315.4 ps  323.6 ps  346.2 ps
   free       (ungated)                                  -   1355  310.2 ps  342.1 ps  353.7 ps
   PASS gate arrivals within 0.3 ps, limit 20
   FAIL bclk insertion 413.0 ps, limit 350
   FAIL bclk skew 104.7 ps, limit 80
   SLVT 2284 of 116295 cells (2.0%)

The split took the free branch's latest register from 430.8 to 353.7 ps.
The latest register is now ``u_snoop_slice2.s2_hit`` at 413.0 ps, behind
the two repeaters that carry its clock over 104 um. Without it the
registers span 308.3 to 382.4 ps, 74.1 ps: the register is placed far
from the other sinks of its region, and a clock from a nearer leaf of the
same region, in place of the repeaters, would take it back into the
spread.

Loaded afresh, the route session's database times its worst setup path
from ``u_snoop_slice2.s2_hit``, whose clock the repeaters delay, and the
shift session's database, loaded the same way, reads +18.7 ps. The
repeaters were made in the route session by direct edits after its
constraints had been read, and that session timed the design wrongly from
then on. From 400205e they are made in the first session, with the other
direct edits, and the route session only repairs hold.

5.1 Second ECO
~~~~~~~~~~~~~~

The four sessions ran again on the scripts of 400205e, at 2 threads, in a
folder of their own, from the same global-route database, in 15 minutes.
The func and shift sessions gave the figures of the table above. The
route session then read setup +18.7 ps and hold +23.3 / +1.6 ps (SS / FF),
the figures of the shift session's database, and 5 hold buffers took FF
hold to +5.0 ps. The clock report on its database gives the arrivals of
the first ECO to the tenth of a picosecond, with setup at +18.7 ps and
2,326 SLVT cells of 115,981 (2.0%).

6 Detailed route
----------------

The detailed route of the first ECO's database started at 12 threads with
``ECO_DRT_PASSES=1`` on the scripts of 505861f. Pin access took 7.6
minutes, and the first pass 47.5 minutes with a peak of 38.8 GB; it ended
with 55,860 violations (run 009, from the stock global route: 55,413 in 65
minutes). The router then went on into a second pass, since it counts
passes from 0 and ran the one numbered 1 as well; from 1ef923a the
setting gives the number of passes. The second pass ended with 11,157
violations in 57.2 minutes, with a peak of 43.7 GB (run 009: 10,494 in 75
minutes). The session then wrote ``5_4_eco_partial.odb`` and ended, 1 hour
and 55 minutes after it started:

::

   [INFO DRT-0199]   Number of violations = 11157.
   [INFO DRT-0267] cpu time = 18:21:06, elapsed time = 01:44:46, memory = 39020.83 (MB), peak = 43746.54 (MB)
   [INFO FLW-0987] Detailed route done in 1 tries.
   [INFO FLW-0995] Route stopped after 1 passes; ECO_DRT_RESUME=1 goes on from 5_4_eco_partial.odb.

The message counts the setting, not the passes run.

7 Not done
----------

- The detailed route stopped after two passes with 11,157 violations, as
  set, so run 012 has no finished routed database,
  fill, GDS, extraction, ``signoff`` run or own checks on a routed design.
  The figures of run 009 stand in the README until one is judged.
- The partial database of the first ECO carries the repeaters' timing
  error (setup -10.9 ps at SS on global routes). The second ECO's
  databases (setup +18.7 ps) were kept outside the build folder and not
  routed.
- A repair after the detailed route, with extracted parasitics, is still
  to be run: global-route parasitics read 52 ps more setup slack than the
  extraction on run 009.
- The register ``u_snoop_slice2.s2_hit`` sets insertion and skew through
  its repeaters; hanging it on a nearer leaf of its region has not been
  tried.
