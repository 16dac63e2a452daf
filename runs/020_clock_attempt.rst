.. ----------------------------------------------------------------------------
.. 020_clock_attempt.rst
.. Datapath tree with wide legs to its quarter centres
.. ----------------------------------------------------------------------------

Run 020: wide legs to the datapath quarters
===========================================

1 Cause
-------

Run 019's tree database (placement parasitics, SS, ``make clock-report``)
misses insertion at 358.5 ps. The latest registers are in the datapath
region, whose 10,979 sinks hang below one gate at the die centre and
spread over the whole core. The clock path of
``u_axi_manager.edge_data[216]`` is given below (cell and wire delays,
fanout, half-perimeter of the net driven, distance to the next cell of
the path, and the arrival at that cell):

::

   driver                         cell     cell ps wire ps  fo  net um   reach load ps
   u_clock_mux_bclk.u_cell        AO22x2      25.6     0.4   1     2.1     2.9    28.1
   clock_trunk_start34427         BUFx16f     22.8    21.5   1   111.0   111.8    72.4
   clock_trunk_end34426           BUFx16f     29.9     2.1   6    17.1     4.0   104.3
   u_clock_gate_datapath.u_cell   ICGx5       22.6     0.5   1     2.3     3.3   127.4
   clkbuf_0_datapath_clk          BUFx16f     21.4     4.6   2    70.2    34.9   153.4
   clkbuf_1_1_0_datapath_clk      BUFx16f     21.9     6.2   2    46.8    36.3   181.5
   clkbuf_2_2_0_datapath_clk      BUFx16f     22.3     6.5   2    53.4    34.3   210.3
   clkbuf_3_5_0_datapath_clk      BUFx16f     24.1     1.5   4    46.1     0.3   235.9
   clkbuf_5_23_0_datapath_clk     BUFx16f     20.4     1.3   2     8.1     7.3   257.7
   clkbuf_6_47__f_datapath_clk    BUFx16f     20.0    22.5   3    89.8    85.9   300.1
   clock_split34445               BUFx16f     30.9     1.9   6    17.1     6.9   332.9
   clkbuf_leaf_361_datapath_clk   BUFx16f     24.0     1.5  26     9.7     4.8   358.4

Up to the gate the path takes 104.3 ps, of which the trunk wire is
21.5 ps. Below the gate it takes 254 ps in nine cells, and the eight tree
buffers spend 185 ps in their cells against 46 ps in their wires. The
first three buffers carry the clock 105 um from the gate in 83 ps. The
next two advance it by less than 8 um for 47 ps, and the last level of
the H-tree drives a leg of 86 um whose far load needs a split buffer. The
levels, not the wire, set the arrival, so the attempt takes the clock to
each quarter of the region in as few cells as possible and on wide wires.

2 Fix
-----

``flow/clock_datapath_tree.tcl`` cuts the datapath sinks into four
quarters at the medians and puts a buffer at each quarter's centre. The
gate drives four SLVT BUFx16f placed beside it, one for each leg, so that
each leg is a two-pin net of about 105 um and not one star net over the
die. Each leg ends at an SLVT BUFx12 at its quarter's centre, a cell
outside the tree list, and the tree builder builds below each of the four
quarter nets with the flow's arguments. The legs take the trunk's rule at
global route (FLW-0956, ``flow/grt_pre.tcl``). At the tree step they are
estimated at half the M6 and M7 layer resistance and the layer's
capacitance (``flow/clock_wide.tcl``), and every other clock net stays on
single-width M5. The datapath tree's own nets are not split.

The following settings in ``flow/config.mk`` select it.

==============================  ========================
Variable                        Value
==============================  ========================
``DATAPATH_TREE_LEVELS``        2
``DATAPATH_TREE_BELOW``         1
``DATAPATH_TREE_LEG_DRIVERS``   1
``DATAPATH_TREE_UPPER_CELL``    ``BUFx16f_ASAP7_75t_SL``
``DATAPATH_TREE_LEAF_CELL``     ``BUFx12_ASAP7_75t_SL``
==============================  ========================

The tree builder skips a net driven by one of its own buffers, so a leaf
cell from the tree list must stop the step. With ``BUFx16f_ASAP7_75t_SL``
as leaf cell the trial stops with FLW-0955.

3 Trials
--------

The structures were first compared with ``make cts-trial`` on run 019's
placed database (no padding, macro hook-up or repair). The table gives the
datapath region's arrivals.

============  ===========================================  ========  ======  ======
Trial         Structure                                    Earliest  Mean    Latest
                                                           ps        ps      ps
