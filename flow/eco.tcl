# ----------------------------------------------------------------------------
# eco.tcl
# Routed ECO, structural changes before repair
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
load_design 5_1_grt.odb 5_route.sdc
source $::env(DAVAO_FLOW)/eco_util.tcl
source $::env(DAVAO_FLOW)/scan_enable_tree.tcl
source $::env(DAVAO_FLOW)/shift_clock.tcl
source $::env(DAVAO_FLOW)/clock_repeaters.tcl

# Nets renamed apart from cells
set block [ord::get_db_block]
eco_rename_nets

# ============================================================================
# Structural changes
# ============================================================================

eco_begin

# Scan enable tree and shift clock
# Both edit the database directly, so this session estimates no parasitics.
# Once the estimator has run, a direct edit leaves the database in a state
# that repair refuses (EST-0104).
scan_enable_tree
shift_clock_buffers $::env(SHIFT_DELAY_STAGES)

# Clock repeaters, ahead of every repair
clock_repeaters $::env(CLOCK_REPEATER_REGISTERS) $::env(CLOCK_REPEATER_STEP)

# Repeaters moved to the root net
foreach {register net} $::env(CLOCK_REHANG) {
  clock_rehang $register $net
}

eco_end $::env(REPORTS_DIR)/congestion_eco_structure.rpt

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_structure.odb
