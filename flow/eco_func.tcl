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
# the others take the parasitics that the first part extracted. Both are read before
# incremental global routing starts, which leaves no complete routes to
# estimate from (EST-0005).
estimate_parasitics -global_routing
eco_report_slack func global_route
eco_read_spef $::env(RESULTS_DIR)/5_4_eco_structure.spef
eco_report_slack func before

eco_begin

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
