.. ----------------------------------------------------------------------------
.. trunk_plan.rst
.. bclk trunk, its cells and the gate arrivals
.. ----------------------------------------------------------------------------

==========================================
Davao-SCU bclk trunk plan
==========================================

1 Route
=======

``bclk`` enters on the west edge at mid-height (pin at x = 0, y = 78.3 um).
The clock mux stands beside the pin, and one SLVT buffer after it drives
the trunk east along y = 78.3 um for 112 um to a second buffer at the gate
cluster. That buffer drives the five regional gates, which stand in one row
beside ``slot_arbiter`` at the die centre, and the root of the free-running
branch, so the trunk end reaches every gate through a stub of under 11 um.
The trunk is routed on the clock layers M4 to M7 under a rule of twice the
spacing on M4 to M7 and twice the width on M6 and M7
(``flow/grt_pre.tcl``), and the nets between tree buffers take the same
rule (``CLOCK_UPPER_NDR``).

2 Cells
=======

The following table lists the trunk cells and their places (lower-left
corner) in the pre-route database of run 018, which are those of run 006.

================================  ===============  =======  ======
Instance                          Cell             x (um)   y (um)
================================  ===============  =======  ======
``u_clock_mux_bclk.u_cell``       AO22x2, SLVT     2.376    78.300
``clock_trunk_start33712``        BUFx16f, SLVT    4.914    78.300
``clock_trunk_end33711``          BUFx16f, SLVT    116.856  78.570
``u_clock_gate_datapath.u_cell``  ICGx5, SLVT      120.852  78.300
``u_clock_gate_slice0.u_cell``    ICGx5, SLVT      122.094  78.300
``u_clock_gate_slice1.u_cell``    ICGx5, SLVT      123.336  78.300
``u_clock_gate_slice2.u_cell``    ICGx5, SLVT      124.578  78.300
``u_clock_gate_slice3.u_cell``    ICGx5, SLVT      127.008  78.300
``clock_free_root33710``          BUFx24, SLVT     106.380  78.300
================================  ===============  =======  ======

The flow appends a number to the names of the buffers that it inserts.

3 Arrivals
==========

The latest run that measured the arrivals is run 018, on its pre-route
database after the routed ECO's sessions, with global-route parasitics at
SS (0.63 V, 100 C) and the 5% derates (``make clock-report-final
CLOCK_EXTRACT=grt``, run 018 record, section 4). The following table gives
the ``bclk`` arrival at each gate's clock pin and the late arrival at the
sinks behind it.

==========  =========  =======  ==========  ==========  ==========
Region      Gate (ps)  Sinks    Earliest    Mean        Latest
==========  =========  =======  ==========  ==========  ==========
datapath    114.1      10,979   324.5       348.2       389.4
slice 0     114.3      102      342.5       349.9       388.1
slice 1     114.4      102      323.3       337.5       350.7
slice 2     114.5      102      349.2       355.3       369.7
slice 3     114.6      102      330.4       339.0       360.7
free        n/a        1,355    309.0       340.9       352.0
==========  =========  =======  ==========  ==========  ==========

The gate arrivals lie within 0.6 ps of each other, against 20 ps.
Insertion is 389.4 ps against 350 ps and skew 80.4 ps against 80 ps, so
both miss. The latest register is in the datapath region. The trunk under
its present rule has not been routed in detail with its arrivals measured.
The last routed figures are those of run 014 (extracted parasitics, SS),
with the trunk at twice the width on M4 to M7. The gates saw the clock at
107.9 to 110.0 ps, and insertion was 422.3 ps and skew 109.0 ps. Earlier trials of the trunk and the
trees are recorded in Davao-SCU bclk trunk history.
