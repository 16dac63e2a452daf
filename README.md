<!--
README.md
Davao-SCU implementation repository
-->

# Davao-SCU

Davao-SCU is the snoop control unit of a four-core real-time cluster. It
keeps the four L1 data caches coherent under MESI with duplicate tags in
four snoop slices, issues one coherent request per cycle from a programmable
16-slot frame, and joins the cores to memory through a 64-entry line buffer
and a 256-bit AXI4 manager. It is built in ASAP7 at 800 MHz as one flat
hardened level, top module `davao_scu`, with ten SRAM macros. The RTL was
last changed at 0acc50e.

**Status: no release, not signed off.** Run 026 is one `make signoff` of
the RTL of 0acc50e from synthesis to GDS (`runs/026_mended_rtl.rst`).
Setup, hold, slew, capacitance, routing, DRC, LVS, IR drop, the function
checks and the own layout and scan checks pass. The last full `signoff`
run on its database (2aec70c) ended

    SIGNOFF OPEN davao_scu (not signed off): 26 passed; open: rtl, goals

The `rtl` check pairs no partner to 164 registers of the netlist, while
the own co-simulation of the RTL and that netlist finds no difference, so
its items stand in `signoff/pending` as `tool:` rows. The `goals` item was
judged under an earlier die-area goal. Under the present goal of 43,950
um2, `goals` passed on the same die in run 029. The bclk insertion of
375.9 ps misses 350 ps, an own check. Run 029 met it with another datapath
tree but failed `slack` and `clocks` (open items), so the flow keeps run
026's tree.

![Routed layout, run 026 (supply nets hidden)](runs/routed.png)

## Targets and measured results

