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

**Status: not signed off.** The block is placed, has its clock tree and
is globally routed with no overflow. Detailed routing, GDS and the full
`signoff` run have not been completed, and the open items are listed below
and in `signoff/pending`.

**RTL freeze.** The RTL is frozen at commit 3e8af3b. Every later change to
`rtl/` needs a reason from a report, a review or a failing test, named in
its commit and in a run record.

![Placed layout](runs/placed.png)

## Targets and measured results

The table holds each target of the specification against the latest
figure, with the run and commit that gave it. "Not run" means that the stage
that measures it has not been reached.

| Target | Limit | Measured | Source |
|---|---|---|---|
| bclk setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 at 1.25 ns | +0.06 ps after repair at global route, -37.7 ps in the stage's closing report (global-route parasitics) | run 006, 2054f3f |
| hold at SS and FF | slack >= 0 | +5.0 ps at FF after repair at global route | run 006, 2054f3f |
| uncertainty, port budgets, drivers, loads | as specified | SDC checks pass (`signoff --early`) | CI on the placed database |
| bclk insertion, skew, gate arrivals | 350 ps, 80 ps, 20 ps | 357.1 ps (misses), 65.1 ps, 0.6 ps with placement parasitics; up to 471 ps at global route | run 007 (tree), 99467cc; run 006 |
| outline | about 1.6:1, 53% starting utilization | core 243.6 x 152.3 um (1.60:1), 52.9% | run 006, 2054f3f |
| pin edges and M7 reservation | as in the plan | floorplan check 50 of 50; layout check 15 of 15 on the tree database, not yet on a routed one | run 006, 2054f3f |
| SLVT share | at most 28% of cells | 1.2% (1,338 of 114,218 cells) after the tree | run 006, 2054f3f |
| static IR drop | at most 2% per rail | not run on a routed design | |
| snoop result after the slot | at most 6 cycles | 3 cycles (S3), checked on every broadcast | bench, 8edefab |
| memory throughput | 25,600 MB/s | 26,690 MB/s (`bench_mem_mbps`) | bench, 8edefab |
| coverage | 90% of lines and branches | 100% of 1,357 lines, 100% of 478 branches | `signoff --only coverage`, 8edefab |
| mutants caught | 85% of 30, 70% of 20 control | 26 of 30, 19 of 20 | `signoff --only mutants`, 8edefab |
| size | about 49,000 placed cells | 108,867 placed cells | run 006, 2054f3f |

## Open items

The items below are open. Rows of `signoff/pending` carry the figures of
those that `signoff` judges, and the keys without a colon those of the own
checks.

- **Detailed routing and sign-off.** Detailed routing, the routed ECO
  stage, GDS, the full `signoff` run (timing at every corner with extracted
  parasitics, power, IR drop, DRC, LVS, equivalence, crossings, gate-level
  simulation) and the hand-off views have not been run to completion. The
  logic checks (crossings, structure, size, equivalence, RTL match and
  gate-level simulation) pass on the placed database.
- **Clock insertion.** The tree step now splits long nets between tree
  buffers (run 007) and reaches 357.1 ps with placement parasitics, 7 ps over
  the limit. Global-route parasitics put the latest register at 471 ps,
  because the clock wires were estimated on M5 alone, while the routed
  clock nets also pay for their via stacks and lower layers. Held to M5 to
  M7 at global route, the clock nets of run 007's tree reach 375 ps
  instead of 415 ps (run 008). The estimate and the routing layers of the
  clock nets are the next work.
- **Size.** The specification plans about 49,000 placed cells. The design
  has 108,867 after placement, because every line-buffer entry takes part in
  the in-flight and writeback comparisons (`runs/wb_entries.rst`). The
  locked limits give 98,000 cells as the planned size, which does not match
  the specification's figure.
- **Mutants.** Four of 30 survive. Three are equivalent from the ports and
  one (an entry freed a cycle late) is visible only as a grant one cycle
  later, which the specification does not fix.

The design is one flat level, so no flat-timing script across a hierarchy
is needed.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | what CI runs on every landing (also `.ci/run`): bench, coverage and mutants, flow through placement, early sign-off, floorplan check |
| `make bench` | `signoff run` of lock, design and bench |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | clock tree, global route, detailed route, routed ECO, GDS |
| `make clock-report`, `make clock-report-final` | insertion, skew and gate arrivals on the tree or the routed database |
| `make layout-check`, `make layout-cases` | M7 kept tracks, SLVT share, outline and pins on the routed database, and its bad inputs |
| `make views` | hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC for both modes |
| `make floorplan-check` | floorplan and scan targets on the placed database |
| `make model` | the two Murphi models (needs the Debian package `rumur`; outside CI) |
| `make scan-sim`, `make fourstate-sim` | own scan shift and four-state simulations |
| `make signoff` | every stage to GDS, the full sign-off run and the own checks (hours; outside CI) |

The test command is `make ci`.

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
| `flow/` | synthesis, floorplan, power grid, placement and scan scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | run table, run records and the layout picture |
| `scripts/`, `tests/` | own checks and their test inputs |
