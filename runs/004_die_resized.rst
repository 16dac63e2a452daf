.. ----------------------------------------------------------------------------
.. 004_die_resized.rst
.. Die resized to 53% for the re-pipelined RTL
.. ----------------------------------------------------------------------------

Run 004: die resized to 53% for the re-pipelined RTL
====================================================

1 Setup
-------

The RTL as of 08:17 (7a4ef26 and the line-buffer edit after it) was
synthesized, and the die was sized again from its area, since run 003 had
started at 57.0%. The derivation stands in ``flow/config.mk``.

=================================  ==============
Item                               Value
=================================  ==============
cells after the scan swap          14,279 um2
tag and line-buffer macros         5,359 um2
core at 53%                        37,092 um2
core, snapped to sites and rows    243.648 x 152.28 um
die with 2.16 um margins           247.968 x 156.6 um
=================================  ==============

The rest of the flow was as in run 003. The run took 29 minutes, of which
the repair took 21 seconds.

2 Result
--------

::

   [INFO FLW-0902] Starting utilization 52.9%: cells 14279 um2, macros 5359 um2, core 37103 um2.
   [INFO FLW-0960] before repair  108855 cells, RVT 100.0%, LVT   0.0%, SLVT   0.0%, WNS   -69.5 ps, TNS      -8.4 ns
   [INFO FLW-0960] LVT pass       108867 cells, RVT  99.9%, LVT   0.0%, SLVT   0.0%, WNS     2.2 ps, TNS       0.0 ns
   check_floorplan: 50 passed, 0 failed

The placement checks passed in both modes. One endpoint fails after detailed
placement, by 6.9 ps, on a 12-level path from ``u_core_port2.enter_addr`` to
``u_line_buffer.inflight_entry``. The table compares the run with run 003.

=============================  ===========  ===========
Figure                         Run 003      Run 004
=============================  ===========  ===========
starting utilization (%)       57.0         52.9
WNS (ps)                       -7.4         -6.9
TNS (ns)                       -0.02        -0.007
failing endpoints              6            1
hold (ps)                      +20.5        +20.6
registers                      13,676       13,106
cells                          112,450      108,867
LVT / SLVT cells               1,542 / 45   36 / 46
datapath gate enable (ps)      +507.9       +250.9
slice gate enables (ps)        +455.5       +288.9
tag macro read address (ps)    +19.2        +32.1
``axi_r*`` inputs (ps)         +252.9       +251.0
=============================  ===========  ===========

The placed design is pictured in ``runs/placed.png``.

3 Cause and fix
---------------

The larger die took the floorplan check back to a pass, and the RTL of 08:17
needed almost no repair. The datapath gate enable has 251 ps with ideal
clocks, which leaves 41 ps once the registers behind the gate trail it by
210 ps. It is the enable to watch when the clock tree is built (run 005).

4 Not checked
-------------

Hold was not repaired, and the fast corner was not timed. Timing used ideal
clocks and placement parasitics.
