# ----------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]

# Constraints on the built tree, as after the tree step
set ::clock_tree_built 1
read_sdc $::env(DAVAO_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# ============================================================================
# Net names
# ============================================================================

# A net named like a cell confuses SPEF readers, which then lose the
# parasitics of that net. Such a net takes a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
utl::info FLW 983 "$renamed nets renamed apart from cells."

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules, so both corners read the same
# SPEF.
proc extract_both {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc report_slack {label} {
  foreach corner {slow fast} {
    utl::info FLW 980 [format "%-6s %-4s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps" \
      $label $corner \
      [sta::worst_slack -corner $corner -max] \
      [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
}

extract_both $::env(RESULTS_DIR)/5_4_eco_before.spef
report_slack before

# ============================================================================
# Repair
# ============================================================================

# Cells already placed are locked, so that detailed placement moves only
# the cells that repair adds or resizes.
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_timing -setup -skip_last_gasp
detailed_placement
foreach inst $held {
  if {![$inst isDestroyed] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of nets on a new, moved or resized cell are taken up, so that the
# router lays them again.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $locations $name] && [dict get $locations $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 981 "$changed cells added, moved or resized by the ECO."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ============================================================================
# Result
# ============================================================================

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
extract_both $::env(RESULTS_DIR)/5_4_eco_after.spef
report_slack after
