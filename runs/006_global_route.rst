.. ----------------------------------------------------------------------------
.. 006_global_route.rst
.. Tree at both corners and the first global route
.. ----------------------------------------------------------------------------

Run 006: tree at both corners and the first global route
========================================================

1 Setup
-------

The RTL is the frozen RTL of 3e8af3b. Synthesis, floorplan and placement ran
from a clean build folder on commit 2054f3f at 8 threads and gave the
placement of run 004 again to the picosecond (WNS -6.86 ps, hold +20.56 ps,
108,867 cells), in 38 minutes.

From the tree on, both corners are loaded (``CORNERS = slow fast`` from
``mk/flow.mk``, with the macros' typical views at both), and repair works on
hold at FF with a margin of 5 ps. The tree scripts are those of run 005.

2 Clock tree
------------

The tree step took 36 minutes. Its figures with placement parasitics at SS
(``make clock-report``) equal those of run 005.

::

   PASS gate arrivals within 0.6 ps, limit 20
   FAIL bclk insertion 371.3 ps, limit 350
   PASS bclk skew 73.2 ps, limit 80
   Setup WNS 2.6 ps, TNS 0.0 ps, hold WNS 20.2 ps (placement parasitics)
   SLVT 1338 of 114218 cells (1.2%)

Hold repair at both corners added 2,462 buffers, against 877 at SS alone in
run 005. Most of them sit on the AXI4 R inputs (``u_axi_manager.edge_data``),
whose hold at FF comes from the 0 ns minimum input delay against a clock
that reaches the east edge late.

3 Global route
--------------

Global routing needed 20 extra iterations to clear the overflow and took 36
minutes. The last overflow sat at x = 115 um, on the centre line where the
east-west crossbar wires pass the gate cluster.

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              854057        478186           55.99%             0 /  0 /  0
   M3             1153774        629032           54.52%             0 /  0 /  0
   M4              889694        423941           47.65%             0 /  0 /  0
   M5              902771        351439           38.93%             0 /  0 /  0
   M6              631547        254847           40.35%             0 /  0 /  0
   M7              439514         63652           14.48%             0 /  0 /  0
   Total          4871357       2201097           45.18%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1506868 um

M7 carries 14% of its capacity, which is left after the kept tracks are
taken out. With global-route parasitics, setup fell from +2.6 ps to
-267.5 ps (1,989 endpoints), mostly on the line buffer's in-flight entries.
Repair at both corners then gave the following.

=====================  ============  ============
Figure                 Before        After
=====================  ============  ============
setup WNS              -267.5 ps     +0.06 ps
setup violations       1,989         0
hold WNS (FF)          -58.0 ps      +5.0 ps
hold violations        830           0
buffers added          n/a           41 setup, 1,354 hold
=====================  ============  ============

The hold repair spent about 12 minutes on scan inputs of the core ports
(``u_core_port1.enter_addr[14]/SI``, -44 ps) before it reached them.

4 Antenna check
---------------

The stock step then ran antenna repair and ``check_antennas`` on the
global-route wires. The kit has no antenna rules and no diode cell, so
neither can find anything, but the check ran for more than an hour on
116,836 nets. Antenna repair is now skipped in ``flow/config.mk``.

5 Clock tree after global routing
---------------------------------

The stage's closing report, with global-route parasitics at both corners,
puts the latest ``bclk`` register at 470.8 ps (``u_slot_arbiter.s3_valid``),
against 371.3 ps with placement parasitics. Its hold path at FF shows where
the difference starts.

::

   clock_trunk_start33712/Y (BUFx16f_ASAP7_75t_SL)      41.85 fF             30.64
   clock_trunk_end33711/A   (BUFx16f_ASAP7_75t_SL)  slew 250.65   83.52     114.15

The trunk wire alone takes 83.5 ps at FF, against 18.6 ps at SS in the tree
step's estimate, and its load is twice the estimate. The router gave the
trunk the lowest clock layer (M4) and a path longer than the straight
112 um. The clock wires of the tree step are estimated on M5 without vias,
while every register's clock pin is reached through a via stack from M4.
The fix is to hold the trunk and the upper tree levels to M6 and M7 with a
wider rule, and to estimate the tree with the layers and vias that it will
get.

6 Not done
----------

Detailed routing started from this database at 14 threads. Its first
iteration took 38 minutes and left 55,413 violations, and the second was
at 10% after 5 minutes with 40 GB in use, out of the machine's 48. It was
stopped there, since it could not end in time for this pass and the memory
was needed. No GDS, extraction, routed ECO, own check on the routed design
or ``signoff`` run beyond the placed database comes from run 006.

::

   [INFO DRT-0199]   Number of violations = 55413.
   Completing 10% with 55413 violations.
   elapsed time = 00:04:39, memory = 39653.23 (MB).

A flat design of this size needs most of the machine's memory in detailed
routing, so nothing else of size can run beside it. The next pass starts
from run 007's tree with the trunk held to M6 and M7, and routes with the
machine to itself.
