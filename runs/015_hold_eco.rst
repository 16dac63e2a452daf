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
