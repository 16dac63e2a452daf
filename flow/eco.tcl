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

# Clock repeaters
# They are made here, before any repair, so that every repair times the
# clock arrival that they give.
clock_repeaters $::env(CLOCK_REPEATER_REGISTERS) $::env(CLOCK_REPEATER_STEP)

# Repeaters hung on another net of their gated tree
foreach {register net} $::env(CLOCK_REHANG) {
  clock_rehang $register $net
}

eco_end $::env(REPORTS_DIR)/congestion_eco_structure.rpt

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_structure.odb
