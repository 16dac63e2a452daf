# ----------------------------------------------------------------------------
# close_vt.tcl
# Routed closure by threshold swaps on extracted parasitics
# ----------------------------------------------------------------------------

# Global-route parasitics read setup more kindly than the extraction, so
# the routed ECO leaves some setup behind. It is repaired here by threshold
# swaps alone, because the RVT, LVT and SLVT versions of a cell share their
# outline and pin shapes and a swap keeps every route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOSE_FROM)_done.odb 5_route.sdc
source $::env(DAVAO_FLOW)/eco_util.tcl
eco_constraints $::env(DAVAO_SDC)

# The global router must hold the database's routes before the extraction
# is read, because a swap marks its nets dirty there and without routes the
# session crashes in GlobalRouter::addDirtyNet.
estimate_parasitics -global_routing
eco_read_spef $::env(RESULTS_DIR)/$::env(CLOSE_FROM)_after.spef
eco_report_slack func extracted
eco_electrical extracted

# Snapshot before the swaps
source $::env(DAVAO_FLOW)/close_util.tcl
set snapshot [close_snapshot]

# Setup swaps
# Pin swaps (RSZ-0043) and the last-gasp sizing (RSZ-0051) would change
# cells under their wires, so every move but the threshold swap is off. The
# repair times swapped cells on global-route parasitics, which flatter
# them, so the extraction is read again after each round.
for {set round 1} {$round <= $::env(CLOSE_ROUNDS)} {incr round} {
  repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_last_gasp -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_size_down -setup_margin $::env(CLOSE_SETUP_MARGIN) -verbose
  eco_read_spef $::env(RESULTS_DIR)/$::env(CLOSE_FROM)_after.spef
  eco_report_slack func setup_swaps_$round
  if {[sta::worst_slack -corner slow -max] >= $::env(CLOSE_SETUP_MARGIN)} {
    break
  }
}

# Hold swaps at FF
set slower [close_hold_swaps $::env(CLOSE_HOLD_MARGIN) $::env(CLOSE_SETUP_MARGIN) 5]
utl::info FLW 978 "$slower cells one threshold slower for hold."
eco_read_spef $::env(RESULTS_DIR)/$::env(CLOSE_FROM)_after.spef
eco_report_slack func hold_swaps
eco_electrical hold_swaps

# Slew swaps at SS
set faster [close_slew_swaps $::env(CLOSE_HOLD_MARGIN) $::env(RESULTS_DIR)/$::env(CLOSE_FROM)_after.spef \
  $::env(REPORTS_DIR)/5_5_close_slew.rpt 2]
utl::info FLW 937 "$faster drivers one threshold faster for slew."
eco_read_spef $::env(RESULTS_DIR)/$::env(CLOSE_FROM)_after.spef
eco_report_slack func slew_swaps
eco_electrical slew_swaps

# Only thresholds changed
set swapped [close_check_swaps $snapshot]
utl::info FLW 976 "$swapped cells swapped to another threshold, none added, moved or resized."

# Swap list for the routed database
set written [close_write_swaps $snapshot $::env(RESULTS_DIR)/5_5_close_swaps.txt]
utl::info FLW 952 "$written swaps written to 5_5_close_swaps.txt."
