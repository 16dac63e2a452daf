.. ----------------------------------------------------------------------------
.. 025_electrical_after_reroute.rst
.. Slew and capacitance after the routed ECO's global reroute
.. ----------------------------------------------------------------------------

Run 025: slew and capacitance after the global reroute
======================================================

1 Setup
-------

Run 025 is ``make signoff`` from an empty build folder on the RTL of run
024 (3e8af3b) with the flow of f4eedf3, at 8 threads. It was stopped by
hand as its detailed route began, once the routed ECO had written its
pre-route database, because the machine was then needed for run 026 on the
new RTL. It answers one question: where the 114 pins over the slew limit
of run 024's extraction come from. The flow's changes against run 024 are
a count of slew and capacitance misses after each repair of the routed ECO
(``eco_electrical``), a second electrical repair after the last session's
global route of every net, and a capacitance margin of 25% in place of 10%.

2 Stages
--------

Up to the global route the run repeats run 024: the same flow and RTL at
the same thread count gave the same global-route wire length, 1,494,160 um,
and the same setup before repair, -29.1 ps.

=============================  ==========  ========
Stage                          Time        Peak
=============================  ==========  ========
synthesis                      3.7 min     0.7 GB
floorplan                      1.1 min     0.9 GB
placement                      14.0 min    2.4 GB
clock tree                     16.4 min    2.4 GB
global route                   22.8 min    4.5 GB
routed ECO, structure          0.5 min     2.0 GB
routed ECO, func               4.3 min     3.1 GB
routed ECO, shift              1.6 min     3.2 GB
routed ECO, route              34.6 min    4.8 GB
=============================  ==========  ========

3 Slew and capacitance in the last session
------------------------------------------

``flow/eco_route.tcl`` logs the pins over the full Liberty limits on
global-route parasitics after each step (``FLW-0909``). The repair before
the global route of every net works to the margins of specification,
section 8.8. That route then detours nets that had passed::

   [INFO FLW-0909] before                7 pins over the slew limit,      0 over the capacitance limit
   [INFO FLW-0909] rerouted             69 pins over the slew limit,      1 over the capacitance limit
   [INFO FLW-0909] preroute              0 pins over the slew limit,      0 over the capacitance limit

The second electrical repair found 109 slew violations to its margin, one
capacitance violation and 755 nets over 80 um, and inserted 924 buffers on
791 nets. Setup fell to -36.7 ps across it and was repaired to +30.2 ps. The
last hold pass added 109 hold buffers and left +23.1 ps of setup at SS and
+16.0 ps of hold at FF. Run 024, whose flow had no repair after that route,
read 114 pins over the slew limit on its extraction.

==========================================  ==========  ==========
Figure                                      Run 024     Run 025
==========================================  ==========  ==========
pins over the slew limit, preroute          not logged  0
pins over the slew limit, extraction        114         not routed
setup at SS, preroute                       +11.6 ps    +23.1 ps
hold at FF, preroute                        +15.3 ps    +16.0 ps
routed ECO, last session                    24.7 min    34.6 min
==========================================  ==========  ==========

4 Not done
----------

- The run was not routed in detail, so the extraction's slew and
  capacitance, the closure's new slew swaps and the resumed route were not
  seen in this run.
- The 924 buffers of the second repair are routed globally by incremental
  routes, which crowd the detailed router's first pass (section 9.5 of the
  specification); their effect on that pass was not measured here.
