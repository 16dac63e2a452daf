# ----------------------------------------------------------------------------
# eco_func.tcl
# Routed ECO, func part: hold and setup repair with the func constraints
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_structure.odb 5_route.sdc
source $::env(DAVAO_FLOW)/eco_util.tcl
eco_constraints $::env(DAVAO_SDC)

# ============================================================================
# Parasitics
# ============================================================================

# Global-route parasitics are the source for the nets that the ECO changes;
# from a detailed route, the others take the parasitics that the first part
# extracted. Both are read before
# incremental global routing starts, which leaves no complete routes to
# estimate from (EST-0005).
estimate_parasitics -global_routing
eco_report_slack func global_route
if {$::env(ECO_FROM) eq "route"} {
  eco_read_spef $::env(RESULTS_DIR)/5_4_eco_structure.spef
  eco_report_slack func before
}

eco_begin

# ============================================================================
# Long tree nets
# ============================================================================

# The tree step split the nets between tree buffers whose loads saw more
# than 60 ps of slew with placement parasitics (flow/cts_post.tcl). On the
# global routes of run 012 a net of the free branch, which that selection
# had passed over for its dummy load, drove eight leaf buffers over 94 by
# 57 um through 70 fF; its far leaf buffers saw 170 to 347 ps of slew, and
# the registers behind them were the latest of the design (430.8 ps) and
# set the skew. The split runs here again on global-route parasitics, over
# nets with dummy loads too, before the repair, which then times the new
# arrivals.
source $::env(DAVAO_FLOW)/clock_split.tcl
set split 0
set upper_nets [upper_clock_nets]
foreach net $upper_nets {
  incr split [split_clock_net $net BUFx16f_ASAP7_75t_SL 60.0 4]
}
utl::info FLW 996 "$split group buffers on [llength $upper_nets] nets between tree buffers, on global-route parasitics."
eco_report_slack func split

# ============================================================================
# Repair
# ============================================================================

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -verbose
eco_report_slack func repaired

eco_end $::env(REPORTS_DIR)/congestion_eco_func.rpt

# ============================================================================
# Result
# ============================================================================

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_func.odb
