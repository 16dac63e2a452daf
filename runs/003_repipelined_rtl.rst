.. ----------------------------------------------------------------------------
.. 003_repipelined_rtl.rst
.. Re-pipelined RTL through placement with repair
.. ----------------------------------------------------------------------------

Run 003: re-pipelined RTL through placement with repair
=======================================================

1 Setup
-------

The RTL as of 07:40 (15830b8 and the edits after it) went through the whole
flow to placement. The deep paths of run 002 had been cut in the RTL, with
the quick timing of ``make quick-timing`` as the guide between flow runs.
Two things were new in the flow. The scan chains were stitched after global
placement, and the repair saw the clock pins of the five regional gates
210 ps early, the time by which the registers behind a gate will trail it
once the tree is built. The run took 34 minutes on 4 threads.

2 Result
--------

The repair log shows that LVT was enough.

::

   [INFO FLW-0960] before repair  112362 cells, RVT 100.0%, LVT   0.0%, SLVT   0.0%, WNS  -353.4 ps, TNS     -84.7 ns
   [INFO FLW-0960] LVT pass       112450 cells, RVT  98.6%, LVT   1.4%, SLVT   0.0%, WNS     0.0 ps, TNS       0.0 ns

After detailed placement the checks of both modes passed, with chains
stitched and no open scan input.

::

   Mode func, 10 macros, 112450 cells, 13676 registers, 0 open scan inputs
   worst slack max -7.40
   worst slack min 20.50
   tns max -23.57

The table compares the run with run 002.

=============================  =========  =========
Figure                         Run 002    Run 003
=============================  =========  =========
WNS (ps)                       -175.4     -7.4
TNS (ns)                       -183.4     -0.02
failing endpoints              3,499      6
hold (ps)                      +20.5      +20.5
registers                      11,801     13,676
cells                          108,030    112,450
LVT / SLVT share (%)           2.4 / 4.1  1.4 / 0.04
datapath gate enable (ps)      +79.8      +507.9
slice gate enables (ps)        +237.4     +455.5
tag macro read address (ps)    +76.6      +19.2
``axi_r*`` inputs (ps)         +170.1     +252.9
=============================  =========  =========

The six failing endpoints start at ``u_slot_arbiter.s1_addr`` (12 to 13
levels into ``u_line_buffer.fill_next`` and ``writeback_next``) and at
``u_axi_manager.edge_id`` (14 levels into the enable of line-buffer macro 1).

3 Cause and fix
---------------

The RTL no longer has paths deeper than about 16 levels, and sizing with LVT
closes them. Before repair the placed design read -353 ps, against -150 ps
from the quick timing of nearly the same RTL, so the quick figure must be
read as optimistic by up to 200 ps once the paths are short.

The pipelining added about 1,900 registers. The starting utilization went
from 53.4% to 57.0%, and the floorplan check failed on it.

::

   FAIL utilization: 57.0% at the floorplan, target 53 +/- 2 (cells 14475 um2, macros 5359 um2)
   check_floorplan: 49 passed, 1 failed

The die is resized for run 004.

4 Not checked
-------------

Hold was not repaired, and the fast corner was not timed. Timing used ideal
clocks and placement parasitics.
