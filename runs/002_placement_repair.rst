.. ----------------------------------------------------------------------------
.. 002_placement_repair.rst
.. Setup repair added to the placement stage
.. ----------------------------------------------------------------------------

Run 002: setup repair added to the placement stage
==================================================

1 Setup
-------

Run 002 restarted from the global placement of run 001, so the netlist
(d97dd80, 05:45) and the cell positions were the same. The resize step now
ends with ``flow/place_repair.tcl``, which repairs setup in two passes
before detailed placement. The first pass offers LVT, the second SLVT, and
the run stops if SLVT passes 28% of the cells. Detailed placement then
legalised the moves. Resize and repair took 23 minutes, the whole restart
33 minutes on 4 threads.

2 Result
--------

The repair log shows each pass.

::

   [INFO FLW-0960] before repair  107824 cells, RVT  99.4%, LVT   0.0%, SLVT   0.6%, WNS  -585.7 ps, TNS   -1318.4 ns
   [INFO FLW-0960] LVT pass       107938 cells, RVT  96.3%, LVT   1.6%, SLVT   2.2%, WNS  -282.3 ps, TNS    -667.5 ns
   [INFO FLW-0960] SLVT pass      108030 cells, RVT  93.5%, LVT   2.4%, SLVT   4.1%, WNS  -182.4 ps, TNS    -182.4 ns

The placement checks passed in both modes. The table compares the placed
design with run 001.

=============================  =========  =========
Figure                         Run 001    Run 002
=============================  =========  =========
WNS (ps)                       -587.5     -175.4
TNS (ns)                       -1,307     -183.4
hold (ps)                      +20.5      +20.5
cells                          107,824    108,030
LVT / SLVT share (%)           0 / 0.6    2.4 / 4.1
datapath gate enable (ps)      +0.2       +79.8
slice gate enables (ps)        +234.8     +237.4
tag macro read address (ps)    -53.5      +76.6
``axi_r*`` inputs (ps)         +170.2     +170.1
=============================  =========  =========

After repair the worst groups ran through 19 to 23 levels and stopped
between -150 and -175 ps. The one wire-bound group had only 6 levels.

==========  =========  ======  ============================================================
Slack ps    Endpoints  Levels  Start and end
==========  =========  ======  ============================================================
-175        256        19      ``u_line_buffer.txn`` to line-buffer macro write data
-175        1          23      ``u_snoop_collect.s2_core`` to ``u_core_port1.head_evict_wait``
-168        3          23      ``u_line_buffer.expect_head`` to ``u_core_port1.slot_blocked``
-167        34         21      ``u_line_buffer.data_pending`` to ``u_axi_manager.axi_awaddr``
-151        45         6       ``u_axi_manager.r_id`` to ``u_core_port1.next_beat_data``
==========  =========  ======  ============================================================

3 Cause and fix
---------------

Sizing and Vt swap took 410 ps off the worst path, so repair at placement is
worth keeping. What is left is logic depth. A path of about 20 levels ends
near -170 ps after repair, so a path must have about 15 levels or fewer to
reach -62 ps. The counters of ``u_perf_counters`` held the SLVT pass at
-182 ps for most of its 17 minutes, since synthesis had built their
increment as a 27-stage half-adder ripple. These findings went back to the
RTL.

The datapath gate enable passed with ideal clocks, but it needs about 210 ps
more once its registers are clocked from the regional tree. From run 003 on,
the repair sees the gates' clock pins 210 ps early, so that it works on the
enables as they will be after the tree.

The Vt swap took SLVT cells in the first pass although they were marked
dont_use. A trial on the same database confirmed it (338 of 1,622 swaps went
to SLVT). The share is therefore counted after both passes rather than
trusted to their order.

4 Not checked
-------------

The chains were not stitched, since the run restarted after global
placement, and hold was not repaired. Timing used ideal clocks.
