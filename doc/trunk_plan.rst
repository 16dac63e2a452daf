.. ----------------------------------------------------------------------------
.. trunk_plan.rst
.. bclk trunk, its buffers and the gate arrivals
.. ----------------------------------------------------------------------------

==========================================
Davao-SCU bclk trunk plan
==========================================

1 Route
=======

``bclk`` enters on the west edge at mid-height (pin at x = 0, y = 78.3 um). The
clock mux ``u_clock_mux_bclk`` (AO22x2, SLVT) stands beside the pin, and one
SLVT buffer right after it drives the trunk. The trunk runs east along
y = 78.3 um for 112 um to a second buffer at the gate cluster, which drives
the five regional gates and the root of the free-running branch. The gates
stand in one row beside ``slot_arbiter`` at the die centre, so the trunk end
reaches all five through stubs of under 11 um. The trunk is routed in the
layers that the router gives clock nets (M4 to M7), and its RC during tree
synthesis is estimated with M5, as the clock plan states. From run 012 the
two trunk nets carry a non-default rule of twice the width and spacing on
M4 to M7; from run 015 the rule keeps twice the spacing on M4 to M7 and
twice the width on M6 and M7 only (``flow/grt_pre.tcl``).

2 Cells
=======

The following table lists the trunk cells and their places (lower-left
corner, from the clock-tree database of run 006).

==========================  ===================  ===========  ==========
Instance                    Cell                 x (um)       y (um)
==========================  ===================  ===========  ==========
``u_clock_mux_bclk``        AO22x2, SLVT         2.38         78.30
``clock_trunk_start``       BUFx16f, SLVT        4.91         78.30
``clock_trunk_end``         BUFx16f, SLVT        116.86       78.57
``u_clock_gate_datapath``   ICGx5, SLVT          120.85       78.30
``u_clock_gate_slice0``     ICGx5, SLVT          122.09       78.30
``u_clock_gate_slice1``     ICGx5, SLVT          123.34       78.30
``u_clock_gate_slice2``     ICGx5, SLVT          124.58       78.30
``u_clock_gate_slice3``     ICGx5, SLVT          127.01       78.30
``clock_free_root``         BUFx24, SLVT         106.38       78.30
==========================  ===================  ===========  ==========

The flow appends a number to the names of the inserted buffers.

3 Arrivals
==========

The following table gives the ``bclk`` arrival at each gate's clock pin and
the registers behind it, at SS (0.63 V, 100 C) with the 5% derates, on the
routed database of run 009 with extracted parasitics
(``make clock-report-final``).

==========  ===========  =======  ==========  ==========  ==========
Region      Gate (ps)    Sinks    Earliest    Mean        Latest
==========  ===========  =======  ==========  ==========  ==========
datapath    166.4        10,979   372.7       402.3       450.9
slice 0     166.8        102      384.6       390.5       414.5
slice 1     167.0        102      370.1       383.7       396.3
slice 2     167.1        102      381.4       389.2       467.8
slice 3     167.3        102      375.9       382.6       394.4
free        n/a          1,355    356.0       390.6       454.9
==========  ===========  =======  ==========  ==========  ==========

The gate arrivals lie within 0.9 ps of each other, against 20 ps. Insertion
is 467.8 ps, against 350 ps, and skew over all registers 111.7 ps, against
80 ps. Both miss.

With placement parasitics and clock wires estimated on M5 (the tree
database of run 006, ``make clock-report``), the gates see the clock at
104.8 to 105.4 ps, insertion is 371.3 ps and skew 73.2 ps. With the long
tree nets split (run 007, not yet routed) the latest register comes at
357.1 ps and skew falls to 65.1 ps, with the same gate arrivals. The routed
trunk thus costs about 62 ps more than its estimate up to the gates. Below
the gates the routed trees cost 13 ps more on the datapath mean and 51 ps
more at the latest register (slice 2).

