# ----------------------------------------------------------------------------
# close_vt.tcl
# Closure on the routed database: threshold swaps only, with extracted
# parasitics
# ----------------------------------------------------------------------------

# The routed ECO repairs timing on global-route parasitics, which read
# setup up to 52 ps better than the extraction (run 009). What is left
# after its detailed route is repaired here without a wire: the RVT, LVT
# and SLVT versions of each cell have the same outline and pin shapes and
# differ only in the implant layers of their obstructions, so a swap
# between them keeps every route. The session checks that no cell was
# added, removed, moved or given another size, and stops otherwise. It
# writes the swaps as a list, which flow/close_apply.tcl applies to the
# routed database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOSE_FROM)_done.odb 5_route.sdc
source $::env(DAVAO_FLOW)/eco_util.tcl
eco_constraints $::env(DAVAO_SDC)
# The global router is set up from the database's routes before the
# extraction is read: a swap tells it which nets changed, and without its
# routes that stopped the session with a segmentation fault in
# GlobalRouter::addDirtyNet (run 013). The nets of swapped cells are then
# timed on global-route parasitics, the others on the extraction.
estimate_parasitics -global_routing
eco_read_spef $::env(RESULTS_DIR)/$::env(CLOSE_FROM)_after.spef
eco_report_slack func extracted

source $::env(DAVAO_FLOW)/close_util.tcl
set snapshot [close_snapshot]

# The repair also swaps the inputs of a cell where that is faster, unless
# told not to; that changes the cell's pins' nets under the wires, and run
# 013's first round with rounds did it once (RSZ-0043). Its last phase
# sized one cell up in each of two rounds there (RSZ-0051, "1 up"), so
# that phase and every other move but the threshold swap are turned off
# too.
#
# The repair times the nets of each swapped cell on global-route
# parasitics, which read the paths faster than the extraction: in run 013
# its first round reported -1.4 ps after 313 swaps from -84.4 ps. The
# extraction is therefore read again after each round, which puts every
# net back on it, and the next round starts from the slack it gives.
for {set round 1} {$round <= $::env(CLOSE_ROUNDS)} {incr round} {
  repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_last_gasp -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_size_down -setup_margin $::env(CLOSE_SETUP_MARGIN) -verbose
  eco_read_spef $::env(RESULTS_DIR)/$::env(CLOSE_FROM)_after.spef
  eco_report_slack func setup_swaps_$round
  if {[sta::worst_slack -corner slow -max] >= $::env(CLOSE_SETUP_MARGIN)} {
    break
  }
}

# Faster cells shorten the hold paths through them too. Paths that then
# miss hold at FF get slower cells where setup allows (flow/close_util.tcl).
set slower [close_hold_swaps $::env(CLOSE_HOLD_MARGIN) $::env(CLOSE_SETUP_MARGIN) 5]
utl::info FLW 978 "$slower cells one threshold slower for hold."
eco_read_spef $::env(RESULTS_DIR)/$::env(CLOSE_FROM)_after.spef
eco_report_slack func hold_swaps

set swapped [close_check_swaps $snapshot]
utl::info FLW 976 "$swapped cells swapped to another threshold, none added, moved or resized."

# The repair takes the wires off the nets of the cells that it swaps (run
# 014), so this database is not written. Its swaps go to a list that
# flow/close_apply.tcl applies to the routed database.
set written [close_write_swaps $snapshot $::env(RESULTS_DIR)/5_5_close_swaps.txt]
utl::info FLW 952 "$written swaps written to 5_5_close_swaps.txt."
