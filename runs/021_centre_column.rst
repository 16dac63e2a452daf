.. ----------------------------------------------------------------------------
.. 021_centre_column.rst
.. Inner tag macros back to back at the die centre
.. ----------------------------------------------------------------------------

Run 021: inner tag macros back to back at the die centre
========================================================

1 Cause
-------

Runs 018 and 019 placed the inner tag macros of the west and east slices
18 um apart, with the five regional clock gates, the arbiter and the
snoop collector in the gap between them. The tag macros block M1 to M4, so
over them M6 is the only horizontal layer, and the logic in the gap had a
macro column on both sides. The west-east traffic at the die centre (the
line-buffer entry addresses and their compares, and the broadcast wires)
crossed two columns there. On run 019's global route, 57% of the cells
still over after five extra iterations lay over the east one (slices 1
and 3, x = 107 to 116 um):

::

   293 cells over, overflow 340
     Horizontal: 269 cells
     x   80.0 to   90.0:    36 cells (12.3%)
     x  100.0 to  110.0:    60 cells (20.5%)
     x  110.0 to  120.0:   168 cells (57.3%)

The usage by layer from a quick global route of run 019's placed database
(``make grt-trial``, mean per cent of each global-route cell's capacity,
blockages included) shows the column on the horizontal layers. M6 reads
81.8 and 87.6% in the x bands from 80 to 120 um, against 56 to 69% in the
rest of the slices (20 to 80 and 140 to 200 um), and M4 77.4 and 80.4%
against 59 to 70%. The vertical layers M3 and M7 stay within 69 to 78% and
58 to 74% across the slices, with no peak at the column.

2 Change
--------

The inner macros of each side now stand back to back at x = 90.0 to
106.7 um (``flow/macro_place.tcl``), and each slice channel is 63.5 um wide
instead of 54.5 um. The gates stay at the die centre, in the centre band,
now inside the channel of slices 1 and 3. Run 021 took the synthesis of
run 019 and ran the floorplan, placement, tree and global-route steps at 8
threads with the gap set to zero in the scripts of 9e0b7fe, which gives
the same macro positions as the committed form.

3 Results
---------

The following table compares the two floorplans stage by stage. The quick
global routes are five congestion iterations of ``make grt-trial`` on the
placed database, without the tree. The stage figures come from each run's
own logs and ``make clock-report`` on its tree database.

===========================================  ==============  ==============
Figure                                       Run 019         Run 021
===========================================  ==============  ==============
placed cells                                 108,867         108,570
design area after placement                  20,164 um2      20,062 um2
setup after placement, ideal clocks          -11.25 ps       -5.89 ps
setup TNS after placement                    -20.9 ps        -82.3 ps
quick global route, global placement         68 cells over   44 cells over
quick global route, placed                   78 cells over   42 cells over
wire length, quick global route, placed      1,476,030 um    1,417,875 um
gate arrivals on the tree                    104.3-105.0 ps  104.9-105.6 ps
insertion on the tree                        358.5 ps        351.0 ps
skew on the tree                             70.4 ps         57.1 ps
global route, cells over after 5 extra       293             137
global route, cells over after 10 extra      37              5
extra iterations to clear the overflow       15              13
global route alone                           33.9 min        24.8 min
wire length after global route               1,548,760 um    1,498,803 um
setup before the step's repair               -223.1 ps       -164.9 ps
setup repair of the step                     37.2 min        6.6 min
hold buffers of the step                     493             249
global-route step in all                     84.7 min        41.7 min
===========================================  ==============  ==============

Setup TNS after placement is worse, with the worst path better. The tree
and the global route gain throughout. The remaining overflow lies over the
east half of the merged column and at the line-buffer macros' pin edge
(x = 190 to 200 um).

4 Routed ECO before the route
------------------------------

Run 021's ECO sessions ran up to the database for the route
(``5_4_eco_preroute.odb``), with no detailed route. The func session took
10.7 min, the shift session 3.6 min. The electrical repair of the route
session inserted 3,673 buffers on 3,078 nets (2,935 long wires, 433 slew
misses), and setup at SS fell from -4.2 to -68.5 ps across it, as in run
019 (+3.7 to -79.6 ps). No setup repair followed it in either run.

A session of ``scripts/eco_setup_trial.tcl`` on the written database then repaired setup to the 30 ps margin
and hold once more, as the route session now does (the setup step added to
``flow/eco_route.tcl``):

::

   [INFO FLW-0980] func  before       slow setup WNS   -47.8 ps, TNS    -758.9 ps, hold WNS    39.1 ps
   TRIAL setup repair 103 s
   [INFO FLW-0980] func  setup        slow setup WNS    30.0 ps, TNS       0.0 ps, hold WNS    39.1 ps
   TRIAL hold repair 13 s
   [INFO FLW-0980] func  hold         slow setup WNS    18.5 ps, TNS       0.0 ps, hold WNS    38.7 ps
   [INFO FLW-0980] func  hold         fast setup WNS   237.0 ps, TNS       0.0 ps, hold WNS    16.0 ps

The reloaded database reads -47.8 ps where the session read -68.5 ps,
since the session's last incremental global route moved some wires.

5 Run 022
---------

Run 022 took run 021's placement with run 020's datapath tree (four-way top
stage on wide legs) through the tree and global-route steps. The following
figures come from ``make clock-report`` on the tree and
``make clock-report-final CLOCK_EXTRACT=grt`` on the global routes, at SS.

==========================  ==============  ==============
Figure                      Tree            Global routes
==========================  ==============  ==============
gate arrivals               104.9-105.6 ps  111.6-112.4 ps
insertion                   349.6 ps        379.9 ps
skew                        55.7 ps         71.1 ps
latest datapath register    335.8 ps        374.4 ps
latest slice register       349.6 ps        379.9 ps (slice 2)
setup WNS                   -6.6 ps         -29.1 ps
==========================  ==============  ==============

The global route needed 14 extra iterations (25.6 min); the step took 46.2
min in all. Insertion on global routes is 23.5 ps better than run 020's and
still 29.9 ps over the target; the latest register is now in slice 2,
behind the slice tree's padding.

6 Not run
---------

Runs 021 and 022 have not been routed in detail or judged by ``signoff``, so the
effect on the route's time and violations is not measured.
