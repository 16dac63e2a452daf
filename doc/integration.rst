.. ----------------------------------------------------------------------------
.. integration.rst
.. Davao-SCU datasheet for chip integration
.. ----------------------------------------------------------------------------

==========================================
Davao-SCU integration
==========================================

1 Design
========

Davao-SCU is the snoop control unit of one four-core cluster, hardened as
one flat block (cell ``davao_scu``) in ASAP7 for 800 MHz. The block is
263.79 um wide and 166.59 um high, with a core margin of 2.16 um on every
side, and holds ten SRAM macros. Its ports and their protocols are given in
Davao-SCU interface, and its function in Davao-SCU specification.

The chip carries two clusters and therefore two instances of the block.
Both instances are the same cell, so they share every view of section 2,
the kept M7 tracks of section 4 and the latency of section 6. Each instance
has its own pins, which connect to the four cores, the memory port and the
register port of its own cluster. Its clock, reset, scan and supply pins
are its own as well, so the top level drives them for both instances,
balances both against its own clock tree and carries the supply current of
both through its grid.

2 Views
=======

``make views`` writes the hand-off views from the routed database and its
GDS into ``build/views`` (``VIEWS_DIR``), and reads each one back once with
the tool that consumes it. A read-back fails the target on any error, on a
warning that is not expected of that view, on a crash or on a time-out. The
views are build outputs and are not kept in the repository. The following
table lists them.

============================  ==========================================  ==========================
File                          Contents                                    Read back by
============================  ==========================================  ==========================
``davao_scu.gds``             layout with fill, copied from the           KLayout: one top cell,
                              finished GDS                                ``davao_scu``
``davao_scu.lef``             abstract: pins on the edges, M1 to M6       OpenROAD: pins on the
                              closed, M7 closed but for the kept tracks   edges, layers closed,
                                                                          kept tracks open
``davao_scu.v``               netlist without supply pins and without     OpenROAD, linked with the
                              physical-only cells                         cells' LEF and Liberty
``davao_scu_pg.v``            netlist with ``VDD`` and ``VSS`` on every   OpenROAD, linked likewise
                              cell, taps and fill included
``davao_scu.spef``            parasitics of the one extraction corner     OpenSTA, with the netlist
                                                                          and the ``func`` SDC
``davao_scu_ss.lib``,         timing models of ``func`` at SS, TT and     OpenSTA, each with the SDC
``davao_scu_tt.lib``,         FF, each written in a session with only     of both modes
``davao_scu_ff.lib``          that corner loaded
``davao_scu_func.sdc``,       stand-alone constraints of each mode, with  read with the models
``davao_scu_shift.sdc``       the budgets resolved and the latency of     and the SPEF
                              each clock beside them
============================  ==========================================  ==========================

ASAP7 has one set of extraction rules, so one SPEF serves SS, TT and FF.
For flat timing of the chip the netlist is read once and the SPEF once for
each instance (``read_spef -path``). The SDC names kit cells for its
drivers and the SRAM macros' Liberty cells for their derate, so a session
that reads it loads the kit's and the macros' Liberty too.

The models have the signal pins alone, and the LEF and the supply netlist
carry ``VDD`` and ``VSS``. Each clock pin of a model carries the block's
clock tree delay as its minimum and maximum clock tree path. The models
cover ``func`` only. In ``shift`` the clock muxes select ``sclk``, which
the models do not time, so shift timing across the block's edge rests on
the SDC of section 7.

The LEF, both netlists, the three models and both SDC files were written
and read back from the pre-route database of run 018 with its global routes
(``VIEWS_PARASITICS=grt``). The SPEF step and
its read-back ran on the partial detailed route written from that database
(``5_4_eco_partial.odb``), where OpenSTA left 1,151 drivers without
parasitics, since no finished route existed. The GDS read-back ran only on
the small good and bad inputs of ``make views-cases``. The release run
writes the hand-off.

3 Pins
======

3.1 Edges
---------

Pins lie on the die edge, core ports on the north and south edges, the
memory port on the east edge, and the register port, clocks, resets and
scan on the west edge. The tables of sections 3 and 4 and the strap table
of section 5 are generated by ``scripts/views/pin_table.py`` (``make
views-pin-table``) from the pre-route database of run 018, whose pins are
those of the placement. Coordinates are pin centres along the edge, in um
from the die's south-west corner, and a pin's size is its width along the
edge by its depth into the die. The following table summarizes each edge.

