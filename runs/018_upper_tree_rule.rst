.. ----------------------------------------------------------------------------
.. 018_upper_tree_rule.rst
.. Global route with the trunk's rule on the nets between tree buffers
.. ----------------------------------------------------------------------------

Run 018: the trunk's rule on the upper tree nets
================================================

1 Setup
-------

The tree trials of run 017 found the cost of the datapath tree in its
wires and loads: the same tree with its clock wires estimated on M7
instead of M5 brings its latest register from 357.2 to 324.3 ps at the
tree step, where inverters in place of its buffers gain at most 14.4 ps.
The trunk's rule (twice the spacing on M4 to M7, twice the width on M6 and
M7) already keeps the trunk on wide wires. Run 018 gives the same rule to
the nets between tree buffers: a net driven by a tree or split buffer
whose loads are tree or split buffers and dummy loads only
(``CLOCK_UPPER_NDR = 1``, ``flow/grt_pre.tcl``). Leaf nets keep the single
width.

Run 018 starts from run 017's tree database (``4_cts.odb``, a copy in a
build folder of its own, RTL 3e8af3b) and ran the stock global-route step
with its repair at 6 threads beside run 017's, in 98 minutes. The rule
went on 155 nets besides the 2 trunk nets (FLW-0995).

2 Global route
--------------

The global route cleared its overflow after 26 extra iterations (run 017:
25), with demand up by 0.5% (2,213,386 against 2,202,201):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              854057        479978           56.20%             0 /  0 /  0
   M3             1153774        630261           54.63%             0 /  0 /  0
   M4              889694        424747           47.74%             0 /  0 /  0
   M5              902771        357499           39.60%             0 /  0 /  0
   M6              631547        255608           40.47%             0 /  0 /  0
   M7              439514         65293           14.86%             0 /  0 /  0

3 Clock arrivals
----------------

``make clock-report-final CLOCK_EXTRACT=grt`` on the global-route
database (global-route parasitics, SS), against run 017's:

==========  ==============  ==============  ==============
Region      Run 017 latest  Run 018 latest  Run 018 mean
==========  ==============  ==============  ==============
datapath    403.9 ps        380.8 ps        347.9 ps
slice 0     411.8 ps        409.0 ps        350.5 ps
slice 1     350.7 ps        350.7 ps        337.5 ps
slice 2     369.9 ps        376.2 ps        354.1 ps
slice 3     367.4 ps        360.7 ps        339.0 ps
free        428.6 ps        382.7 ps        340.2 ps
==========  ==============  ==============  ==============

::

   PASS gate arrivals within 0.6 ps, limit 20
   FAIL bclk insertion 409.0 ps, limit 350
   FAIL bclk skew 98.9 ps, limit 80
   Setup WNS -6.8 ps, TNS -30.6 ps, hold WNS 23.4 ps (global-route parasitics)
   SLVT 1854 of 114416 cells (1.6%)

The latest datapath register comes 23.1 ps sooner and the datapath
spread falls from 74.3 to 56.3 ps; the free branch's latest comes 45.9 ps
sooner. Insertion is now set by ``u_snoop_slice0.s2_hit_exclusive``
(409.0 ps), whose clock the routed ECO gives repeaters (runs 010 to 014);
without it the latest register is at 382.7 ps and the spread 72.6 ps.
Insertion and skew still miss. Setup after the step's repair reads
-6.8 ps against -1.9 ps in run 017.

4 The routed ECO's sessions
---------------------------

The routed ECO's first four sessions (``flow/eco.tcl``,
``eco_func.tcl``, ``eco_shift.tcl``, ``eco_route.tcl``; 12 threads, both
corners, 17 minutes in all) then ran on run 018's global-route database
in the same build folder, up to ``5_4_eco_preroute.odb``; the detailed
route did not run. The incremental global routes put the rule on 182
nets between tree buffers, the ECO's splits included.

::

   func  repaired     slow setup WNS    30.1 ps, hold WNS  23.4 ps
   func  repaired     fast setup WNS   180.0 ps, hold WNS   5.0 ps
   shift repaired     slow hold WNS 5.1 ps, fast hold WNS 5.0 ps
   func  hold         slow setup WNS    11.0 ps, hold WNS  23.4 ps
   func  hold         fast setup WNS   173.7 ps, hold WNS   5.0 ps

