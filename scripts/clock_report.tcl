# ----------------------------------------------------------------------------
# clock_report.tcl
# bclk insertion, skew and gate arrivals at SS
# ----------------------------------------------------------------------------

# Limits
set insertion_limit 350.0
set skew_limit       80.0
set gate_limit       20.0

# Pass, fail and exit
set failures 0
proc verdict {ok text} {
  if {!$ok} {
    incr ::failures
  }
  puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    verdict 0 "no arrival at [get_full_name $pin]"
    return ""
  }
  return $value
}

proc finish {} {
  if {$::failures} {
    puts "clock_report: $::failures failed"
    exit 1
  }
  exit 0
}

# ============================================================================
# Design and parasitics
# ============================================================================

if {![file isfile $::env(CLOCK_ODB)]} {
  verdict 0 "no database at $::env(CLOCK_ODB)"
  finish
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

set extract [expr {[info exists ::env(CLOCK_EXTRACT)] && $::env(CLOCK_EXTRACT) eq "1"}]
puts "Database $::env(CLOCK_ODB)"
if {$extract} {
  set unrouted 0
  set nets     0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  verdict [expr {$unrouted == 0}] "routing: $unrouted of $nets nets without wires"
  if {$unrouted} {
    finish
  }

  # The SPEF goes through a file because the timer reads parasitics from
  # SPEF and not from the extraction's own tables.
  set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$::env(RESULTS_DIR)/clock_report.spef"}]
  file mkdir [file dirname $spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  set parasitics "extracted parasitics"
} elseif {[info exists ::env(CLOCK_EXTRACT)] && $::env(CLOCK_EXTRACT) eq "grt"} {
  # Global routes kept in the database
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {![grt::have_routes]} {
    verdict 0 "no global routes in $::env(CLOCK_ODB)"
    finish
  }
  estimate_parasitics -global_routing
  set parasitics "global-route parasitics"
} else {
  # Placement parasitics, clock wires on M5 but the datapath tree legs
  # (CLOCK_WIDE_LEGS=0: the legs on M5 too)
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(DAVAO_FLOW)/clock_wide.tcl
  set_wire_rc -clock -layer M5
  if {[info exists ::env(CLOCK_WIDE_LEGS)] && !$::env(CLOCK_WIDE_LEGS)} {
    estimate_parasitics -placement
    set legs 0
  } else {
    set legs [estimate_clock_parasitics]
  }
  set parasitics [expr {$legs ? "placement parasitics, $legs datapath tree legs wide on M6 and M7" : "placement parasitics"}]
}
puts "Parasitics: $parasitics"
puts ""

source $::env(DAVAO_FLOW)/clock_sinks.tcl

# ============================================================================
# Regions
# ============================================================================

set gates [lsort [lmap cell [get_cells -quiet u_clock_gate_*] {get_full_name $cell}]]
if {[llength $gates] != 5} {
  verdict 0 "regional gates: [llength $gates] found, 5 expected"
}

set regions {}
foreach gate $gates {
  dict set regions [regsub {^u_clock_gate_(\w+)\..*$} $gate {\1}] \
    [list $gate/CLK [clock_sinks [get_nets -of_objects [get_pins $gate/GCLK]]]]
}

# Free-running sinks
set free {}
foreach pin [clock_sinks [get_nets -of_objects [get_pins u_clock_mux_bclk.u_cell/Y]]] {
  if {![string match u_clock_gate_* [get_full_name $pin]]} {
    lappend free $pin
  }
}
dict set regions free [list "" $free]

# ============================================================================
# Arrivals by region
# ============================================================================

puts [format "%-10s %-34s %9s %6s %9s %9s %9s %9s" \
  "Region" "Gate clock pin" "gate" "sinks" "earliest" "mean" "latest" "spread"]
set gate_arrivals {}
set all   {}
set sinks {}
dict for {region entry} $regions {
  lassign $entry gate_pin pins
  set gate_text "-"
  if {$gate_pin ne ""} {
    set gate_arrival [arrival [get_pins $gate_pin]]
    if {$gate_arrival ne ""} {
      lappend gate_arrivals $gate_arrival
      set gate_text [format "%6.1f ps" $gate_arrival]
    }
  }
  if {![llength $pins]} {
    verdict 0 "region $region: no clock sinks"
    continue
  }
  set arrivals {}
  foreach pin $pins {
    set value [arrival $pin]
    if {$value ne ""} {
      lappend arrivals $value
      lappend sinks [list [get_full_name $pin] $value]
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  lappend all {*}$arrivals
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest   [tcl::mathfunc::max {*}$arrivals]
  puts [format "%-10s %-34s %9s %6d %6.1f ps %6.1f ps %6.1f ps %6.1f ps" $region \
    [expr {$gate_pin eq "" ? "(ungated)" : $gate_pin}] $gate_text [llength $pins] $earliest \
    [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $latest [expr {$latest - $earliest}]]
}
puts ""

# Latest sink by region
puts "Latest sink by region"
dict for {region entry} $regions {
  set latest ""
  set latest_arrival -inf
  foreach pin [lindex $entry 1] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && $value > $latest_arrival} {
      set latest_arrival $value
      set latest [get_full_name $pin]
    }
  }
  if {$latest ne ""} {
    puts [format "  %-10s %-60s %6.1f ps" $region $latest $latest_arrival]
  }
}
puts ""

# Earliest and latest sinks
set sinks [lsort -real -index 1 $sinks]
puts "Earliest and latest sinks"
foreach item [concat [lrange $sinks 0 2] [lrange $sinks end-4 end]] {
  puts [format "  %-60s %6.1f ps" {*}$item]
}
puts ""

# ============================================================================
# Clock path of the latest sink
# ============================================================================

# Clock input of a cell on the bclk path
proc clock_input {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {"bclk" in [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
      return $pin
    }
  }
  return ""
}

# Instance centre in microns
proc cell_centre {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The net's length is its half-perimeter, and the reach is the distance from
# the driver to the next cell of the path. Delays are max rise at SS.
proc clock_path {sink} {
  set block [ord::get_db_block]
  set rows  {}
  set load  [get_pins $sink]
  while {1} {
    set net    [get_nets -of_objects $load]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      lappend rows [format "  %-36s %-24s %7s %7s %4s %7s %7s %7.1f" [get_full_name [get_ports -of_objects $net]] \
        port - - - - - [get_property $load arrival_max_rise]]
      break
    }
    set cell   [get_cells -of_objects $driver]
    set input  [clock_input $cell]
    set out    [get_property $driver arrival_max_rise]
    set cell_delay [expr {$input eq "" ? 0.0 : $out - [get_property $input arrival_max_rise]}]
    set wire_delay [expr {[get_property $load arrival_max_rise] - $out}]
    set box    [[$block findNet [get_full_name $net]] getTermBBox]
    lassign [cell_centre $cell] x y
    lassign [cell_centre [get_cells -of_objects $load]] load_x load_y
    lappend rows [format "  %-36s %-24s %7.1f %7.1f %4d %7.1f %7.1f %7.1f" [get_full_name $cell] \
      [get_property $cell ref_name] $cell_delay $wire_delay \
      [llength [get_pins -of_objects $net -filter "direction == input"]] \
      [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] [expr {abs($load_x - $x) + abs($load_y - $y)}] \
      [get_property $load arrival_max_rise]]
    if {$input eq ""} {
      break
    }
    set load $input
  }
  puts [format "  %-36s %-24s %7s %7s %4s %7s %7s %7s" driver cell "cell ps" "wire ps" fo "net um" "reach" "load ps"]
  puts [join [lreverse $rows] "\n"]
}

# CLOCK_PATH_SINKS names more sinks to trace
set traced [expr {[llength $sinks] ? [list [lindex $sinks end 0]] : {}}]
if {[info exists ::env(CLOCK_PATH_SINKS)]} {
  lappend traced {*}$::env(CLOCK_PATH_SINKS)
}
foreach sink $traced {
  if {![llength [get_pins -quiet $sink]]} {
    verdict 0 "no clock pin $sink to trace"
    continue
  }
  puts "Clock path of $sink"
  clock_path $sink
  puts ""
}

# ============================================================================
# Verdicts
# ============================================================================

if {[llength $gate_arrivals] == 5} {
  set spread [expr {[tcl::mathfunc::max {*}$gate_arrivals] - [tcl::mathfunc::min {*}$gate_arrivals]}]
  verdict [expr {$spread <= $gate_limit}] [format "gate arrivals within %.1f ps, limit %.0f" $spread $gate_limit]
} else {
  verdict 0 "gate arrivals: [llength $gate_arrivals] of 5 gates timed"
}
if {[llength $all]} {
  set insertion [tcl::mathfunc::max {*}$all]
  set skew      [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
  verdict [expr {$insertion <= $insertion_limit}] [format "bclk insertion %.1f ps, limit %.0f" $insertion $insertion_limit]
  verdict [expr {$skew <= $skew_limit}] [format "bclk skew %.1f ps, limit %.0f" $skew $skew_limit]
} else {
  verdict 0 "bclk: no sink timed"
}

# ============================================================================
# Timing and Vt on the built tree
# ============================================================================

# SLVT share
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
puts [format "Setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (%s)" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] $parasitics]
puts [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]

finish
