# ----------------------------------------------------------------------------
# m7_reserve.tcl
# Every third M7 track kept for the top level
# ----------------------------------------------------------------------------

# Blockage on every kept track
set block     [ord::get_db_block]
set m7        [[ord::get_db_tech] findLayer M7]
set die       [$block getDieArea]
set half_wire [expr {[$m7 getWidth] / 2}]
set reserved  0

foreach x [lsort -integer [[$block findTrackGrid $m7] getGridX]] {
  incr track
  if {$track % 3 != 0} {
    continue
  }
  odb::dbObstruction_create $block $m7 [expr {$x - $half_wire}] [$die yMin] [expr {$x + $half_wire}] [$die yMax]
  incr reserved
}
utl::info FLW 930 "M7: $reserved tracks reserved for the top level."
