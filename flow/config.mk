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

# Sources, constraints and macros
export VERILOG_FILES   = $(FLOW_RTL)
export SDC_FILE        = $(PROJECT_DIR)/constraints/davao_scu_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ============================================================================
# Synthesis
# ============================================================================

# RVT is listed first, so flops, ties and hold buffers are RVT. mk/flow.mk
# keeps LVT and SLVT out of synthesis and placement buffering, so they enter
# the netlist only through timing repair.
export CORNER                 = WC
export ASAP7_USE_VT           = RVT LVT SLVT
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Synthesis is flat, because the critical paths cross unit boundaries (AXI4
# read ID to the line buffer and core ports, grant to the tag read address,
# hit exchange between slices). Instance names still carry the unit.
export SYNTH_HIERARCHICAL     = 0

# ============================================================================
# Floorplan
# ============================================================================

# Die and core, derived in the specification (section 8.1)
export DIE_AREA  = 0 0 263.79 166.59
export CORE_AREA = 2.16 2.16 261.63 164.43

# Stage hooks
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/floorplan_pre.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl
export POST_TAPCELL_TCL    = $(PROJECT_DIR)/flow/clock_cells.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/m7_reserve.tcl

# One free site on each side of every cell, so that neighbours do not
# compete for the M2 tracks over their M1 pins. The clock cells fixed at the
# floorplan keep the same padding.
export CELL_PADDING_SITES  = 1

# ============================================================================
# Placement
# ============================================================================

export PRE_IO_PLACEMENT_TCL   = $(PROJECT_DIR)/flow/pins.tcl
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = $(CELL_PADDING_SITES)

# Scan chains after global placement
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scan_stitch.tcl

# Setup repair after the resize step
export POST_RESIZE_TCL        = $(PROJECT_DIR)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/place_post.tcl

# Signal layers
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# ============================================================================
# Clock tree
# ============================================================================

# Port budgets count from the built tree, so the constraints are read again
# after it and timing is repaired there, not inside the CTS step.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_post.tcl
export DAVAO_SDC              = $(SDC_FILE)
export DAVAO_FLOW             = $(PROJECT_DIR)/flow

# Datapath tree
# A four-way top stage carries the clock from the gate to the quarter
# centres of the datapath region on wide legs, each leg with a driver of its
# own at the gate, and the tree builder builds below each quarter buffer.
# The quarter buffer is a BUFx12, which is outside the tree list.
export DATAPATH_TREE_LEVELS      = 2
export DATAPATH_TREE_BELOW       = 1
export DATAPATH_TREE_LEG_DRIVERS = 1
export DATAPATH_TREE_UPPER_CELL  = BUFx16f_ASAP7_75t_SL
export DATAPATH_TREE_LEAF_CELL   = BUFx12_ASAP7_75t_SL

# Slow and fast corners
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 5

# ============================================================================
# Routing
# ============================================================================

# Clock net rules before global routing
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_post.tcl
export CLOCK_UPPER_NDR      = 1

# No antenna rules in the kit
export SKIP_ANTENNA_REPAIR           = 1
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1

# ============================================================================
# Routed ECO
# ============================================================================

# hclk shift delay, SLVT BUFx2 stages
export SHIFT_DELAY_STAGES = 17
export DAVAO_SHIFT_SDC    = $(PROJECT_DIR)/constraints/davao_scu_shift.sdc

# Repair margins on global-route parasitics (specification, section 8.8)
export ECO_SETUP_MARGIN    = 30
export ECO_HOLD_MARGIN     = 16
export ECO_SLEW_MARGIN     = 30
export ECO_CAP_MARGIN      = 25
export ECO_MAX_WIRE_LENGTH = 80

# Clock wire repeaters
export CLOCK_REPEATER_REGISTERS = u_snoop_slice2.s2_hit u_snoop_slice0.s2_hit_exclusive
export CLOCK_REPEATER_STEP      = 35
export CLOCK_REHANG             = u_snoop_slice2.s2_hit clknet_0_u_clock_gate_slice2.clk_out

# Detailed route, passes from 0
export DETAILED_ROUTE_END_ITERATION = 10
export ECO_RELEASE_PINS = u_core_port3.snp_addr[20]$$_SDFFE_PN0P_/D
export ECO_ROUTE_TRIES  = 3

# A second route of the nets of any violations left, passes 0 to 4
export ECO_ROUTE_RESUMES        = 1
export ECO_RESUME_END_ITERATION = 4

# Antenna check stood down
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_post.tcl

# ============================================================================
# Closure on the routed database
# ============================================================================

# Threshold swaps after the route
export CLOSE_FROM         = 5_4_eco
export CLOSE_SETUP_MARGIN = 25
export CLOSE_ROUNDS       = 3
export CLOSE_HOLD_MARGIN  = 2

# ============================================================================
# Finishing
# ============================================================================

# Macros without layout
export GDS_ALLOW_EMPTY = fake.*

# end of settings
