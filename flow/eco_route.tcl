# ----------------------------------------------------------------------------
# eco_route.tcl
# Routed ECO, last repair before the detailed route
# ----------------------------------------------------------------------------

# The database written here is routed by flow/eco_drt.tcl in a session of
# its own, so that a failed route restarts without the repairs.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_shift.odb 5_route.sdc
source $::env(DAVAO_FLOW)/eco_util.tcl
eco_constraints $::env(DAVAO_SDC)

estimate_parasitics -global_routing
eco_report_slack func before
eco_electrical before
eco_begin

# ============================================================================
# Slew, capacitance and wire length
# ============================================================================

# Repair to the global-route margins
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) \
  -max_wire_length $::env(ECO_MAX_WIRE_LENGTH) -verbose
eco_report_slack func electrical

# ============================================================================
# Setup
# ============================================================================

# The buffers on long nets lengthen paths that the func session closed, so
# setup is repaired again to its margin.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -verbose
eco_report_slack func setup

# ============================================================================
# Hold
# ============================================================================

# The setup repairs and the shift part's buffers change paths too, so func
# hold is repaired once more.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
eco_report_slack func hold

# Some overflow allowed
eco_end $::env(REPORTS_DIR)/congestion_eco_route.rpt -allow_congestion

# ============================================================================
# Global routes again
# ============================================================================

# The incremental routes of the ECO's buffers crowd the detailed router's
# first pass more than a route of every net from scratch, so every net is
# routed globally again. Some critical nets come out longer, and setup and
# func hold are repaired once more on the new routes.
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_reroute.rpt
estimate_parasitics -global_routing
eco_report_slack func rerouted

eco_electrical rerouted

# The new routes detour some nets, so slew and capacitance are repaired
# again to the same margins before the last timing repairs.
eco_begin
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) \
  -max_wire_length $::env(ECO_MAX_WIRE_LENGTH) -verbose
eco_report_slack func electrical_again
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -verbose
eco_report_slack func setup_again
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
eco_report_slack func hold_again
eco_end $::env(REPORTS_DIR)/congestion_eco_repair.rpt -allow_congestion
estimate_parasitics -global_routing
eco_electrical preroute

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_preroute.odb
