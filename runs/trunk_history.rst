.. ----------------------------------------------------------------------------
.. trunk_history.rst
.. Trials of the bclk trunk and tree, runs 006 to 018
.. ----------------------------------------------------------------------------

==========================================
Davao-SCU bclk trunk history
==========================================

1 Trunk rule and clock layers
=============================

At global routing (run 006) the trunk wire took 83.5 ps at FF, against
18.6 ps at SS in the estimate of the tree step, with a slew of 251 ps at
the trunk end buffer. The router gave the trunk the lowest clock layer,
M4, and a longer path than the straight line, so its capacitance doubled
to 41.9 fF. With the clock nets held to M5 to M7 at global route, the
gates saw the clock at 108.3 ps instead of 121.1 ps (run 008). On the tree
of run 012 that global route did not clear its overflow, since M6 is then
the only horizontal clock layer, so the clock nets keep M4 to M7.

From run 012 the two trunk nets carried twice the width and spacing on M4
to M7. On run 012's global routes the gates saw the clock at 99.6 to
99.9 ps (global-route parasitics, SS), 21 ps sooner than without the rule.
Routed and extracted (run 013, on the route's filled database), they saw it
at 107.9 to 110.0 ps, against 166.4 to 167.3 ps on run 009's routed trunk
without the rule. At twice the width the trunk's jogs and via landings on
M4 and M5 left 36 rect-only violations in that route (run 013 record,
section 6), and 14 M5 shapes that the DRC deck rejects (M5.AUX.3, M5.W.3;
run 014). From run 015 the rule keeps twice the spacing on M4 to M7 and
twice the width on M6 and M7 only. Run 015 routed the trunk under it with
no violation on it. On run 017's global routes the narrower rule costs
15 ps at the gates (114.7 against 99.6 ps).

2 Arrivals of the earlier runs
==============================

The following table gives the ``bclk`` arrival at each gate and the
registers behind it on the routed database of run 009, at SS with extracted
parasitics (``make clock-report-final``), before the trunk carried its
rule.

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

The gates lay within 0.9 ps of each other. Insertion was 467.8 ps and skew
111.7 ps. With placement parasitics and clock wires estimated on M5 (the
tree database of run 006, ``make clock-report``), the gates saw the clock
at 104.8 to 105.4 ps, insertion was 371.3 ps and skew 73.2 ps. With the
long tree nets split (run 007) the latest register came at 357.1 ps and
skew fell to 65.1 ps. The routed trunk thus cost about 62 ps more than its
estimate up to the gates, and the routed trees below the gates 13 ps more
on the datapath mean and 51 ps more at the latest register (slice 2).

Runs 013 and 014 (routed, extracted) read insertion 422.3 ps and skew
109.0 ps, both set by ``u_snoop_slice2.s2_hit`` behind its clock
repeaters. The closure of run 014 swapped no clock cell, and the same
figures stand on its database.

3 Stage budget
==============

The following table compares the stages of the latest path of run 006
(placement parasitics, SS) with the budget of the Davao-SCU specification
(section 6.3).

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

4 Datapath tree trials
======================

Run 017 compared datapath trees on the placed database at the tree step
(``make cts-trial``, placement parasitics, SS). Each level of the
builder's H-tree costs 22 to 28 ps, mostly the buffer's own delay, and the
latest datapath register sits under eight buffers at 357.2 ps. Larger leaf
clusters or a second clustering level take two levels off that path and
13 to 15 ps off the arrival. A four-way tree by recursive bisection is
slower (363.8 ps), since its upper stages drive 80 to 210 um of wire, and
inverters in place of the tree buffers take at most 14.4 ps off. The cost
lies in the wire and its loads (run 017 record). From run 018 the nets
between tree buffers carry the trunk's rule. On the global routes the
latest datapath register then sees the clock at 380.8 ps instead of
403.9 ps, and the gates at 114.1 to 114.6 ps (run 017: 114.7 to 115.2 ps).

5 Shift clock
=============

In ``shift`` the clock muxes pass ``sclk`` to both trees. The ``bclk``
trunk and regional trees are far longer than the ``hclk`` tree: on run
009's routed tree the ``hclk`` registers saw the clock at 98 to 110 ps at
FF and the ``bclk`` registers at 277 to 381 ps (global-route parasitics,
``func``). Without a correction the scan joins and the functional paths
between the trees missed hold by up to 159.5 ps at FF (run 009). The
routed ECO (``flow/shift_clock.tcl``) therefore puts a chain of 17 SLVT
BUFx2 before the ``sclk`` input of the ``hclk`` mux, which adds about
165 ps at FF and 292 ps at SS. With the chain in place, 46 ``shift``
endpoints missed hold before repair, by up to 60.8 ps at SS, and none
after it, on global-route parasitics (run 010).
