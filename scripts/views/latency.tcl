# ----------------------------------------------------------------------------
# latency.tcl
# Clock latency of the block, one mode and corner
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/parasitics.tcl
read_db $::env(VIEWS_ODB)

# Constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# OpenSTA passes no edge through a clock gate whose SE is held at 1, so in
# shift the case on scan_en moves to the scan registers' SE pins, as in the
# flow's shift sessions. Without it no register behind a regional gate has
# an sclk arrival.
if {$::env(VIEWS_MODE) eq "shift"} {
  source $::env(DAVAO_FLOW)/eco_util.tcl
  eco_shift_clock_gates
}
set_propagated_clock [all_clocks]

# ============================================================================
# Registers
# ============================================================================

# Register clock pins by edge
set registers {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach edge {rise fall} {
    dict set registers $clock $edge [all_registers -edge_triggered -clock_pins -${edge}_clock $clock]
  }
  if {![llength [concat {*}[dict values [dict get $registers $clock]]]]} {
    utl::error FLW 905 "$clock reaches no register in $::env(VIEWS_MODE)."
  }
}

# ============================================================================
# Arrivals
# ============================================================================

set parasitics [views_parasitics]

# Each register's arrival is taken midway between its early and late
# arrival, as the port budgets count it
set lines {}
dict for {clock edges} $registers {
  set arrivals {}
  dict for {edge pins} $edges {
    foreach pin $pins {
      set early [get_property $pin arrival_min_$edge]
      set late  [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
        utl::error FLW 907 "$clock: no arrival at [get_full_name $pin]."
      }
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
  }
  set arrivals [lsort -real $arrivals]
  set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend lines [format "%-6s %-3s %6d %8.1f %8.1f %8.1f" $clock $::env(VIEWS_CORNER_NAME) \
    [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end]]
  utl::info FLW 906 [lindex $lines end]
}

# Latency file
set file [open $::env(VIEWS_FILE) w]
puts $file "# database [file tail $::env(VIEWS_ODB)], $parasitics, mode $::env(VIEWS_MODE)"
puts $file "# clock corner registers earliest mean latest (ps)"
puts $file [join $lines \n]
close $file