At global routing (run 006) the trunk wire took 83.5 ps at FF, against
18.6 ps at SS in the estimate, with a slew of 251 ps at the trunk end
buffer. The router gave the trunk the lowest clock layer, M4, and a longer
path than the straight line, so its capacitance doubled to 41.9 fF. The
trunk therefore carries a wider rule from run 012 on. With the clock nets
held to M5 to M7 at global route, the gates saw the clock at 108.3 ps
instead of 121.1 ps (run 008); on the tree of run 012 that global route
did not clear its overflow, since M6 is then the only horizontal clock
layer, so the clock nets keep M4 to M7. On run 012's global routes, with the
trunk rule and M4 to M7, the gates see the clock at 99.6 to 99.9 ps
(global-route parasitics, SS, ``make clock-report-final
CLOCK_EXTRACT=grt``), 21 ps sooner than without the rule. Routed and
extracted (run 013, ``make clock-report-final`` on the route's filled
database, SS), they see it at 107.9 to 110.0 ps, a spread of 2.1 ps,
against 166.4 to 167.3 ps on run 009's routed trunk without the rule;
insertion is then 422.3 ps and skew 109.0 ps, both set by
``u_snoop_slice2.s2_hit`` behind its repeaters. At twice the width the
trunk's jogs and via landings on M4 and M5 leave 36 rect-only violations
in that route (run 013 record, section 6), and 14 M5 shapes that the DRC
deck rejects (M5.AUX.3, M5.W.3; run 014). The closure of run 014 swapped
no clock cell, and the same figures stand on its database. Run 015 routes
the trunk again under the narrower rule; its arrivals are not yet
measured.

4 Budget
========

The following table compares the stages of the latest path of run 006
(placement parasitics, SS) with the budget of the specification (section
6.3).

=====================  ==========  =========
Stage                  Budget ps   Built ps
=====================  ==========  =========
clock mux              25          27.6
trunk to the gates     65          77.2
regional gate          45          23.1
regional tree          165         243.4
insertion              300         371.3
=====================  ==========  =========

The regional tree is the stage that misses. The tree builder gives the
datapath region, which spans the whole die, an H-tree of six to seven
levels, and its last level drove long nets until run 007 split them.

Run 017 compared datapath trees on the placed database at the tree step
(``make cts-trial``, placement parasitics, SS). Each level of the
builder's H-tree costs 22 to 28 ps, mostly the buffer's own delay, and
the latest datapath register sits under eight buffers at 357.2 ps. Larger
leaf clusters or a second clustering level take two levels off that path
and 13 to 15 ps off the arrival; a four-way tree by recursive bisection
is slower (363.8 ps), since its upper stages drive 80 to 210 um of wire,
and inverters in place of the tree buffers take at most 14.4 ps off. The
cost lies in the wire and its loads, so the regional tree needs wider
upper-level wires on M6 and M7, or datapath gates in the region's
quarters, to meet its budget; the run 017 record gives the trials.
From run 018 the nets between tree buffers carry the trunk's rule; on
the global routes the latest datapath register then sees the clock at
380.8 ps instead of 403.9 ps, and the gates at 114.1 to 114.6 ps (run
017: 114.7 to 115.2 ps; run 012, with the trunk at twice the width on M4
to M7: 99.6 to 99.9 ps).

5 Shift clock
=============

In ``shift`` the clock muxes pass ``sclk`` to both trees, so the ``bclk``
and ``hclk`` registers share one clock and every path between them is timed
as a same-clock path. The ``bclk`` trunk and regional trees are far longer
than the ``hclk`` tree in the west region: on run 009's routed tree the
``hclk`` registers see the clock at 98 to 110 ps at FF and the ``bclk``
registers at 277 to 381 ps (global-route parasitics, ``func``). Without a
correction the scan joins and the functional paths between the trees missed
hold by up to 159.5 ps at FF (run 009).

The routed ECO (``flow/shift_clock.tcl``) therefore puts an SLVT BUFx4 on
the ``sclk`` pin, driving both muxes, and a chain of 17 SLVT BUFx2 before
the ``sclk`` input of the ``hclk`` mux. The chain lies in the shift path of
the ``hclk`` tree only, and adds about 165 ps at FF and 292 ps at SS. The
functional ``hclk`` path and the ``bclk`` trunk are unchanged. With the
chain in place, 46 ``shift`` endpoints missed hold before repair, by up to
60.8 ps at SS, and none after it, on global-route parasitics (run 010,
whose detailed route stopped with an error before it ended).
