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

**Status: not signed off.** The block is routed with no violation and has a
GDS (run 009). The full `signoff` run on it ended with `SIGNOFF FAIL`: 25
checks pass, `clocks` fails on two register clock pins over the clock slew
limit, and `slack` and `electrical` fail on the misses that
`signoff/pending` lists (`runs/signoff.csv`, run 010 record, section 2).
The routed ECO stage that repairs them is scripted and ran through its
repair sessions (run 010), but its detailed route, which reworked the
whole die instead of the changed nets, ended with an error in its third
pass, so the misses of run 009 stand.

**RTL freeze.** The RTL is frozen at commit 3e8af3b. Every later change to
`rtl/` needs a reason from a report, a review or a failing test, named in
its commit and in a run record.

![Routed layout](runs/routed.png)

## Targets and measured results

The table holds each target of the specification against the latest
figure, with the run and commit that gave it. Run 009 is the routed
database of run 006's global route (flow at 2054f3f), judged by the full
`signoff` run and the own checks on the commit named; `runs/signoff.csv`
holds the figures that `signoff run --record` wrote for it on 018495a.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 at 1.25 ns | -89.7 ps in `func` (439 endpoints), met in `shift` | run 009, `signoff` on 018495a |
| hold at SS and FF | slack >= 0 | -16.2 ps in `func` at FF (25 endpoints), -159.5 ps in `shift` at FF (251 endpoints) | run 009, `signoff` on 018495a |
| regional clock-gate enables | close in both modes at both corners | met at all five gates in both modes at SS, TT and FF: worst setup +10.8 ps (datapath gate, `func` at SS), worst hold +242.8 ps (FF) | run 009, `signoff` on 2c28f69 |
| uncertainty, port budgets, drivers, loads | as specified | met: `sdc` 22 of 22, `constrained` 19 of 19, `exceptions` 3 of 3 on the routed design | run 009, `signoff` on 018495a |
| clock slew | at most 60 ps at register clock pins | 244.7 ps at TT on `u_snoop_slice2.s2_hit`, 74.5 ps on `u_snoop_slice0.s2_hit_exclusive` (2 of 13,101 pins) | run 009, `signoff` on 018495a |
| bclk insertion | at most 350 ps | 467.8 ps (misses), extracted parasitics at SS | run 009, `make clock-report-final` |
| bclk skew | at most 80 ps | 111.7 ps (misses) | run 009, `make clock-report-final` |
| trunk arrivals at the five gates | within 20 ps | 166.4 to 167.3 ps, spread 0.9 ps | run 009, `make clock-report-final` |
| outline | about 1.6:1, 53% starting utilization | core 243.6 x 152.3 um (1.60:1), 52.9% | run 009, `make layout-check` |
| pin edges and M7 reservation | as in the plan | layout check 16 of 16 on the routed design, no shape on a kept M7 track | run 009, `make layout-check` |
| SLVT share | at most 28% of cells | 1.48% (1,716 of 115,901 cells) | run 009, `make layout-check` |
| static IR drop | at most 2% per rail | 0.96% on VDD, 0.63% on VSS (static, fed at the 43 M7 pin shapes of each rail) | run 009, `signoff` on 2c28f69 |
| DRC and LVS | clean | DRC 3 of 3 items pass (on 80 of 400 windows, with the rule classes that stock blocks break not judged), LVS 7 of 7 pass | run 009, `signoff` on 2c28f69 |
| snoop result after the slot | at most 6 cycles | 3 cycles (S3), checked on every broadcast | bench, 8edefab |
| memory throughput | 25,600 MB/s | 26,690 MB/s (`bench_mem_mbps`) | bench, 8edefab |
| coverage | 90% of lines and branches | 100% of 1,357 lines, 100% of 478 branches | `signoff --only coverage`, 8edefab |
| mutants caught | 85% of 30, 70% of 20 control | 26 of 30, 19 of 20 | `signoff --only mutants`, 8edefab |
| size | about 49,000 placed cells | 108,867 placed cells, 115,777 after routing | run 009 |

## Open items

The items below are open. Rows of `signoff/pending` carry the figures of
those that `signoff` judges, and the keys without a colon those of the own
checks.

- **Routed ECO.** `make eco` runs four sessions (`flow/eco.tcl`,
  `eco_func.tcl`, `eco_shift.tcl`, `eco_route.tcl`). On run 009's database
  (run 010) the func session closed setup at SS to +20.0 ps, with
  extracted parasitics on the routed nets and global-route parasitics on
  the rest, and the shift and route sessions closed hold to +5.0 ps or
  more in both modes on global-route parasitics. The detailed route after them took
  38 minutes and 44 GB for its first pass and ended it with 32,444
  violations, as a full route does; its second pass left 2,318, and the
  third stopped with an error on a pin without access point (`DRT-1231`)
  at 1,568. Until the route ends, setup
  misses by 89.7 ps at SS on 439 endpoints and hold by 16.2 ps at FF in
  `func` (run 009).
- **scan_en.** The scan enable reaches 13,102 scan inputs as one
  unbuffered net in run 009, so `signoff` finds 13,480 pins over the slew
  limit in both modes. The ECO builds a tree of 684 buffers for it
  (`flow/scan_enable_tree.tcl`), with which `make scan-sim` passes 9 of 9
  (run 010, before the route). The tree belongs before the clock tree.
- **Shift-mode hold.** In run 009 the paths between `hclk` and `bclk`
  registers miss hold in `shift` by up to 159.5 ps at FF, and `ahb_hresp`
  misses output hold by 101.7 ps, since the two trees reach the shift clock
  about 200 ps apart. The ECO delays the shift clock of the `hclk` tree by
  17 buffer stages (`flow/shift_clock.tcl`, `doc/trunk_plan.rst` section
  5), after which 46 endpoints missed by up to 60.8 ps before repair and
  none after it (global-route parasitics).
- **sclk input buffer.** `sclk` reaches the clock muxes with no input
  buffer in run 009; the ECO adds one.
- **Clock slew.** Two register clock pins are over the 60 ps clock slew
  limit at TT in run 009, the worst `u_snoop_slice2.s2_hit` at 244.7 ps,
  104 um from its leaf buffer. The ECO puts repeaters on both wires
  (`flow/clock_repeaters.tcl`).
- **Clock insertion and skew.** The routed tree reaches 467.8 ps and 111.7
  ps of skew, against 350 and 80. The trunk was routed on M4 and the tree
  was estimated on M5 without vias (runs 006 and 008). The long-net split
  of run 007 (357.1 ps with placement parasitics) has not been routed.
- **Detailed routing time.** A full detailed route needs 4 hours and 42 GB
  at 12 threads on this design (run 009), and the ECO's route reworks the
  whole die as well (run 010). The stock step's `check_antennas` after it,
  which ran for over 40 minutes without antenna rules in run 009, is
  stood down by `flow/route_post.tcl`.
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
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | clock tree, global route, detailed route, routed ECO (`scan_en` tree, `sclk` buffers, clock repeaters, func and shift repair, route of the changes), GDS |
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
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree and routed ECO scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | run table, run records and the layout picture |
| `scripts/`, `tests/` | own checks and their test inputs |
