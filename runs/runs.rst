.. ----------------------------------------------------------------------------
.. runs.rst
.. Implementation runs of Davao-SCU
.. ----------------------------------------------------------------------------

1 Runs
======

Every run is timed at SS (0.63 V, 100 C) with 5% OCV and 35 ps of setup
uncertainty on ``bclk``. Up to placement the clocks are ideal, as the
placement checks report it, and hold is taken at SS. From the clock tree on
the clocks are propagated, both corners are loaded and hold is the worst of
SS and FF. Overflow is the last figure of global placement, or of global
routing where the run reached it. Area counts cells and macros. A run that
restarted from a saved database names the stage that it started from in its
record.

The table gives one line for each run.

=====  ==================  =========  =======  ========  =======  ========  =======  ========  =======
Run    RTL                 Stage      WNS ps   TNS ns    Hold ps  Overflow  DRC      Area um2  Cells
=====  ==================  =========  =======  ========  =======  ========  =======  ========  =======
001    d97dd80 (05:45)     placement  -587.5   -1,307    +20.5    0.10      n/a      19,654    107,824
002    d97dd80 (05:45)     placement  -175.4   -183.4    +20.5    0.10      n/a      19,703    108,030
003    15830b8+ (07:40)    placement  -7.4     -0.02     +20.5    0.10      n/a      20,644    112,450
004    7a4ef26+ (08:17)    placement  -6.9     -0.007    +20.6    0.10      n/a      20,110    108,867
005    7a4ef26+ (08:17)    cts        +0.2     0.0       -0.3     n/a       n/a      n/a       111,311
006    3e8af3b             grt        -37.7    -0.18     -6.0     0         n/a      20,914    115,777
007    3e8af3b             cts        +0.9     0.0       +25.1    n/a       n/a      n/a       113,592
008    3e8af3b             grt trial  n/a      n/a       n/a      n/a       n/a      n/a       113,592
009    3e8af3b             route      -89.7    -10.13    -159.5   0         0        20,914    115,777
010    3e8af3b             eco        +20.0    0.0       +5.0     n/a       n/a      n/a       n/a
011    3e8af3b             eco        +20.0    0.0       +5.0     n/a       n/a      n/a       n/a
012    3e8af3b             eco (grt)  -10.9    -0.16     +1.4     0         n/a      n/a       116,295
013    3e8af3b             route      n/a      n/a       n/a      0         45       n/a       116,295
014    3e8af3b             close      +1.8     0.0       -19.1    n/a       45       20,999    116,419
015    3e8af3b             hold eco   -62.1    -5.33     +4.5     n/a       15       n/a       n/a
016    3e8af3b             fix        n/a      n/a       +4.3     n/a       n/a      n/a       n/a
017    3e8af3b             grt        -1.9     -0.002    +23.2    0         n/a      20,878    115,116
018    3e8af3b             grt        -6.8     -0.031    +23.4    0         n/a      20,826    114,416
019    3e8af3b             drt pass   n/a      n/a       n/a      n/a       59,088   n/a       n/a
019    3e8af3b             grt        -35.2    -0.12     -13.8    0         n/a      20,857    113,724
019    3e8af3b             drt pass   n/a      n/a       n/a      n/a       134,875  n/a       n/a
020    3e8af3b             grt        -8.0     -0.024    +22.5    0         n/a      20,874    114,711
021    3e8af3b             grt        -46.1    -0.20     -10.3    0         n/a      20,726    n/a
022    3e8af3b             grt        -29.1    -0.058    +29.2    0         n/a      20,739    n/a
023    3e8af3b             drt pass   +21.0    0.0       +16.0    0         57,469   n/a       n/a
024    3e8af3b             signoff    +13.8    0.0       +10.2    0         1        21,584    121,337
025    3e8af3b             eco (grt)  +23.1    0.0       +16.0    0         n/a      n/a       n/a
026    0acc50e             signoff    +20.3    0.0       +2.7     0         0        24,326    140,142
027    0acc50e             grt        +0.2     0.0       +5.0     0         n/a      n/a       n/a
028    0acc50e             grt        +0.2     0.0       +5.0     0         n/a      n/a       n/a
029    0acc50e             signoff    -1.8     -0.003    -10.4    0         0        23,991    138,175
=====  ==================  =========  =======  ========  =======  ========  =======  ========  =======

