# ----------------------------------------------------------------------------
# abstract.tcl
# LEF abstract of the routed block
# ----------------------------------------------------------------------------

read_db $::env(VIEWS_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set m7    [$tech findLayer M7]

# M7 blockages removed
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Routing layers below M7 closed over the whole die, and the implant layers
# too. Their cell shapes would otherwise make up most of the file.
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "IMPLANT" || ($level >= 1 && $level < [$m7 getRoutingLevel])} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}

# M7 open on kept tracks only
set tracks  [lsort -integer [[$block findTrackGrid $m7] getGridX]]
set channel [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set west    [$die xMin]
set track   0
set kept    0
foreach x $tracks {
  incr track
  if {$track % 3 != 0} {
    continue
  }
  odb::dbObstruction_create $block $m7 $west [$die yMin] [expr {$x - $channel}] [$die yMax]
  set west [expr {$x + $channel}]
  incr kept
}
odb::dbObstruction_create $block $m7 $west [$die yMin] [$die xMax] [$die yMax]
utl::info FLW 903 "Abstract: $kept kept M7 tracks left open."

# Not -bloat_occupied_layers, which would also close the kept M7 tracks
write_abstract_lef -bloat_factor 0 $::env(VIEWS_FILE)
