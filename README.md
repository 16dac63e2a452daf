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
hardened level, top module `davao_scu`, with ten SRAM macros. The RTL is
frozen at commit 3e8af3b.

**Status: no release, not signed off.** The last full `signoff` run (run
014) ended with `SIGNOFF FAIL`: setup is met in both modes at every corner,
and hold, slew, the router's violations, two M5 rules, four M2 shorts,
clock insertion and skew miss, as `signoff/pending` lists.

![Routed layout, run 013 (supply nets hidden)](runs/routed.png)

## Targets and measured results

The table holds each target of the specification against the latest
figure, with the run and commit that gave it. Run 014 is the closed and
routed database of runs 012 to 014, judged by the full `signoff` run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 at 1.25 ns | +1.84 ps in `func`, met in `shift` | run 014, `signoff` on 4ed3a87 |
| hold at SS and FF | slack >= 0 | -6.9 ps in `func` at FF (109 endpoints), -19.1 ps in `shift` at SS (4 endpoints) and -8.0 ps at FF (161) | run 014, `signoff` on 4ed3a87 |
| regional clock-gate enables | close in both modes at both corners | met at all five gates in both modes at SS, TT and FF: worst setup +10.8 ps (datapath gate, `func` at SS), worst hold +242.8 ps (FF) | run 009, `signoff` on 2c28f69 |
| uncertainty, port budgets, drivers, loads | as specified | met: `sdc` 22 of 22, `constrained` 19 of 19, `exceptions` 3 of 3 | run 014, `signoff` on 4ed3a87 |
| slew and capacitance | Liberty limits (320 ps) | 351 pins over at SS on 87 nets, worst 436.2 ps; one output at 23.73 fF against 23.04 | run 014, `signoff` on 4ed3a87 |
| clock slew | at most 60 ps at register clock pins | met (`clocks` 13 of 14, the 14th a stale pending row) | run 014, `signoff` on 4ed3a87 |
| bclk insertion | at most 350 ps | 422.3 ps (misses), extracted parasitics at SS | run 014, `make clock-report-final` on 4ed3a87 |
| bclk skew | at most 80 ps | 109.0 ps (misses); 73.1 ps without `u_snoop_slice2.s2_hit` | run 014, `make clock-report-final` on 4ed3a87 |
| trunk arrivals at the five gates | within 20 ps | 107.9 to 110.0 ps, spread 2.1 ps | run 014, `make clock-report-final` on 4ed3a87 |
| outline | about 1.6:1, 53% starting utilization | core 243.6 x 152.3 um (1.60:1), 52.9% | run 014, `make layout-check` on 4ed3a87 |
| pin edges and M7 reservation | as in the plan | layout check 16 of 16 on the routed design, no shape on a kept M7 track, every net wired | run 014, `make layout-check` on 4ed3a87 |
| SLVT share | at most 28% of cells | 2.36% (2,748 of 116,419 standard cells) | run 014, `make layout-check` on 4ed3a87 |
| static IR drop | at most 2% per rail | `ir` 2 of 2 pass (fed at the 43 M7 pin shapes of each rail) | run 014, `signoff` on 4ed3a87 |
| DRC, routing and LVS | clean | `drc` 3 of 5 (14 M5 shapes of the trunk at twice the width, on 80 of 400 windows), `routing` 3 of 9 (the router's 45 violations), `lvs` 6 of 7 (4 M2 shorts) | run 014, `signoff` on 4ed3a87 |
| scan chains | eight, balanced, shift simulated | 9 of 9 pass on the closed database | run 014, `scripts/scan_shift_sim.py` on 4ed3a87 |
| snoop result after the slot | at most 6 cycles | 3 cycles (S3), checked on every broadcast | bench, 8edefab |
| memory throughput | 25,600 MB/s | 26,690 MB/s (`bench_mem_mbps`) | run 014, `signoff` |
| coverage | 90% of lines and branches | 100% of 1,357 lines, 100% of 478 branches | `signoff --only coverage`, 8edefab |
| mutants caught | 85% of 30, 70% of 20 control | 27 of 30, 19 of 20 | `signoff --only mutants`, 6ae47eb |
| size | about 109,000 placed cells, at most 218,000 | 108,867 placed cells, 116,419 standard cells after routing | run 014 |

## Open items

Rows of `signoff/pending` carry the figures of the misses that `signoff`
judges, and keys without a colon those of the own checks.

- **One run in one session.** The flow routes once, after repair on
  global-route parasitics (specification, section 8.8). Run 019's first
  detailed-route pass took 116 minutes and left 134,875 violations. Window
  trials (`make route-window`) traced a third of them to the ECO's
  incremental global routes, so the ECO now routes every net globally again
  before the route. Run 023's first pass then left 57,469 violations in 79
  minutes at 38 GB, and its second 11,127 in 98 minutes at 41 GB
  (`runs/023_fresh_global_route.rst`). No run of this flow
  has yet reached a routed database.
- **CI time.** A local CI run on a clean clone with an empty HOME passed in
  14.6 minutes, with the flow stopped at pin placement (run on 9e52547).
- **Hold, slew and the router's violations** of run 014 are repaired before
  the route in the new flow; not yet measured on a routed database.
- **Clock insertion and skew.** 422.3 ps and 109.0 ps routed (run 014).
  The datapath tree now starts with a four-way stage on wide legs (run
  020). With the new floorplan (run 022) insertion is 349.6 ps and skew
  55.7 ps on the tree, and 379.9 ps and 71.1 ps on global routes, against
  limits of 350 ps and 80 ps; not yet routed or extracted.
- **Mutants.** Three of 30 survive, equivalent from the ports. The fourth,
  an entry freed a cycle late, is caught since the interface fixes the first
  slot of a freed entry (section 2.7).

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
