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
views-pin-table``) from the placed database of run 026, whose pins are
those of every later stage. Coordinates are pin centres along the edge, in um
from the die's south-west corner, and a pin's size is its width along the
edge by its depth into the die. The following table summarizes each edge.

.. begin generated edges

.. Written by scripts/views/pin_table.py from placed.odb

=====  =====  =====  ==========  =========  ================  ============================
Edge   Layer  Pins   First (um)  Last (um)  Least pitch (um)  Pin size (um)
=====  =====  =====  ==========  =========  ================  ============================
north  M5     1,218  2.316       254.412    0.096             0.024 x 0.084
south  M5     1,218  2.988       261.516    0.096             0.024 x 0.084
east   M4     690    0.780       154.476    0.096             0.024 x 0.084
west   M4     103    5.772       165.804    0.048             0.024 x 0.240, 0.024 x 0.084
=====  =====  =====  ==========  =========  ================  ============================

.. end generated edges

3.2 Ports
---------

The following table gives the span of each port along its edge. The bits of
one bus lie within the span, and pins of other buses may lie between them.

.. begin generated ports

.. Written by scripts/views/pin_table.py from placed.odb

=====  ===========================  =====  ====  =========  =======
Edge   Port                         Layer  Bits  From (um)  To (um)
=====  ===========================  =====  ====  =========  =======
north  ``core0_req_addr[33:0]``     M5     34    2.316      9.228
north  ``core0_req_op[1:0]``        M5     2     2.988      3.564
north  ``core0_req_way[1:0]``       M5     2     3.084      3.180
north  ``core0_req_valid``          M5     1     3.660      3.660
north  ``core0_req_ready``          M5     1     8.748      8.748
north  ``core0_snp_addr[33:0]``     M5     34    67.020     96.396
north  ``core0_wdata_data[255:0]``  M5     256   77.292     110.892
north  ``core0_snp_valid``          M5     1     78.348     78.348
north  ``core0_wdata_last``         M5     1     78.636     78.636
north  ``core0_snp_kind[2:0]``      M5     3     80.364     89.196
north  ``core0_wdata_valid``        M5     1     80.652     80.652
north  ``core0_snp_way[1:0]``       M5     2     80.844     82.380
north  ``core0_wdata_ready``        M5     1     85.452     85.452
north  ``core0_wdata_dirty``        M5     1     92.460     92.460
north  ``core0_rdata_data[255:0]``  M5     256   92.556     130.860
north  ``core0_rdata_set[6:0]``     M5     7     94.668     109.356
north  ``core0_rdata_err``          M5     1     95.052     95.052
north  ``core0_rdata_way[1:0]``     M5     2     98.124     98.796
north  ``core0_rdata_ready``        M5     1     99.564     99.564
north  ``core0_rdata_last``         M5     1     104.172    104.172
north  ``core0_rdata_valid``        M5     1     104.652    104.652
north  ``core1_rdata_last``         M5     1     132.972    132.972
north  ``core1_rdata_ready``        M5     1     133.068    133.068
north  ``core1_rdata_set[6:0]``     M5     7     133.164    133.740
north  ``core1_rdata_valid``        M5     1     133.836    133.836
north  ``core1_rdata_way[1:0]``     M5     2     133.932    134.028
north  ``core1_req_addr[33:0]``     M5     34    134.124    137.292
north  ``core1_req_op[1:0]``        M5     2     137.388    137.484
north  ``core1_req_ready``          M5     1     137.580    137.580
north  ``core1_req_valid``          M5     1     137.676    137.676
north  ``core1_req_way[1:0]``       M5     2     137.772    137.868
north  ``core1_snp_addr[33:0]``     M5     34    137.964    141.516
north  ``core1_wdata_last``         M5     1     140.556    140.556
north  ``core1_wdata_dirty``        M5     1     140.748    140.748
north  ``core1_wdata_valid``        M5     1     140.940    140.940
north  ``core1_wdata_ready``        M5     1     141.036    141.036
north  ``core1_snp_kind[2:0]``      M5     3     141.612    141.804
north  ``core1_snp_valid``          M5     1     141.900    141.900
north  ``core1_snp_way[1:0]``       M5     2     141.996    142.092
north  ``core1_rdata_err``          M5     1     142.188    142.188
north  ``core1_rdata_data[255:0]``  M5     256   144.684    254.412
north  ``core1_wdata_data[255:0]``  M5     256   151.404    234.348
south  ``core2_req_way[1:0]``       M5     2     2.988      9.612
south  ``core2_req_addr[33:0]``     M5     34    3.084      14.028
south  ``core2_req_ready``          M5     1     3.372      3.372
south  ``core2_req_valid``          M5     1     5.676      5.676
south  ``core2_req_op[1:0]``        M5     2     11.148     11.244
south  ``core2_snp_addr[33:0]``     M5     34    65.004     91.596
south  ``core2_wdata_data[255:0]``  M5     256   77.100     111.852
south  ``core2_wdata_valid``        M5     1     77.196     77.196
south  ``core2_wdata_ready``        M5     1     77.292     77.292
south  ``core2_wdata_last``         M5     1     77.388     77.388
south  ``core2_wdata_dirty``        M5     1     77.484     77.484
south  ``core2_snp_way[1:0]``       M5     2     88.620     89.772
south  ``core2_snp_kind[2:0]``      M5     3     89.388     92.076
south  ``core2_rdata_data[255:0]``  M5     256   97.452     130.860
south  ``core2_snp_valid``          M5     1     103.308    103.308
south  ``core2_rdata_set[6:0]``     M5     7     108.876    115.788
south  ``core2_rdata_err``          M5     1     109.068    109.068
south  ``core2_rdata_last``         M5     1     114.828    114.828
south  ``core2_rdata_ready``        M5     1     115.020    115.020
south  ``core2_rdata_valid``        M5     1     115.116    115.116
south  ``core2_rdata_way[1:0]``     M5     2     115.212    115.308
south  ``core3_req_addr[33:0]``     M5     34    132.972    150.924
south  ``core3_req_ready``          M5     1     133.260    133.260
south  ``core3_snp_kind[2:0]``      M5     3     134.124    146.988
south  ``core3_req_op[1:0]``        M5     2     134.316    135.948
south  ``core3_rdata_data[255:0]``  M5     256   134.508    261.516
south  ``core3_snp_addr[33:0]``     M5     34    134.700    151.692
south  ``core3_snp_way[1:0]``       M5     2     134.796    139.788
south  ``core3_rdata_last``         M5     1     135.276    135.276
south  ``core3_req_valid``          M5     1     135.564    135.564
south  ``core3_rdata_valid``        M5     1     135.660    135.660
south  ``core3_rdata_ready``        M5     1     136.140    136.140
south  ``core3_req_way[1:0]``       M5     2     136.428    139.596
south  ``core3_rdata_set[6:0]``     M5     7     136.908    151.404
south  ``core3_snp_valid``          M5     1     137.964    137.964
south  ``core3_wdata_dirty``        M5     1     139.500    139.500
south  ``core3_rdata_err``          M5     1     140.844    140.844
south  ``core3_rdata_way[1:0]``     M5     2     141.516    147.948
south  ``core3_wdata_last``         M5     1     148.428    148.428
south  ``core3_wdata_valid``        M5     1     152.172    152.172
south  ``core3_wdata_ready``        M5     1     152.268    152.268
south  ``core3_wdata_data[255:0]``  M5     256   153.708    229.836
east   ``axi_bresp[1:0]``           M4     2     0.780      107.340
east   ``axi_rresp[1:0]``           M4     2     0.876      118.764
east   ``axi_arlen[7:0]``           M4     8     2.412      19.020
east   ``axi_wstrb[31:0]``          M4     32    2.508      29.196
east   ``axi_awlen[7:0]``           M4     8     3.468      19.404
east   ``axi_araddr[39:0]``         M4     40    4.908      67.884
east   ``axi_awaddr[39:0]``         M4     40    5.004      105.420
east   ``axi_awsize[2:0]``          M4     3     7.212      14.316
east   ``axi_awburst[1:0]``         M4     2     7.692      9.900
east   ``axi_arsize[2:0]``          M4     3     9.996      21.708
east   ``axi_arburst[1:0]``         M4     2     10.284     24.780
east   ``axi_rdata[255:0]``         M4     256   45.708     118.860
east   ``axi_wdata[255:0]``         M4     256   57.228     131.628
east   ``axi_arid[5:0]``            M4     6     66.156     67.308
east   ``axi_bid[5:0]``             M4     6     105.516    109.068
east   ``axi_rready``               M4     1     108.588    108.588
east   ``axi_bvalid``               M4     1     108.876    108.876
east   ``axi_bready``               M4     1     109.932    109.932
east   ``axi_awready``              M4     1     110.892    110.892
east   ``axi_awvalid``              M4     1     110.988    110.988
east   ``axi_rvalid``               M4     1     116.460    116.460
east   ``axi_rlast``                M4     1     116.940    116.940
east   ``axi_rid[5:0]``             M4     6     117.708    119.628
east   ``axi_wlast``                M4     1     121.644    121.644
east   ``axi_wvalid``               M4     1     121.932    121.932
east   ``axi_wready``               M4     1     122.028    122.028
east   ``axi_awid[5:0]``            M4     6     123.948    125.004
east   ``axi_arvalid``              M4     1     154.380    154.380
east   ``axi_arready``              M4     1     154.476    154.476
west   ``scan_out[7:0]``            M4     8     5.772      19.020
west   ``hclk``                     M4     1     82.764     82.764
west   ``sclk``                     M4     1     83.148     83.148
west   ``scan_mode``                M4     1     83.244     83.244
west   ``bclk``                     M4     1     83.292     83.292
west   ``bresetn``                  M4     1     127.596    127.596
west   ``ahb_haddr[5:0]``           M4     6     153.516    155.148
west   ``ahb_hrdata[31:0]``         M4     32    153.612    158.124
west   ``ahb_hsize[2:0]``           M4     3     153.708    154.380
west   ``ahb_hwrite``               M4     1     153.804    153.804
west   ``ahb_hwdata[31:0]``         M4     32    154.764    162.156
west   ``ahb_hready``               M4     1     155.532    155.532
west   ``ahb_htrans[1:0]``          M4     2     155.628    165.804
west   ``ahb_hsel``                 M4     1     155.724    155.724
west   ``ahb_hreadyout``            M4     1     156.780    156.780
west   ``ahb_hresp``                M4     1     157.932    157.932
west   ``hresetn``                  M4     1     161.388    161.388
west   ``scan_en``                  M4     1     163.884    163.884
west   ``scan_in[7:0]``             M4     8     165.036    165.708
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

