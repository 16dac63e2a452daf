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

**Status: not signed off.** Run 014 took run 013's detailed route through
the closure by threshold swaps, fill and GDS, and the full `signoff` run
on it ended with `SIGNOFF FAIL` (run 014 record, section 4): 21 checks
pass, setup is met in both modes at every corner (+1.84 ps in `func` at
SS), and `slack` (hold), `electrical` (slew), `routing`, `drc` and `lvs`
fail on the misses that `signoff/pending` lists; `clocks` failed only on
a stale pending row, now removed with the other stale rows, and
`gatesim` on one bench stopped from outside the run, which passed 24 of
24 on its own.
The hold ECO that answers those misses (`make hold`) is described under
open items.

**RTL freeze.** The RTL is frozen at commit 3e8af3b. Every later change to
`rtl/` needs a reason from a report, a review or a failing test, named in
its commit and in a run record.

![Routed layout, run 013 (the closure of run 014 changed only thresholds; supply nets hidden)](runs/routed.png)

## Targets and measured results

The table holds each target of the specification against the latest
figure, with the run and commit that gave it. Run 014 is the closed and
routed database of runs 012 to 014, judged by the full `signoff` run
(`runs/signoff.csv`) and the own checks on the commit named.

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
| mutants caught | 85% of 30, 70% of 20 control | 26 of 30, 19 of 20 | `signoff --only mutants`, 8edefab |
| size | about 109,000 placed cells, at most 218,000 | 108,867 placed cells, 116,419 standard cells after routing | run 014 |

## Open items

The items below are open. Rows of `signoff/pending` carry the figures of
those that `signoff` judges, and the keys without a colon those of the own
checks.

- **Hold, slew and the router's violations.** Run 014's `signoff` run
  finds func hold missed at FF by up to 6.9 ps on 109 endpoints, shift
  hold missed at SS by up to 19.1 ps on 4 endpoints and at FF by 8.0 ps on
  161, 351 pins over the slew limit at SS on 87 long nets, one output over
  its capacitance limit, and the router's 45 violations (routing, drc,
  lvs). `make hold` answers them on the routed database before the
  closure: `flow/eco_hold_list.tcl` lists the endpoints under 5 ps of
  hold for each mode and corner in a session of its own, and the slew and
  capacitance violators at SS, on the extraction; `flow/eco_hold.tcl`
  puts one to three BUFx2 in front of each endpoint and a BUFx6f halfway
  along each net over the limits, made in the database, takes up the
  trunk's wires and the nets of the violations, and `flow/eco_drt.tcl`
  routes them with passes up to `HOLD_DRT_LAST_PASS`. In run 015 the
  lists held 701 endpoints (1,025 buffers) and 90 nets (90 repeaters).
  Its first route stopped in its third pass, at 420 violations, on a pin
  without access point (DRT-1231), and the session ended instead of
  taking up that pin's net and trying again, since the router's error
  does not name the pin; the script now reads it from the log (c693c91).
  The second route, whose passes 5 and 6 a debugger skipped, ended with
  15 violations (4 shorts), none on the trunk. With the flow's extraction,
  one corner a session, hold then reads +4.5 ps at FF in func, +10.9 ps
  at SS and +4.5 ps at FF in shift, 7 pins remain over the slew limit
  (worst 336.2 ps), and setup at SS reads -62.1 ps before the closure
  (run 015 record). `make fix` (`flow/eco_fix.tcl`, run 016) reads the
  lists again on that database, takes up the nets of its 15 violations,
  puts hold buffers on the 8 endpoints under the 5 ps margin (none
  misses) and repeaters on the 2 nets over the slew limit, and routes
  again; its route was lost with the machine in its third pass, together
  with every database of runs 015 and 016. The closure, GDS and `signoff`
  of these databases have not run, so the database that `signoff` judged
  is still run 014's.
- **Shift timing through the clock gates.** An ICG cell whose SE is held
  at 1 passes no rising edge in OpenSTA, so with the shift constraints as
  written the flow timed no register behind a regional clock gate in
  shift, and read shift hold at SS on run 014's database at +23.4 ps,
  where `signoff` read -19.1 ps. `eco_shift_clock_gates`
  (`flow/eco_util.tcl`) moves the case on `scan_en` from the port to the
  scan registers' SE pins, after which the flow read the same -19.1 ps.
  The hold lists use it, and so does the routed ECO's shift repair from
  85b8b2c, which has not been run since.
- **Trunk rule.** The trunk nets carried twice the width and spacing on
  M4 to M7 in runs 012 to 014. At twice the width their jogs and via
  landings on M4 and M5 made 36 of the router's 45 violations, and 14 M5
  shapes that the DRC deck rejects. From e1cc748 the rule keeps twice the
  spacing on M4 to M7 and twice the width on M6 and M7 only
  (`flow/grt_pre.tcl`); run 015 routed the trunk again under it with no
  violation on it.