Run 006 reached global routing. Its setup and hold figures are the stage's
closing report after the last incremental route; the repair itself had ended
at +0.06 ps of setup and +5.0 ps of hold. Run 007 repeated the tree step of
run 006 with long tree nets split, and its hold figure is at SS with
placement parasitics. Run 008 routed run 007's tree globally in two
unfinished trials to compare clock layers, and gives clock arrivals only.

Run 009 routed run 006's global-route database in detail and went through
fill and GDS without the routed ECO. Its figures come from the full
``signoff`` run on it, with extracted parasitics. Hold is the worst of both
modes (``shift`` at FF), the DRC count is the router's, and area counts
cells and macros without fill.

The full ``signoff`` run on run 009's database was given its whole time
in run 010 and ended with ``SIGNOFF FAIL``; the figures of run 009 above
are those it reported, and ``runs/signoff.csv`` holds what it recorded.
Run 010 ran the routed ECO on run 009's database up to detailed routing,
which stopped with an error in its third pass. Its setup figure is the func
session's after repair, with extracted parasitics on the routed nets and
global-route parasitics on the rest; its hold figure is the worst of both
modes after the last hold repair, on global-route parasitics. It has no
finished database.

Run 011 repeated run 010's ECO and took it through detailed routing
twice; the first route was lost at fill and the second, in its third
pass, with the machine and every database. Its figures are those of the
func and route sessions, as in run 010.

Run 012 started again from synthesis and ran the routed ECO on its own
global-route database. Its figures are func timing at SS (setup) and FF
(hold) on the database that the ECO's detailed route starts from, loaded
afresh, with global-route parasitics; the cell count is that of the same
database. Its detailed route ran two passes in this run and stopped, as set, with
11,157 violations.

Run 013 went on from run 012's partial route, with the nets of its
violations taken up, and its DRC figure is the router's count after its
eighth pass. It has no timing after routing, and its cell count is that
of the database that the route started from.

Run 014 closed setup on run 013's routed database by threshold swaps
alone and took it to a GDS. Its figures come from the full ``signoff``
run on it: setup in func at SS, hold the worst of both modes (``shift`` at
SS), the DRC count the router's 45 violations that ``signoff``'s routing
check found again, area the design area of the flow's final report,
and the cell count that of the standard cells without fill,
taps and decaps.

Run 015 ran the hold ECO on run 013's routed database, before the
closure, and routed it in detail. Its figures are the flow's own, with
its extraction of the routed database: setup in func at SS, and hold the
worst of func at FF and shift at SS and FF, each mode and corner in a
session of its own except func at FF, read with both corners loaded; the
DRC count is the router's. The closure and ``signoff`` had not run on it.

Run 016 fixed run 015's routed database: the nets of its 15 violations
taken up, 8 hold buffers, 2 slew repeaters, and the clock repeaters of
``u_snoop_slice2.s2_hit`` moved to the slice 2 root net. Its hold figure
is the worst of the four list sessions on run 015's database before the
fix (func at FF, one corner a session); its route was lost with the
machine in its third pass, so it has no other figure.

Run 017 started again from synthesis, since the machine had lost every
database, and gave run 012's placement again (108,867 cells, setup WNS
-6.86 ps with ideal clocks). On that placement it compared trees of the
datapath region at the tree step, with the tree builder's settings, a
four-way tree and inverter trees of the project's own; none came near the
insertion limit, and the flow keeps its tree. It then ran the tree step
and the global route of the flow as it stands; its figures are those of
``make clock-report-final CLOCK_EXTRACT=grt`` on the global-route
database (global-route parasitics, func at SS for setup and hold), and
the area that of the step's report (run 017 record).

