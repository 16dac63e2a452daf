# ----------------------------------------------------------------------------
# clock_report.tcl
# bclk insertion, skew and gate arrivals at SS
# ----------------------------------------------------------------------------

# Runs under ORFS (make clock-report) on CLOCK_ODB, with the functional SDC
# read as on the built tree. Exits with 1 when a figure misses its limit or
# cannot be measured.
set insertion_limit 350.0
set skew_limit       80.0
set gate_limit       20.0

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(DAVAO_FLOW)/clock_sinks.tcl

set failures 0
proc verdict {ok text} {
  if {!$ok} {
    incr ::failures
  }
  puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
}

# ============================================================================
# Regional gates
# ============================================================================

set gates [lsort [lmap cell [get_cells u_clock_gate_*] {get_full_name $cell}]]
puts [format "%-34s %9s" "Gate clock pin" "arrival"]
set gate_arrivals {}
foreach gate $gates {
  set arrival [get_property [get_pins $gate/CLK] arrival_max_rise]
  lappend gate_arrivals $arrival
  puts [format "%-34s %6.1f ps" $gate/CLK $arrival]
}
if {[llength $gates] != 5} {
  verdict 0 "regional gates: [llength $gates] found, 5 expected"
} else {
  set spread [expr {[tcl::mathfunc::max {*}$gate_arrivals] - [tcl::mathfunc::min {*}$gate_arrivals]}]
  verdict [expr {$spread <= $gate_limit}] [format "gate arrivals within %.1f ps, limit %.0f" $spread $gate_limit]
}

# ============================================================================
# Regions
# ============================================================================

set regions {}
foreach gate $gates {
  dict set regions [regsub {^u_clock_gate_(\w+)\..*$} $gate {\1}] \
    [clock_sinks [get_nets -of_objects [get_pins $gate/GCLK]]]
}
set free {}
foreach pin [clock_sinks [get_nets -of_objects [get_pins u_clock_mux_bclk.u_cell/Y]]] {
  if {![string match u_clock_gate_* [get_full_name $pin]]} {
    lappend free $pin
  }
}
dict set regions free $free

puts ""
puts [format "%-10s %6s %9s %9s %9s" "Region" "sinks" "min" "mean" "max"]
set all   {}
set sinks {}
dict for {region pins} $regions {
  if {![llength $pins]} {
    verdict 0 "region $region: no clock sinks"
    continue
  }
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  lappend all {*}$arrivals
  foreach pin $pins arrival $arrivals {
    lappend sinks [list [get_full_name $pin] $arrival]
  }
  puts [format "%-10s %6d %6.1f ps %6.1f ps %6.1f ps" $region [llength $pins] \
    [tcl::mathfunc::min {*}$arrivals] [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::max {*}$arrivals]]
}
puts ""

# ============================================================================
# bclk
# ============================================================================

set sinks [lsort -real -index 1 $sinks]
puts "Earliest and latest sinks"
foreach item [concat [lrange $sinks 0 2] [lrange $sinks end-4 end]] {
  puts [format "  %-60s %6.1f ps" {*}$item]
}
puts ""

if {[llength $all]} {
  set insertion [tcl::mathfunc::max {*}$all]
  set skew      [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
  verdict [expr {$insertion <= $insertion_limit}] [format "bclk insertion %.1f ps, limit %.0f" $insertion $insertion_limit]
  verdict [expr {$skew <= $skew_limit}] [format "bclk skew %.1f ps, limit %.0f" $skew $skew_limit]
}

# ============================================================================
# Timing and Vt on the built tree
# ============================================================================

set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts ""
puts [format "Setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (placement parasitics)" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

if {$failures} {
  exit 1
}