- **Closure after routing.** `make close` repairs setup on the routed
  database by threshold swaps alone, with the flow's extraction read again
  after each round, then swaps cells on paths that miss hold at FF to a
  slower threshold where setup allows (`flow/close_vt.tcl`). The repair
  took the wires off 1,274 of the 1,276 nets of the 465 cells that it
  swapped in run 014, so that session writes only its list of swaps, and
  `flow/close_apply.tcl` applies it to the routed database with
  `swapMaster`, and stops on any change other than a threshold swap or on
  any net that lost its wire (`make close-cases` shows each check failing
  on a bad input). In run 014 it took setup at SS from -84.4 to +1.8 ps
  on the flow's extraction, and `signoff` read +1.84 ps.
- **Clock insertion and skew.** The routed tree reaches 422.3 ps of
  insertion and 109.0 ps of skew against 350 and 80 (run 014). The trunk
  brings the clock to the five gates at 107.9 to 110.0 ps. The latest
  register is `u_snoop_slice2.s2_hit`, 104 um from the rest of its region
  and clocked through two repeaters; without it the registers span 313.3
  to 386.4 ps (73.1 ps). Insertion needs a shallower tree below the gates.
  The register sits beside the slice 2 gate, 100 um east of its leaf, and
  launches the worst setup path at SS (-56.2 ps on run 015's extraction).
  Run 016 hangs its two repeaters on the slice 2 root net (280 ps), 66 um
  west of it, and places them evenly along that way (`clock_rehang`,
  `CLOCK_REHANG`); its new arrival is not yet measured. Run 017 compared
  datapath trees on the placed database (`make cts-trial`): the tree
  builder's H-tree puts six to eight buffers of about 27 ps each below the
  datapath gate, and its latest register sees the clock at 357.2 ps with
  placement parasitics. Its settings take at most 15 ps off that
  (342.4 ps), and a four-way tree by recursive bisection
  (`flow/clock_datapath_tree.tcl`, off unless `DATAPATH_TREE_LEVELS` is
  set) is slower, at 363.8 ps, since its stages drive nets of 80 to
  210 um, and inverters in place of the tree buffers take at most 14.4 ps
  off (`flow/clock_invert.tcl`, trials only). The cost lies in the wire
  and its loads, so closing insertion needs wider upper-level clock wires
  on M6 and M7 or gates in the datapath region's quarters reached by the
  trunk. Run 018 gave the nets between tree buffers the trunk's rule
  (`CLOCK_UPPER_NDR`, set from then on): on the global routes the latest
  datapath register came 23.1 ps sooner (380.8 ps) and the free branch's
  45.9 ps sooner (382.7 ps) than in run 017, and insertion fell from 428.6
  to 409.0 ps and skew from 107.9 to 98.9 ps, both still over their
  limits. After the routed ECO's sessions on those global routes (run 018,
  before its detailed route) the free branch is at 352.0 ps, the latest
  datapath register at 389.4 ps, and `u_snoop_slice2.s2_hit` behind its
  clock repeaters at 431.9 ps sets insertion again (skew 122.8 ps, 80.4 ps
  without it). With its repeaters hung on the slice 2 root net in the
  ECO's first session (`CLOCK_REHANG` in `flow/eco.tcl`, from then on),
  insertion reads 389.4 ps and skew 80.4 ps on that database, setup
  +11.6 ps (run 018 record, section 4). None of this has been routed in
  detail.
- **Detailed routing time.** A full detailed route needs 3 to 4 hours and
  up to 44 GB at 12 threads on this design (runs 009 and 013), so it does
  not fit in one working session with the stages before it.
  `flow/eco_drt.tcl` can stop after `ECO_DRT_PASSES` passes and write
  `5_4_eco_partial.odb`, from which `ECO_DRT_RESUME=1` goes on; the nets of
  the violations in the partial route's report lose their wires first,
  since the router does not take up wires that it reads (run 013). The
  passes on guide tiles, from the eighth, run on one thread for over 40
  minutes each; run 013 skipped passes 9 to 63 with a debugger, which is
  not part of the flow, and the hold ECO's route now stops after its
  seventh pass. The stock route step's `check_antennas`, which ran for
  over 40 minutes without antenna rules in run 009, is stood down by
  `flow/route_post.tcl`. From synthesis to the ECO's route the stages
  take about 3 hours before it (placement 62 minutes in run 017, tree 33
  and global route 83 in run 012, the ECO's sessions 13), and the hold
  ECO's and the fix's routes up to 2 hours each, so the whole chain to a
  GDS spans more than one working session, and its databases were lost
  with the machine between sessions after runs 011 and 016.
- **Size.** The first estimate was about 49,000 placed cells. The first
  synthesis at `WB_ENTRIES` = 8 gave about 109,000, since every line-buffer
  entry takes part in the in-flight and broadcast compares
  (`runs/wb_entries.rst`), and the specification now plans that size.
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
| `make hold` | hold ECO on the routed database: hold buffers and repeaters from the extraction's timing, the trunk and the violations' nets routed again |
| `make close` | closure on the routed database by threshold swaps, which keep every wire (`flow/close_vt.tcl`, `flow/close_apply.tcl`) |
| `make close-cases` | the closure checks' bad inputs: a resized cell, a pin swap, a lost wire |
| `make cts-trial` | a tree trial on the placed database: arrivals by region and the latest register's clock path (`TRIAL`, `TRIAL_EXTRA`) |
| `make clock-invert-case` | the inverter tree's polarity check failing on a tree with one leaf turned the other way |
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
