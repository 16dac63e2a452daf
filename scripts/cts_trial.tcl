# ----------------------------------------------------------------------------
# cts_trial.tcl
# Tree trial on the placed database, arrivals by region
# ----------------------------------------------------------------------------

# No padding, macro hook-up or repair is made and nothing is written, so
# the figures compare trees and are not those of the tree step.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(DAVAO_FLOW)/cts_pre.tcl
repair_clock_inverters

# Trial arguments
set args $::env(CTS_ARGS)
if {[info exists ::env(TRIAL_DROP)]} {
  foreach d $::env(TRIAL_DROP) { set i [lsearch $args $d]; if {$i >= 0} { set args [lreplace $args $i $i] } }
}
if {[info exists ::env(TRIAL_BUFS)]} {
  set i [lsearch $args -buf_list]; set args [lreplace $args [expr {$i+1}] [expr {$i+1}] $::env(TRIAL_BUFS)]
}
if {[info exists ::env(TRIAL_ROOT)]} {
  set i [lsearch $args -root_buf]; set args [lreplace $args [expr {$i+1}] [expr {$i+1}] $::env(TRIAL_ROOT)]
}
if {[info exists ::env(TRIAL_EXTRA)]} {
  lappend args {*}$::env(TRIAL_EXTRA)
}
puts "TRIAL args: $args"

# Tree
set_dont_use $::env(DONT_USE_CELLS)
set t0 [clock seconds]
clock_tree_synthesis {*}$args
puts "TRIAL cts [expr {[clock seconds]-$t0}] s"

# Long tree nets split
source $::env(DAVAO_FLOW)/clock_split.tcl
source $::env(DAVAO_FLOW)/clock_sinks.tcl
source $::env(DAVAO_FLOW)/clock_wide.tcl
set_propagated_clock [all_clocks]
estimate_clock_parasitics
set upper_nets {}
foreach inst [get_cells clkbuf_*] {
  if {[string match clkbuf_dp_* [get_full_name $inst]]} { continue }
  set net   [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set tree_loads [llength [lsearch -all [lmap pin $loads {get_full_name [get_cells -of_objects $pin]}] clkbuf_*]]
  if {$tree_loads > 0 && $tree_loads == [llength $loads]} { lappend upper_nets [get_full_name $net] }
}
set split 0
foreach net $upper_nets { incr split [split_clock_net $net BUFx16f_ASAP7_75t_SL 60.0 4] }
puts "TRIAL split $split"

# Inverter tree
if {[info exists ::env(TRIAL_INVERT)]} {
  source $::env(DAVAO_FLOW)/clock_invert.tcl
  foreach net $::env(TRIAL_INVERT_NETS) {
    invert_clock_tree $net $::env(TRIAL_INVERT)
  }
  # Bad input for the polarity check
  if {[info exists ::env(TRIAL_INVERT_BAD)]} {
    set leaf [lindex [get_cells clkbuf_leaf_*_datapath_clk] 0]
    set inst [sta::sta_to_db_inst $leaf]
    set other [expr {[clock_inverting $inst] ? "BUFx16f_ASAP7_75t_SL" : "INVx8_ASAP7_75t_SL"}]
    puts "TRIAL bad input: [$inst getName] turned into $other"
    $inst swapMaster [[ord::get_db] findMaster $other]
    foreach net $::env(TRIAL_INVERT_NETS) {
      invert_clock_tree $net $::env(TRIAL_INVERT)
    }
  }
}

# Clock wire layer
if {[info exists ::env(TRIAL_CLOCK_LAYER)]} {
  set_wire_rc -clock -layer $::env(TRIAL_CLOCK_LAYER)
  estimate_clock_parasitics $::env(TRIAL_CLOCK_LAYER)
} else {
  estimate_clock_parasitics
}
set block [ord::get_db_block]

# Clock path of a sink
proc trace {pin} {
  set block [ord::get_db_block]
  set out {}
  set p [get_pins $pin]
  while {1} {
    set net [get_nets -of_objects $p]
    set drv [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $drv]} break
    set cell [get_cells -of_objects $drv]
    set ref [get_property $cell ref_name]
    set dnet [$block findNet [get_full_name $net]]
    set bb [$dnet getTermBBox]
    set hp [expr {[ord::dbu_to_microns [expr {[$bb dx]+[$bb dy]}]]}]
    lappend out [format "    %-46s %-22s fo %3d hpwl %6.1f out %6.1f slew %5.1f" [get_full_name $cell] $ref \
      [llength [get_pins -of_objects $net -filter "direction == input"]] $hp \
      [get_property $drv arrival_max_rise] [get_property $drv slew_max_rise]]
    if {![regexp {^(BUF|INV|CKINV)} $ref]} break
    set p [get_pins [get_full_name $cell]/A]
  }
  return [lreverse $out]
}

# Arrivals of one region
proc region_report {label gate_text pins} {
  set sorted [lsort -real -index 1 [lmap pin $pins {list $pin [get_property $pin arrival_max_rise]}]]
  set sum 0.0
  foreach item $sorted {
    set sum [expr {$sum + [lindex $item 1]}]
  }
  lassign [lindex $sorted end] latest max
  puts [format "TRIAL %-30s sinks %5d gate %6s min %6.1f mean %6.1f max %6.1f" $label [llength $sorted] \
    $gate_text [lindex $sorted 0 1] [expr {$sum / [llength $sorted]}] $max]
  puts "  latest [get_full_name $latest]"
  puts [join [trace $latest] "\n"]
}

# Arrivals by region
foreach gate [lsort [lmap c [get_cells u_clock_gate_*] {get_full_name $c}]] {
  region_report $gate [format %6.1f [get_property [get_pins $gate/CLK] arrival_max_rise]] \
    [clock_sinks [get_nets -of_objects [get_pins $gate/GCLK]]]
}
region_report free - [clock_sinks [get_nets $::clock_free_net]]
report_clock_latency -clock bclk

# Buffer count
set n 0; foreach c [get_cells clkbuf_*] {incr n}
puts "TRIAL clock buffers $n"
