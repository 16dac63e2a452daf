# ----------------------------------------------------------------------------
# close_apply.tcl
# Closure's threshold swaps on the routed database
# ----------------------------------------------------------------------------

# repair_timing takes the wires off the nets of every cell that it swaps,
# so the swaps listed by flow/close_vt.tcl are applied here with swapMaster
# on the routed database. The session stops unless only thresholds changed
# and every routed net keeps its wire. The wires are then unchanged, so the
# existing extraction still times the result.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOSE_FROM)_done.odb 5_route.sdc
source $::env(DAVAO_FLOW)/eco_util.tcl
source $::env(DAVAO_FLOW)/close_util.tcl

# Swaps, checked
set snapshot [close_snapshot]
set wired [close_wired_nets]
set applied [close_apply_swaps $::env(RESULTS_DIR)/5_5_close_swaps.txt]
set swapped [close_check_swaps $snapshot]
if {$swapped != $applied} {
  utl::error FLW 951 "$applied swaps applied, but $swapped cells have another master."
}
set checked [close_check_wires $wired]
utl::info FLW 953 "$applied threshold swaps applied; $checked routed nets keep their wires."

# Timing on the routed extraction
eco_constraints $::env(DAVAO_SDC)
eco_read_spef $::env(RESULTS_DIR)/$::env(CLOSE_FROM)_after.spef
eco_report_slack func applied
eco_electrical applied

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