.. begin generated edges

.. Written by scripts/views/pin_table.py from 5_4_eco_preroute.odb

=====  =====  =====  ==========  =========  ================  ============================
Edge   Layer  Pins   First (um)  Last (um)  Least pitch (um)  Pin size (um)
=====  =====  =====  ==========  =========  ================  ============================
north  M5     1,218  15.180      245.772    0.096             0.024 x 0.084
south  M5     1,218  2.604       247.116    0.096             0.024 x 0.084
east   M4     690    0.780       142.956    0.096             0.024 x 0.084
west   M4     103    1.644       155.820    0.048             0.024 x 0.240, 0.024 x 0.084
=====  =====  =====  ==========  =========  ================  ============================

.. end generated edges

3.2 Ports
---------

The following table gives the span of each port along its edge. The bits of
one bus lie within the span, and pins of other buses may lie between them.

.. begin generated ports

.. Written by scripts/views/pin_table.py from 5_4_eco_preroute.odb

=====  ===========================  =====  ====  =========  =======
Edge   Port                         Layer  Bits  From (um)  To (um)
=====  ===========================  =====  ====  =========  =======
north  ``core0_req_addr[33:0]``     M5     34    15.180     63.468
north  ``core0_req_ready``          M5     1     29.100     29.100
north  ``core0_req_valid``          M5     1     30.060     30.060
north  ``core0_req_op[1:0]``        M5     2     58.764     58.860
north  ``core0_req_way[1:0]``       M5     2     63.948     67.788
north  ``core0_wdata_data[255:0]``  M5     256   68.364     100.620
north  ``core0_wdata_dirty``        M5     1     68.844     68.844
north  ``core0_wdata_valid``        M5     1     71.628     71.628
north  ``core0_wdata_ready``        M5     1     76.524     76.524
north  ``core0_wdata_last``         M5     1     78.732     78.732
north  ``core0_rdata_data[255:0]``  M5     256   84.588     122.892
north  ``core0_snp_addr[33:0]``     M5     34    84.684     102.924
north  ``core0_snp_valid``          M5     1     85.836     85.836
north  ``core0_rdata_way[1:0]``     M5     2     86.700     90.732
north  ``core0_snp_way[1:0]``       M5     2     86.796     88.524
north  ``core0_rdata_set[6:0]``     M5     7     87.468     97.452
north  ``core0_rdata_last``         M5     1     88.620     88.620
north  ``core0_rdata_valid``        M5     1     90.060     90.060
north  ``core0_snp_kind[2:0]``      M5     3     90.156     94.764
north  ``core0_rdata_ready``        M5     1     96.492     96.492
north  ``core0_rdata_err``          M5     1     96.780     96.780
north  ``core1_rdata_ready``        M5     1     125.004    125.004
north  ``core1_rdata_valid``        M5     1     125.100    125.100
north  ``core1_req_addr[33:0]``     M5     34    125.196    128.940
north  ``core1_req_op[1:0]``        M5     2     126.540    126.636
north  ``core1_req_ready``          M5     1     127.404    127.404
north  ``core1_rdata_last``         M5     1     128.076    128.076
north  ``core1_rdata_data[255:0]``  M5     256   128.172    245.772
north  ``core1_snp_addr[33:0]``     M5     34    132.012    165.132
north  ``core1_req_way[1:0]``       M5     2     132.108    132.204
north  ``core1_snp_kind[2:0]``      M5     3     133.356    133.548
north  ``core1_snp_valid``          M5     1     133.644    133.644
north  ``core1_snp_way[1:0]``       M5     2     133.740    133.836
north  ``core1_req_valid``          M5     1     133.932    133.932
north  ``core1_rdata_set[6:0]``     M5     7     142.764    149.292
north  ``core1_rdata_err``          M5     1     144.588    144.588
north  ``core1_wdata_data[255:0]``  M5     256   145.932    216.300
north  ``core1_rdata_way[1:0]``     M5     2     146.028    146.412
north  ``core1_wdata_dirty``        M5     1     161.676    161.676
north  ``core1_wdata_ready``        M5     1     161.964    161.964
north  ``core1_wdata_last``         M5     1     162.060    162.060
north  ``core1_wdata_valid``        M5     1     162.156    162.156
south  ``core2_req_addr[33:0]``     M5     34    2.604      14.508
south  ``core2_req_op[1:0]``        M5     2     2.700      6.540
south  ``core2_req_valid``          M5     1     5.580      5.580
south  ``core2_req_ready``          M5     1     6.444      6.444
south  ``core2_req_way[1:0]``       M5     2     6.732      10.764
south  ``core2_wdata_data[255:0]``  M5     256   68.364     96.684
south  ``core2_wdata_valid``        M5     1     68.460     68.460
south  ``core2_wdata_ready``        M5     1     68.556     68.556
south  ``core2_wdata_last``         M5     1     68.652     68.652
south  ``core2_wdata_dirty``        M5     1     68.748     68.748
south  ``core2_snp_addr[33:0]``     M5     34    80.844     115.884
south  ``core2_snp_way[1:0]``       M5     2     83.340     90.252
south  ``core2_snp_valid``          M5     1     84.204     84.204
south  ``core2_snp_kind[2:0]``      M5     3     90.828     94.476
south  ``core2_rdata_data[255:0]``  M5     256   96.780     122.892
south  ``core2_rdata_ready``        M5     1     103.788    103.788
south  ``core2_rdata_last``         M5     1     103.980    103.980
south  ``core2_rdata_valid``        M5     1     104.076    104.076
south  ``core2_rdata_set[6:0]``     M5     7     108.204    115.308
south  ``core2_rdata_way[1:0]``     M5     2     112.428    113.196
south  ``core2_rdata_err``          M5     1     113.292    113.292
south  ``core3_req_addr[33:0]``     M5     34    125.004    134.892
south  ``core3_rdata_data[255:0]``  M5     256   125.100    247.116
south  ``core3_snp_way[1:0]``       M5     2     125.388    129.900
south  ``core3_req_op[1:0]``        M5     2     125.772    134.316
south  ``core3_snp_kind[2:0]``      M5     3     125.868    133.068
south  ``core3_req_ready``          M5     1     127.308    127.308
south  ``core3_rdata_last``         M5     1     127.404    127.404
south  ``core3_rdata_valid``        M5     1     127.500    127.500
south  ``core3_snp_addr[33:0]``     M5     34    128.364    163.116
south  ``core3_req_valid``          M5     1     129.324    129.324
south  ``core3_req_way[1:0]``       M5     2     131.148    132.876
south  ``core3_rdata_ready``        M5     1     131.628    131.628
south  ``core3_snp_valid``          M5     1     135.084    135.084
south  ``core3_rdata_set[6:0]``     M5     7     135.660    142.284
south  ``core3_rdata_way[1:0]``     M5     2     137.676    140.556
south  ``core3_rdata_err``          M5     1     139.404    139.404
south  ``core3_wdata_data[255:0]``  M5     256   149.964    223.596
south  ``core3_wdata_ready``        M5     1     159.948    159.948
south  ``core3_wdata_last``         M5     1     160.044    160.044
south  ``core3_wdata_valid``        M5     1     160.140    160.140
south  ``core3_wdata_dirty``        M5     1     160.428    160.428
east   ``axi_bresp[1:0]``           M4     2     0.780      130.188
east   ``axi_rresp[1:0]``           M4     2     0.876      133.260
east   ``axi_araddr[39:0]``         M4     40    1.644      71.724
east   ``axi_wstrb[31:0]``          M4     32    1.836      10.860
east   ``axi_arlen[7:0]``           M4     8     1.932      9.996
east   ``axi_awaddr[39:0]``         M4     40    2.124      113.484
east   ``axi_awburst[1:0]``         M4     2     2.316      3.276
east   ``axi_awsize[2:0]``          M4     3     2.892      5.676
east   ``axi_awlen[7:0]``           M4     8     2.988      8.460
east   ``axi_arburst[1:0]``         M4     2     4.524      5.292
east   ``axi_arsize[2:0]``          M4     3     6.060      9.612
east   ``axi_arid[5:0]``            M4     6     46.284     48.876
east   ``axi_wdata[255:0]``         M4     256   58.668     107.052
east   ``axi_rdata[255:0]``         M4     256   61.068     137.772
east   ``axi_arready``              M4     1     64.620     64.620
east   ``axi_arvalid``              M4     1     64.812     64.812
east   ``axi_wvalid``               M4     1     99.852     99.852
east   ``axi_wlast``                M4     1     105.420    105.420
east   ``axi_wready``               M4     1     106.476    106.476
east   ``axi_bready``               M4     1     126.444    126.444
east   ``axi_rready``               M4     1     129.996    129.996
east   ``axi_awready``              M4     1     130.380    130.380
east   ``axi_awvalid``              M4     1     130.476    130.476
east   ``axi_bid[5:0]``             M4     6     130.764    131.532
east   ``axi_bvalid``               M4     1     131.148    131.148
east   ``axi_rvalid``               M4     1     132.012    132.012
east   ``axi_rlast``                M4     1     132.300    132.300
east   ``axi_rid[5:0]``             M4     6     132.588    133.932
east   ``axi_awid[5:0]``            M4     6     141.516    142.956
west   ``scan_out[7:0]``            M4     8     1.644      6.828
west   ``hclk``                     M4     1     77.868     77.868
west   ``sclk``                     M4     1     78.252     78.252
west   ``bclk``                     M4     1     78.300     78.300
west   ``scan_mode``                M4     1     78.348     78.348
west   ``ahb_hwdata[31:0]``         M4     32    133.260    139.596
west   ``bresetn``                  M4     1     134.028    134.028
west   ``ahb_hrdata[31:0]``         M4     32    134.508    142.860
west   ``hresetn``                  M4     1     138.924    138.924
west   ``ahb_hreadyout``            M4     1     139.692    139.692
west   ``ahb_hresp``                M4     1     139.788    139.788
west   ``ahb_hwrite``               M4     1     140.460    140.460
west   ``ahb_hsize[2:0]``           M4     3     140.652    141.132
west   ``ahb_haddr[5:0]``           M4     6     140.748    142.092
west   ``ahb_hsel``                 M4     1     141.516    141.516
west   ``ahb_htrans[1:0]``          M4     2     141.612    155.820
west   ``ahb_hready``               M4     1     141.708    141.708
west   ``scan_en``                  M4     1     153.900    153.900
west   ``scan_in[7:0]``             M4     8     155.052    155.724
=====  ===========================  =====  ====  =========  =======

