# ----------------------------------------------------------------------------
# eco.tcl
# Routed ECO, first part: scan_en tree, sclk input buffer, shift delay and
# clock repeaters
# ----------------------------------------------------------------------------

# The ECO starts from the global-route database (ECO_FROM = grt, the
# default) or from the stock detailed route (ECO_FROM = route). From global
# route, no net has wires yet: nothing is extracted, and the detailed route
# at the end of the ECO is the design's only one.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_routed [expr {$::env(ECO_FROM) eq "route"}]
if {$eco_routed} {
  load_design 5_3_fillcell.odb 5_route.sdc
} else {
  file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
  load_design 5_1_grt.odb 5_route.sdc
}
source $::env(DAVAO_FLOW)/eco_util.tcl
source $::env(DAVAO_FLOW)/scan_enable_tree.tcl
source $::env(DAVAO_FLOW)/shift_clock.tcl
source $::env(DAVAO_FLOW)/clock_repeaters.tcl

set block [ord::get_db_block]
eco_rename_nets

# ============================================================================
# Structural changes
# ============================================================================

# The state before the changes is kept, fillers go, the placed cells are
# locked and incremental global routing starts (flow/eco_util.tcl).
eco_begin

# Scan enable tree, and the sclk input buffer with the shift delay of the
# hclk tree. Neither is timed in func: scan_en is a constant, and sclk is
# deselected at both muxes. They are made in a session of their own, with
# no parasitics estimated: once the estimator has run, a direct edit of the
# database leaves it in a state that repair refuses (EST-0104). The repair
# starts from the database written here.
scan_enable_tree
shift_clock_buffers $::env(SHIFT_DELAY_STAGES)

# Repeaters on the clock wire of the registers whose clock pin was over the
# slew limit. Up to run 012 they were made in the route session, after the
# repair and after its constraints had been read; that session then timed
# func setup at SS at +162.2 ps and hold at -36.5 ps, where its own
# database, loaded afresh, times at -10.9 and +23.3 ps, and its worst
# setup path starts at the repeated register u_snoop_slice2.s2_hit, whose
# clock the repeaters delay. Made here, they are timed by every repair.
clock_repeaters $::env(CLOCK_REPEATER_REGISTERS) $::env(CLOCK_REPEATER_STEP)

# Registers whose repeaters hang on a far leaf get them hung on another net
# of their gated tree (CLOCK_REHANG, clock_rehang in clock_repeaters.tcl).
# Up to run 018 this was made only by the routing fix after the hold ECO,
# and u_snoop_slice2.s2_hit set insertion on every database before it.
foreach {register net} $::env(CLOCK_REHANG) {
  clock_rehang $register $net
}

eco_end $::env(REPORTS_DIR)/congestion_eco_structure.rpt

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_structure.odb

# Parasitics of the routed nets for the repair, extracted after the
# database is written (flow/eco_util.tcl says why)
if {$eco_routed} {
  eco_write_spef $::env(RESULTS_DIR)/5_4_eco_structure.spef
}
