.. ----------------------------------------------------------------------------
.. 017_tree_trials.rst
.. Flow from synthesis again, and trials of the datapath tree on the placed
.. database
.. ----------------------------------------------------------------------------

Run 017: from synthesis, and trials of the datapath tree
========================================================

1 Setup
-------

Every database of runs 015 and 016 was lost with the machine, run 016's
route in its third pass (run 016 record, section 6), so run 017 starts
from synthesis in an empty build folder, on the frozen RTL of 3e8af3b and
the scripts of this run's commit. ``make place`` ran at 12 threads in 62
minutes (synthesis 7.3, global placement 13.2, repair 5.2, detailed
placement 3.7 minutes) and gave the placement of runs 004, 006 and 012
again: 108,867 cells, 13,106 registers, setup WNS -6.86 ps at SS with
placement parasitics, hold WNS +20.56 ps, and no problem from the
placement checks.

Insertion (422.3 ps against 350 in run 014) misses by more than the
register ``u_snoop_slice2.s2_hit`` alone: without it the routed
registers of run 014 reach 386.4 ps. The latest of them are datapath
registers, whose tree spans the whole die. The trials below look for a
shallower datapath tree at the tree step, where an idea is cheap to judge.

2 Method
--------

``make cts-trial`` (``scripts/cts_trial.tcl``, 4 threads, about 5
minutes each) loads the placed database, builds the trunk, the free
branch root and the regional roots with ``flow/cts_pre.tcl``, runs the
tree builder with the flow's arguments changed as each trial names, and
splits the long nets between tree buffers as ``flow/cts_post.tcl`` does.
It then reads the arrivals at SS with placement parasitics and clock
wires estimated on M5, and traces the clock path of each region's latest
register buffer by buffer. It makes no padding, macro hook-up or repair,
so its figures compare trees and are not those of the tree step.

The datapath gate sees the clock at 104.6 ps in every trial, and its
output switches at 127.6 to 129.2 ps.

3 Results
---------

The table gives the datapath region (10,977 registers) and the free
branch (1,355 registers). Stages are the buffers below the gate on the
path of the latest datapath register; buffers count every tree buffer.

==========  ====================================  =====  =====  ======  ======  ======  =======
Trial       Tree builder arguments                Stages Buffers Earliest Mean  Latest  Free
                                                                 ps      ps     ps      latest
==========  ====================================  =====  =====  ======  ======  ======  =======
base        the flow's                            8      875    306.9   326.9   357.2   305.3
nobal       without ``-balance_levels``           8      875    306.9   326.9   357.2   305.3
size30      ``-sink_clustering_size 30``,         6      530    297.7   318.5   349.1   323.0
            ``-sink_clustering_max_diameter 60``
size40d40   size 40, diameter 40                  6      432    297.0   315.0   342.4   350.3
dist        ``-distance_between_buffers 100``,    8      855    324.8   342.3   372.1   310.6
            ``-branching_point_buffers_distance
            80``
s30dist     size30 and dist                       6      514    304.0   333.7   391.1   335.0
lv2         ``-sink_clustering_levels 2``         6      891    302.9   324.7   344.3   305.3
lv3         ``-sink_clustering_levels 3``         6      891    302.9   324.7   344.3   305.3
lv2s30      lv2 and size30                        6      533    301.0   318.6   349.5   324.2
lv2s40      lv2 and size40d40                     6      432    297.0   315.0   342.4   350.3
x24         BUFx24 added to the list and as root  8      766    334.3   353.8   386.7   567.8
kd8         four-way tree, 8 bisections           6      517    328.6   338.7   363.8   305.3
kd8x24      kd8 with BUFx24 above the leaves      6      517    347.1   357.0   381.7   305.3
kd10        four-way tree, 10 bisections,         7      1,541  341.4   351.1   379.4   305.3
            BUFx12f leaves
==========  ====================================  =====  =====  ======  ======  ======  =======

The tree builder reports ``-balance_levels`` as obsolete (CTS-0132), so
``nobal`` builds the tree of ``base`` again, and ``-sink_clustering_levels
3`` builds the tree of ``-sink_clustering_levels 2``.