.. Written by scripts/views/pin_table.py from placed.odb

=======================  =====  ============  ==========
Item                     Count  First x (um)  Pitch (um)
=======================  =====  ============  ==========
M7 tracks                4,122  0.016         0.064
kept tracks              1,374  0.144         0.192
open channel in the LEF  1,374  0.096         0.192
=======================  =====  ============  ==========

The last kept track lies at x = 263.760 um, and each open channel is 0.096
um wide.

.. end generated tracks

The kept tracks stay on the top level's M7 grid (offset 0.016 um, pitch
0.064 um from the chip's origin) when the placed block's west edge lies on
a multiple of 0.064 um. Because the die width less twice the track offset
is a whole number of tracks (3,874) and that number is 1 modulo 3, a block
mirrored east to west keeps its kept tracks at the same places relative
to its west edge. The following table gives each orientation.

.. begin generated orientations

.. Written by scripts/views/pin_table.py from placed.odb

=====================  ==================  =================  ===============  ================
Orientation            x across the block  First kept x (um)  Modulo 0.192 um  On the grid
=====================  ==================  =================  ===============  ================
R0 (N)                 as drawn            0.144              0.144            yes
MX (FS)                as drawn            0.144              0.144            yes
MY (FN)                mirrored            0.030              0.030            no, 0.014 um off
R180 (S)               mirrored            0.030              0.030            no, 0.014 um off
rotated by 90 degrees  M7 east to west     n/a                n/a              no
=====================  ==================  =================  ===============  ================

.. end generated orientations

Two instances whose west edges differ by a multiple of 0.192 um therefore
present their kept tracks on one set of chip tracks. A rotated block would
turn its routing layers across the chip's directions, so it is not used.

5 Supply
========

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on its M7
straps. The following table gives the straps.

.. begin generated supplies

.. Written by scripts/views/pin_table.py from placed.odb

=======  =====  ======  ==========  ============  ===========  ==========  ================
Net      Layer  Straps  Width (um)  First x (um)  Last x (um)  Pitch (um)  y (um)
=======  =====  ======  ==========  ============  ===========  ==========  ================
``VDD``  M7     45      0.032       2.576         256.016      5.76        2.151 to 164.439
``VSS``  M7     45      0.032       2.512         255.952      5.76        2.151 to 164.439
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
drop check of the block        pass, 2 of 2    run 026, ``signoff``
power of one instance          109.4 mW        run 026, ``signoff`` (TT)
current of one instance        156 mA a rail   109.4 mW at 0.70 V
measured drop of the block     5.68 mV on VDD  run 026, ``signoff`` (0.81%)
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