The table holds each target of the specification against the latest
figure, with the run and commit that gave it. Run 026 is one `make
signoff` on the RTL of 0acc50e, with every database built from the flow of
9c68af7 and the `signoff` run made there. Every stage input of HEAD
equals that run's by content, so `make signoff` rebuilds its database.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 at 1.25 ns | +20.3 ps in `func`, +4.35 ns in `shift` | run 026, `signoff` on 9c68af7 |
| hold at SS and FF | slack >= 0 | met in both modes at SS, TT and FF: worst +2.7 ps (`shift` at FF), +8.7 ps in `func` at FF | run 026, `signoff` on 9c68af7 |
| regional clock-gate enables | close in both modes at both corners | no exception covers an enable, and `slack` passes in both modes at SS, TT and FF | run 026, `signoff` on 9c68af7 |
| uncertainty, port budgets, drivers, loads | as specified | met: `sdc` 22 of 22, `constrained` 19 of 19, `exceptions` 3 of 3, bclk port skew 43.3 ps against 62.5 | run 026, `signoff` on 9c68af7 |
| slew and capacitance | Liberty limits (320 ps) | met at SS, TT and FF in both modes: worst slew 282.1 ps, worst load 15.84 fF against 23.04 | run 026, `signoff` on 9c68af7 |
| clock slew | at most 60 ps at register clock pins | met (`clocks` 13 of 13, worst 50.9 ps) | run 026, `signoff` on 9c68af7 |
| bclk insertion | at most 350 ps | 375.9 ps (misses) at `u_line_buffer.line_err[19]`, extracted parasitics at SS | run 026, `make clock-report-final` on 9c68af7 |
| bclk skew | at most 80 ps | 79.6 ps | run 026, `make clock-report-final` on 9c68af7 |
| trunk arrivals at the five gates | within 20 ps | 107.1 to 108.5 ps, spread 1.4 ps | run 026, `make clock-report-final` on 9c68af7 |
| outline | about 1.6:1, 53% starting utilization | core 259.5 x 162.3 um (1.60:1), 53.0% of 16,955 um2 of cells and 5,359 um2 of macros | run 026, `check_floorplan.py` on 9c68af7 |
| die area goal | at most 43,950 um2 | 43,944.8 um2 (263.79 x 166.59 um) | run 026, `signoff` on 2aec70c |
| pin edges and M7 reservation | as in the plan | layout check 16 of 16 on the routed design, no shape on a kept M7 track, every net wired | run 026, `make layout-check` on 9c68af7 |
| SLVT share | at most 28% of cells | 2.25% (3,154 of 140,142 standard cells) | run 026, `make layout-check` on 9c68af7 |
| static IR drop | at most 2% per rail | 0.81% on VDD, 0.80% on VSS (`ir` 2 of 2) | run 026, `signoff` on 9c68af7 |
| DRC, routing and LVS | clean | `drc` passes on 92 of 459 windows (no rule beyond a stock block's), `lvs` 7 of 7, `routing` 0 violations, opens and shorts | run 026, `signoff` on 9c68af7 |
| netlist against RTL | equal | `equiv` 6 of 6 (synthesis against final netlist); `rtl` fails (a `tool:` row); `make cosim` finds no difference in 16 million random cycles | run 026, `signoff` on 9c68af7; `make cosim` on 92ced86 |
| scan chains | eight, balanced, shift simulated | 9 of 9 pass on the closed database | run 026, `make scan-sim` on 9c68af7 |
| four-state simulation | no control output unknown after reset | 6 of 6 on the final netlist (run 026, 9c68af7); 6 of 6 on the RTL on 35567ac, which maps two bit-wise multiplexers that Icarus could not compile on 9c68af7 | run 026 and `make fourstate-sim` on 35567ac |
| snoop result after the slot | at most 6 cycles | 3 cycles (S3), checked on every broadcast | bench, 8edefab |
| memory throughput | 25,600 MB/s | reads 25,600 MB/s and writes 25,600 MB/s at once with a dirty victim for every fill (`wstream`), 33,937 MB/s of reads and writes together in the workload (`bench_mem_mbps`) | bench on 0acc50e; run 026, `signoff` on 9c68af7 |
| coverage | 90% of lines and branches | 99.86% of lines, 99.80% of branches (slot_arbiter.sv lines 370 and 371 not reached) | run 026, `signoff` on 9c68af7 |
| mutants caught | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | run 026, `signoff` on 9c68af7 |
| size | about 109,000 placed cells, at most 218,000 | 127,105 cells after synthesis, 140,142 standard cells placed after routing | run 026, `signoff` on 9c68af7 |
| power | no limit | 109.4 mW at TT on the workload | run 026, `signoff` on 9c68af7 |

## Open items

Rows of `signoff/pending` carry the figures of the misses that `signoff`
judges, and keys without a colon those of the own checks.

- **Final netlist against the RTL (`rtl`), a `tool:` row.** On run 026
  the check pairs no partner to 164 registers of the RTL and 98 of the
  netlist, among them `u_snoop_slice0.last_state`, which keeps its name in
  both, and then reports 13,848 of 15,839 registers' next states, 1,144
  macro inputs and the outputs `axi_rready` and `axi_bready` different. It
  passes on the synthesis netlists of the RTL before the mends, of each
  mend alone and of the W channel and commit answer mends with either of
  the other two, and fails only on the merge of all four (run 026 record,
  section 10). The own co-simulation of the RTL and the synthesis netlist
  (`make cosim`) stands in: 80 runs of 200,000 bclk cycles in five input
  modes and four clock setups gave no difference in any output or in any
  of 15,916 same-named register bits, and it fails on a netlist with one
  register's input moved (`make cosim-case`; record "RTL against netlist
  co-simulation"). It is two-state, random and not a proof. `equiv` passes
  from the synthesis netlist to the final one, and `gatesim` passes every
  bench run on both. The three `rtl` items stand in `signoff/pending` with
  reasons that start with `tool:`, and `make signoff` runs the
  co-simulation on the run's synthesis netlist.
- **Clock insertion.** 375.9 ps at SS on run 026's extraction, with skew
  79.6 ps, with ten buffers of 20 to 30 ps between the datapath gate and
  the latest register (run 026 record, section 8). A datapath tree built by
  the flow four ways down to 256 leaf buffers met insertion after
  extraction (331.3 ps, skew 68.7 ps, run 029), but its leaf nets of about
  54 registers reached some registers through up to 1.8 kohm. Scan shift
  paths within one leaf then missed hold by 10.4 ps at FF in both modes,
  and setup missed by 1.8 ps. The flow therefore keeps run 026's tree,
  and smaller leaf groups are the next attempt (run 029 record).
- **Memory of the detailed route.** The route of run 026 peaked at 47.6 GB
  of the machine's 49.5 GB at 8 threads, so nothing else can run beside it.
- **Untried flow steps.** The resumed route (specification, section 9.5)
  has never run, since run 026 routed without violations. The closure's
  slew swaps ran on run 026 and found no net to swap.
- **CI time.** A local CI run on a clean clone with an empty HOME passed in
  11.8 minutes, with the flow stopped at pin placement (run on d1a7cd5).
- **Mutants.** Two of 30 and one of 20 control mutants survive. They are
  taken as equivalent at the ports by the reasoning and the side-by-side
  simulations of the run 026 record, section 5, not by a proof.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | what CI runs on every landing (also `.ci/run`): bench, coverage and mutants, flow through synthesis, floorplan and pin placement, early sign-off, floorplan check |
| `make bench` | `signoff run` of lock, design and bench |
| `make pins` | synthesis, floorplan and a first placement that puts the pins on their edges (the landing checks' database) |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make cts`, `make grt`, `make eco`, `make close`, `make finish` | clock tree, global route, routed ECO (`scan_en` tree, `sclk` buffers, clock repeaters, repair on global routes, the one detailed route, fill), threshold swaps, GDS |
| `make stage-times` | wall time and peak memory of each stage of the run in `build/flow/` |
| `make close-cases` | the closure checks' bad inputs: a resized cell, a pin swap, a lost wire |
| `make grt-trial` | a quick global route of the placed database at five congestion iterations, with overflow by direction and x band and a congestion picture (`GRT_TRIAL_ODB`, `GRT_TRIAL_ADJUST`) |
| `make route-window` | a first detailed-route pass over one window of a pre-route database and the nets that touch it, with its violations by type and layer (`WINDOW_ODB`, `WINDOW_BOX`, `WINDOW_GRT`); `make route-window-case` shows the count failing on a report line that it cannot read |
| `make cts-trial` | a tree trial on the placed database: arrivals by region and the latest register's clock path (`TRIAL`, `TRIAL_EXTRA`) |
| `make clock-invert-case` | the inverter tree's polarity check failing on a tree with one leaf turned the other way |
| `make clock-report`, `make clock-report-final` | insertion, skew and gate arrivals on the tree or the routed database (`CLOCK_EXTRACT=grt`: on a global-route database) |
| `make layout-check`, `make layout-cases` | M7 kept tracks, SLVT share, outline and pins on the routed database, and its bad inputs |
| `make views`, `make views-cases` | hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, stand-alone SDC of both modes), each read back by its consumer, and the read-backs' bad inputs (`doc/integration.rst`) |
| `make floorplan-check` | floorplan and scan targets on the placed database |
| `make model` | the two Murphi models (needs the Debian package `rumur`; outside CI) |
| `make scan-sim`, `make fourstate-sim` | own scan shift and four-state simulations |
| `make cosim`, `make cosim-case` | the RTL and the synthesis netlist side by side under random inputs, outputs and same-named registers compared at every clock edge (`COSIM_NETLIST`, `COSIM_CYCLES`, `COSIM_SEEDS`; record "RTL against netlist co-simulation"; outside CI), and the comparison failing on a netlist with one register's input moved |
| `make signoff` | every stage to GDS, the full sign-off run and the own checks (hours; outside CI) |

The test command is `make ci`. Every flow session and the sign-off run use 8 threads (pinned in the Makefile), and a stage reruns only when the content of its inputs changes.

Required tools: the `signoff` command (version 1.6d) is the project's
sign-off and must be installed; OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Yosys, Verilator 5 and Icarus 13 on the
path. `build/` is made by the build and is not committed. The constraints
source `sdc.tcl` of the `signoff` installation for the port budgets, which
count from the mean clock arrival, so a chip-level flow that reads them needs
that file too.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural models of the two kit macros |
| `tb/` | self-checking testbench |
| `model/` | Murphi protocol models and the Python reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree and routed ECO scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | run table, run records and the layout picture |
| `scripts/`, `tests/` | own checks and their test inputs |
