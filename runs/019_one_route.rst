.. ----------------------------------------------------------------------------
.. 019_one_route.rst
.. Causes of the route's length, and a flow with one route
.. ----------------------------------------------------------------------------

Run 019: causes of the route's length, and one route per run
============================================================

1 Setup
-------

The chain of runs 012 to 016 routed the design three times (the routed
ECO, the hold ECO and the routing fix), each for 2 to 4 hours after about
3 hours of earlier stages, so no run from synthesis reached a GDS in one
working session. Before the flow was cut to one route, two questions were
taken to the reports of run 018 (RTL 3e8af3b): why global routing needs 26
extra iterations, and why the first pass of the detailed route leaves some
55,000 violations.

2 Global-route overflow
-----------------------

The congestion report of run 018's global route after its fifth extra
iteration (``congestion-5.rpt``) lists 462 overflowed cells, 451 of them
horizontal. By x they lie almost all in one column:

==============  =====  ===========================================
x (um)          Cells  What stands there
==============  =====  ===========================================
80 to 90        27     inner tag macros of slices 0 and 2 (81 to 89)
106 to 116      410    inner tag macros of slices 1 and 3 (107 to 116)
168 to 178      20     outer tag macros of slices 1 and 3
192 to 198      5      line-buffer macros
==============  =====  ===========================================

247 of the cells have a capacity of 6 tracks, against 22 to 25 elsewhere:
the macros block M1 to M4, so over them M6 alone carries horizontal wires.
The others lie in the 12 um band between the north and south macros and
beside it. An OpenDB query of the 1,132 nets through the column (x = 104 to
118 um) found 866 that cross it, with a median span of 33 um; where their
drivers keep a unit name it is most often ``u_line_buffer`` (73 nets, the
entry addresses and their compares), and 12 are clock nets. The line-buffer
compare logic and the broadcast wires sit around the die centre, and the
inner macros of slices 1 and 3 stand across them.

3 First pass of the detailed route
----------------------------------

The routed ECO's route ran one pass (``ECO_DRT_PASSES=1``, scripts of
f7043c4) on run 018's pre-route database at 8 threads: pin access 9.8
minutes, the pass 88 minutes, peak memory 37.5 GB.

::

   [INFO DRT-0199]   Number of violations = 59088.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    800      0    726      0    200      0     13      0
   EOL                  0      0   3119      0   1008      0    824      0     78      0     14      0      4
   Metal Spacing       73      0   1422      0   3110      0   1691      0    416      0     92      0     11
   Recheck             34      0   6377      0   4259      0   1565      0    559      0    122      0      5
   Rect Only            0      0      0      0      0      0      0      0      0      0     53      0      9
   Short                1      1   6242    226   1665     37   1424     97    537     35    383      0      8
   eolKeepOut           0      0  15360      0   3284      0   2734      0    394      0     60      0     12
   [INFO DRT-0267] cpu time = 10:50:27, elapsed time = 01:28:01, memory = 36234.89 (MB), peak = 37545.47 (MB)

M2 holds 55% of the violations (end-of-line keep-outs, shorts and
end-of-line spacing where cell pins are reached), M3 23% and M4 14%. The
report's violations by place (capped by the router at 10,000 of each kind,
44,063 in all) follow the cell density over the whole core: 41,634 lie
among standard cells, 1,434 over macros and 995 in macro halos. The
densest 10 um squares are at x = 110 um (4,553 in that column), in the
centre band (y = 70 to 80 um, 4,402) and in the core-port logic along the
north and south edges. The kept M7 tracks add 40 violations on M7, the
clock nets' rules under 1,000 on M4 and M5, and the upper tree nets at
twice the width 62 rect-only shapes on M6 and M7, the kind that the router
never mended on the trunk's M4 and M5 in run 013, where its passes on
guide tiles ran on one thread for 40 minutes each over them.

4 Fixes
-------

The following changes answer these causes and make the flow route once
(commits e625cf3, 264f76d, 74a7cd0):

- Detailed placement keeps one free site on each side of every cell
  (``CELL_PADDING_SITES``), so that neighbours do not reach their M1 pins
  over the same M2 tracks. The clock cells fixed at the floorplan stand two
  sites apart.
- The centre band is 18 um tall instead of 12 (``band_half`` in
  ``flow/macro_place.tcl``), which adds M2 and M4 tracks across the tag
  macro columns where the compare logic crosses them.
- The upper tree nets keep twice the spacing at single width; only the two
  trunk nets are wide.
- Hold in both modes, slew, capacitance and wire length are repaired in the
  routed ECO before its route, on global-route parasitics, with margins
  derived in the specification (section 8.8); the hold ECO and the routing
  fix, with their routes, are gone. The route ends after pass 10.
