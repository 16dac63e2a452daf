# ----------------------------------------------------------------------------
# clock_cells.tcl
# Clock muxes and regional gates fixed in place
# ----------------------------------------------------------------------------

# Both ends of the bclk trunk are fixed here, after the taps, so that
# placement and the tree builder keep the trunk where it was planned.
set block      [ord::get_db_block]
set die        [$block getDieArea]
set core       [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set centre_x   [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y   [expr {([$die yMin] + [$die yMax]) / 2}]

# First free sites east of x
proc place_fixed {block inst x y site_width gap} {
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set row $candidate
      break
    }
  }
  if {$row eq ""} {
    utl::error FLW 920 "No row at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) for [$inst getName]."
  }
  set width [[$inst getMaster] getWidth]
  set x     [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
  while {$x + $width <= [$box xMax]} {
    set blocked 0
    foreach other [$block getInsts] {
      if {![$other isPlaced] || $other eq $inst} {
        continue
      }
      set used [$other getBBox]
      if {[$used xMin] < $x + $width + $gap && [$used xMax] + $gap > $x && [$used yMin] < [$box yMax] && [$used yMax] > [$box yMin]} {
        set blocked 1
        set x [expr {[$box xMin] + (([$used xMax] + $gap - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        break
      }
    }
    if {!$blocked} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      return [expr {$x + $width}]
    }
  }
  utl::error FLW 921 "No free sites for [$inst getName] in its row."
}

# Cells by instance name
set gates {}
set muxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_clock_gate_(slice[0-3]|datapath)[./]} $name]} {
    lappend gates $inst
  } elseif {[regexp {^u_clock_mux_(bclk|hclk)[./]} $name -> clock]} {
    dict lappend muxes $clock $inst
  }
}
if {[llength $gates] != 5 || [dict size $muxes] != 2} {
  utl::error FLW 922 "Expected 5 clock gate cells and 2 clock muxes, found [llength $gates] and [dict size $muxes]."
}

# Padding to placed neighbours
set padding $::env(CELL_PADDING_SITES)
set gate_gap [expr {max(1, 2 * $padding) * $site_width}]
set mux_gap  [expr {2 * $padding * $site_width}]

# Regional gates at the centre
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set cluster_width 0
foreach inst $gates {
  incr cluster_width [expr {[[$inst getMaster] getWidth] + $gate_gap}]
}
set x [expr {$centre_x - $cluster_width / 2}]
foreach inst $gates {
  set x [place_fixed $block $inst $x $centre_y $site_width $gate_gap]
}

# Clock muxes at the west edge
dict for {clock cells} $muxes {
  set y [expr {$clock eq "bclk" ? $centre_y : $centre_y - 2 * $row_height}]
  set x [expr {[$core xMin] + 4 * $site_width}]
  foreach inst $cells {
    set x [place_fixed $block $inst $x $y $site_width $mux_gap]
  }
}

# Fixed locations
foreach inst [concat $gates {*}[dict values $muxes]] {
  utl::info FLW 923 [format "Fixed %s at (%.3f, %.3f)." [$inst getName] \
    [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
}
