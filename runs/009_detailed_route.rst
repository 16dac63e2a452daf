.. ----------------------------------------------------------------------------
.. 009_detailed_route.rst
.. Detailed route, GDS and the first full sign-off run
.. ----------------------------------------------------------------------------

Run 009: detailed route, GDS and the first full sign-off run
============================================================

1 Setup
-------

Run 009 starts from the global-route database of run 006 (RTL 3e8af3b,
flow scripts of 2054f3f, tree without the long-net split of run 007). The
detailed route ran through ORFS at 12 threads with antenna repair skipped,
as ``flow/config.mk`` sets it since c5c593a. The routed ECO stage was not
run, so the finished database is the router's result with fill cells, and
``5_route.odb`` is a copy of ``5_3_fillcell.odb`` as in the stock flow.
Timing therefore carries the misses that the ECO is meant to repair.

2 Detailed route
----------------

The router reached 0 violations in its ninth iteration, after 4 hours and
4 minutes at 12 threads, with a peak of 42.2 GB. The first three
iterations route the whole die and took 3 hours 17 minutes of it. The
table gives the violations after each iteration.

=========  ==========  ==========  ========
Iteration  Violations  Time        Memory
=========  ==========  ==========  ========
0          55,413      1 h 05 min  35.6 GB
1          10,494      1 h 15 min  37.8 GB
2          8,500       57 min      36.7 GB
3          409         29 min      36.1 GB
4          63          6.6 min     35.5 GB
5          22          1.5 min     35.5 GB
6          22          1.0 min     35.5 GB
7          1           8.9 min     35.5 GB
8          0           0.1 min     35.5 GB
=========  ==========  ==========  ========

Most violations of the first iterations were end-of-line keep-outs and
shorts on M2, where the cells' pins are reached. The routed design has
1,287,946 um of wire and 1,515,691 vias.

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 38:51:57, elapsed time = 04:04:10, memory = 35537.35 (MB), peak = 42194.87 (MB)

3 Routed database and GDS
-------------------------

After the router, the stock step starts ``check_antennas`` on every net
before it writes the database. On this design it ran single-threaded for
over 40 minutes, as it had at global routing in run 006, although the kit
has no antenna rules. The routed design was therefore written from the
running process with OpenROAD's ``writeDb`` through a debugger, and the
stock process was stopped. ``signoff`` judges routing and antennas itself
on the finished database (section 4).

Fill, the stock final report and the GDS merge then ran in a folder of
their own in 19 minutes. The 18 macro clock nets of run 006's tree carry
the names of tree buffers (``clock_macro_N``), so the SPEF reader lost
their parasitics (STA-1652). The net renames of ``flow/eco.tcl`` were
applied alone to ``6_final.odb`` and ``6_final.v`` before the checks. The
netlists differ in those 18 names only.

The flow's own drop analysis, which feeds the grid over all its top straps,
gives 0.85% on VDD at SS with 65.8 mW.

4 Own checks
------------

The own checks ran on the finished database.

==============================  =======  =======================================
Check                           Result   Figure
==============================  =======  =======================================
layout (``make layout-check``)  pass     16 of 16, M7 kept tracks clear on the routed design
SLVT share                      pass     1,716 of 115,901 cells (1.48%)
gate arrivals                   pass     166.4 to 167.3 ps (spread 0.9 ps)
bclk insertion                  fail     467.8 ps, limit 350
bclk skew                       fail     111.7 ps, limit 80
scan shift (``make scan-sim``)  pass     9 of 9, eight chains of 1,636 registers
four-state (``6_final.v``)      pass     6 of 6
==============================  =======  =======================================

The clock report (``make clock-report-final``, extracted parasitics at SS)
gives these arrivals by region.

::

   Region     Gate clock pin                          gate  sinks  earliest      mean    latest    spread
   datapath   u_clock_gate_datapath.u_cell/CLK    166.4 ps  10979  372.7 ps  402.3 ps  450.9 ps   78.2 ps
   slice0     u_clock_gate_slice0.u_cell/CLK      166.8 ps    102  384.6 ps  390.5 ps  414.5 ps   29.9 ps
   slice1     u_clock_gate_slice1.u_cell/CLK      167.0 ps    102  370.1 ps  383.7 ps  396.3 ps   26.2 ps
   slice2     u_clock_gate_slice2.u_cell/CLK      167.1 ps    102  381.4 ps  389.2 ps  467.8 ps   86.3 ps
   slice3     u_clock_gate_slice3.u_cell/CLK      167.3 ps    102  375.9 ps  382.6 ps  394.4 ps   18.5 ps
   free       (ungated)                                  -   1355  356.0 ps  390.6 ps  454.9 ps   98.9 ps

   Setup WNS -89.7 ps, TNS -10077.7 ps, hold WNS -6.8 ps (extracted parasitics)

The trunk meets its 20 ps window with 0.9 ps. Insertion and skew miss
because the routed clock wires below the gates are slower than the tree
step's estimate, as run 006 showed at global routing.

