.. ----------------------------------------------------------------------------
.. 007_tree_split.rst
.. Long tree nets split by location
.. ----------------------------------------------------------------------------

Run 007: long tree nets split by location
=========================================

1 Cause
-------

The clock tree of run 006 reached 371.3 ps of insertion against 350 ps. The
latest sinks were the AXI4 write-data registers at the east edge. Their clock
path, traced stage by stage on the clock-tree database of run 006 with
placement parasitics, shows where the time goes.

::

   clkbuf_5_29_0_datapath_clk/Y   (BUFx16f_ASAP7_75t_SL)   253.5 ps
   clkbuf_6_58__f_datapath_clk/Y  (BUFx16f_ASAP7_75t_SL)   274.9 ps   12 loads, 48.2 fF
   clkbuf_leaf_394_datapath_clk/A                          332.9 ps   slew 176.9 ps
   clkbuf_leaf_394_datapath_clk/Y                          369.6 ps
   u_axi_manager.w_next_data[157]$_DFFE_PP_/CLK            371.3 ps

The last level of the tree builder's H-tree drives twelve leaf buffers spread
over 77 to 91 um. The wire to the far ones adds 58 ps, and their input slew
of 177 ps makes the leaf buffer itself 37 ps instead of about 23 ps. Of the
875 clock buffers, 146 see more than 60 ps at their input, all on nets
between tree buffers.

2 Fix
-----

After the tree is built, ``flow/clock_split.tcl`` takes every net between
tree buffers whose loads see more than 60 ps of slew, groups its loads by
location (k-means, at most four loads a group) and drives each group from a
new SLVT BUFx16f at its centre. The long wires then carry one load each. The
padding, the macro clock buffers and the repair on the built tree follow as
before. Eight nets were split and 22 buffers added.

::

   [INFO FLW-0979] clknet_6_58__leaf_datapath_clk  12 loads, worst slew 192.2 ps, 3 group buffers.
   [INFO FLW-0979] clknet_6_63__leaf_datapath_clk   9 loads, worst slew 145.5 ps, 3 group buffers.
   [INFO FLW-0982] 22 group buffers on 111 nets between tree buffers.

Slew limits of 40 and 30 ps with groups of three or four were tried on the
same database. They added 63 to 149 buffers and gave the same latest sink
(357.1 to 357.8 ps), so 60 ps and four stay.

3 Result
--------

The tree step ran from the placement of run 006 on commit 99467cc, at 4
threads, in 37 minutes. ``make clock-report-final CLOCK_EXTRACT=0`` on its
database gives the following (placement parasitics, SS).

========================  ========  ========
Figure                    Run 006   Run 007
========================  ========  ========
insertion, latest sink    371.3 ps  357.1 ps
skew                      73.2 ps   65.1 ps
gate arrivals, spread     0.6 ps    0.6 ps
datapath mean arrival     327.6 ps  327.2 ps
setup WNS                 +2.6 ps   +0.9 ps
hold WNS at SS            +20.2 ps  +25.1 ps
SLVT cells                1,338     1,359
========================  ========  ========

The latest sinks are now the core ports' read-data registers on the north
edge (``u_core_port1.next_beat_data``), at 357 ps. Their path climbs the
H-tree north and back south before it reaches them, so two of its seven
levels are spent on detours. Insertion still misses by 7 ps.

4 Trials that failed
--------------------

One strong buffer (BUFx24) beside the clock mux in place of the two
BUFx16f of the trunk was tried from the same placement. The gates then see
the slew of the whole 112 um line, and the datapath mean arrival rose from
327.6 to 330.7 ps. The trial was stopped before timing repair and left out.

5 Not done
----------

Run 007 was not routed in time for this pass. The routed figures of the
block come from run 006, whose tree has no split.
