# ----------------------------------------------------------------------------
# eco_setup_trial.tcl
# Setup and hold repair on the database for the route
# ----------------------------------------------------------------------------

# Run through ORFS's run target with RUN_SCRIPT, on a results folder that
# holds 5_4_eco_preroute.odb. Nothing is written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_preroute.odb 5_route.sdc
source $::env(DAVAO_FLOW)/eco_util.tcl
eco_constraints $::env(DAVAO_SDC)
estimate_parasitics -global_routing
eco_report_slack func before

set t0 [clock seconds]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -verbose
puts "TRIAL setup repair [expr {[clock seconds]-$t0}] s"
eco_report_slack func setup

set t0 [clock seconds]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
puts "TRIAL hold repair [expr {[clock seconds]-$t0}] s"
eco_report_slack func hold
