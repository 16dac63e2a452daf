.. ----------------------------------------------------------------------------
.. 024_one_session.rst
.. make signoff from an empty build folder
.. ----------------------------------------------------------------------------

Run 024: make signoff from an empty build folder
================================================

1 Run
-----

Run 024 is one ``make signoff`` on a fresh clone with an empty build
folder, at the pinned 8 threads. It started on 386b362 and took
9adebf9 (the routed ECO's padding, section 3) before its global-route stage
ended. No other file of a stage changed, so every database of the run
comes from 9adebf9. The trial build of section 4 ran beside it up to
global routing; nothing else ran during the detailed route.

The following table gives each stage with its wall time and the peak
memory of its largest session (``make stage-times``).

==================  =========  ========  =============================================
Stage               Time       Peak      Result
==================  =========  ========  =============================================
synthesis           4.0 min    0.7 GB
floorplan           1.2 min    0.9 GB
placement           14.1 min   2.3 GB    setup -5.9 ps, hold +20.7 ps (ideal clocks)
clock tree          18.4 min   2.3 GB
global route        26.7 min   4.3 GB    overflow cleared after 14 extra iterations,
                                         setup -29.2 ps after the step's repair
routed ECO, repair  31.8 min   4.5 GB    setup +11.6 ps at SS, hold +15.3 ps at FF
                                         (global routes)
detailed route,     153.1 min  40.2 GB   1 violation after pass 10; setup -83.9 ps
fill, extraction                         at SS, hold +10.2 ps at FF (extracted)
closure             13.1 min   11.3 GB   302 threshold swaps, setup +13.8 ps
finish and GDS      7.5 min    4.3 GB    final report, merged GDS
==================  =========  ========  =============================================

The stage times are about half of those of earlier runs at the same
thread count: placement took 36.5 min in run 019 against 14.1 min here,
and the first route pass 78.6 min in run 023 against 36.6 min, on a
database that differs only by the ECO's padding. The difference lies in
the machine and not in the flow.

2 Detailed route
----------------

The route ran every pass that the flow sets (0 to 10) and ended with one
violation. The passes after the fourth ran on guide tiles in a minute or
two each.

=====  ==========  ==========  ========
Pass   Violations  Time        Peak
=====  ==========  ==========  ========
0      58,128      36.6 min    38.2 GB
1      11,008      47.3 min    41.2 GB
2      9,089       38.2 min    41.2 GB
3      301         19.6 min    41.2 GB
4      30          3.2 min     41.2 GB
5      22          1.5 min     41.2 GB
6      15          1.1 min     41.2 GB
7      9           1.0 min     41.2 GB
8      1           0.3 min     41.2 GB
9      1           0.0 min     41.2 GB
10     1           0.0 min     41.2 GB
=====  ==========  ==========  ========

::

   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0267] cpu time = 18:29:52, elapsed time = 02:28:54, memory = 35325.80 (MB), peak = 41155.31 (MB)

   violation type: Metal Spacing
           srcs: net:_038576_ net:VSS
           bbox = (110.5050, 124.2160) - (110.5200, 124.2170) on Layer M3

The wire length is 1,298,830 um with 1,576,125 vias. The remaining
violation is a spacing of 15 nm between signal net ``_038576_`` and a VSS
shape on M3, which the passes on guide tiles did not move. The flow has
no step yet that takes up such a net after the last pass.

3 Padding in the routed ECO
---------------------------

The placer's padding of one site on each side of every cell is a setting
of its session. On the floorplan database a padding of six sites raised
the padding check's count (DPL-0011) from 84 to 92 in the session that set
it, and the same database, written there and read in a new session, gave 84
again, so the setting is not stored. The routed ECO's sessions therefore legalised their
buffers and resized cells without it. On run 024's global-route database,
the ECO's func session of 386b362 left 1,672 cells closer than one site to
a neighbour; with the padding set again in ``eco_begin`` (9adebf9) the
padding check passes on every database of the ECO.

The first route pass did not change with it: 58,128 violations here
against 57,469 in run 023, with the same counts by type and layer (M2
shorts 6,359 against 6,203, M2 end-of-line keep-outs 15,339 against
15,090). Run 023's record lists only four of the six types; its total
includes the cut spacings and the rechecks as here.

4 Padding in global placement
-----------------------------

A second build of the same synthesis and floorplan ran beside run 024 up
to global routing, with the padding of one site given to global placement
too (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``), so that the placer plans for
the width that detailed placement gives each cell. It was judged at global
route and not routed in detail.

==========================================  ==============  ==============
Figure                                      Run 024         Padded in
                                                            global place
==========================================  ==============  ==============
legalised HPWL                              1,013,662 um    1,067,170 um
average displacement in legalisation        0.3 um          0.2 um
setup after placement (ideal clocks)        -5.9 ps         -10.6 ps
extra global-route iterations               14              10
global-route wire length                    1,494,160 um    1,523,689 um
M2 / M3 usage                               57.0 / 53.6%    60.7 / 58.0%
setup after the global-route repair         -29.2 ps        -5.5 ps
global-route step                           26.7 min        23.4 min
==========================================  ==============  ==============

The padded placement spreads the cells further, with 5% more wire before
routing and more of it on M2 and M3, while the global route needs fewer
extra iterations. The flow keeps its placement, since the route of run 024
converged; the trial is kept here for a later floorplan change.

5 Sign-off
----------

