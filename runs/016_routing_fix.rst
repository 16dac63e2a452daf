.. ----------------------------------------------------------------------------
.. 016_routing_fix.rst
.. Routing fix after the hold ECO: the route's last violations, the last slew
.. misses, hold endpoints under the margin, and the clock repeaters of
.. u_snoop_slice2.s2_hit hung on the slice 2 root net
.. ----------------------------------------------------------------------------

Run 016: routing fix after the hold ECO
=======================================

1 Setup
-------

Run 016 starts from run 015's routed database (``5_6_hold_done.odb``
with ``5_6_hold_after.spef``; RTL 3e8af3b), whose route ended with 15
violations, and answers what that database still misses on the flow's
own extraction: the 15 violations, 7 pins over the slew limit at SS,
and the clock of ``u_snoop_slice2.s2_hit``, which alone set bclk
insertion (422.3 ps) and skew (109.0 ps, 73.1 ps without it) in run 014.
Scripts: ``flow/eco_fix.tcl``, ``flow/eco_repair.tcl`` (the hold ECO's
buffer and repeater code, moved into procedures that both ECOs call),
``clock_rehang`` in ``flow/clock_repeaters.tcl``; ``make fix``.

2 Lists on the hold ECO's database
----------------------------------

``flow/eco_hold_list.tcl`` with ``HOLD_LIST_FROM=5_6_hold`` and
``HOLD_LIST_TO=5_7``, one session for each mode and corner, 4 threads,
on the extraction:

::

   func  slow  setup WNS  -62.1 ps  hold WNS 23.9 ps   0 endpoints under 5 ps
   func  fast  setup WNS  178.2 ps  hold WNS  4.3 ps   8 endpoints under 5 ps
   shift slow  setup WNS 4376.4 ps  hold WNS 10.9 ps   0 endpoints under 5 ps
   shift fast  setup WNS 4547.4 ps  hold WNS  4.5 ps   1 endpoint under 5 ps

No endpoint misses hold in either mode at either corner; 8 are under
the 5 ps margin. At SS, 7 pins are over the 320 ps slew limit: worst
``_117082_/A`` at 336.2 ps, then three pins of the net of
``u_axi_manager.hold_data[54]`` at 333.7 ps, and three placement
buffers' inputs at 320.4 to 322.1 ps.

3 The clock of ``u_snoop_slice2.s2_hit``
----------------------------------------

A session on ``5_6_hold_done.odb`` with its extraction, SS loaded alone,
traced the register's clock (a probe, not part of the flow):

::

   u_snoop_slice2.s2_hit$_SDFF_PN0_ at (118.6, 78.8) um    CLK 429.7 ps
     clock_repeater_0    BUFx4   (84.9, 77.5)
     clock_repeater_1    BUFx4   (51.5, 76.4)
     clknet_3_3__leaf    BUFx16f (18.1, 75.3)   leaf sinks at 343.7 ps
     clknet_2_1_0        BUFx16f (30.2, 71.8)   316.6 ps at its loads
     clknet_0            BUFx16f (61.3, 70.2)   288.0 to 290.0 ps at its loads
     four pad buffers    BUFx4   (124.6, 78.3)  135.8 to 233.7 ps
     u_clock_gate_slice2 ICGx5   (124.6, 78.3)  GCLK 135.8 ps

The eight leaf nets of the slice 2 tree deliver 339.4 to 354.6 ps; the
register sits beside the slice 2 gate, at the east end of the slice, and
its leaf is 100 um west. Its worst setup path at SS launches from it
(``u_snoop_slice2.s2_hit`` to ``u_line_buffer.inflight_entry[14]``,
-56.2 ps), so its late clock costs setup as well. Its data input has
452.5 ps of setup slack and 134.7 ps of hold slack; the path from it
has 133.6 ps of hold slack at SS.

``clock_rehang`` moves the first repeater's input to the root net of the
slice 2 tree (``CLOCK_REHANG`` in ``flow/config.mk``) and places the two
repeaters at a third and two thirds of the way from the root buffer to
the register, 66.0 um:

::

   [INFO FLW-0960] u_snoop_slice2.s2_hit: 2 clock repeaters moved from net clknet_3_3__leaf_u_clock_gate_slice2.clk_out to clknet_0_u_clock_gate_slice2.clk_out, 66.0 um from its driver.

Its new arrival is to be measured on the routed database; the
estimate, from the root net's 280 ps and two repeater stages of about
25 ps with their wires, is some 330 to 350 ps, within the slice's other
leaves.

4 Changes
---------

``flow/eco_fix.tcl`` (3 minutes):

::

   [INFO FLW-0957] 8 endpoints under 5 ps of hold, 8 to get buffers, 0 left.
   [INFO FLW-0959] 8 hold buffers for 8 endpoints.
   [INFO FLW-0932] 7 pins over the slew or capacitance limit at SS on 2 signal nets; 2 repeaters.
   [INFO FLW-0960] u_snoop_slice2.s2_hit: 2 clock repeaters moved ...
   [INFO FLW-0967] 13 nets in .../5_6_hold_drc.rpt: 12 routed nets taken up, 1 supply nets left.
   [INFO FLW-0981] 12 cells added, moved or resized; 14 routed nets taken up.

A first try stopped at the repeaters' move (``ODB-0359``: the ECO locks
every placed cell, and a locked cell cannot move); the cells are now set
PLACED before they move.

5 Detailed route
----------------

``flow/eco_drt.tcl`` with ``ECO_STAGE=5_7_fix`` at 12 threads, passes 0
to 6 (``FIX_DRT_LAST_PASS``):

=============  ==========  ==========  ========
Step           Violations  Time        Peak
=============  ==========  ==========  ========
pass 0         682         25.5 min    44.2 GB
pass 1         173         26.5 min    45.0 GB
=============  ==========  ==========  ========

Pass 0 worked over the whole die, as in runs 011 and 015, though the
fix had taken up only 26 nets. Pass 2 had started when this record was
written (17:06). The route was then lost with the machine and every
database of runs 015 and 016; it has no later figure.

6 Not done
----------

- The rest of the route (lost with the machine), the closure (threshold swaps on this
  database), the GDS and the ``signoff`` run.
- The new arrival of ``u_snoop_slice2.s2_hit``, and bclk insertion and
  skew after the move. Insertion stays over its limit without that
  register (386.4 ps in run 014): the slice trees below the gates, with
  their pad buffers, take about 250 ps, and a shallower tree needs the
  tree step run again.