.. end generated ports

4 Kept M7 tracks
================

M7 runs north to south with a pitch of 0.064 um. Counted from the die's west
edge, every third M7 track from the third on is kept free inside the block
for the top level's safety and interrupt routes. The block's signals,
clocks and supply straps use the other two tracks of each three, and the LEF
closes M7 over them, leaving a channel along each kept track that is one
wire wide plus the spacing on either side. The following table gives the
tracks.

.. begin generated tracks

.. Written by scripts/views/pin_table.py from 5_4_eco_preroute.odb

=======================  =====  ============  ==========
Item                     Count  First x (um)  Pitch (um)
=======================  =====  ============  ==========
M7 tracks                3,875  0.016         0.064
kept tracks              1,291  0.144         0.192
open channel in the LEF  1,291  0.096         0.192
=======================  =====  ============  ==========

The last kept track lies at x = 247.824 um, and each open channel is 0.096
um wide.

.. end generated tracks

The kept tracks stay on the top level's M7 grid (offset 0.016 um, pitch
0.064 um from the chip's origin) when the placed block's west edge lies on
a multiple of 0.064 um. Because the die width less twice the track offset
is a whole number of tracks (3,874) and that number is 1 modulo 3, a block
mirrored east to west keeps its kept tracks at the same places relative
to its west edge. The following table gives each orientation.

