# ----------------------------------------------------------------------------
# eco_shift.tcl
# Routed ECO, shift hold repair
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(DAVAO_SHIFT_SDC) $::env(RESULTS_DIR)/5_4_shift.sdc
load_design 5_4_eco_func.odb 5_4_shift.sdc
source $::env(DAVAO_FLOW)/eco_util.tcl

# Shift constraints, gates passing sclk
eco_constraints $::env(DAVAO_SHIFT_SDC)
eco_shift_clock_gates
estimate_parasitics -global_routing
eco_report_slack shift before

# Shift setup has the 10 ns period to spare, so hold is repaired with no
# setup limit. The func paths that the buffers lengthen are timed again
# after routing.
eco_begin
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
eco_report_slack shift repaired
eco_end $::env(REPORTS_DIR)/congestion_eco_shift.rpt

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_shift.odb
