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

PLACEHOLDER_TABLE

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
