# ----------------------------------------------------------------------------
# eco_func.tcl
# Routed ECO, func hold and setup repair
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_structure.odb 5_route.sdc
source $::env(DAVAO_FLOW)/eco_util.tcl
eco_constraints $::env(DAVAO_SDC)

# ============================================================================
# Parasitics
# ============================================================================

# Parasitics are estimated before incremental global routing starts,
# which leaves no complete routes to estimate from (EST-0005).
estimate_parasitics -global_routing
eco_report_slack func global_route

# ECO start
eco_begin

# ============================================================================
# Long tree nets
# ============================================================================

# Split on global-route parasitics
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

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -verbose
eco_report_slack func repaired

eco_end $::env(REPORTS_DIR)/congestion_eco_func.rpt

# ============================================================================
# Result
# ============================================================================

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_func.odb
