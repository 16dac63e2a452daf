.. ----------------------------------------------------------------------------
.. 001_first_placement.rst
.. First complete run through placement
.. ----------------------------------------------------------------------------

Run 001: first complete run through placement
=============================================

1 Setup
-------

The RTL of d97dd80 (05:45) went through synthesis, floorplan and placement
with the stock placement steps. Placement had timing-driven global placement
and the buffering of the resize step, but no setup repair. The floorplan
step sized the netlist against wire-load estimates, which brought in the
only LVT and SLVT cells.

2 Result
--------

The design was placed legally on a die of 240.4 x 151.7 um at 53.4%
starting utilization, and the checks of both modes passed. Setup missed by
far more than repair can recover.

::

   Mode func, 10 macros, 107824 cells, 11801 registers, 11792 open scan inputs
     R   107198 cells   99.4%
     SL     626 cells    0.6%
   worst slack max -587.53
   worst slack min 20.55
   tns max -1307412.62

The worst groups ran through 19 to 25 levels of logic, almost all inside or
into the line buffer. The table below lists them by start and end register.

==========  =========  ======  ===================================================================
Slack ps    Endpoints  Levels  Start and end
==========  =========  ======  ===================================================================
-588        34         19      ``u_line_buffer.data_pending`` to ``u_axi_manager.axi_awaddr``
-454        256        20      ``u_line_buffer.txn`` to line-buffer macro write data
-448        1          24      ``u_line_buffer.expect_head`` to ``u_core_port3.head_evict_wait``
-420        6          23      ``u_line_buffer.txn`` to line-buffer macro address
-409        1          21      ``u_snoop_slice1.s2_hit`` to ``u_core_port0.head_evict_wait``
-373        48         55      ``u_perf_counters.count`` to itself
==========  =========  ======  ===================================================================

The checks that the plan names came out as follows, with ideal clocks.

===================================  ========
Check                                Slack ps
===================================  ========
datapath gate enable                 +0.2
slice 0 gate enable                  +234.8
slice 1 to 3 gate enables            +380.3
tag macro read address (worst)       -53.5
``axi_r*`` inputs                    +170.2
===================================  ========

3 Cause and fix
---------------

The misses are logic depth in the RTL, not placement. Sizing at placement
can take about a third of the worst path, so the deep paths were handed back
for re-pipelining, and a setup repair stage was added to placement (run 002).

The datapath gate enable has no margin for the clock tree. Its registers
will be clocked about 210 ps after the gate, so the enable path from
``u_snoop_slice1.s2_hit`` through 20 levels must lose that much as well.

4 Not checked
-------------

Timing used ideal clocks and placement parasitics. Hold, the scan chains and
the shift mode were not timed, since the chains were not stitched yet.
