# ----------------------------------------------------------------------------
# abstract.tcl
# LEF abstract of the routed block
# ----------------------------------------------------------------------------

read_db $::env(VIEWS_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set m7    [$tech findLayer M7]

# The blockages on the reserved M7 tracks are taken out, so that the
# abstract leaves those tracks open to the top level.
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

# Not -bloat_occupied_layers, which would also close the reserved M7 tracks.
write_abstract_lef -bloat_factor 0 $::env(VIEWS_FILE)