The full ``signoff`` run took 33.1 minutes at 8 threads and ended::

   SIGNOFF FAIL davao_scu (not signed off): 22 passed; failed: routing, drc, lvs, slack, record; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The run reached the verdict 5 hours 3 minutes after ``make signoff``
started. The following table gives each check that did not pass, and
what it reported.

===========  ==========================================================
Check        Report
===========  ==========================================================
slack        every setup and hold item passes in both modes at SS, TT
             and FF; the pending rows for func and shift hold (run 014)
             no longer match a failure
lvs, drc     pass, except the pending rows for the four M2 shorts and
             the M5.AUX.3 and M5.W.3 shapes of run 014, which no longer
             match a failure; the deck ran on 80 of 400 windows
routing      one M3 metal spacing between ``_038576_`` and VSS; the
             pending row for shorts no longer matches a failure
electrical   114 pins over 320 ps at SS on 24 nets (worst ``_140831_/A``
             at 459.1 ps, 38 pins at TT, 39 at FF), and ``_145326_/Y``
             (AOI21x1) at 25.37 fF against 23.04 fF
record       cell area and hold slack differ from run 014's figures in
             ``runs/signoff.csv``
===========  ==========================================================

The following figures come from the same run.

===================================  ==================================
Figure                               Run 024
===================================  ==================================
setup, func at SS                    +13.8 ps
hold, func at SS / TT / FF           +34.7 / +20.5 / +10.2 ps
setup, shift at SS                   +4.363 ns
hold, shift at SS / TT / FF          +20.9 / +15.5 / +10.2 ps
clock slew (worst)                   41.1 ps
static IR drop                       0.72% (5.06 mV)
power (workload)                     89.7 mW
gate-level simulation                24 of 24
mutants caught                       27 of 30, 19 of 20 control
===================================  ==================================

The slew misses lie on nets of 30 to 74 um between their pins. The worst,
``net42200``, is driven by a BUFx16f and reaches 10 loads. Of the others,
seven are driven by scan flip-flops (SDFHx1, output QN), five by repair
buffers of two to six drive and eleven by single-drive gates. The repairs before the route (specification,
section 8.8) estimated all of them under the limit on global routes.

Since the run, the stale pending rows are removed, the rows of the
remaining misses carry run 024's figures, and ``runs/signoff.csv`` holds
its figures. A check of routing, electrical, slack and record on the same
database with the new rows is given in section 7.

6 Own checks
------------

The own checks ran on the final database in the same ``make signoff``,
which ended after 5 hours 14 minutes with 11 checks passed and 2 failed
(the ``signoff`` verdict and the clock tree).

=====================  ======  =============================================
Check                  Result  Figure
=====================  ======  =============================================
floorplan              pass    50 of 50
layout                 pass    16 of 16; SLVT 3,357 of 121,337 cells (2.77%)
clock tree             fail    insertion 374.1 ps (limit 350), skew 65.8 ps
                               (limit 80), gate arrivals 111.9 to 113.3 ps
                               (spread 1.5 ps, limit 20)
scan shift             pass    9 of 9
four-state, RTL        pass    6 of 6
four-state, netlist    pass    6 of 6
bad inputs             pass    floorplan, layout, closure, scan and
                               four-state checks each seen failing
=====================  ======  =============================================

The following table gives the clock tree by region at SS on the
extraction.

=========  =========  =======  =========  =========  =========  =========
Region     Gate       Sinks    Earliest   Mean       Latest     Spread
=========  =========  =======  =========  =========  =========  =========
datapath   111.9 ps   10,979   315.3 ps   333.5 ps   359.6 ps   44.3 ps
slice 0    112.9 ps   102      323.5 ps   329.0 ps   354.1 ps   30.6 ps
slice 1    113.1 ps   102      317.1 ps   321.4 ps   333.8 ps   16.7 ps
slice 2    113.3 ps   102      320.9 ps   341.7 ps   374.1 ps   53.2 ps
slice 3    113.3 ps   102      308.3 ps   316.6 ps   331.6 ps   23.3 ps
free       n/a        1,355    311.0 ps   325.9 ps   338.7 ps   27.6 ps
=========  =========  =======  =========  =========  =========  =========

The latest sink is the read clock of a slice 2 tag macro. Its path runs
through the five pad buffers that bring the slice 2 root to the datapath
mean (122.5 ps from the gate's output), the slice's root buffer on a 121.8 um net
(48.1 ps of wire) and the macro's clock buffer (37.6 ps). Without the
macros the latest sink is a datapath register at 359.6 ps, still over the
limit.

7 Pending rows checked again
----------------------------

With the new pending rows, ``signoff run --only electrical,routing,slack,record``
ran on run 024's database (``-D results`` naming its folder). The slack
check passed 42 of 42 items, the record check 5 of 5, and the electrical
and routing checks stood open, with every miss under its row::

   SIGNOFF PARTIAL davao_scu (not signed off): 2 passed; open: routing, electrical; not run: ...

The drc and lvs checks were not run again. In the full run they failed
only on the rows now removed.

8 Not checked
-------------

- Per-gate enable slacks were not listed. No exception covers an enable
  path, and ``slack`` passes in both modes at SS, TT and FF, but the slack
  at each of the five gates was not reported from this run.
- The hand-off views (``make views``) were not built from this run.
- The one remaining router violation has no scripted fix in the flow.
- The trial of section 4 was not routed in detail.
