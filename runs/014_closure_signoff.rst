.. ----------------------------------------------------------------------------
.. 014_closure_signoff.rst
.. Closure by threshold swaps, GDS and the full sign-off run on the route of
.. run 013
.. ----------------------------------------------------------------------------

Run 014: closure, GDS and full sign-off
=======================================

1 Setup
-------

Run 014 starts from run 013's routed, filled and extracted database
(``5_4_eco_done.odb`` with ``5_4_eco_after.spef``; RTL 3e8af3b). Every
session loads both corners and runs at 12 threads unless named otherwise.

2 Closure by threshold swaps
----------------------------

The closure session (``flow/close_vt.tcl``, scripts of 5b1d0f6) ran three
rounds of ``repair_timing -setup -sequence vt_swap`` to a 25 ps margin,
each followed by the extraction read again, then the swaps to a slower
threshold for hold. It took 20 minutes:

::

   [INFO FLW-0980] func  extracted    slow setup WNS   -84.4 ps, TNS   -4687.9 ps, hold WNS    10.1 ps, TNS       0.0 ps
   [INFO RSZ-0051] Resized 393 instances: 0 up, 0 up match, 0 down, 393 VT
   [INFO FLW-0980] func  setup_swaps_1 slow setup WNS    -0.6 ps, TNS      -0.6 ps, hold WNS    10.1 ps, TNS       0.0 ps
   [INFO RSZ-0051] Resized 57 instances: 0 up, 0 up match, 0 down, 57 VT
   [INFO FLW-0980] func  setup_swaps_2 slow setup WNS     1.0 ps, TNS       0.0 ps, hold WNS    10.1 ps, TNS       0.0 ps
   [INFO RSZ-0051] Resized 14 instances: 0 up, 0 up match, 0 down, 14 VT
   [INFO FLW-0980] func  setup_swaps_3 slow setup WNS     1.8 ps, TNS       0.0 ps, hold WNS    10.1 ps, TNS       0.0 ps
   [INFO FLW-0978] 1 cells one threshold slower for hold.
   [INFO FLW-0980] func  hold_swaps   fast setup WNS   178.7 ps, TNS       0.0 ps, hold WNS    -6.6 ps, TNS    -133.5 ps
   [INFO FLW-0976] 465 cells swapped to another threshold, none added, moved or resized.

The third round stopped short of the margin: the paths left under it run
through cells that are SLVT already. Only one hold path could take a
slower cell within the setup margin.

3 Wires lost by the repair
--------------------------

The database that this session wrote was filled and streamed to a GDS
(``make`` finish targets). The layout check on it then failed its routing
item::

   FAIL routing: 117639 of 118913 signal and clock nets have wires, e.g. _000008_ has none

A comparison of the two databases (an OpenDB script, not committed) found
465 cells with another master, and 1,274 nets without a wire, every one of
them on a swapped cell: of the 1,276 nets on the swapped cells, 1,274 had
lost their wires. The routed database before the closure had none without
a wire. A probe on the routed database swapped single cells with
``replace_cell``, with ``dbInst::swapMaster``, and with ``replace_cell``
after ``estimate_parasitics -global_routing``, and timed through them:
every wire stayed. The loss therefore comes from ``repair_timing``
itself. The full ``signoff`` run started on that database was stopped
after its first checks.

From 4ed3a87 the closure session only writes its swaps to a list
(``5_5_close_swaps.txt``), and a second session
(``flow/close_apply.tcl``) loads the routed database again, applies the
list with ``swapMaster``, checks that only thresholds changed and that
every net that had a wire still has it, and writes ``5_route.odb``.
``make close-cases`` shows the wire check stopping on an inverter swapped
from a list whose output net then lost its wire. For this run the list was
taken from the comparison above, which holds the same 465 swaps, and
applied:

::

   [INFO FLW-0953] 465 threshold swaps applied; 118913 routed nets keep their wires.
   [INFO FLW-0980] func  applied      slow setup WNS     1.8 ps, TNS       0.0 ps, hold WNS    10.1 ps, TNS       0.0 ps
   [INFO FLW-0980] func  applied      fast setup WNS   178.7 ps, TNS       0.0 ps, hold WNS    -6.6 ps, TNS    -133.5 ps

