# ----------------------------------------------------------------------------
# m7_wire_on_kept_track.tcl
# Signal wire routed along a kept M7 track
# ----------------------------------------------------------------------------

# check_layout.py must fail the database written here, naming the net. The
# wire runs 10 um along the kept M7 track (the third of each three) nearest
# the die centre and drops to M6 through a VIA67 at its south end.
read_db $::env(CASE_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set m6    [$tech findLayer M6]
set m7    [$tech findLayer M7]
set die   [$block getDieArea]

set tracks {}
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$x >= [$die xMin]} {
    lappend tracks $x
  }
}
set tracks   [lsort -integer $tracks]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set track_x  ""
for {set index 2} {$index < [llength $tracks]} {incr index 3} {
  set x [lindex $tracks $index]
  if {$track_x eq "" || abs($x - $centre_x) < abs($track_x - $centre_x)} {
    set track_x $x
  }
}
set length [expr {10 * [$block getDbUnitsPerMicron]}]

# Wire
set net [[$block findBTerm core0_req_valid] getNet]
set encoder [odb::dbWireEncoder]
if {[$net getWire] eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append [$net getWire]
}
$encoder newPath $m6 ROUTED
$encoder addPoint [expr {$track_x - $length / 10}] $centre_y
$encoder addPoint $track_x $centre_y
$encoder addTechVia [$tech findVia VIA67]
$encoder addPoint $track_x [expr {$centre_y + $length}]
$encoder end

utl::info FLW 990 "[$net getName] on M7 at x [ord::dbu_to_microns $track_x] um."
file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