============  ===========================================  ========  ======  ======
base          the flow's tree                              307.7     328.0   354.8
star          one BUFx24 at the centre drives four BUFx24  308.3     329.1   352.5
legs x24      one BUFx24 for each leg, BUFx12 quarters     299.9     319.8   345.1
legs x16      one BUFx16f for each leg, BUFx12 quarters    296.2     316.0   341.4
legs x16 lv2  legs x16, ``-sink_clustering_levels 2``      296.2     316.0   341.4
legs x16 l4   legs x16, a second four-way level (16        302.6     312.4   337.7
              sixteenths) above the tree builder
============  ===========================================  ========  ======  ======

The star net of 204 um half-perimeter costs its driver 33 ps and its far
loads a slew of 41 ps, so it gains nothing. The second clustering level
changes nothing on the quarter nets. The second four-way level gains
another 3.7 ps and was not taken to the tree step.

4 Tree step
-----------

``make cts`` ran on run 019's placement (commit 9955898, 8 threads,
35.9 minutes, peak 2.3 GB). The table compares ``make clock-report`` on
both tree databases (placement parasitics, SS). The column "legs on M5"
is run 020's database with the legs estimated on single-width M5 like
every other clock net (``CLOCK_WIDE_LEGS=0``). The datapath registers
named are in ``u_axi_manager``.

===============  ============================  ===============================  ==========
Figure           Run 019, ``4_cts.odb``        Run 020, ``4_cts.odb``           Legs on M5
===============  ============================  ===============================  ==========
insertion        358.5 ps                      343.5 ps                         358.7 ps
skew             70.4 ps                       55.4 ps                          70.6 ps
gates            104.3 to 105.0 ps             104.3 to 105.0 ps                same
datapath mean    328.3 ps                      315.8 ps                         329.3 ps
datapath latest  358.5 ps (``edge_data[30]``)  343.5 ps (``w_next_data[218]``)  358.7 ps
slice 0 latest   349.2 ps (tag macro wclk)     330.7 ps (tag macro rclk)        330.7 ps
slice 1 latest   358.0 ps (tag macro wclk)     335.8 ps (tag macro wclk)        335.8 ps
slice 2 latest   353.9 ps (tag macro wclk)     331.3 ps (tag macro rclk)        331.3 ps
slice 3 latest   331.9 ps (tag macro rclk)     331.2 ps (tag macro rclk)        331.2 ps
free latest      331.3 ps                      331.3 ps                         331.3 ps
setup WNS        -4.0 ps                       -0.1 ps                          -8.9 ps
hold WNS at SS   +18.7 ps                      +27.6 ps                         +14.1 ps
hold buffers     1,846                         1,059                            n/a
cells            113,724                       114,084                          n/a
===============  ============================  ===============================  ==========

The path of ``u_axi_manager.w_next_data[218]`` on run 020's tree:

::

   u_clock_gate_datapath.u_cell   ICGx5       29.7     1.0   4     1.8     1.4   135.0
   clkbuf_dp_134435               BUFx16f     24.7     7.1   1   105.2   105.8   166.7
   clkbuf_dp_034434               BUFx12      25.3     0.4   1     1.2     1.1   192.4
   clkbuf_0_net34432              BUFx16f     21.3     5.1   4    55.6    21.2   218.8
   clkbuf_2_2_0_net34432          BUFx16f     23.5     2.1   4    30.8     3.0   244.4
   clkbuf_4_10_0_net34432         BUFx16f     21.8    23.7   3    95.9    96.8   289.9
   clock_split34463               BUFx16f     28.4     1.2   3     8.3     5.0   319.5
   clkbuf_leaf_121_net34432       BUFx16f     23.0     1.1  22     9.8     5.0   343.5

``u_axi_manager.edge_data[216]`` now sees the clock at 327.8 ps. The
gate, now loaded by four buffers, takes 7 ps more. The leg then
carries the clock 106 um in 57 ps to the output of the quarter buffer,
where the flow's tree needed three levels and 83 ps for the same
distance. The padding follows the datapath mean, which comes 12.5 ps
sooner, so slices 0 to 2 take one pad buffer fewer each and their latest
tag macro pins come 18 to 23 ps sooner. On single-width M5 the same
leg costs 17.8 ps of wire and 30.1 ps in the quarter buffer, and
insertion returns to 358.7 ps, so the gain rests on the legs being routed
wide.

5 Global route
--------------

