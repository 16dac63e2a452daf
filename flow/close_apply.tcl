# ----------------------------------------------------------------------------
# close_apply.tcl
# Applies the closure's threshold swaps to the routed database
# ----------------------------------------------------------------------------

# flow/close_vt.tcl finds the swaps with repair_timing, which takes the
# wires off the nets of each cell that it swaps (run 014). This session
# starts again from the routed database, swaps the masters of the listed
# cells alone, and stops unless the result has only threshold swaps and
# every net that had a wire still has it. The timing is then read on the
# extraction of the routed database, whose wires are the same.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOSE_FROM)_done.odb 5_route.sdc
source $::env(DAVAO_FLOW)/eco_util.tcl
source $::env(DAVAO_FLOW)/close_util.tcl

set snapshot [close_snapshot]
set wired [close_wired_nets]
set applied [close_apply_swaps $::env(RESULTS_DIR)/5_5_close_swaps.txt]
set swapped [close_check_swaps $snapshot]
if {$swapped != $applied} {
  utl::error FLW 951 "$applied swaps applied, but $swapped cells have another master."
}
set checked [close_check_wires $wired]
utl::info FLW 953 "$applied threshold swaps applied; $checked routed nets keep their wires."

eco_constraints $::env(DAVAO_SDC)
eco_read_spef $::env(RESULTS_DIR)/$::env(CLOSE_FROM)_after.spef
eco_report_slack func applied

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