The path of the latest datapath register in ``base``:

::

   u_clock_gate_datapath          ICGx5    fo  1  net   3.9 um  out 127.6 ps
   clkbuf_0_datapath_clk          BUFx16f  fo  2  net  70.2 um  out 149.8 ps
   clkbuf_1_1_0_datapath_clk      BUFx16f  fo  2  net  44.5 um  out 176.4 ps
   clkbuf_2_3_0_datapath_clk      BUFx16f  fo  2  net  42.3 um  out 203.8 ps
   clkbuf_3_7_0_datapath_clk      BUFx16f  fo  4  net  40.5 um  out 231.8 ps
   clkbuf_5_31_0_datapath_clk     BUFx16f  fo  2  net  19.6 um  out 259.7 ps
   clkbuf_6_63__f_datapath_clk    BUFx16f  fo  3  net  88.0 um  out 283.2 ps
   clock_split33732               BUFx16f  fo  4  net  15.8 um  out 331.5 ps
   clkbuf_leaf_316_datapath_clk   BUFx16f  fo 23  net  12.8 um  out 356.2 ps

(``net`` is the half-perimeter of the net that the cell drives.) Each
H-tree level costs 22 to 28 ps with two to four loads and 20 to 70 um of
wire and slews of 16 to 20 ps; the 88 um net costs 48 ps. The binary
H-tree over 588 leaf clusters puts six branching buffers above the
leaves, and the split of that 88 um net adds a seventh.

Inverter trees
~~~~~~~~~~~~~~

If a level's cost were the buffer's own two stages, an inverter in its
place would save about half of it. ``flow/clock_invert.tcl`` turns the
builder's tree buffers of a region into inverters after the split: every
buffer whose loads are all tree cells, and each leaf buffer below an odd
number of inverters, so that every register sees an even number of
inversions (the script stops on any sink that would not; ``make
clock-invert-case`` turns one leaf the other way after the trial's
inversion and sees it stop with FLW-0966 on
``u_core_port2.slot_addr[40]``). The trial
turned 111 buffers of the datapath tree into the cell named (variable
``TRIAL_INVERT``, on the base tree):

============  ======  ======  ======
Inverter      Earliest Mean   Latest
              ps      ps      ps
============  ======  ======  ======
INVx6         299.0   327.9   348.6
INVx8         291.0   318.2   342.8
INVx11        290.5   317.2   345.2
INVx13        293.4   320.5   349.9
CKINVDCx16    301.6   330.2   361.5
============  ======  ======  ======

The best takes 14.4 ps off the latest register. An inverter's input
loads its driver with the full size of its output stage, so the levels
slow each other, and the cost of a level lies in its wire and loads more
than in the cell. The first summaries of these trials printed a latest
arrival equal to the mean; the cause was not found, and
``scripts/cts_trial.tcl`` now sorts the arrivals and prints
``report_clock_latency``, which agrees with the figures above (INVx8:
342.85 ps at ``u_core_port1.next_beat_data[82]``; base: 357.16 ps).

Clock wires on M7
~~~~~~~~~~~~~~~~~

The same base tree, with the clock wires estimated on M7 instead of M5
(``TRIAL_CLOCK_LAYER=M7``: 0.0125 against 0.0193 kOhm/um, and 0.147
against 0.172 fF/um, in the platform's layer RC), brings the clock to the
gates at 92.8 ps instead of 104.6 ps, and to the latest datapath register
at 324.3 ps instead of 357.2 ps (``report_clock_latency``: 324.35 ps); the
free branch's latest register moves from 305.3 to 279.2 ps. This is an
estimate with every clock wire on single-width M7, not a route.

4 Findings
----------

- **The tree builder's settings.** Larger leaf clusters or a second
  clustering level take two stages off the latest path and 13 to 15 ps
  off the latest datapath register (lv2: 344.3 ps; size40d40: 342.4 ps,
  with the free branch then at 350.3 ps). The removed levels come back as
  slower leaf nets: in size40d40 a leaf buffer drives 40 registers over
  78.5 um and takes 60 ps. Longer distances between buffers (dist) and
  BUFx24 (x24, 31 ps a stage) make the tree slower.
- **A four-way tree.** ``flow/clock_datapath_tree.tcl`` cuts the sinks in
  two at the median of their longer extent, twice per level, and puts one
  buffer at the centre of each group of four, so that 8 bisections give
  256 leaves of 43 registers under five buffers. It is slower than the
  builder's tree (363.8 ps): its upper nets span 207 um (root, split
  again), 115 um and 79 um, and the four-way stage over 115 um takes
  67 ps, more than two binary stages over the same distance. The option
  stays in ``flow/cts_pre.tcl`` behind ``DATAPATH_TREE_LEVELS``, which the
  flow does not set.
