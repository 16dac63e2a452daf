# ----------------------------------------------------------------------------
# cts_post.tcl
# Macro clocks, tree padding and constraints on the built tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ============================================================================
# Macro clock pins
# ============================================================================

# Each macro gets a buffer of its own beside its clock pins, driven from the
# net that feeds the leaf buffer of its nearest register. The macro is then
# clocked at the depth of that register, and its pins load no register leaf.
set macro_nets {}
foreach item $::clock_macro_pins {
  lassign $item inst_name pin register
  if {![dict exists $macro_nets $inst_name]} {
    set leaf   [[[$block findInst $register] findITerm CLK] getNet]
    set driver [[$leaf getFirstOutput] getInst]
    set input  [$driver findITerm A]
    if {$input eq "NULL"} {
      utl::error FLW 977 "The clock of $register comes from [$driver getName], not from a tree buffer."
    }
    set name   clock_macro_[dict size $macro_nets]
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set net    [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $net
    set box   [[[$block findInst $inst_name] findITerm $pin] getBBox]
    set macro [[$block findInst $inst_name] getBBox]
    set gap   [ord::microns_to_dbu 3.0]
    if {[$box xMin] - [$macro xMin] < [$macro xMax] - [$box xMax]} {
      set x [expr {[$macro xMin] - $gap}]
    } else {
      set x [expr {[$macro xMax] + $gap}]
    }
    $buffer setLocation $x [$box yMin]
    $buffer setPlacementStatus PLACED
    dict set macro_nets $inst_name $net
    utl::info FLW 974 "$inst_name: clock buffer $name beside [$driver getName], which clocks $register."
  }
  [[$block findInst $inst_name] findITerm $pin] connect [dict get $macro_nets $inst_name]
}
global_connect

# ============================================================================
# Padding
# ============================================================================

# The slice trees and the free branch are shorter than the datapath tree.
# Buffers are added at their roots, one at a time, until each mean arrival
# is within half a buffer of the datapath's, so that skew is set by the
# spread inside the trees and not by their depth.
set pad_cell BUFx2_ASAP7_75t_SL
source $::env(DAVAO_FLOW)/clock_sinks.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {net_name} {
  set pins [clock_sinks [get_nets $net_name]]
  set sum  0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set roots [list $::clock_free_net {*}[lmap gate [get_cells u_clock_gate_*] {get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]}]]
set target [mean_arrival datapath_clk]
utl::info FLW 975 [format "Datapath tree: mean arrival %.1f ps." $target]
foreach root $roots {
  if {$root eq "datapath_clk"} {
    continue
  }
  set net     $root
  set name    clock_pad_[regsub -all {\W} $root _]
  set added   0
  set step    0.0
  set arrival [mean_arrival $root]
  lassign [[[[$block findNet $root] getFirstOutput] getInst] getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  while {$target - $arrival > $step / 2.0 && $added < 24} {
    set buffer [get_full_name [insert_buffer -net $net -buffer_cell $pad_cell -location [list $x $y] \
      -load_pins [get_pins -of_objects [get_nets $net] -filter "direction == input"] -buffer_name $name]]
    set net     [get_full_name [get_nets -of_objects [get_pins $buffer/Y]]]
    set before  $arrival
    incr added
    estimate_parasitics -placement
    set arrival [mean_arrival $root]
    set step    [expr {$arrival - $before}]
  }
  utl::info FLW 976 [format "%-28s %2d pad buffers, mean arrival %.1f ps." $root $added $arrival]
}
detailed_placement

# ============================================================================
# Constraints on the built tree
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which
# only the built tree gives. The SDC is read again with the tree marked as
# built, and timing is repaired against it here, since the CTS step itself
# skips repair.
set ::clock_tree_built 1
read_sdc $::env(DAVAO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
