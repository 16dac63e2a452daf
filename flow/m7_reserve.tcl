# ----------------------------------------------------------------------------
# m7_reserve.tcl
# Every third M7 track kept for the top level
# ----------------------------------------------------------------------------

# Counted from the die's west edge, the third, sixth and every further
# third M7 track is left to the top level's safety and interrupt routes.
# A routing blockage of one wire's width covers each of them over the full
# die height, so the router keeps signals and clocks off, and the grid's M7
# straps stand on the other two tracks of each group.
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
