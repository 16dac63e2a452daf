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
hardened level, top module `davao_scu`, with ten SRAM macros.

**Status: not signed off.** The block is placed and has a first clock tree, but is not yet routed. Timing
after placement is not met, and the open items are listed below and in
`signoff/pending`.

![Placed layout](runs/placed.png)

## Targets and measured results

The table holds each target of the specification against the latest
figure, with the run and commit that gave it. "Not run" means that the stage
that measures it has not been reached.

| Target | Limit | Measured | Source |
|---|---|---|---|
| bclk setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 at 1.25 ns | -6.9 ps after placement, ideal clocks (one endpoint) | run 004, 3e8af3b |
| hold at SS and FF | slack >= 0 | +20.6 ps at SS after placement, ideal clocks; FF not run | run 004, 3e8af3b |
| uncertainty, port budgets, drivers, loads | as specified | SDC checks pass (`signoff --early`) | early run on run 003's database |
| bclk insertion, skew, gate arrivals | 350 ps, 80 ps, 20 ps | 371.3 ps (misses), 73.1 ps, 0.6 ps, placement parasitics | run 005 (clock tree), 3e8af3b |
| outline | about 1.6:1, 53% starting utilization | core 243.6 x 152.3 um (1.60:1), 52.9% | run 004, 3e8af3b |
| pin edges and M7 reservation | as in the plan | floorplan check 50 of 50 on the placed design | run 004, 3e8af3b |
| SLVT share | at most 28% of cells | 0.04% (46 cells; LVT 36 cells) | run 004, 3e8af3b |
| static IR drop | at most 2% per rail | not run on a routed design | |
| snoop result after the slot | at most 6 cycles | 3 cycles (S3), checked on every broadcast | bench, 3e8af3b |
| memory throughput | 25,600 MB/s | 26,690 MB/s (`bench_mem_mbps`) | bench, 3e8af3b |
| mutants caught | 85% of 30, 70% of 20 control | 24 of 30 (80%); control passed | CI trial of 2eb1161 |
| size | about 49,000 placed cells | 108,867 placed cells | run 004, 3e8af3b |

## Open items

The items below are open. Rows of `signoff/pending` carry the figures of
those that `signoff` judges.

- **Clock tree.** The first tree (run 005) meets skew and the gate
  arrivals, and misses insertion by 21 ps, in the datapath tree.
- **Layout after the clock tree.** Routing, GDS, parasitics and
  the full `signoff` run (timing at every corner, power, IR drop, DRC, LVS,
  equivalence, crossings, gate-level simulation) have not been run. The
  hand-off views are not built yet.
- **Placement timing.** One endpoint misses by 6.9 ps with ideal clocks
  (run 004).
- **Mutants.** The bench catches 24 of 30 mutants over all modules, against
  26 needed (listed as pending). Coverage is not yet measured in CI.
- **Size.** The specification plans about 49,000 placed cells. The design
  has 108,867 after placement, because every line-buffer entry takes part in
  the in-flight and writeback comparisons (`runs/wb_entries.rst`). The
  locked limits give 98,000 cells as the planned size, which does not match
  the specification's figure.
- **Own checks.** The floorplan check, the scan shift simulation and the
  four-state simulation exist. The checks of insertion, skew and gate
  arrivals run on the built tree (`make clock-report`); the check of the M7
  reservation on the routed design waits for routing.

The design is one flat level, so no flat-timing script across a hierarchy
is needed.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | what CI runs on every landing (also `.ci/run`): bench and mutants, flow through placement, early sign-off, floorplan check |
| `make bench` | `signoff run` of lock, design and bench |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make floorplan-check` | floorplan and scan targets on the placed database |
| `make model` | the two Murphi models (needs the Debian package `rumur`; outside CI) |
| `make scan-sim`, `make fourstate-sim` | own scan shift and four-state simulations |
| `make signoff` | the full sign-off run (hours; outside CI) |

The test command is `make ci`.

Required tools: the `signoff` command (version 1.6d) is the project's
sign-off and must be installed; OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Yosys, Verilator 5 and Icarus 13 on the
path. `build/` is made by the build and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural models of the two kit macros |
| `tb/` | self-checking testbench |
| `model/` | Murphi protocol models and the Python reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, power grid, placement and scan scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | run table, run records and the layout picture |
| `scripts/`, `tests/` | own checks and their test inputs |