.. begin generated orientations

.. Written by scripts/views/pin_table.py from 5_4_eco_preroute.odb

=====================  ==================  =================  ===============  ===========
Orientation            x across the block  First kept x (um)  Modulo 0.192 um  On the grid
=====================  ==================  =================  ===============  ===========
R0 (N)                 as drawn            0.144              0.144            yes
MX (FS)                as drawn            0.144              0.144            yes
MY (FN)                mirrored            0.144              0.144            yes
R180 (S)               mirrored            0.144              0.144            yes
rotated by 90 degrees  M7 east to west     n/a                n/a              no
=====================  ==================  =================  ===============  ===========

.. end generated orientations

Two instances whose west edges differ by a multiple of 0.192 um therefore
present their kept tracks on one set of chip tracks. A rotated block would
turn its routing layers across the chip's directions, so it is not used.

5 Supply
========

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on its M7
straps. The following table gives the straps.

.. begin generated supplies

.. Written by scripts/views/pin_table.py from 5_4_eco_preroute.odb

=======  =====  ======  ==========  ============  ===========  ==========  ================
Net      Layer  Straps  Width (um)  First x (um)  Last x (um)  Pitch (um)  y (um)
=======  =====  ======  ==========  ============  ===========  ==========  ================
``VDD``  M7     43      0.032       2.576         244.496      5.76        2.151 to 154.449
``VSS``  M7     43      0.032       2.512         244.432      5.76        2.151 to 154.449
=======  =====  ======  ==========  ============  ===========  ==========  ================

