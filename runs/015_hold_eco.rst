.. ----------------------------------------------------------------------------
.. 015_hold_eco.rst
.. Hold ECO on the routed database: hold buffers, repeaters, the trunk under
.. its narrower rule, detailed route, closure
.. ----------------------------------------------------------------------------

Run 015: hold ECO on the routed database
========================================

1 Setup
-------

Run 015 starts from run 013's routed database before the closure
(``5_4_eco_done.odb`` with ``5_4_eco_after.spef``; RTL 3e8af3b) and
answers the misses that run 014's ``signoff`` run found: hold in both
modes, slew and capacitance, and the router's 45 violations (scripts of
e1cc748, ``make hold``).

2 Endpoint lists
----------------

``flow/eco_hold_list.tcl`` ran once for each mode and corner, each
session with only that corner loaded, at 2 to 3 threads, on the
extraction:

::

   func  slow  setup WNS   -84.4 ps  hold WNS   10.1 ps                0 endpoints under 5 ps
   func  fast  setup WNS  180.5 ps   hold WNS  -13.7 ps, TNS -1862.4   690 endpoints under 5 ps
   shift slow  setup WNS 4379.2 ps   hold WNS  -19.1 ps, TNS   -36.1    11 endpoints under 5 ps
   shift fast  setup WNS 4549.8 ps   hold WNS   -4.1 ps, TNS   -28.7   225 endpoints under 5 ps

The first shift sessions, with the shift constraints as written, read
shift hold at SS at +23.4 ps and found no path into
``u_ahb_regs.u_sync_snapshot_done.stage``, the endpoint where ``signoff``
read -19.1 ps: the scan enable holds every clock gate's SE at 1, and
OpenSTA passes no rising edge through such an ICG, so every register
behind a regional gate went untimed in shift. With the case on
``scan_en`` moved to the scan registers' SE pins
(``eco_shift_clock_gates``), the slow session read the -19.1 ps and the
36.1 ps in all that ``signoff`` reported. The fast func session read
6.8 ps worse than ``signoff`` on the same worst path (-13.7 against
-6.9 ps), and with both corners loaded the flow had read -6.6 ps; the
reason was not found, and the lists take the more pessimistic reading.

The func SS session also wrote the slew and capacitance violators at SS:
362 pins.

3 Buffers and repeaters
-----------------------

``flow/eco_hold.tcl`` merged the lists (701 endpoints, none below the
40 ps setup floor, no port) and made, in the database:

::

   [INFO FLW-0959] 1025 hold buffers for 701 endpoints.
   [INFO FLW-0932] 362 pins over the slew or capacitance limit at SS on 90 signal nets; 90 repeaters.
   [INFO FLW-0955] 2 trunk nets taken up.
   [INFO FLW-0967] 13 nets in .../5_4_eco_drc.rpt: 10 routed nets taken up, 1 supply nets left.
   [INFO FLW-0981] 1115 cells added, moved or resized; 790 routed nets taken up.

A first version called ``repair_timing -hold`` after reading the
extraction, and stopped with ``EST-0104`` (inconsistent parasitics
state) once incremental global routing had started; a second stopped
when a cell name with brackets, as the timer gives it, was looked up in
the database, which keeps backslashes before them. The session takes
3 minutes.

4 Detailed route, first try
---------------------------

``flow/eco_drt.tcl`` with ``ECO_STAGE=5_6_hold`` at 12 threads, passes 0
to 6 (``HOLD_DRT_LAST_PASS``, scripts of e1cc748):

=============  ==========  ==========  ========
Step           Violations  Time        Peak
=============  ==========  ==========  ========
pin access     --          7.8 min     2.8 GB
pass 0         3,943       34.0 min    43.2 GB
pass 1         522         28.3 min    45.0 GB
pass 2         420 at 90%  7 min       --
=============  ==========  ==========  ========

At 90% of pass 2 the router stopped::

   [ERROR DRT-1231] Pin u_core_port0.wbeat_data\[219\]$_DFFE_PP_/SE does not have access point