The stock finish then filled, extracted (the final report reads worst
setup slack +1.84 ps) and wrote the GDS; design area 20,999 um2 at 57%
utilization.

4 Full sign-off
---------------

``signoff run signoff/davao_scu.toml -j 12 --record`` on that GDS and
database (``--out build/signoff/full014``, flow and pending list of
4ed3a87) took 70 minutes and ended::

   SIGNOFF FAIL davao_scu (not signed off): 21 passed; failed: gatesim, routing, drc, lvs, slack, clocks, electrical

``runs/signoff.csv`` holds the figures that it recorded: setup slack
+1.84 ps (func at SS), hold slack -19.1 ps (shift at SS), 88.95 mW, wire
length 1,289,170 um, cell area 15,467 um2. The failures:

- **slack**: setup is met in both modes at every corner. Func hold misses
  at FF by 6.9 ps on 109 of 27,820 endpoints (158.6 ps in all), worst
  ``scan_in[7]`` to ``u_core_port2.slot_addr[116]/SI``; shift hold misses
  at SS by 19.1 ps on 4 endpoints, worst
  ``u_perf_counters.snapshot_done`` to
  ``u_ahb_regs.u_sync_snapshot_done.stage/SI``, at TT by 6.9 ps on 2 and at
  FF by 8.0 ps on 161. Two pending rows (func setup, shift output hold)
  had nothing under them and failed as stale.
- **electrical**: 351 pins over the 320 ps slew limit at SS (107 at TT, 88
  at FF), worst ``place30870/A`` at 436.2 ps, on 87 signal nets of 95 to
  270 um; one output, ``_159358_/Y`` (AOI21x1), at 23.73 fF against its
  23.04 fF limit. The scan enable, which broke the slew limit on 13,480
  pins in run 009, now meets it through its buffer tree. The pending row
  on port buffers was stale.
- **clocks**: only the stale pending row on clock slew failed: the clock
  repeaters of ``u_snoop_slice2.s2_hit`` and
  ``u_snoop_slice0.s2_hit_exclusive`` brought both pins under 60 ps.
- **routing**: the 45 violations that the router left (run 013): 36
  rect-only on the trunk nets, 4 metal spacings beside them, 4 M2 shorts
  between signal nets and one M3 spacing to VSS.
- **drc**: 10 M5 bends (M5.AUX.3) and 4 M5 widths at an even multiple of
  the minimum (M5.W.3), all on the trunk nets at twice the width, on the
  80 of 400 windows that the deck ran.
- **lvs**: the same 4 M2 shorts.
- **gatesim**: the bench of test ``reset_h``, seed 3, on the final
  netlist ended with exit -15 and an empty log. It was stopped from
  outside: a ``pkill -f verilator``, meant for a scan simulation started
  twice, matched the bench's ``+verilator+seed`` arguments. ``signoff run
  --only gatesim`` on the same database then passed 24 of 24
  (``build/signoff/gatesim014``, 13.5 minutes).

``equiv``, ``crossings``, ``ir``, ``power``, ``sdc``, ``constrained``,
``exceptions`` and the other checks passed.

5 Own checks on the closed database
-----------------------------------

On ``6_final.odb`` of this run (scripts of 4ed3a87):

- ``make layout-check``: 16 of 16 pass, with every one of the 118,913
  signal and clock nets wired; SLVT 2,748 of 116,419 standard cells
  (2.36%), 113,250 RVT and 421 LVT.
- ``make clock-report-final``: gates at 107.9 to 110.0 ps (PASS, spread
  2.1 ps), insertion 422.3 ps (FAIL, limit 350), skew 109.0 ps (FAIL,
  limit 80), the same figures as before the closure, which swapped no
  clock cell. The latest register is still ``u_snoop_slice2.s2_hit``.
- ``scripts/scan_shift_sim.py`` on the database: 9 passed, 0 failed
  (eight chains and the coverage of 13,086 of 13,096 scan registers, the
  10 synchronizer stages left out).

6 Hand-off views
----------------

``make views`` with ``VIEWS_ODB`` and ``VIEWS_GDS`` naming this run's
database and GDS (``VIEWS_DIR=build/views014``, 2 threads, scripts of
e1cc748) wrote the GDS, LEF, netlist, SPEF, the Liberty models at SS, TT
and FF, each in a session of its own, and the SDC of both modes in 15
minutes. They were not read back by another tool.