.. end generated supplies

Below the M7 straps the grid has M6 straps of 0.288 um at a pitch of
5.4 um, M5 straps of 0.12 um at 5.4 um (2.4 um over the macros) and the
cell rails on M1 and M2. The M7 straps are as narrow as the layer allows,
one track each, so that the kept tracks stay free. The top level joins its
grid to the straps from the layers above and leaves the kept tracks free
on M7 for its own routes.

The static drop limit is 2% of the supply on each rail, 14 mV at TT
(0.70 V), measured from the block's own M7 pins (Davao-SCU specification,
section 8.7). Drops add across levels, so this is the block's share of the
chip's budget, and the chip grid above the pins has the rest. The chip grid
carries the current of both instances. The following table gives the
figures.

=============================  ==============  ==================================
Figure                         Value           Source
=============================  ==============  ==================================
drop limit of the block        14 mV a rail    specification, section 8.7
drop check of the block        pass, 2 of 2    run 014, ``signoff``
power of one instance          88.95 mW        run 014, ``signoff`` (TT)
current of one instance        127 mA a rail   88.95 mW at 0.70 V
measured drop of the block     placeholder     comes from the release run
=============================  ==============  ==================================

6 Clocks
========

6.1 Entry
---------

All three clocks enter on the west edge near mid-height (section 3.2). The
cells beside the pins are listed in the following table, with their
places (lower-left corner) in the pre-route database of run 018.

=====================================  ======================  ======  ======
Instance                               Cell                    x (um)  y (um)
=====================================  ======================  ======  ======
``u_clock_mux_bclk.u_cell``            AO22x2, SLVT            2.376   78.300
``u_clock_mux_hclk.u_cell``            AO22x2, SLVT            2.376   77.760
``sclk_port``                          BUFx4, SLVT             2.268   78.030
=====================================  ======================  ======  ======

``bclk`` passes its mux and the trunk to five regional clock gates and a
free-running branch at the die centre (Davao-SCU bclk trunk plan). ``hclk``
passes its mux to a small ungated tree in the west region. ``sclk`` meets
both muxes through ``sclk_port``, and reaches the ``hclk`` mux through a
further chain of 17 SLVT BUFx2 (``shift_delay_*``), which brings the
``hclk`` registers near the ``bclk`` registers in ``shift``. The chain is
not in the functional ``hclk`` path.

6.2 Latency
-----------

The latency that the block presents is the arrival at its registers from
its clock pin. Each register's arrival is taken midway between its early
and late arrival, as the port budgets count it, and the SRAM macros' clock
pins are left out. The following table gives the latency in ps of each mode
and corner, measured by ``make views-sdc`` on the pre-route database of run
018 with global-route parasitics. The latency of the routed block is
written into the views' SDC by the release run.

