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
last changed at 0acc50e, which mends three faults of the RTL frozen at
3e8af3b: W beats at 0.4 a cycle and deliveries to a core at one line in
six cycles (now one beat a cycle on each), clean-ups of one core held
behind another core's, and COMMIT_REFUSED set by a bclk reset.

**Status: no release, not signed off.** The mended RTL passes the bench
(12 runs), coverage and the mutant bars, and `crossings` and `equiv` pass
on its clock-tree database. It has not yet been laid out to GDS: run 026,
`make signoff` from synthesis on f583f02 with the die sized again for the
larger RTL, did not reach the detailed route's end within the session
(`runs/026_mended_rtl.rst`). The layout figures below are those of run 024,
one `make signoff` on the RTL of 3e8af3b, which ended with `SIGNOFF FAIL`
on slew, one capacitance, one router violation and the bclk insertion
miss, as `signoff/pending` lists.

![Routed layout, run 024 (supply nets hidden)](runs/routed.png)

## Targets and measured results

The table holds each target of the specification against the latest
figure, with the run and commit that gave it. Run 024 is one `make
signoff` from an empty build folder on 9adebf9 (`runs/024_one_session.rst`),
on the RTL of 3e8af3b before the mends and on the smaller die of that RTL,
so its layout figures are not yet those of the present RTL.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 at 1.25 ns | +13.8 ps in `func`, +4.36 ns in `shift` | run 024, `signoff` on 9adebf9 |
| hold at SS and FF | slack >= 0 | met in both modes at SS, TT and FF: worst +10.2 ps at FF (`func` and `shift`), +34.7 ps in `func` and +20.9 ps in `shift` at SS | run 024, `signoff` on 9adebf9 |
| regional clock-gate enables | close in both modes at both corners | no exception covers an enable, and `slack` passes in both modes at SS, TT and FF (run 024); the gates' own slacks were last listed in run 009 (worst setup +10.8 ps, worst hold +242.8 ps) | run 024, `signoff` on 9adebf9 |
| uncertainty, port budgets, drivers, loads | as specified | met: `sdc` 22 of 22, `constrained` 19 of 19, `exceptions` 3 of 3 | run 024, `signoff` on 9adebf9 |
| slew and capacitance | Liberty limits (320 ps) | 114 pins over at SS on 24 nets, worst 459.1 ps; one output at 25.37 fF against 23.04 | run 024, `signoff` on 9adebf9 |
| clock slew | at most 60 ps at register clock pins | met (`clocks` 13 of 13, worst 41.1 ps) | run 024, `signoff` on 9adebf9 |
| bclk insertion | at most 350 ps | 374.1 ps (misses) at a slice 2 tag macro, 359.6 ps at the latest register, extracted parasitics at SS | run 024, `make clock-report-final` on 9adebf9 |
| bclk skew | at most 80 ps | 65.8 ps | run 024, `make clock-report-final` on 9adebf9 |
| trunk arrivals at the five gates | within 20 ps | 111.9 to 113.3 ps, spread 1.5 ps | run 024, `make clock-report-final` on 9adebf9 |
| outline | about 1.6:1, 53% starting utilization | core 259.5 x 162.3 um (1.60:1), 53.0% of 16,961 um2 of cells and 5,359 um2 of macros | run 026 floorplan on f583f02 |
| pin edges and M7 reservation | as in the plan | layout check 16 of 16 on the routed design, no shape on a kept M7 track, every net wired | run 024, `make layout-check` on 9adebf9 |
| SLVT share | at most 28% of cells | 2.77% (3,357 of 121,337 standard cells) | run 024, `make layout-check` on 9adebf9 |
| static IR drop | at most 2% per rail | 0.72% (`ir` 2 of 2) | run 024, `signoff` on 9adebf9 |
| DRC, routing and LVS | clean | `drc` passes on 80 of 400 windows (no rule beyond a stock block's), `lvs` passes, `routing` misses on the router's one M3 spacing to VSS | run 024, `signoff` on 9adebf9 |
| scan chains | eight, balanced, shift simulated | 9 of 9 pass on the closed database | run 024, `make scan-sim` on 9adebf9 |
| snoop result after the slot | at most 6 cycles | 3 cycles (S3), checked on every broadcast | bench, 8edefab |
| memory throughput | 25,600 MB/s | reads 25,600 MB/s and writes 25,600 MB/s at once with a dirty victim for every fill (`wstream`), 33,937 MB/s of reads and writes together in the workload (`bench_mem_mbps`) | bench on 0acc50e |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches | run 024, `signoff` on 9adebf9 |
| mutants caught | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | `signoff --only mutants` on cd781ff |
| size | about 109,000 placed cells, at most 218,000 | 127,115 cells after synthesis (run 026 on f583f02); 121,337 standard cells after routing on the RTL of 3e8af3b (run 024) | runs 024 and 026 |

## Open items

Rows of `signoff/pending` carry the figures of the misses that `signoff`
judges, and keys without a colon those of the own checks.

- **Layout of the mended RTL.** The RTL of 0acc50e has been taken through
  the global route and the routed ECO (run 026, on the die of section 8.1 of
  the specification), not yet to GDS and `signoff`. Run 024, one `make
  signoff` from an empty build folder on the RTL of 3e8af3b, took 5 h 3 min
  to the verdict at 8 threads, 2 h 29 min of it in the detailed route.
- **Die area goal.** The locked goal of 38,850 um2 is the outline of the RTL
  frozen at 3e8af3b. The mended RTL needs 43,945 um2 at the required 53%
  starting utilization, so the goal stands in `signoff/pending` as a limit
  that misstates the requirements for this RTL.
- **Slew and capacitance after routing.** Run 024's extraction read 114
  pins on 24 nets over 320 ps at SS (worst 459.1 ps) and one output at
  25.37 fF. Run 025 found the cause: the routed ECO's global route of
  every net left 69 pins over the slew limit and one capacitance miss that
  the repair before it had cleared. The flow now repairs again after that
  route (none left in run 025), works to a 25% capacitance margin, and
  swaps the drivers of nets still over the limit after the route one
  threshold faster. The rows stay until a routed run shows them gone.
- **Router violations left after the last pass.** Run 024 ended its route
  with one M3 spacing. A route with violations left now resumes once in a
  new session with their nets routed from scratch (specification, section
  9.5). It has not yet run.
- **Clock insertion.** 374.1 ps at SS on run 024's extraction. On the
  mended RTL's tree database it is 366.9 ps before extraction, with skew
  72.1 ps, because the datapath region has 2,827 more sinks and one
  level-4 tree net of 104.4 um (run 026 record, section 3).
- **CI time.** A local CI run on a clean clone with an empty HOME passed in
  10.7 minutes, with the flow stopped at pin placement (run on 34515d0).
- **Mutants.** Two of 30 and one of 20 control mutants survive on the
  mended RTL with the `idle_gap` test (`signoff --only mutants` on
  cd781ff). They are taken as equivalent at the ports by the reasoning and
  the side-by-side simulations of the run 026 record, section 5, not by a
  proof.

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
| `make cosim`, `make cosim-case` | the RTL and `build/synth_netlist.v` side by side under random inputs, outputs and same-named registers compared at every clock edge (`COSIM_NETLIST`, `COSIM_CYCLES`, `COSIM_SEEDS`; record "RTL against netlist co-simulation"; outside CI), and the comparison failing on a netlist with one register's input moved |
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
