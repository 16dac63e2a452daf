.. ----------------------------------------------------------------------------
.. 023_fresh_global_route.rst
.. Global routes again before the detailed route
.. ----------------------------------------------------------------------------

Run 023: global routes again before the detailed route
======================================================

1 Cause
-------

Run 019's first detailed-route pass left 134,875 violations in 116 minutes,
mostly M2 shorts and end-of-line keep-outs at cell pins (run 019 record,
section 6). A full pass costs two hours at 8 threads, so the cause was
looked for on windows. ``make route-window`` keeps every cell of a
pre-route database but only the nets whose global routes touch a window,
each net whole, and runs the router's first pass on them
(``scripts/route_window.tcl``; violations inside the window counted by
``scripts/drc_window.py``). The window is x = 30 to 75 um, y = 95 to
140 um, in slice 0 between its two tag macros, with about 9,200 cells.
Each trial ran at 3 threads, in 27 to 44 minutes at a peak of 14 to 16 GB.
The trials ran an earlier form of the script, which set the platform's
adjustment (0.25 on M2 to M7) and the routing layers by command; the
committed form takes both from the database, where the floorplan step
stores the same values.

The following table gives the trials. "Window alone" removed the cells and
nets outside the window first, so that only the window's own nets were
routed. "ECO guides" routed the database's global routes as the routed ECO
left them; "fresh" routed every net globally again from scratch at the
flow's adjustment of 0.25 before the window was cut.

==================  ==================  ==========  ==========  ==========  =========
Database            Global routes       Nets        Inside      M2 shorts   M2 EOL
                                                                            keep-out
==================  ==================  ==========  ==========  ==========  =========
run 019 pre-route   window alone        9,252       2,587       184         915
run 019 pre-route   ECO guides          10,500      5,522       799         1,740
run 019 pre-route   fresh               10,496      3,639       344         1,183
run 023 pre-route   ECO guides          10,246      4,884       683         1,440
run 023 pre-route   fresh               10,249      3,618       282         1,212
==================  ==================  ==========  ==========  ==========  =========

The window alone reached 290 violations in its second pass, so the
window's own cells and nets route without trouble, at the padding and the
density of the flow. The nets that cross the window double its
violations, and on the routed ECO's guides they add a third more again
than on fresh global routes (5,522 against 3,639 on run 019's database,
4,884 against 3,618 on run 023's). The ECO's sessions add some 6,000
cells (hold, setup and long-net buffers) with incremental global routes,
which route only the changed nets around the routes already in place and
never route the rest again.

Two trials with a higher adjustment on the lower layers were stopped:
M2 0.6 and M3 0.45 on run 019's database, and M2 0.45 and M3 0.35 on run
023's, had not cleared their overflow after 20 and 25 extra iterations
(over 50 minutes at 3 threads), against 11 to 17 at the flow's 0.25. The
lower layers carry pin connections that cannot move up, so the flow keeps
the platform's adjustment.

2 Change
--------

The routed ECO's last session (``flow/eco_route.tcl``) now routes every
net globally again after its repairs, then repairs setup and func hold
once more on the new routes, with the same margins, before it writes the
database that the detailed route reads. On run 023's database the new
routes took setup at SS from +7.3 to -151.5 ps (TNS -1,235.1 ps) and hold
at FF from +16.0 to +6.0 ps, since some critical nets came out longer. The
repair after them inserted 36 buffers and 117 hold buffers and resized
194 cells (174 threshold swaps), and left setup at +21.0 ps and hold at
+16.0 ps at FF.

Run 023 took run 022's global-route database (HEAD 6ce0fb6) through the
routed ECO's four sessions in ``make eco``, which was stopped before the
detailed route. The new global route and its repair then ran as two
sessions of their own on the pre-route database, with the lines that
``flow/eco_route.tcl`` now holds, and the detailed route of
``flow/eco_drt.tcl`` ran on their result, at 8 threads throughout. In the
committed flow the three steps are one session.

3 Results
---------

The routed ECO's sessions took 0.8, 9.4, 3.9 and 29.4 minutes
(structure, func, shift, route) at a peak of 3.2 GB. The electrical repair
inserted 3,668 buffers on 3,059 nets. The global route of every net took
15.2 minutes at 4.4 GB and cleared its overflow after 11 extra iterations,
and the repair after it 3.4 minutes.

The following table compares the first pass of the detailed route with
run 019's, both at 8 threads.

==========================================  ==============  ==============
Figure                                      Run 019         Run 023
==========================================  ==============  ==============
violations after pass 0                     134,875         57,469
M2 shorts                                   21,636          6,203
M2 end-of-line keep-outs                    27,859          15,090
M3 shorts                                   10,778          1,723
pass 0 time                                 115.7 min       78.6 min
peak memory in pass 0                       39.2 GB         38.2 GB
wire length after pass 0                    1,340,666 um    1,297,218 um
M2 / M3 wire length                         294,868 /       237,089 /
                                            476,534 um      389,312 um
M5 / M6 / M7 wire length                    150,545 /       200,685 /
                                            104,255 /       134,669 /
                                            9,880 um        26,557 um
vias                                        1,736,416       1,575,043
==========================================  ==============  ==============

::

   [INFO DRT-0199]   Number of violations = 57469.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0      0   3135      0    985      0    605      0     56      0      6      0      0
   Metal Spacing       81      0   1478      0   3191      0   1198      0    346      0     47      0      4
   Short                0      1   6203    241   1723     45   1338     94    437     20    254      0      5
   eolKeepOut           0      0  15090      0   3257      0   2840      0    240      0     18      0      0
   [INFO DRT-0267] cpu time = 09:59:34, elapsed time = 01:18:36, memory = 36944.77 (MB), peak = 38227.03 (MB)

The second pass (pass 1) ended with 11,127 violations after 97.8 minutes
at a peak of 41.4 GB. Run 019's second pass stood at 107,978 at 40% after
52 minutes and was stopped there; run 012's ended at 11,157 after 57.2
minutes at 12 threads. The route went on into its third pass when this
record was written, so the passes after the second, the routed database,
its extraction and ``signoff`` are not yet known.

::

   [INFO DRT-0199]   Number of violations = 11127.
   [INFO DRT-0267] cpu time = 12:20:29, elapsed time = 01:37:46, memory = 38321.16 (MB), peak = 41441.72 (MB)

4 Not checked
-------------

- ``make route-window`` in its committed form has not been run; its
  count of violations was run on the trials' reports and on a bad input
  (``make route-window-case``).
- Shift hold was not timed again after the new global routes; the
  routed ECO repairs shift hold in its third session only.
- The padding of one site, the 18 um band and the tree rules were not
  separated by a trial; the window alone shows that the window's own
  cells route at them.
- The window trials count violations in one window of slice 0. The die
  centre and the core-port logic along the north and south edges were not
  tried.