- **Inverter trees.** Inverters in place of the tree buffers take at
  most 14.4 ps off the latest register (INVx8, section 3).
- **What would close insertion.** The specification (section 6.3)
  budgets 165 ps to the regional tree below the gates. A tree over the
  whole die from a gate at its centre takes six to eight stages and 200
  to 230 ps below the gate at the tree step, before the 30 ps or more
  that the routed wires add (run 013: every register but
  ``u_snoop_slice2.s2_hit`` at 313.3 to 386.4 ps routed, against 306.9
  to 357.2 ps for the datapath here). No tree tried here brings the
  datapath within the limit, and since inverters gain little, the cost
  lies in the wire and its loads. The levers left are the wire (the upper
  levels on wider M6 and M7 wires, as the trunk rule did for the trunk,
  whose wide wires cost about 0.47 ps a micron against 0.69 in the tree:
  the path above runs 333 um of net in 229 ps) and the distance (gates
  for the datapath region in its quarters, reached by the trunk). Neither
  has been tried.

5 Tree step and global route
----------------------------

``make grt`` (12 threads) then ran the tree step of the flow as it stands
(31.5 minutes) and the global route with its repair (100 minutes). The
tree step gave run 007's tree again; ``make clock-report`` on it
(placement parasitics, SS) reads gates at 104.8 to 105.4 ps, insertion
357.1 ps (FAIL), skew 65.1 ps, setup WNS +0.9 ps and hold WNS +25.1 ps,
as in run 012. The global route cleared its overflow after 25 extra
iterations (run 012: 21, with the trunk at twice the width on M4 to M7).

``make clock-report-final CLOCK_EXTRACT=grt`` on the global-route
database (global-route parasitics, SS):

::

   Region     gate      sinks  earliest    mean     latest   spread
   datapath   114.7 ps  10979  329.7 ps  359.8 ps  403.9 ps   74.3 ps
   slice0     114.9 ps    102  341.9 ps  348.1 ps  411.8 ps   69.9 ps
   slice1     115.0 ps    102  324.0 ps  338.1 ps  350.7 ps   26.7 ps
   slice2     115.1 ps    102  344.1 ps  350.6 ps  369.9 ps   25.7 ps
   slice3     115.2 ps    102  332.0 ps  342.3 ps  367.4 ps   35.4 ps
   free       -          1355  320.7 ps  356.3 ps  428.6 ps  107.9 ps

   PASS gate arrivals within 0.6 ps, limit 20
   FAIL bclk insertion 428.6 ps, limit 350
   FAIL bclk skew 107.9 ps, limit 80
   Setup WNS -1.9 ps, TNS -2.2 ps, hold WNS 23.2 ps (global-route parasitics)
   SLVT 1876 of 115116 cells (1.6%)

The gates see the clock at 114.7 ps, against 99.6 ps on run 012's global
routes with the trunk at twice the width on M4 to M7: the narrower rule
of run 015 costs 15 ps at the gates. The latest registers are those of
the free branch (``u_slot_arbiter`` and ``u_core_port1.busy``, 428.6 ps),
as in run 012. The global routes add 47 ps to the latest datapath
register and 98 ps to the free branch's (330.6 ps at the tree step).

The flow keeps its tree arguments and its buffers; the four-way tree and
the inverter tree stay as options of the trials only. No trial was taken
past the tree builder.
