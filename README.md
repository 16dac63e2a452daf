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

**Status: not signed off.** The block was routed with no violation and
taken to a GDS in run 009, and the full `signoff` run on it ended with
`SIGNOFF FAIL`: 25 checks pass, `clocks` fails on two register clock pins
over the clock slew limit, and `slack` and `electrical` fail on the misses
that `signoff/pending` lists (`runs/signoff.csv`, run 010 record, section
2). Every database of those runs was lost with the machine (run 011), so
the figures below are still run 009's. Run 012 rebuilt the flow from
synthesis, with the routed ECO on the global-route database so that its
detailed route is the design's only one, and stopped that route after two
passes. Run 013 went on from there:
restarted routes leave the wires that they read as they are, so the nets
of the stopped route's violations now lose their wires first. The route
then ended with 45 violations, 36 of them of the rect-only rule on the two
trunk nets at twice the width, and its database was filled and extracted:
with the flow's extraction, func setup misses by 84.4 ps at SS and hold by
6.6 ps at FF (run 013 record). The closure by threshold swaps, fill,
GDS and the full `signoff` run on it had not ended when these figures
were taken.

**RTL freeze.** The RTL is frozen at commit 3e8af3b. Every later change to
`rtl/` needs a reason from a report, a review or a failing test, named in
its commit and in a run record.

![Routed layout, run 013 (before the closure; supply nets hidden)](runs/routed.png)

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

- **Routed ECO.** `make eco` runs five sessions (`flow/eco.tcl`,
  `eco_func.tcl`, `eco_shift.tcl`, `eco_route.tcl`, `eco_drt.tcl`), from
  the global-route database since run 012. There the func session split
  33 long tree nets and closed setup at SS to +30.0 ps, and the shift and
  route sessions closed hold to +5.0 ps or more in both modes, all on
  global-route parasitics; the database that the detailed route starts
  from reads setup +18.7 ps at SS and hold +5.0 ps at FF (run 012, second
  ECO, 400205e). The first ECO's database (setup -10.9 ps on global
  routes) was routed in runs 012 and 013; with the flow's extraction it
  misses setup by 84.4 ps at SS (TNS -4.69 ns, 909 endpoints) and hold by
  6.6 ps at FF. Until `signoff` judges a routed database, the pending rows
  keep run 009's figures (setup -89.7 ps, func hold -16.2 ps) beside these.
  The extraction read 52 ps less setup slack than global routes in run 009
  and 73.5 ps less in run 013, so the repair on global routes needs more
  margin, or a repair after the route that may move cells.
- **Trunk rule and routing.** The trunk nets carry twice the width and
  spacing on M4 to M7 (`flow/grt_pre.tcl`). At twice the width their jogs
  and via landings on M4 and M5 break the rect-only rule: 36 of the 45
  violations left by run 013's route, which the router's passes on guide
  tiles spent over 40 minutes each failing to mend. The rule's width on M4
  and M5, or rerouting those two nets by ECO with spacing alone there, is
  still to be tried; 5 spacing violations and 4 shorts between signal
  nets are left as well.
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
- **Clock insertion and skew.** The routed tree of run 009 reached 467.8
  ps of insertion and 111.7 ps of skew, against 350 and 80. On run 012's
  global routes the trunk, now at twice the width and spacing, brings the
  clock to the gates at 99.6 ps (121.1 ps without the rule, run 008), and
  insertion reads 430.8 ps and skew 125.8 ps before the ECO splits the
  long tree nets that set them, 413.0 and 104.7 ps after it. The latest
  register is then `u_snoop_slice2.s2_hit`, 104 um from the rest of its
  region and clocked through two repeaters; without it the registers span
  308.3 to 382.4 ps (74.1 ps). Clock nets held to M5 to M7 left the global
  route overfilled (run 012).
- **Detailed routing time.** A full detailed route needs 4 hours and 42 GB
  at 12 threads on this design (run 009), so it does not fit in one
  working session with the stages before it. `flow/eco_drt.tcl` can stop
  after `ECO_DRT_PASSES` passes and write `5_4_eco_partial.odb`, from which
  `ECO_DRT_RESUME=1` goes on; the nets of the violations in the partial
  route's report lose their wires first, since the router does not take
  up wires that it reads (run 013). The first pass on guide tiles, after
  the seventh, took 43 minutes on one thread and removed 3 of 48
  violations in run 013.
- **Closure after routing.** `make close` (`flow/close_vt.tcl`) repairs
  setup on the routed database with the flow's extraction by threshold
  swaps alone, which keep every wire, then swaps cells on paths that miss
  hold at FF to a slower threshold where setup allows, and stops if any
  cell was added, moved or resized or has other nets on its pins (`make
  close-cases` shows the check stopping on a resized cell and on a pin
  swap). On the second ECO's database with
  global-route parasitics, swaps to a 60 ps margin took setup at SS from
  +18.7 to +42.1 ps with 506 cells (run 013, section 5). On run 013's
  routed database a first round took setup at SS from -84.4 to -0.6 ps
  with 323 swaps, read on the extraction loaded again, but it also sized
  one cell up, so that session wrote no database; a fresh extraction of a
  written database has yet to confirm the figure (run 013, section 7).
  The stock route step's `check_antennas`, which ran for over 40 minutes
  without antenna rules in run 009, is stood down by
  `flow/route_post.tcl`.
- **Size.** The specification plans about 49,000 placed cells. The design
  has 108,867 after placement, because every line-buffer entry takes part in
  the in-flight and writeback comparisons (`runs/wb_entries.rst`). The
  locked limits give 98,000 cells as the planned size, which does not match
  the specification's figure; `signoff/pending` lists it as
  `planned_cells`.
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
| `make cts`, `make grt`, `make eco`, `make finish` | clock tree, global route, routed ECO on the global routes (`scan_en` tree, `sclk` buffers, tree net split, clock repeaters, func and shift repair, detailed route, fill), GDS |
| `make route` | the stock detailed route, for an ECO from it (`ECO_FROM=route`) |
| `make close` | closure on the routed database by threshold swaps, which keep every wire (`flow/close_vt.tcl`) |
| `make clock-report`, `make clock-report-final` | insertion, skew and gate arrivals on the tree or the routed database (`CLOCK_EXTRACT=grt`: on a global-route database) |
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