=====  ========  ========  =========  ========  ======  ======  ===============================
Mode   Clock     Corner    Registers  Earliest  Mean    Latest  Source
=====  ========  ========  =========  ========  ======  ======  ===============================
func   ``bclk``  SS        12,734     287.9     322.4   362.8   run 018, pre-route
func   ``bclk``  TT        12,734     231.9     259.8   293.3   run 018, pre-route
func   ``bclk``  FF        12,734     203.1     227.9   258.4   run 018, pre-route
func   ``hclk``  SS        376        147.6     152.4   157.7   run 018, pre-route
func   ``hclk``  TT        376        110.9     115.5   120.7   run 018, pre-route
func   ``hclk``  FF        376        91.6      96.4    101.7   run 018, pre-route
shift  ``sclk``  SS        13,110     308.5     345.6   438.4   run 018, pre-route
shift  ``sclk``  TT        13,110     247.3     276.6   329.8   run 018, pre-route
shift  ``sclk``  FF        13,110     215.5     241.0   270.8   run 018, pre-route
func   ``bclk``  SS to FF  -          -         -       -       placeholder: release run, routed
func   ``hclk``  SS to FF  -          -         -       -       placeholder: release run, routed
shift  ``sclk``  SS to FF  -          -         -       -       placeholder: release run, routed
=====  ========  ========  =========  ========  ======  ======  ===============================

These are midway arrivals. Davao-SCU bclk trunk plan (section 3) gives the
insertion and skew of the ``bclk`` tree on late arrivals against its
targets.

6.3 Balancing at the top level
------------------------------

The port budgets of section 7 count from the mean arrival of the table
above, so the top-level tree must balance the clock pins of both instances
against its own registers that face the block. A top-level register that
launches into or captures from an instance sees the full budget when its
clock arrives at the instance's clock pin arrival plus the block's mean
latency. An earlier or later top-level clock takes its difference out of
one side of the budget. The mean changes with the corner by far more than
the budgets' uncertainty, and the top level's tree will not scale alike,
so the balance is checked at SS, TT and FF. In ``shift``
the same holds for ``sclk``.

7 Port budgets
==============

The constraints of the block (``constraints/davao_scu_func.sdc`` and
``constraints/davao_scu_shift.sdc``) give each port an outside delay against
the mean arrival of its clock at the block's registers. The constraints
take that reference from a procedure of the sign-off installation, which picks
the register nearest the mean at every corner. The views' SDC writes the
same budgets as plain numbers against the clock, with the mean latency of
that clock at each corner in a comment beside them (section 6.2). A session
that times the block alone from the views' SDC adds that latency itself.
The following table gives the budgets in ps, the input delay being the
arrival after the reference edge and the output delay the time that the
outside needs before the next one.

====================  ================  ==========  ==========  ==========  ==========
Ports                 Direction         func clock  func max    shift       shift max
                                                    (min 0)     clock       (min 0)
====================  ================  ==========  ==========  ==========  ==========
``core*``             in and out        ``bclk``    500         ``sclk``    500
``axi_*``             in and out        ``bclk``    690         ``sclk``    690
``ahb_*``             in and out        ``hclk``    1100        ``sclk``    1100
``scan_in*``          in                ``bclk``    500         ``sclk``    5000
``scan_out*``         out               ``bclk``    500         ``sclk``    5000
====================  ================  ==========  ==========  ==========  ==========

The constraints assume a BUFx2 (RVT) driving every input and a BUFx4 (RVT)
every clock pin, and 10 fF on every output. The setup uncertainty is 35 ps
on ``bclk``, 75 ps on ``hclk`` and 300 ps on ``sclk``, and the hold
uncertainty 8 ps on each. Cells and nets carry a derate of 5% and the SRAM macros 10%. What
each budget leaves inside the block is derived in Davao-SCU specification,
section 8.5.

The resets are asynchronous and end at their synchronizers. In ``func``
``bresetn`` is bounded to 1250 ps and ``hresetn`` to 2500 ps, in ``shift``
both to 10000 ps, each without clock latency and without a hold check.
``bclk`` and ``hclk`` meet only inside the block, at synchronizers and
handshakes, so the top level has no path between them through the block.

8 Resets
========

Each domain has its own active-low reset, which asserts asynchronously and
releases through a two-stage synchronizer of its domain, so the domain
leaves reset on the second or third rising edge of its clock after the
reset input rises. The following table gives what a reset of one domain
alone does at the block's ports (Davao-SCU interface, section 4, and
Davao-SCU specification, section 7.3).

