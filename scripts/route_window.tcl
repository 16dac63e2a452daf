# ----------------------------------------------------------------------------
# route_window.tcl
# Detailed-route trial of one window with its through traffic
# ----------------------------------------------------------------------------

# Every cell stays, so that pin access and blockages are those of the full
# design. Only the nets whose global routes touch the window stay, each
# whole, so that the window carries the long nets that cross it as well as
# its own.
read_db $::env(WINDOW_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $::env(WINDOW_BOX) x0 y0 x1 y1
foreach name {x0 y0 x1 y1} {
  set $name [expr {round([set $name] * $dbu)}]
}

# Global routes
# WINDOW_GRT empty keeps the database's guides. Otherwise every net is
# routed again from scratch, at the flow's adjustment (base) or at the
# pairs of layer and adjustment given.
if {$::env(WINDOW_GRT) ne ""} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$::env(WINDOW_GRT) ne "base"} {
    foreach {layer adjustment} $::env(WINDOW_GRT) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  global_route -congestion_iterations 30 -allow_congestion -verbose
}

# Nets outside the window removed
set kept 0
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set touch 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      set touch 1
      break
    }
  }
  if {$touch} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr kept
  } else {
    odb::dbNet_destroy $net
    incr removed
  }
}
if {$kept == 0} {
  utl::error FLW 930 "No net touches the window $::env(WINDOW_BOX)."
}
utl::info FLW 931 "$kept nets touch the window, $removed removed."

# First pass
detailed_route -droute_end_iter 0 -verbose 1 -output_drc $::env(WINDOW_DRC)
exit
