.. ----------------------------------------------------------------------------
.. 026_mended_rtl.rst
.. The mended RTL on a die sized again, from synthesis
.. ----------------------------------------------------------------------------

Run 026: the mended RTL from synthesis
======================================

1 Setup
-------

Run 026 is ``make signoff`` on the RTL of 0acc50e, which mends three faults
of the RTL frozen at 3e8af3b: the W channel carried one line in five cycles,
a core received one line in six cycles from its fill entries, clean-ups of
one core waited behind another core's, and a bclk reset could set
COMMIT_REFUSED. It ran at 8 threads from an empty build folder. A first
start on 82e8292 kept the old die and was stopped after its tree step,
because the read-data and W stages and the per-core clean-up queues raise
the cell area at the floorplan from 14,279 to 16,961 um2, which is 60.2% of
the old core against the required 53%. The run went on from synthesis on
ee67954 with the die sized again (specification, section 8.1), and from its
global route on f583f02, whose changes are documents only.

2 Size and stages
-----------------

The following table compares the mended RTL with the RTL of run 024.

==================================  ============  ============
Figure                              Run 024       Run 026
==================================  ============  ============
cells after synthesis               107,716       127,115
scan registers                      13,086        15,926
cells at the floorplan              14,279 um2    16,961 um2
core                                243.6 x       259.5 x
                                    152.3 um      162.3 um
starting utilization                52.9%         53.0%
global-route wire length            1,494,160 um  1,651,238 um
M2 / M3 usage, global route         57.0 / 53.6%  56.3 / 52.4%
overflow, global route              0             0
setup at SS before the grt repair   -29.1 ps      -21.0 ps
==================================  ============  ============

Stage times at 8 threads:

=============================  ==========  ========
Stage                          Time        Peak
=============================  ==========  ========
synthesis (first start)        4.0 min     0.7 GB
floorplan                      1.5 min     1.0 GB
placement                      17.8 min    2.9 GB
clock tree                     23.5 min    2.8 GB
global route                   29.7 min    5.1 GB
routed ECO, structure          0.6 min     2.2 GB
routed ECO, func               4.4 min     3.5 GB
routed ECO, shift              2.0 min     3.5 GB
=============================  ==========  ========

Placement repair left +0.4 ps of setup at SS on placement parasitics. The
routed ECO's func session took setup from -21.0 to +30.0 ps at SS on the
global routes, with -2.2 ps of hold at FF left for the later sessions.

3 Clock tree
------------

``make clock-report`` on the tree database, placement parasitics at SS:

=========  =========  =======  =========  =========  =========
Region     Gate       Sinks    Mean       Latest     Spread
=========  =========  =======  =========  =========  =========
datapath   107.7 ps   13,806   333.5 ps   366.9 ps   61.5 ps
slice 0    107.9 ps   106      327.4 ps   357.1 ps   32.9 ps
slice 1    108.1 ps   105      336.9 ps   364.6 ps   31.0 ps
slice 2    108.2 ps   105      330.2 ps   343.9 ps   20.6 ps
slice 3    108.3 ps   105      337.2 ps   366.3 ps   33.7 ps
free       n/a        1,355    326.3 ps   339.1 ps   44.4 ps
=========  =========  =======  =========  =========  =========

Insertion is 366.9 ps and skew 72.1 ps on the tree database, against
349.6 ps and 55.7 ps for the RTL of run 024 on the same report (run 025).
The datapath region has 2,827 more sinks, most of them the new read-data
stages along the north and south edges and the W queue at the east edge.
The latest sink, ``u_axi_manager.axi_wdata[216]``, sits behind a level-4
buffer that drives 11 leaf buffers over a 104.4 um net with 55.0 ps of wire
delay::

   clkbuf_4_15_0_net36937   BUFx16f   23.5 ps   55.0 ps wire   fo 11   104.4 um
   clkbuf_leaf_98_net36937  BUFx16f   35.8 ps    1.3 ps wire   fo 23     8.7 um

The extraction of run 024 read insertion about 24 ps above this report, so
the tree below the datapath gate needs shortening before this RTL can meet
350 ps.

4 Function checks on the mended RTL
-----------------------------------

The following checks ran on the mended RTL, outside the layout run.

===========================================  ===========================
Check                                        Result
===========================================  ===========================
bench, 12 runs (f583f02 and cd781ff)         17 of 17 items
coverage (82e8292)                           3 of 3, 100% of lines and
                                             branches
mutants (cd781ff)                            28 of 30, 19 of 20 control
``crossings`` and ``equiv`` on the first     7 of 7 and 6 of 6
start's tree database (82e8292)
reference model self-test (d3c0788)          8 of 8
local CI, clean clone, empty HOME (f583f02)  6 of 6 in 572 s
===========================================  ===========================

Each new test was seen failing on the RTL before its mend: ``wstream``
(192 W beats in 477 cycles), ``deliver_stream`` (16 beats in 44 cycles),
``cleanup_cores`` (core 1's clean-up 106 cycles after its delivery),
``commit_reset`` (COMMIT_REFUSED after 8 of 64 resets) and the model's
``test_cleanups_per_core``. ``idle_gap`` was seen failing on the datapath
gate's enable held at 1, which the mutant check had left alive.

5 Surviving mutants
-------------------

The same three mutations survived on the RTL of 1fe4be1 under other
numbers. They are taken as equivalent at the ports, on the following
reasoning and on side-by-side simulations of real and mutant designs over
the 16 bench runs, in which no output differed in any cycle.

- Slice 3 ``last_valid`` held at 0, and slice 0 ``last_update`` forced to
  1 by ``sweep_valid``: both stop only the forwarding of a write record
  older than the current tag read. The tag macros are written only when
  ``last_update`` is 1, so the standing record is the latest write, which
  has landed at an earlier edge, and the macro returns the bits that the
  bypass would have forwarded. The other difference, ``s2_hit_way`` and
  ``s2_hit_exclusive`` in cycles without a broadcast, is read only on a
  hit.
- ``~retiring[e]`` dropped from ``link_hit``: an entry starts retiring only
  at the landing of its successor's dirty shared line, which sets the
  successor's ``write_wait`` under the same condition, so the successor
  cannot be freed, granted or landed on while the old entry retires.

6 Not done
----------

- The detailed route, closure, GDS and the ``signoff`` run had not ended
  when this record was written (section 7).
- No tree trial was made on this RTL.

7 Routed ECO and detailed route
-------------------------------

The routed ECO's last session repeated run 025's finding on this RTL. Its
global route of every net left 43 pins over the slew limit, and the second
electrical repair (741 buffers on 617 nets) and the last repairs left none,
with +30.3 ps of setup at SS and +16.0 ps of hold at FF before the route.
The session took 38.9 min at a peak of 5.3 GB.

The detailed route's first pass left 65,459 violations in 40.1 min at a
peak of 43.4 GB (run 024: 58,128 in 36.6 min), with 1,427,356 um of wire.
The second pass had reached 60% with 37,469 violations after 30 minutes,
at 45.8 GB of the machine's 47 GB, when this record was written, and the
run was then stopped. The resumed route, the closure's slew swaps, the
GDS and the ``signoff`` run of the mended RTL are still to be run.
