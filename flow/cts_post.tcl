# ----------------------------------------------------------------------------
# cts_post.tcl
# Macro clocks, tree padding and built-tree constraints
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ============================================================================
# Long tree nets
# ============================================================================

# Nets between tree buffers
# The datapath tree's own buffers stand where their loads need them, so
# their nets are not split.
source $::env(DAVAO_FLOW)/clock_split.tcl
source $::env(DAVAO_FLOW)/clock_wide.tcl
set_propagated_clock [all_clocks]
estimate_clock_parasitics
set upper_nets {}
foreach inst [get_cells clkbuf_*] {
  if {[string match clkbuf_dp_* [get_full_name $inst]]} {
    continue
  }
  set net   [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set tree_loads [llength [lsearch -all [lmap pin $loads {get_full_name [get_cells -of_objects $pin]}] clkbuf_*]]
  if {$tree_loads > 0 && $tree_loads == [llength $loads]} {
    lappend upper_nets [get_full_name $net]
  }
}
set split 0
foreach net $upper_nets {
  incr split [split_clock_net $net BUFx16f_ASAP7_75t_SL 60.0 4]
}
utl::info FLW 982 "$split group buffers on [llength $upper_nets] nets between tree buffers."

# ============================================================================
# Macro clock pins
# ============================================================================

# Each macro clock pin gets a buffer of its own, driven from the net that
# feeds the leaf buffer of the register nearest to the macro. The pin is
# then clocked at the depth of that register. A tag macro's clock pins load
# about 25 fF each, so the buffer is larger than a leaf buffer.
set macro_cell    BUFx16f_ASAP7_75t_SL
set macro_buffers {}
set added         0
foreach item $::clock_macro_pins {
  lassign $item inst_name pin register
  set leaf   [[[$block findInst $register] findITerm CLK] getNet]
  set driver [[$leaf getFirstOutput] getInst]
  set input  [$driver findITerm A]
  if {$input eq "NULL"} {
    utl::error FLW 977 "The clock of $register comes from [$driver getName], not from a tree buffer."
  }
  set name   clock_macro_$added
  lappend macro_buffers [list $name $inst_name/$pin [$leaf getName]]

  # The net is not named like the cell, which would confuse SPEF readers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_cell] $name]
  set net    [odb::dbNet_create $block clock_macro_net_$added]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$input getNet]
  [$buffer findITerm Y] connect $net
  [[$block findInst $inst_name] findITerm $pin] connect $net
  incr added

  # Beside the pin, past the halo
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
  utl::info FLW 974 "$inst_name/$pin: $name beside [$driver getName], which clocks $register."
}
global_connect

# A macro pin clocked more than half a tree level (20 ps) after the
# registers of its leaf has its buffer moved up the tree, one level at a
# time, up to the output of the root buffer.
source $::env(DAVAO_FLOW)/clock_sinks.tcl
set_propagated_clock [all_clocks]
foreach item $macro_buffers {
  lassign $item name pin leaf
  set input [[$block findInst $name] findITerm A]
  while {1} {
    estimate_clock_parasitics
    set registers [get_pins -of_objects [get_nets $leaf] -filter "direction == input"]
    set mean      [expr {[::tcl::mathop::+ {*}[lmap register $registers {get_property $register arrival_max_rise}]] / [llength $registers]}]
    set late      [expr {[get_property [get_pins $pin] arrival_max_rise] - $mean}]
    set driver    [[[$input getNet] getFirstOutput] getInst]
    if {$late <= 20.0 || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    if {![regexp {^BUF} [[[[$upper getFirstOutput] getInst] getMaster] getName]]} {
      break
    }
    $input disconnect
    $input connect $upper
  }
  utl::info FLW 978 [format "%-44s %6.1f ps after its leaf, on %s." $pin $late [[$input getNet] getName]]
}

# ============================================================================
# Padding
# ============================================================================

# Roots padded to the datapath arrival
set pad_cell BUFx4_ASAP7_75t_SL

# Mean sink arrival below a net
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
  set step    15.0
  set arrival [mean_arrival $root]
  lassign [[[[$block findNet $root] getFirstOutput] getInst] getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  while {$target - $arrival > $step / 2.0 && $added < 24} {
    set buffer [get_full_name [insert_buffer -buffer_cell $pad_cell -location [list $x $y] \
      -load_pins [get_pins -of_objects [get_nets $net] -filter "direction == input"] -buffer_name $name]]
    set net     [get_full_name [get_nets -of_objects [get_pins $buffer/Y]]]
    set before  $arrival
    incr added
    estimate_clock_parasitics
    set arrival [mean_arrival $root]
    set step    [expr {$arrival - $before}]
  }
  utl::info FLW 976 [format "%-28s %2d pad buffers, mean arrival %.1f ps." $root $added $arrival]
}
detailed_placement

# ============================================================================
# Constraints on the built tree
# ============================================================================

# Repair against the built tree
set ::clock_tree_built 1
read_sdc $::env(DAVAO_SDC)
set_propagated_clock [all_clocks]
estimate_clock_parasitics

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_clock_parasitics