The session is meant to take up that pin's net and try again, up to
``ECO_ROUTE_TRIES`` times, but the error that reaches the script carries
only ``DRT-1231``, not the pin, so it ended instead, with nothing
written. From c693c91 the script reads the pin from the session's log,
and the hold ECO's route takes up the net of that pin first
(``HOLD_RELEASE_PINS``). The route was started again from the same
``5_6_hold_preroute.odb`` at 05:46.

5 Detailed route, second try
----------------------------

The second try (scripts of c693c91) took up the net of the pin on which
the first had stopped (``scan_en_tree_0_441_z``) and ran from the same
database at 12 threads:

=============  ==========  ==========  ========
Step           Violations  Time        Peak
=============  ==========  ==========  ========
pass 0         3,967       26.6 min    43.1 GB
pass 1         517         21.5 min    44.1 GB
pass 2         411         6.2 min     44.1 GB
pass 3         65          5.0 min     44.1 GB
=============  ==========  ==========  ========

Pass 4 is the router's first on guide tiles, which in run 013 ran on one
thread for over 40 minutes a pass. Passes 5 and 6 could not end before
this stop, so a debugger attached to the running router returns from its
pass function (``drt::FlexDR::searchRepair``) at the entry of each later
pass, as in run 013: the route ends after pass 4, and the session goes on
to write the routed database, fill and extract. This is an intervention
on the running process and not part of the scripted flow, which runs
every pass up to ``HOLD_DRT_LAST_PASS``.

Pass 4 took 19.5 minutes and left 15 violations; the debugger returned
from passes 5 and 6 at their entry. The route took 1 hour 18.8 minutes
after pin access, with a peak of 44.1 GB. The session then placed
141,412 fill cells, wrote ``5_6_hold_routed.odb`` and
``5_6_hold_done.odb``, extracted and timed func:

::

   [INFO DRT-0199]   Number of violations = 15.
   [INFO DPL-0001] Placed 141412 filler instances.
   [INFO FLW-0980] func  5_6_hold_after slow setup WNS   -62.1 ps, TNS   -5331.0 ps, hold WNS    23.9 ps, TNS       0.0 ps
   [INFO FLW-0980] func  5_6_hold_after fast setup WNS   168.8 ps, TNS       0.0 ps, hold WNS     4.5 ps, TNS       0.0 ps

The wire length is 1,288,634 um with 1,523,833 vias. None of the 15
violations is on the trunk nets, which the router laid again under the
narrower rule: 7 metal spacings, 4 shorts, 3 end-of-line keep-outs and 1
end-of-line spacing, 11 on M2, 2 on M3 and 2 on M4. Two of the shorts
are between the same nets as before (``net32562`` to ``net33746``,
``_064567_`` to ``net38230``), beside the gate cluster; three violations
lie at the pins of the macro ``u_snoop_slice1.u_dtag_ram1``, one on a
repeater's net.

Func hold at FF reads +4.5 ps with both corners loaded, from -6.6 ps.
Setup at SS reads -62.1 ps before the closure (-84.4 ps before the
ECO), which the closure's threshold swaps are to take up.

The list sessions, run again on ``5_6_hold_done.odb`` with its
extraction (one corner a session, the shift clock through the gates),
read:

::

   func  slow  setup WNS   -62.1 ps  hold WNS  23.9 ps   0 endpoints under 5 ps
   shift slow  setup WNS 4376.4 ps   hold WNS  10.9 ps   0 endpoints under 5 ps
   shift fast  setup WNS 4547.4 ps   hold WNS   4.5 ps   1 endpoint under 5 ps

Shift hold at SS goes from -19.1 to +10.9 ps, and at FF from -4.1 to
+4.5 ps. At SS, 7 pins remain over the slew limit, worst ``_117082_/A``
at 336.2 ps, against 362 pins before; none is over its capacitance limit.
The fast func list was not run again.

6 Not done
----------

- The closure's swap session (``flow/close_vt.tcl``) ran on this database
  and wrote its list: 442 threshold swaps, with setup at SS going from -62.1
  to +24.3 ps on the extraction read again and hold staying at +4.5 ps at
  FF (0 cells one threshold slower). The list was not applied
  (``flow/close_apply.tcl``), so there is no closed database, GDS or
  ``signoff`` run of this ECO.
- The 15 routing violations, of which 4 shorts, are left.
