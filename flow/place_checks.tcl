# ----------------------------------------------------------------------------
# place_checks.tcl
# Placed design held to its constraints, grid and macros
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set mode     $::env(CHECK_MODE)
set sdc      $::env(CHECK_SDC)
set report   $::env(REPORTS_DIR)/3_place_checks_$mode.rpt
set problems {}
set block    [ord::get_db_block]

# ============================================================================
# Constraints
# ============================================================================

# SDC warnings
tee -variable sdc_log [list read_sdc $sdc]
foreach line [split $sdc_log "\n"] {
  if {[regexp {(WARNING|ERROR) STA-} $line]} {
    lappend problems "sdc: $line"
  }
}

# Open scan inputs
set open_scan {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    dict set open_scan [string map {\\ {}} [$inst getName]]/SI 1
  }
}

# Setup checks
# The asynchronous resets have no input delay, so that report is left out.
# In shift, OpenSTA passes no clock edge through an ICG whose SE is held at
# 1, so unconstrained endpoints are judged in func only.
estimate_parasitics -placement
set setup_checks {-multiple_clock -no_clock -loops -generated_clocks}
if {$mode eq "func"} {
  lappend setup_checks -unconstrained_endpoints
}
tee -variable setup_log [list check_setup -verbose {*}$setup_checks]
set open_scan_inputs 0
foreach line [split $setup_log "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} {
    continue
  }
  if {[dict exists $open_scan [string map {\\ {}} $line]]} {
    incr open_scan_inputs
    continue
  }
  lappend problems "check_setup: $line"
}

# ============================================================================
# Placement and macros
# ============================================================================

# Legal placement
if {[catch {check_placement -verbose} violations]} {
  lappend problems "check_placement: $violations"
} elseif {$violations ne "" && $violations != 0} {
  lappend problems "check_placement: $violations violations"
}

# Macros fixed, on grid and apart
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "macro $name: status [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend problems "macro $name: orientation [$inst getOrient]"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend problems "macro $name: origin off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro $name: outside the core"
  }
  foreach other $macros {
    set used [$other getBBox]
    if {[$used xMin] < [$box xMax] && [$used xMax] > [$box xMin] && [$used yMin] < [$box yMax] && [$used yMax] > [$box yMin]} {
      lappend problems "macro $name: overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# ============================================================================
# Supplies
# ============================================================================

# Open supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend problems "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend problems "supply: [expr {$open_supplies - 10}] more unconnected supply pins"
}

# Power grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_place_grid_$net.rpt} message]} {
    lappend problems "supply: $net grid: $message"
  }
}

# ============================================================================
# Figures
# ============================================================================

# Cells by threshold
set cells 0
set flops 0
foreach flavor {R L SL other} {
  set by_flavor($flavor) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    set flavor other
  }
  incr by_flavor($flavor)
  if {[$master isSequential]} {
    incr flops
  }
}

# Worst slack of a path group
proc worst_slack {args} {
  set slacks [lmap path [find_timing_paths -path_delay max {*}$args] {get_property $path slack}]
  if {![llength $slacks]} {
    return "no path"
  }
  return [format "%8.1f ps" [tcl::mathfunc::min {*}$slacks]]
}

# Report
utl::teeFileBegin $report
utl::report "Mode $mode, [llength $macros] macros, $cells cells, $flops registers, $open_scan_inputs open scan inputs"
foreach flavor {R L SL other} {
  utl::report [format "  %-3s %6d cells  %5.1f%%" $flavor $by_flavor($flavor) [expr {100.0 * $by_flavor($flavor) / $cells}]]
}

if {$mode eq "func"} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns

  # Enables less the tree delay
  set gate_margin 210
  utl::report "\nWorst setup slack by group"
  foreach gate [lsort [lmap cell [get_cells u_clock_gate_*] {get_full_name $cell}]] {
    set slack [worst_slack -to [get_pins $gate/ENA]]
    if {[string is double -strict [lindex $slack 0]]} {
      append slack [format ", %8.1f ps after the tree" [expr {[lindex $slack 0] - $gate_margin}]]
    }
    utl::report [format "  %-44s %s" "$gate/ENA" $slack]
  }
  foreach macro [lsort [lmap cell [get_cells *u_dtag_ram*u_macro] {get_full_name $cell}]] {
    utl::report [format "  %-44s %s" "$macro/raddr_in" [worst_slack -to [get_pins $macro/raddr_in*]]]
  }
  utl::report [format "  %-44s %s" "axi_r* inputs" [worst_slack -from [get_ports -filter "direction == input" axi_r*]]]

  utl::report "\nRegional enables at the clock gates"
  report_checks -path_delay max -to [get_pins u_clock_gate_*/ENA] -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded

  utl::report "\nRead address of the tag macros"
  report_checks -path_delay max -to [get_pins *u_dtag_ram*/raddr_in*] -group_path_count 8 -endpoint_path_count 1 -unique_paths_to_endpoint

  utl::report "\nAXI4 R inputs"
  report_checks -path_delay max -from [get_ports -filter "direction == input" axi_r*] -group_path_count 5 -endpoint_path_count 1
}

utl::report "\nProblems: [llength $problems]"
foreach problem $problems {
  utl::report "  $problem"
}
utl::teeFileEnd

# Exit 1 on any problem
if {[llength $problems]} {
  exit 1
}
