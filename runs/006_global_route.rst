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
108,991 cells), in 38 minutes.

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

5 Not done
----------

ROUTED