``make grt`` then ran on run 020's tree database in 66.4 minutes at
8 threads (peak 4.3 GB), beside other flows on the machine. FLW-0956 put
the trunk's rule on the 4 legs, and overflow cleared after 15 extra
iterations, as in run 019, with nearly the same demand (2,276,197
against 2,276,128). The step's
setup repair started from -243.9 ps (run 019: -223.1 ps), took 22.9
minutes (37.2) and added 356 hold buffers (493).

The following table compares ``make clock-report-final CLOCK_EXTRACT=grt``
on both global-route databases (``5_1_grt.odb``, global-route parasitics,
SS), before the routed ECO. The datapath registers named are
``u_snoop_collect.decision_entry[2]`` and ``u_axi_manager.hold_data[97]``.

===============  ================================  ============================
Figure           Run 019                           Run 020
===============  ================================  ============================
insertion        403.4 ps                          387.4 ps
skew             77.7 ps                           65.0 ps
gates            121.0 to 121.9 ps                 119.9 to 120.8 ps
datapath mean    360.1 ps                          349.8 ps
datapath latest  403.4 ps (``decision_entry[2]``)  387.4 ps (``hold_data[97]``)
slice 0 latest   380.7 ps (tag macro wclk)         369.0 ps (tag macro rclk)
slice 1 latest   380.0 ps (tag macro rclk)         356.4 ps (tag macro rclk)
slice 2 latest   402.3 ps (``s2_hit``)             381.9 ps (``s2_hit``)
slice 3 latest   356.4 ps (tag macro rclk)         353.0 ps (tag macro rclk)
free latest      377.3 ps                          376.2 ps
setup WNS, TNS   -35.2 ps, -122.5 ps               -8.0 ps, -24.2 ps
hold WNS at SS   +20.5 ps                          +22.5 ps
SLVT cells       1,937 of 114,483                  2,140 of 114,711
design area      20,857 um2                        20,874 um2
===============  ================================  ============================

::

   u_clock_gate_datapath.u_cell   ICGx5       30.4     1.2   4     1.8     1.4   151.5
   clkbuf_dp_134435               BUFx16f     23.1    14.6   1   105.2   105.8   189.1
   clkbuf_dp_034434               BUFx12      29.0     0.4   1     1.2     1.1   218.5
   clkbuf_0_net34432              BUFx16f     21.4     6.2   4    55.6    21.2   246.1
   clkbuf_2_2_0_net34432          BUFx16f     23.9     2.5   4    30.8     1.1   272.6
   clkbuf_4_11_0_net34432         BUFx16f     23.8    31.1   9    74.3    58.6   327.5
   clkbuf_leaf_102_net34432       BUFx16f     33.7    26.2  10    54.0    40.7   387.4

Insertion comes 16.0 ps sooner and skew 12.7 ps lower, but insertion
still misses by 37.4 ps. The gates see the clock 15.6 ps later than at
the tree step, from the trunk's routed wire, and the legs spend 14.6 ps
in their wires against 7.1 ps in the estimate, since global-route
parasitics count them as single-width wires (section 6). The latest
register now sits behind a last level of fanout 9 over 74 um and a leaf
buffer of fanout 10 over 54 um, which together spend 57 ps in their
wires, the kind of net that the routed ECO splits. Setup improves from
-35.2 to -8.0 ps.

6 Not done
----------

- Insertion still misses on the global routes (387.4 ps against 350 ps).
- Global-route parasitics do not follow the width of a rule. On run 018's
  global-route database the trunk end sees the clock at 78.9 ps under the
  trunk's rule and under the single-width upper rule alike. The wide legs
  are therefore credited at the tree step only, and no extraction after a
  detailed route has measured them.
- The legs have not been routed in detail. Wide jogs on M6 and M7 left
  rect-only shapes on the upper tree nets in run 018. The legs are four
  two-pin nets, like the trunk that run 015 routed under the same rule
  without a violation, but that is not checked here.
- The last level of each quarter's H-tree still drives a leg of 64 to
  96 um, and on the global routes the latest register's last two nets
  spend 57 ps in their wires (section 5). The second four-way level
  (trial "legs x16 l4") was not taken to the tree step.
- The clock reports give hold at SS only. The repairs of both steps ended
  at +5.0 ps of hold over SS and FF, but the ``shift`` mode, the routed
  ECO and the detailed route were not run on the new tree.
- The netlist was not compared for equivalence. The tree adds clock
  buffers only, and every region keeps its sink count (10,979 datapath
  sinks in both databases).
- FLW-0955 is raised after the four-way stage is built, not before, so a
  wrong leaf cell costs the load of the design and the stage.
