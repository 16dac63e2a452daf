# ----------------------------------------------------------------------------
# clock_datapath_tree.tcl
# Four-way tree of the datapath region by recursive bisection
# ----------------------------------------------------------------------------

# The tree builder gives the datapath region, which spans the die, a binary
# H-tree with a buffer at every branch, so its registers see seven to eight
# buffer stages below the gate where the clock budget allows three to four.
# This tree has a buffer at every second bisection only, so a register sees
# LEVELS / 2 + 1 buffers below the gate.

# Instance centre of a pin
proc kd_pin_point {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Median cut along the longer extent
proc kd_bisect {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $points]
  set half   [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Tree on a regional gate's net
# With leg drivers the top stage has one buffer for each quarter, placed at
# the gate, so that every leg is driven alone and not as one star net.
proc build_datapath_tree {net_name levels leaf_cell upper_cell {leg_drivers 0}} {
  set ::kd_buffers 0
  set ::kd_leaves  {}
  set points [lmap pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    concat [list $pin] [kd_pin_point $pin]
  }]
  if {$levels % 2 || [llength $points] < (1 << $levels)} {
    utl::error FLW 954 "Datapath tree: $levels bisections for [llength $points] sinks."
  }
  if {$leg_drivers} {
    lassign [kd_pin_point [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]] x y
    foreach half [kd_bisect $points] {
      foreach quarter [kd_bisect $half] {
        set load [kd_build $quarter [expr {$levels - 2}] $leaf_cell $upper_cell]
        insert_buffer -load_pins [lindex $load 0] -buffer_cell $upper_cell -location [list $x $y] \
          -buffer_name clkbuf_dp_[expr {$levels / 2}]
        incr ::kd_buffers
      }
    }
  } else {
    kd_build $points $levels $leaf_cell $upper_cell
  }
  utl::info FLW 992 "Datapath tree on $net_name: [llength $points] sinks, $::kd_buffers buffers, [expr {$levels / 2 + 1}] stages."
  return $::kd_buffers
}

# Tree below a list of loads
proc kd_build {points levels leaf_cell upper_cell} {
  if {$levels <= 0} {
    set loads $points
    set cell  $leaf_cell
  } else {
    set loads {}
    foreach half [kd_bisect $points] {
      foreach quarter [kd_bisect $half] {
        lappend loads [kd_build $quarter [expr {$levels - 2}] $leaf_cell $upper_cell]
      }
    }
    set cell $upper_cell
  }
  set sx 0.0
  set sy 0.0
  foreach load $loads {
    set sx [expr {$sx + [lindex $load 1]}]
    set sy [expr {$sy + [lindex $load 2]}]
  }
  set x [expr {$sx / [llength $loads]}]
  set y [expr {$sy / [llength $loads]}]
  set buffer [get_full_name [insert_buffer -load_pins [lmap load $loads {lindex $load 0}] \
    -buffer_cell $cell -location [list $x $y] -buffer_name clkbuf_dp_[expr {$levels / 2}]]]
  incr ::kd_buffers
  if {$levels <= 0} {
    lappend ::kd_leaves $buffer
  }
  return [list [get_pins $buffer/A] $x $y]
}
