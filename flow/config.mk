# ----------------------------------------------------------------------------
# config.mk
# Flow settings of Davao-SCU for ORFS
# ----------------------------------------------------------------------------

PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_RTL    ?= $(wildcard $(PROJECT_DIR)/rtl/*_pkg.sv) \
               $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME     = davao_scu
export DESIGN_NICKNAME = davao_scu
export PLATFORM        = asap7

export VERILOG_FILES   = $(FLOW_RTL)
export SDC_FILE        = $(PROJECT_DIR)/constraints/davao_scu_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ============================================================================
# Synthesis
# ============================================================================

# RVT comes first, so flops, ties and hold buffers are RVT. LVT and SLVT are
# kept out of synthesis and of placement buffering by mk/flow.mk, and reach
# the netlist only through timing repair, where slack needs them.
export CORNER                 = WC
export ASAP7_USE_VT           = RVT LVT SLVT
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Flat synthesis. The paths that set the clock cross unit boundaries (AXI4
# read ID into the line buffer and the core ports, grant to the tag read
# address, hit exchange between slices), so ABC has to see them whole. Cells
# keep their unit in the instance name all the same.
export SYNTH_HIERARCHICAL     = 0

# ============================================================================
# Floorplan
# ============================================================================

# Core at 53% starting utilization and 1.6:1, snapped to sites and rows,
# with 2.16 um on each side for the pins (specification, section 8.1)
export DIE_AREA  = 0 0 247.968 156.6
export CORE_AREA = 2.16 2.16 245.808 154.44

export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/floorplan_pre.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl
export POST_TAPCELL_TCL    = $(PROJECT_DIR)/flow/clock_cells.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/m7_reserve.tcl

# Free sites on each side of every cell in detailed placement, so that
# neighbours do not compete for the M2 tracks over their M1 pins
# (specification, section 9.5). The cells fixed at the floorplan keep it.
export CELL_PADDING_SITES  = 1

# ============================================================================
# Placement
# ============================================================================

export PRE_IO_PLACEMENT_TCL   = $(PROJECT_DIR)/flow/pins.tcl
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = $(CELL_PADDING_SITES)

# Chains are stitched in placement order once global placement is done
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scan_stitch.tcl

# Setup repair follows the buffering of the resize step, and detailed
# placement legalises both
export POST_RESIZE_TCL        = $(PROJECT_DIR)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/place_post.tcl

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# ============================================================================
# Clock tree
# ============================================================================

# Port budgets count from the built tree, so the constraints are read again
# after it and timing is repaired there instead of inside the CTS step.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_post.tcl
export DAVAO_SDC              = $(SDC_FILE)
export DAVAO_FLOW             = $(PROJECT_DIR)/flow

# Both corners are loaded from the tree on (mk/flow.mk sets CORNERS), so
# that repair also meets hold at FF. The macros have a typical view only,
# which is read at both corners.
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 5

# ============================================================================
# Routing
# ============================================================================

# The platform's layer adjustment (0.25 on M2 to M7) and clock layers (M4
# to M7) are set at the floorplan. Before global routing the trunk nets,
# and with CLOCK_UPPER_NDR the nets between tree buffers, get wider rules
# (flow/grt_pre.tcl).
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_post.tcl
export CLOCK_UPPER_NDR      = 1

# The technology LEF has no antenna rules and the kit no diode cell
export SKIP_ANTENNA_REPAIR           = 1
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1

# ============================================================================
# Routed ECO
# ============================================================================

# Shift delay of the hclk tree, in SLVT BUFx2 stages (flow/shift_clock.tcl,
# derived in the specification, section 6.1)
export SHIFT_DELAY_STAGES = 17
export DAVAO_SHIFT_SDC    = $(PROJECT_DIR)/constraints/davao_scu_shift.sdc

# Repair margins on global-route parasitics (specification, section 8.8)
export ECO_SETUP_MARGIN    = 30
export ECO_HOLD_MARGIN     = 16
export ECO_SLEW_MARGIN     = 30
export ECO_CAP_MARGIN      = 10
export ECO_MAX_WIRE_LENGTH = 80

# Clock wire repeaters (flow/clock_repeaters.tcl), and the net on which the
# repeaters of a register hang, as pairs of register and net: the root net
# that the tree builder makes below the slice 2 gate
export CLOCK_REPEATER_REGISTERS = u_snoop_slice2.s2_hit u_snoop_slice0.s2_hit_exclusive
export CLOCK_REPEATER_STEP      = 35
export CLOCK_REHANG             = u_snoop_slice2.s2_hit clknet_0_u_clock_gate_slice2.clk_out

# Detailed route
# The route ends after pass 10, counted from 0. The pins of
# ECO_RELEASE_PINS lose their wires first, and a stop for want of an access
# point (DRT-1231) releases that pin too, up to ECO_ROUTE_TRIES times.
export DETAILED_ROUTE_END_ITERATION = 10
export ECO_RELEASE_PINS = u_core_port3.snp_addr[20]$$_SDFFE_PN0P_/D
export ECO_ROUTE_TRIES  = 3

# The stock detailed-route step calls check_antennas with no switch to
# skip it, and it ran single-threaded for over 40 minutes on a kit with no
# antenna rules; the hook stands it down.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_post.tcl

# ============================================================================
# Closure on the routed database
# ============================================================================

# Threshold swaps on the flow's own extraction (flow/close_vt.tcl), with
# margins for the difference from the sign-off parasitics and delay
# calculation (specification, section 8.8)
export CLOSE_FROM         = 5_4_eco
export CLOSE_SETUP_MARGIN = 25
export CLOSE_ROUNDS       = 3
export CLOSE_HOLD_MARGIN  = 2

# ============================================================================
# Finishing
# ============================================================================

# The tag macros have no layout in the kit
export GDS_ALLOW_EMPTY = fake.*

# end of settings
