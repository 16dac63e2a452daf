# ----------------------------------------------------------------------------
# scan_enable_tree.tcl
# Buffer tree of scan_en
# ----------------------------------------------------------------------------

# The scan swap connects scan_en to every SE pin (13,102 loads) after the
# placement buffering, so the net has no buffer. It is static in both
# modes, so the tree is built for slew and capacitance, not for delay. A
# leaf BUFx4 takes at most 40 loads, an upper buffer at most four buffers,
# and a BUFx8 beside the pin drives the root.

# Centroid of {x y} items
proc scan_enable_centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  set n [llength $items]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# Groups by median cuts
proc scan_enable_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set half   [expr {[llength $sorted] / 2}]
  return [concat \
    [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [scan_enable_groups [lrange $sorted $half end] $limit]]
}

proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set port  [$block findBTerm scan_en]
  if {$port eq "NULL"} {
    utl::error FLW 960 "No scan_en port."
  }
  set net [$port getNet]
  set dbu [$block getDbUnitsPerMicron]

  # Loads at their cell centres
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend items [list \
      [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
      [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}] $iterm]
  }
  set loads [llength $items]
  if {$loads < 2} {
    utl::error FLW 961 "scan_en has $loads loads; the tree expects the scan registers."
  }

  # Levels up to one root
  set cells {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
  set level 0
  set limit 40
  set total 0
  while {1} {
    set groups [scan_enable_groups $items $limit]
    set cell   [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    set next   {}
    set index  0
    foreach group $groups {
      lassign [scan_enable_centroid $group] x y
      set inst [eco_buffer $cell scan_en_tree_${level}_${index} $x $y $net \
        [lmap item $group {lindex $item 2}]]
      lappend next [list $x $y [$inst findITerm A]]
      incr index
      incr total
    }
    utl::info FLW 962 [format "scan_en tree level %d: %d %s, at most %d loads each." \
      $level [llength $groups] $cell $limit]
    set items $next
    if {[llength $items] == 1} {
      break
    }
    set limit 4
    incr level
  }

  # Port buffer
  set box [$port getBBox]
  eco_buffer BUFx8_ASAP7_75t_R scan_en_port \
    [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}] $net [list [lindex $items 0 2]]
  incr total
  utl::info FLW 963 "scan_en tree: $total buffers over $loads loads."
}
