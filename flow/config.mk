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

# Core at 53% starting utilization, 1.6:1, from the synthesis of the
# re-pipelined RTL (107,726 cells with 13,100 flops, WB_ENTRIES = 8):
#   standard cells after the scan swap            14,300 um2
#   8 x fakeregfile_128x64 (8.36 x 33.6 um)        2,247 um2
#   2 x fakeram7_64x256 (33.25 x 46.8 um)          3,112 um2
#   core = (14,300 + 5,359) / 0.53              = 37,092 um2
#   width = sqrt(1.6 x 37,092) = 243.6 um, height = 152.3 um
# Snapped to 4,512 sites of 0.054 um and 564 rows of 0.27 um, the core is
# 243.648 x 152.28 um (1.60:1), and the floorplan step measured 52.9%
# (14,279 um2 of cells). A margin of 2.16 um (8 rows) on each side leaves
# room for the pins.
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

# ============================================================================
# Placement
# ============================================================================

export PRE_IO_PLACEMENT_TCL   = $(PROJECT_DIR)/flow/pins.tcl
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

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
# to M7) are set at the floorplan. Before global routing, the trunk nets
# get a wider rule (flow/grt_pre.tcl). Repair after global routing runs at
# both corners on global-route parasitics.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_pre.tcl

# The nets between tree buffers take the trunk's rule as well (twice the
# spacing on M4 to M7, twice the width on M6 and M7; flow/grt_pre.tcl). On
# run 018's global routes the latest datapath register came 23 ps and the
# free branch's 46 ps sooner than without it (run 017), and the overflow
# cleared after 26 extra iterations. It has not been routed in detail.
export CLOCK_UPPER_NDR = 1

# The technology LEF has no antenna rules and the kit no diode cell, so
# antenna repair has nothing to do. It still took over 15 minutes after
# global routing in run 006.
export SKIP_ANTENNA_REPAIR           = 1
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1

# The stock detailed-route step calls check_antennas after the router with
# no switch to skip it; it ran single-threaded for over 40 minutes in run
# 009 on a kit with no antenna rules. The hook stands it down.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_post.tcl

# ============================================================================
# Finishing
# ============================================================================

# The tag macros have no layout in the kit
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Routed ECO
# ============================================================================

# Database that the ECO starts from: grt (5_1_grt.odb, whose nets the
# ECO's detailed route lays for the first time) or route (the stock
# detailed route, 5_3_fillcell.odb, whose changed nets alone lose their
# wires). From run 012 on, the ECO starts from global route: the stock
# detailed route took 4 hours (run 009), and the ECO's route reworked the
# whole die after it all the same (run 010).
export ECO_FROM ?= grt

# Shift delay of the hclk tree, in SLVT BUFx2 stages (flow/shift_clock.tcl).
# On run 009's routed database with global-route parasitics, the hclk
# registers see their clock at 98 to 110 ps at FF and 159 to 170 ps at SS,
# the bclk registers at 277 to 381 ps (mean 315) at FF and 379 to 497 ps
# (mean 422) at SS. A stage adds 9.7 ps at FF and 17.2 ps at SS (Liberty,
# one BUFx2 load), and no count matches both corners, since the bclk tree
# is partly wire. 17 stages (165 and 292 ps) put the hclk registers 46 ps
# before the bclk mean at FF and 34 ps after it at SS; shift hold repair
# takes the paths shorter than that.
export SHIFT_DELAY_STAGES = 17
export DAVAO_SHIFT_SDC    = $(PROJECT_DIR)/constraints/davao_scu_shift.sdc

# Global-route parasitics read 52 ps less setup slack than the extraction
# on run 009's database (-37.7 against -89.7 ps at SS), so setup is
# repaired to a margin. From the detailed route, only the nets that the
# repair changes carry them, and 20 ps served (run 010); from global route,
# every net does. A margin of the whole gap, 50 ps, had reached +13.0 ps
# after 1,200 repair iterations and 20 minutes in run 012, so the margin
# from global route is 30 ps, and the rest is left to the repair after
# detailed routing.
ifeq ($(ECO_FROM),route)
export ECO_SETUP_MARGIN   = 20
else
export ECO_SETUP_MARGIN   = 30
endif

# Registers whose clock wire gets repeaters (flow/clock_repeaters.tcl):
# the two clock pins over the clock slew limit in run 009.
export CLOCK_REPEATER_REGISTERS = u_snoop_slice2.s2_hit u_snoop_slice0.s2_hit_exclusive
export CLOCK_REPEATER_STEP      = 35

# Pins whose routed nets lose their wires before the ECO's detailed route
# (flow/eco_drt.tcl): run 010's route stopped in its third pass on the first
# (DRT-1231). A stop on another such pin releases it too and routes again,
# up to ECO_ROUTE_TRIES times in the session.
export ECO_RELEASE_PINS = u_core_port3.snp_addr[20]$$_SDFFE_PN0P_/D
export ECO_ROUTE_TRIES  = 3

# ============================================================================
# Closure on the routed database
# ============================================================================

# Hold ECO after the routed ECO's detailed route (flow/eco_hold.tcl): the
# router's last pass, counted from 0. Passes 7 and 8 of run 013, on guide
# tiles, ran on one thread for over 40 minutes each and mended nothing.
export HOLD_DRT_LAST_PASS = 6
# Pins whose nets the hold ECO's route takes up first: run 015's first try
# stopped on this one in its third pass (DRT-1231)
export HOLD_RELEASE_PINS = u_core_port0.wbeat_data[219]$$_DFFE_PP_/SE
# Endpoints that miss hold by more than these get two and three buffers,
# and those with less setup slack than the floor none (ps)
export HOLD_ECO_TWO_BELOW   = 2
export HOLD_ECO_THREE_BELOW = 12
export HOLD_ECO_SETUP_FLOOR = 40

# Routed ECO (flow/eco.tcl) and routing fix (flow/eco_fix.tcl): registers whose
# clock repeaters hang on another net of their gated tree, as pairs of
# register and net (clock_rehang in flow/clock_repeaters.tcl). The net is
# the root net that the tree builder made below the slice 2 gate.
export CLOCK_REHANG = u_snoop_slice2.s2_hit clknet_0_u_clock_gate_slice2.clk_out
# The fix's route ends after this pass, counted from 0
export FIX_DRT_LAST_PASS = 6

# Files of the routed database that the closure starts from: the routing
# fix's (5_7_fix_done.odb and 5_7_fix_after.spef)
export CLOSE_FROM = 5_7_fix

# Setup margin of the threshold swaps after detailed routing
# (flow/close_vt.tcl), on the flow's own extraction, for the difference
# from the sign-off command's parasitics and delay calculation.
export CLOSE_SETUP_MARGIN = 25
# Rounds of setup swaps, each timed again on the extraction
export CLOSE_ROUNDS       = 3
# Hold margin at FF of the swaps to a slower threshold (flow/close_hold.tcl)
export CLOSE_HOLD_MARGIN  = 2
