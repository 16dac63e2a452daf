.. ----------------------------------------------------------------------------
.. 008_clock_layers.rst
.. Clock routing layers judged at global route
.. ----------------------------------------------------------------------------

Run 008: clock routing layers judged at global route
====================================================

1 Setup
-------

Run 006 showed the trunk routed on M4 and the latest register at 471 ps with
global-route parasitics. To see how much of that the clock layers explain,
the tree database of run 007 was globally routed twice in a scratch session
(``global_route -congestion_iterations 5 -allow_congestion``, 6 threads),
once with the platform's clock layers (M4 to M7) and once with
``set_routing_layers -clock M5-M7``. Parasitics were then estimated from
the global routes, and the arrivals read at both corners, the later of the
two counting. Neither route was taken to zero overflow and neither was
repaired, so the data-path slacks of this run mean nothing. Only the clock
arrivals are compared.

2 Result
--------

The following table gives the arrivals behind the five gates.

==========================  ===========  ===========
Figure                      M4 to M7     M5 to M7
==========================  ===========  ===========
gate clock pins             121.1 ps     108.3 ps
trunk end buffer output     118.3 ps     104.9 ps
datapath, latest register   414.7 ps     375.2 ps
datapath, mean              358.0 ps     338.4 ps
slice 2, latest register    385.9 ps     370.7 ps
all gated, earliest         331.6 ps     317.0 ps
==========================  ===========  ===========

Keeping the clock nets off M4 takes 13 ps off the trunk and 40 ps off the
latest register. The rest of the gap to the tree step's estimate (357.1 ps)
is in the via stacks down to the register pins and in the leaf nets, which
the estimate on M5 leaves out.

The congested routes also moved the datapath gate's enable path, which read
-5.0 ps with M4 to M7 and -95.0 ps with M5 to M7, before any repair. The
second figure comes from detours of the data nets around clock wires on
M5 and M6 in an unfinished route, and it has to be judged again on a route
without overflow.

3 Next
------

The next pass sets the clock layers to M5 to M7 before global routing,
estimates the tree with the same layers and the vias to the pins, and checks
the gate enables after repair at global route. ``scan_en`` reaches 13,102
scan inputs through one unbuffered net (GRT-0281). It is held constant in
both modes, so no slew is timed on it, but its load is to be checked in the
same pass.
