# ----------------------------------------------------------------------------
# cts_trial.tcl
# Tree trial on the placed database, arrivals by region at SS
# ----------------------------------------------------------------------------

# Runs under ORFS on 3_place.odb: the trunk and roots of cts_pre.tcl, the
# tree builder with the flow's arguments changed by TRIAL_EXTRA (added),
# TRIAL_DROP (taken out), TRIAL_BUFS and TRIAL_ROOT, the split of long
# tree nets as cts_post.tcl makes it, then the arrivals of each region
# with placement parasitics and the clock path of each region's latest
# register, buffer by buffer. No padding, macro hook-up or repair is made
# and nothing is written, so the figures compare trees and are not those
# of the tree step. DATAPATH_TREE_LEVELS and its cells (cts_pre.tcl) give
# the datapath region the four-way tree of clock_datapath_tree.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(DAVAO_FLOW)/cts_pre.tcl
repair_clock_inverters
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
set_dont_use $::env(DONT_USE_CELLS)
set t0 [clock seconds]
clock_tree_synthesis {*}$args
puts "TRIAL cts [expr {[clock seconds]-$t0}] s"
source $::env(DAVAO_FLOW)/clock_split.tcl
source $::env(DAVAO_FLOW)/clock_sinks.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set upper_nets {}
foreach inst [get_cells clkbuf_*] {
  set net   [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set tree_loads [llength [lsearch -all [lmap pin $loads {get_full_name [get_cells -of_objects $pin]}] clkbuf_*]]
  if {$tree_loads > 0 && $tree_loads == [llength $loads]} { lappend upper_nets [get_full_name $net] }
}
set split 0
foreach net $upper_nets { incr split [split_clock_net $net BUFx16f_ASAP7_75t_SL 60.0 4] }
puts "TRIAL split $split"
estimate_parasitics -placement
set block [ord::get_db_block]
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
    if {![regexp {^(BUF|INV)} $ref]} break
    set p [get_pins [get_full_name $cell]/A]
  }
  return [lreverse $out]
}
foreach gate [lsort [lmap c [get_cells u_clock_gate_*] {get_full_name $c}]] {
  set pins [clock_sinks [get_nets -of_objects [get_pins $gate/GCLK]]]
  set arr [lmap p $pins {get_property $p arrival_max_rise}]
  set mx [tcl::mathfunc::max {*}$arr]; set mn [tcl::mathfunc::min {*}$arr]
  set mean [expr {[::tcl::mathop::+ {*}$arr]/[llength $arr]}]
  set i [lsearch -real $arr $mx]
  puts [format "TRIAL %-30s sinks %5d gate %6.1f min %6.1f mean %6.1f max %6.1f" $gate [llength $pins] [get_property [get_pins $gate/CLK] arrival_max_rise] $mn $mean $mx]
  puts "  latest [get_full_name [lindex $pins $i]]"
  puts [join [trace [lindex $pins $i]] "\n"]
}
set pins [clock_sinks [get_nets $::clock_free_net]]
set arr [lmap p $pins {get_property $p arrival_max_rise}]
set mx [tcl::mathfunc::max {*}$arr]; set mn [tcl::mathfunc::min {*}$arr]
set i [lsearch -real $arr $mx]
puts [format "TRIAL free sinks %5d min %6.1f mean %6.1f max %6.1f" [llength $pins] $mn [expr {[::tcl::mathop::+ {*}$arr]/[llength $arr]}] $mx]
puts [join [trace [lindex $pins $i]] "\n"]
set n 0; foreach c [get_cells clkbuf_*] {incr n}
puts "TRIAL clock buffers $n"
