# ----------------------------------------------------------------------------
# load_lef.tcl
# LEF abstract read back by OpenROAD
# ----------------------------------------------------------------------------

# Kept M7 tracks
set first_track 0.016
set kept_from   2
set kept_every  3

# Failure list
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "views: FAIL $text"
}

# Abstract
read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_LEF)

set master [[ord::get_db] findMaster davao_scu]
if {$master eq "NULL"} {
  fail "no macro davao_scu in $::env(VIEWS_LEF)"
  exit 1
}
if {[$master getType] ne "BLOCK"} {
  fail "davao_scu has class [$master getType], not BLOCK"
}
set width  [$master getWidth]
set height [$master getHeight]
set tech   [ord::get_db_tech]
set m7     [$tech findLayer M7]

# ============================================================================
# Pins
# ============================================================================

set signals 0
set supplies 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supplies
    continue
  }
  incr signals
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
        fail "pin [$mterm getName] at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]) does not reach an edge"
      }
    }
  }
}
if {$signals == 0 || $supplies == 0} {
  fail "$signals signal and $supplies supply pins"
}

# ============================================================================
# Obstructions
# ============================================================================

set m7_boxes {}
set covered  {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq $m7} {
    lappend m7_boxes [list [$box xMin] [$box xMax] obstruction]
  } elseif {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered [$layer getName]
  }
}
foreach level {1 2 3 4 5 6} {
  set layer [$tech findRoutingLayer $level]
  if {[$layer getName] ni $covered} {
    fail "[$layer getName] is not obstructed over the whole block"
  }
}

# ============================================================================
# Kept M7 tracks
# ============================================================================

# Spacing around each kept track
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $m7} {
        lappend m7_boxes [list [$box xMin] [$box xMax] "pin [$mterm getName]"]
      }
    }
  }
}
set pitch   [$m7 getPitch]
set channel [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set kept    0
set closed  {}
for {set x [expr {[ord::microns_to_dbu $first_track] + $kept_from * $pitch}]} {$x < $width} {incr x [expr {$kept_every * $pitch}]} {
  incr kept
  foreach item $m7_boxes {
    lassign $item low high owner
    if {$high > $x - $channel && $low < $x + $channel} {
      lappend closed "x [ord::dbu_to_microns $x] um by the $owner at [ord::dbu_to_microns $low]..[ord::dbu_to_microns $high] um"
      break
    }
  }
}
if {[llength $closed]} {
  fail "[llength $closed] of $kept kept M7 tracks closed, first at [lindex $closed 0]"
}

# Result
if {[llength $failures]} {
  exit 1
}
puts [format "views: LEF read: davao_scu %.3f x %.3f um, %d signal pins on the edges, %d supply pins, M1 to M6 closed, %d kept M7 tracks open" \
  [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] $signals $supplies $kept]