Run 018 repeated run 017's global route from its tree database with the
trunk's rule on the nets between tree buffers; its figures are taken as
run 017's (run 018 record). The routed ECO's first four sessions then ran
on it, twice, the second time with the repeaters of
``u_snoop_slice2.s2_hit`` hung on the slice 2 root net; their figures
stand in the record only (insertion 389.4 ps, skew 80.4 ps, setup
+11.6 ps on global-route parasitics).

Run 019 took run 018's pre-route database through the first pass of the
routed ECO's detailed route only, at 8 threads, to find why that pass
leaves so many violations; its DRC figure is the router's count after the
pass (run 019 record). Its second line is the flow with one route from
synthesis at 8 threads, through global routing: overflow 0 after 15 extra
iterations, area the design area after placement and cells those of the
tree database; its timing after the step's repair was not yet reported.

Run 020 built the datapath tree with a four-way top stage on wide legs to
the region's quarter centres, from run 019's placed database, and took it
through the tree step and the global route. Its figures are those of
``make clock-report-final CLOCK_EXTRACT=grt`` on the global-route database
and the step's design area; insertion is 387.4 ps and skew 65.0 ps there,
against 403.4 and 77.7 ps on run 019's global routes (run 020 record).

The first run 019 line under ``drt pass`` is the first pass of the detailed
route on run 018's database; the second is the first pass on run 019's own
database after the routed ECO's repairs (run 019 record, section 6). The
global-route figures of runs 019 and 021 are the func session's report on
the global routes before its repair (hold at FF), those of run 022 the
clock report on its global routes at SS. Run 021 moved the inner tag
macros back to back (run 021 record). Run 022 combined that floorplan with
run 020's datapath tree and stopped after global routing.

Run 023 took run 022's global-route database through the routed ECO at
8 threads, routed every net globally again with a repair after it (now the
end of the ECO's last session), and ran the detailed route on it. Its
timing figures are func at SS (setup) and FF (hold) on the new global
routes after that repair, its overflow that of the new global route, and
its DRC figure the router's count after the first pass (run 023 record).

Run 024 is one ``make signoff`` from an empty build folder on 9adebf9
(run 024 record). Its figures come from the full ``signoff`` run on its
final database: setup in func at SS, hold the worst of both modes and
three corners (func and shift at FF), overflow that of the global-route
step, the DRC count the router's one violation, area the cell area that
``signoff`` reports (16,224.7 um2) plus the macros (5,359.4 um2), and the
cell count its placed standard cells without fill, taps and decaps.

Run 025 is ``make signoff`` from an empty build folder on the RTL of run
024 with the flow of f4eedf3, stopped as its detailed route began. Its
figures are func at SS (setup) and FF (hold) on the global routes at the
end of the routed ECO (run 025 record).

Run 026 is ``make signoff`` on the mended RTL of 0acc50e on a die sized
again for it, from synthesis to GDS and the full ``signoff`` run. Its
figures come from that run, as for run 024: hold is ``shift`` at FF, the
DRC count the router's, area the cell area (18,966.9 um2) plus the macros
(5,359.4 um2), and the cell count the placed standard cells without fill,
taps and decaps (run 026 record).

Run 027 repeats the tree step and the global route of run 026 on run 026's
placed database with the datapath tree of fa44b96. Its figures are those of
the global-route step's repair, setup at SS and hold at the end of the hold
repair (run 027 record).

Run 028 is ``make grt`` from an empty build folder on 1545c01 at 8 threads,
with the datapath tree of run 027, and gave run 027's figures exactly. Its
databases are the start of the next full run (run 027 record).

Run 029 is ``make signoff`` on 6c15926 from run 028's databases, with the
four-way datapath tree, to GDS and the full ``signoff`` run. Its figures
come from that run: setup in ``func`` at SS, hold ``func`` at FF, area the
cell area (18,632.1 um2) plus the macros, and the cell count the placed
standard cells without fill, taps and decaps (run 029 record).