- The Makefile pins 8 threads for every flow session and the sign-off run,
  since a run repeats exactly only at one count and pass 0 peaked at
  37.5 GB at 8 threads against 44 GB at 12 in run 013. Each stage reruns only
  when the content of its inputs changes, and every session's time and peak
  memory go to ``build/flow/stage_times.txt`` (``make stage-times``).
- ``flow/grt_post.tcl`` writes the global-route congestion map, all layers
  and each layer, inside the global-route step.

5 Run from synthesis
--------------------

Run 019 started from an empty build folder at the pinned 8 threads, on the
frozen RTL and the scripts of e625cf3 to f30530e. Its first two placements
stopped at detailed placement on the padding check (DPL-0033): the floorplan
step does not see the placement's padding variable, so the fixed clock
cells still abutted (answered by 264f76d), and then the slice 3 gate,
pushed past a tap, abutted the tap (answered by a padding check on the
floorplan before the third placement). During the global route a report
target rebuilt synthesis and the floorplan under the running flow and was
stopped in global placement (f30530e keeps reports off the stages); the
rebuilt databases come from the same inputs and were not used again.

The following table gives each stage of the run that went through, with
its time and the peak memory of its largest session
(``build/flow/stage_times.txt``).

==================  =========  ========  =====================================
Stage               Time       Peak      Result
==================  =========  ========  =====================================
synthesis           9.5 min    0.7 GB
floorplan           2.6 min    0.9 GB    ``make floorplan-check`` 50 of 50
global placement    22.3 min   1.8 GB
repair, detailed    14.2 min   2.5 GB    108,867 cells, design area 20,164 um2
placement, checks                        (54%), setup -11.25 ps, hold +20.59 ps
clock tree          37.4 min   2.4 GB    113,724 cells
==================  =========  ========  =====================================

On the tree database with placement parasitics (``make clock-report``) the
gates see the clock at 104.3 to 105.0 ps, insertion is 358.5 ps at
``u_axi_manager.edge_data[216]`` and skew 70.4 ps, against 357.1 and
65.1 ps in run 017. Setup reads -4.0 ps and hold +18.7 ps.

The global route cleared its overflow after 15 extra iterations, in 33.5
minutes, where run 018 needed 26 and 56 minutes (pin access took 14 minutes
before it in both). After five extra iterations 293 cells were over
capacity (run 018: 462), still 78% of them at x = 100 to 120 um, so the
macro column remains the limit. Demand rose by 2.8%, since the padding
spreads the cells.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              853971        503256           58.93%             0 /  0 /  0
   M3             1154404        656739           56.89%             0 /  0 /  0
   M4              889935        439665           49.40%             0 /  0 /  0
   M5              903294        366687           40.59%             0 /  0 /  0
   M6              631547        257368           40.75%             0 /  0 /  0
   M7              439514         52413           11.93%             0 /  0 /  0

The step's timing repair after it started from -223.1 ps of setup (run
018: -308.9 ps) and was still running, on one thread, when this record was
written.

6 Global route, routed ECO and the first pass
---------------------------------------------

The global-route step took 84.7 min (route 33.9 min, setup repair from
-223.1 ps 37.2 min, 493 hold buffers). The routed ECO's sessions took 0.9,
10.4, 2.6 and 33.7 min (structure, func, shift, route). The route session's
electrical repair inserted 3,938 buffers on 3,264 nets and took setup at SS
from +3.7 to -79.6 ps on global routes, with no setup repair after it.

The one detailed route then ran its first pass at 8 threads in 115.7 min,
peak 39.2 GB, and left more violations than run 018's first pass:

::

   [INFO DRT-0199]   Number of violations = 134875.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   6412      0   3898      0   2072      0    149      0     19      0      9
   Metal Spacing       91   3608      0   6984      0   2090      0    313      0     77      0     14
   Recheck             18   6381      0   4867      0   2024      0    390      0     40      0      0
   Short                2  21636   1294  10778    174   3029     97    309     13    284      2      7
   eolKeepOut           0  27859      0  13913      0   9651      0    689      0     72      0     27

The second pass stood at 107,978 violations at 40% after 52 minutes, at
41.4 GB. The route could not end inside the working session, so it was
stopped there; no routed database, extraction or ``signoff`` verdict came
from run 019.

7 Not done
----------

- Why the first pass left 134,875 violations against 59,088 on run 018's
  database is not settled. Run 019 differs by the padding, the 18 um band,
  the upper tree rule at single width and the ECO's 3,938 buffers on long
  nets; the pass ran once, so their shares are not separated. M2 shorts and
  end-of-line keep-outs at cell pins rose most (21,636 and 27,859 against
  6,242 and 15,360).
- The repair margins have not been checked against an extraction.