``make clock-report-final CLOCK_EXTRACT=grt`` on that database:

==========  ==========  ==========  ==========
Region      Earliest    Mean        Latest
==========  ==========  ==========  ==========
datapath    324.5 ps    348.2 ps    389.4 ps
slice 0     342.5 ps    349.9 ps    388.1 ps
slice 1     323.3 ps    337.5 ps    350.7 ps
slice 2     347.1 ps    354.3 ps    431.9 ps
slice 3     330.4 ps    339.0 ps    360.7 ps
free        309.0 ps    340.9 ps    352.0 ps
==========  ==========  ==========  ==========

::

   PASS gate arrivals within 0.6 ps, limit 20
   FAIL bclk insertion 431.9 ps, limit 350
   FAIL bclk skew 122.8 ps, limit 80
   Setup WNS 11.7 ps, TNS 0.0 ps, hold WNS 23.4 ps (global-route parasitics)

The ECO's split brought the free branch's latest register from 382.7 to
352.0 ps, and the clock repeaters of ``u_snoop_slice0.s2_hit_exclusive``
took that register from 409.0 ps to at most 388.1 ps, the slice 0
latest. ``u_snoop_slice2.s2_hit`` behind its repeaters again sets
insertion, at 431.9 ps, as in runs 013 and 014; the routing fix
(``CLOCK_REHANG``, run 016) moves them after the hold ECO, and its effect
has not been measured. The latest datapath register rose from 380.8 to
389.4 ps; the split also put group buffers on datapath nets (for example
four on ``clknet_6_0__leaf_datapath_clk``), but the rise was not traced
register by register. Without ``s2_hit`` the registers span 309.0 to
389.4 ps (80.4 ps).

The four sessions then ran again with the repeaters of
``u_snoop_slice2.s2_hit`` hung on the slice 2 root net inside the ECO's
first session (``CLOCK_REHANG`` in ``flow/eco.tcl``; FLW-0960: 2
repeaters moved from ``clknet_3_3__leaf_u_clock_gate_slice2.clk_out`` to
``clknet_0_u_clock_gate_slice2.clk_out``, 66.0 um from its driver). The
repairs read as before (func setup +30.1 ps at SS after repair, +10.9 ps
after the last session; hold +23.4 ps at SS, +5.0 ps at FF; shift hold
+5.1 and +5.0 ps). ``make clock-report-final CLOCK_EXTRACT=grt``:

==========  ==========  ==========  ==========
Region      Earliest    Mean        Latest
==========  ==========  ==========  ==========
datapath    324.5 ps    348.2 ps    389.4 ps
slice 0     342.5 ps    349.9 ps    388.1 ps
slice 1     323.3 ps    337.5 ps    350.7 ps
slice 2     349.2 ps    355.3 ps    369.7 ps
slice 3     330.4 ps    339.0 ps    360.7 ps
free        309.0 ps    340.9 ps    352.0 ps
==========  ==========  ==========  ==========

::

   PASS gate arrivals within 0.6 ps, limit 20
   FAIL bclk insertion 389.4 ps, limit 350
   FAIL bclk skew 80.4 ps, limit 80
   Setup WNS 11.6 ps, TNS 0.0 ps, hold WNS 23.4 ps (global-route parasitics)
   SLVT 2168 of 115929 cells (1.9%)

``s2_hit`` now sees the clock within the slice 2 spread (latest 369.7 ps),
and insertion is set by the datapath tree at 389.4 ps, against 428.6 ps
on run 017's global routes; skew misses by 0.4 ps.

5 Decision
----------

The flow sets ``CLOCK_UPPER_NDR = 1`` from this run, and the routed
ECO hangs the ``CLOCK_REHANG`` repeaters in its first session. The
routing fix calls ``clock_rehang`` again, which would connect them to the
same net and place them at the same points; that has not been run. The rule has not
been routed in detail: the trunk under the same rule was routed without
a violation in run 015, but 155 nets under it have not.