===========  ==========================================  ==========================================
Reset        While asserted                              After release
===========  ==========================================  ==========================================
``bresetn``  Core and AXI4 readies and valid outputs     Every duplicate-tag set is written invalid
             are 0 from the first ``bclk`` edge, and     in 128 ``bclk`` cycles. ``req_ready``
             AXI4 transactions are abandoned. The cores  rises 130 ``bclk`` cycles after the domain
             and the memory controller must be reset     leaves reset, and STATUS.BCLK_READY sets
             with it. STATUS.BCLK_READY reads 0 in       after the sweep. Until then ``bclk``
             every STATUS read whose data phase starts   registers answer ERROR on AHB-Lite.
             four or more ``hclk`` cycles after
             ``bresetn`` falls, and a pending commit
             or snapshot is dropped.
``hresetn``  ``ahb_hreadyout`` is 0, and SLOT_SHADOW,    ``ahb_hreadyout`` rises when the
             STATUS and the snapshot copies are          synchronizer releases, and a transfer
             cleared. The ``bclk`` domain goes on, and   started in the first cycle waits and then
             a commit cut by the reset is applied whole  completes.
             or not at all.
===========  ==========================================  ==========================================

Either reset may be asserted and released alone, so the two can be
released in either order. After the release of ``bresetn``, software waits
for STATUS.BCLK_READY before it accesses a ``bclk`` register. The top
level's reset tree is timed against the bounds of section 7.

9 Scan
======

Each instance has eight scan chains, from ``scan_in[7:0]`` to
``scan_out[7:0]`` on the west edge. ``scan_mode`` at 1 puts ``sclk`` on both
clock trees, and ``scan_en`` at 1 forces every clock gate on and every scan
register onto its scan input. Both must be 0 in functional operation. The
chains are stitched in placement order (``flow/scan_stitch.tcl``), out
along the upper half of their band and back along the lower half, so both
ends lie at the west edge, and each has a BUFx2 after its input pin and
before its output pin. The twelve synchronizer stages stay out of the chains.
The following table gives the chains of run 017's placement (stitching
messages FLW-0945 and FLW-0946), which run 018 keeps.

=====  =========  =========  =================  ==============
Chain  Registers  hclk       Lockup latch       Wire between
                  registers                     registers (um)
=====  =========  =========  =================  ==============
0      1,635      0          none               2,556
1      1,635      0          none               2,544
2      1,636      368        ``scan_lockup_2``  3,198
3      1,636      0          none               3,103
4      1,636      0          none               3,148
5      1,636      0          none               3,890
6      1,636      0          none               2,448
7      1,636      0          none               2,509
=====  =========  =========  =================  ==============

Chain 2 shifts its ``hclk`` registers first, then a DLLx1 lockup latch that
is open while the ``hclk`` tree is low, so the first ``bclk`` register
takes the last ``hclk`` bit half a shift cycle late whatever the skew
between the trees. The shift clock is ``sclk`` at 10 ns, and the chain ends
have 5000 ps budgets against it (section 7). The two instances give the
chip sixteen chains.

10 SRAM macros
==============

The block holds the ten macros of the following table.

======================  =====  ============================  ========================
Macro                   Count  Use                           Clock tree
======================  =====  ============================  ========================
``fakeregfile_128x64``  8      duplicate tags, two a slice   slice k
``fakeram7_64x256``     2      line buffer, one a beat       datapath
======================  =====  ============================  ========================

The kit gives both macros a typical Liberty view only, which the block reads
at SS, TT and FF with a 10% derate on both sides, and no layout. Every
figure that rests on these views is an estimate: the tag pipeline's S0 and
S1 paths and the line buffer's paths inside the block, the macros' clock
pin loads on the slice and datapath trees, and through them the latency of
section 6.2. The models' arcs end at the port registers and pass through
no macro, but the models' headers repeat this note. The macros' power in
the drop figures of section 5 is the specification's (2 mW for each tag
macro and 4 mW for each line-buffer macro). The kit has no layout of
either macro, so the GDS carries both as empty cells (``GDS_ALLOW_EMPTY``
in the flow settings), and their LEF is their only physical view.
