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

**Status: not signed off.** The block is placed but not yet routed. Timing
after placement is not met, and the open items are listed below and in
`signoff/pending`.

![Placed layout](runs/placed.png)

## Targets and measured results

The table holds each target of the specification against the latest
figure, with the run and commit that gave it. "Not run" means that the stage
that measures it has not been reached.

| Target | Limit | Measured | Source |
|---|---|---|---|
| bclk setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 at 1.25 ns | -7.4 ps after placement, ideal clocks | run 003, RTL after 15830b8 |
| hold at SS and FF | slack >= 0 | +20.5 ps at SS after placement, ideal clocks; FF not run | run 003 |
| uncertainty, port budgets, drivers, loads | as specified | SDC checks pass (`signoff --early`) | early run on run 003's database |
| bclk insertion, skew, gate arrivals | 350 ps, 80 ps, 20 ps | not run (clock tree in progress) | |
| outline | about 1.6:1, 53% starting utilization | core 1.60:1; 57.0% with the RTL of run 003 | run 003 |
| pin edges and M7 reservation | as in the plan | floorplan check passes both | run 003 |
| SLVT share | at most 28% of cells | 0.04% (LVT 1.4%) | run 003 |
| static IR drop | at most 2% per rail | not run on a routed design | |
| snoop result after the slot | at most 6 cycles | 3 cycles (S3), checked on every broadcast | bench, 7a4ef26 |
| memory throughput | 25,600 MB/s | 26,690 MB/s (`bench_mem_mbps`) | bench, 7a4ef26 |
| mutants caught | 85% of 30, 70% of 20 control | 25 of 30 (83%); control passed | 15830b8 |
| size | about 49,000 placed cells | 112,450 placed cells | run 003 |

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