The four-state simulation on the final netlist first failed to compile,
since the kit has Verilog models of its RVT cells only and repair brings in
LVT and SLVT cells. ``scripts/fourstate_sim.sh`` now makes their models from
the RVT ones.

``make views`` wrote the hand-off views from this database in 19 minutes:
GDS, LEF, netlist, Liberty at SS, TT and FF (each in a session of its own),
SPEF and the SDC of both modes.

5 Sign-off run
--------------

The full ``signoff run signoff/davao_scu.toml --record`` was started on
the finished database at 12 threads (``-D results=`` naming its folder) on
commit 2c28f69. After 1 hour 15 minutes every check had ended but the
timing audit (``clocks``, ``sdc``, ``constrained`` and ``exceptions``),
whose two sessions were still going through the ports, and ``goals``,
``record`` and ``levels``, which follow it. The run was stopped there, so it
gave no verdict and wrote no ``runs/signoff.csv``. The table gives each
check that ended.

============  ======  ===========================================
Check         Result  Items
============  ======  ===========================================
lock          PASS    2 of 2
design        PASS    14 of 14
bench         PASS    17 of 17
coverage      PASS    3 of 3
mutants       PASS    2 of 2 (26 of 30, 19 of 20 in control)
gatesim       PASS    24 of 24, synthesized and final netlists
size          PASS    2 of 2
equiv         PASS    6 of 6
rtl           PASS    6 of 6
structure     PASS    7 of 7
crossings     PASS    8 of 8
placement     PASS    4 of 4
macros        PASS    11 of 11
grid          PASS    7 of 7
routing       PASS    5 of 5
antenna       N/A     the kit has no antenna rules
power         PASS    4 of 4
ir            PASS    2 of 2 (VDD 0.96%, VSS 0.63%)
drc           PASS    3 of 3 (80 of 400 windows)
lvs           PASS    7 of 7
corners       PASS    11 of 11
parasitics    PASS    3 of 3
slack         FAIL    33 of 42
electrical    FAIL    6 of 13
frozen        N/A     the configuration freezes nothing
rebuilt       N/A     no view is listed
============  ======  ===========================================

The DRC deck ran on 80 of the die's 400 windows, and 38,003 markers in 11
rules that stock blocks also break were not judged. The IR drop is static,
with each rail fed at its 43 pin shapes on M7.

The failing items are these.

::

   fail setup/func/SS: -0.089659 ns (at least 0), u_line_buffer.waiting_any$_SDFF_PN0_/QN to u_axi_manager.axi_araddr[14]$_SDFFE_PN0P_/D; 439 of 27832 endpoints miss, by 10.13 ns in all
   fail hold/func/FF: -0.016231 ns (at least 0), scan_in[7] to u_core_port2.slot_addr[116]$_DFFE_PP_/SI; 25 of 27820 endpoints miss, by 0.05249 ns in all
   fail hold/shift/FF: -0.15954 ns (at least 0), u_ahb_regs.commit_request$_SDFF_PN0_/QN to u_sync_commit_request.stage$_DFF_P_/SI; 251 of 27832 endpoints miss, by 4.912 ns in all
   fail output_hold/shift/FF: -0.10167 ns (at least 0), u_ahb_regs.ahb_hresp$_SDFF_PN0_/QN to ahb_hresp; 34 of 1624 endpoints miss, by 2.872 ns in all
   fail slew/func/SS: 13480 pins over; worst u_line_buffer.entry_addr[1250]$_DFFE_PP_/SE 1246 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: sclk

Every regional clock-gate enable closes in both modes at every corner. At
SS in ``func`` the datapath gate has 10.8 ps of setup slack and slice 3
39.6 ps, and the worst hold slack at an enable is 242.8 ps at FF.

The slew misses all lie on ``scan_en``, which the flow leaves as one net
of 13,102 loads. Both modes see them, since the net's slew does not depend
on case analysis. The hold misses in ``shift`` are the scan joins from
``hclk`` flops into ``bclk`` flops and the ``ahb_hresp`` output, where the
two trees reach the shift clock apart. The setup and the ``func`` hold
misses are those that the routed ECO is meant to repair.

6 Next
------

The following changes come next, in this order.

* Buffer ``scan_en`` into a tree before the clock tree, and give ``sclk``
  an input buffer.
* Route the tree of run 007 with the clock nets held to M5 to M7, and
  estimate the tree with the layers that it will get.
* Run the routed ECO stage and judge it at both corners.
* Skip the stock ``check_antennas`` after detailed routing, which the kit
  has no rules for and which ``signoff`` runs itself.

7 Not done
----------

The routed ECO stage was not run, and the sign-off run gave no verdict
(section 5). ``make signoff`` was not run as one
command, because its flow stages would have rebuilt the tree with the
current scripts, so run 009's stages were run one by one and the sign-off
command and the own checks were started by hand on its database.
