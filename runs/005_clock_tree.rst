.. ----------------------------------------------------------------------------
.. 005_clock_tree.rst
.. First clock tree on the placement of run 004
.. ----------------------------------------------------------------------------

Run 005: first clock tree on the placement of run 004
=====================================================

1 Setup
-------

The clock stage started from the placed database of run 004 and built the
tree as the clock plan lays it out. ``flow/cts_pre.tcl`` takes the macro
clock pins off their nets, puts one SLVT buffer (BUFx16f) beside the clock
mux and one at the five regional gates, and hangs the free-running
registers on a BUFx24 beside the gates. The tree builder then works only on
the five gated nets, the free branch and ``hclk``, with SLVT buffers named
in the script, and with clock wires estimated on M5. ``flow/cts_post.tcl``
gives each macro clock pin a buffer beside the leaf buffer of its nearest
register, pads the slice trees and the free branch at their roots to the
mean arrival of the datapath tree, reads the SDC again on the built tree and
repairs setup and hold. ``make clock-report`` measures the tree at SS.

A first attempt stopped at the end of the stage, because the trunk buffers
were fixed where they had been inserted, off the site grid.

::

   [WARNING DPL-0006] Site aligned check failed (3).
   [ERROR DPL-0033] detailed placement checks failed.

They are now left to detailed placement. The stage then took 17 minutes.

2 Result
--------

The clock report gives the following figures.

::

   u_clock_gate_datapath.u_cell/CLK    104.8 ps
   u_clock_gate_slice3.u_cell/CLK      105.4 ps
   PASS gate arrivals within 0.6 ps, limit 20
   Region      sinks       min      mean       max
   datapath    10979  305.9 ps  327.6 ps  371.3 ps
   slice0        102  326.5 ps  331.2 ps  343.6 ps
   free         1355  298.1 ps  317.1 ps  332.1 ps
   FAIL bclk insertion 371.3 ps, limit 350
   PASS bclk skew 73.1 ps, limit 80
   Setup WNS 0.2 ps, TNS 0.0 ps, hold WNS -0.3 ps (placement parasitics)
   SLVT 1443 of 111311 cells (1.3%)

The table sets the stages of the latest path against the plan's budget.

==================  ==========  =========
Stage               Budget ps   Built ps
==================  ==========  =========
clock mux           25          25.6
trunk               65          75.0
regional gate       45          25.3
regional tree       165         243.4
insertion           300         371.3
==================  ==========  =========

The scripts as they now stand, with the quadrant trial of section 3 taken
out again, gave the same figures to the tenth of a picosecond on a second
run from the same placement (12 minutes).

With the built tree the gate enables kept their slack: datapath +31.3 ps,
slices +71.2 to +214.2 ps. The tag macro read addresses had +23.7 ps and the
``axi_r*`` inputs +202.8 ps. Setup repair on the built tree fixed 584
endpoints (worst -42.9 ps), and hold repair at SS added 877 buffers.

3 Cause and fix
---------------

Skew and the gate arrivals meet their limits, and insertion misses by
21 ps. The datapath tree is built by the tree builder as a binary H-tree
over 10,979 sinks spread across the whole die, which gives six to seven
BUFx16f levels of 22 to 27 ps, plus a leaf wire of up to 70 ps to the AXI4
registers at the east edge. The plan's 165 ps assumed three levels. Two
trials on the same placement, with clusters of 30 sinks within 60 um and of
12 within 30 um, both reached 364 ps, and a BUFx24 trunk made the gates
8 ps later. A third trial split the datapath sinks into four quadrants,
each driven by a BUFx24 beside the gates and given its own tree. The extra
buffer and the long wires to the quadrant roots cost more than the levels
saved, and the mean arrival rose from 327.6 to 361.2 ps, so the trial was
stopped and left out of the scripts. The miss stays open, with this run's
figure as the best.

::

   [INFO FLW-0975] Datapath tree: mean arrival 361.2 ps.

A tree with fewer, wider levels above the leaves would be needed, which the
tree builder's binary H-tree does not give. Building the upper levels of
the datapath tree by hand, with BUFx24 drivers of eight to ten loads, is
the next step.

4 Not checked
-------------

Timing used placement parasitics, and hold was repaired at SS only. The
trunk was not yet held to M6, since that is decided at routing.
