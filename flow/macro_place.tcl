# ----------------------------------------------------------------------------
# macro_place.tcl
# Tag and line-buffer macros beside the centre band
# ----------------------------------------------------------------------------

# Column widths
# Every gap beside a macro leaves rows of at least 14 um past the 2 um halo,
# because shorter rows get no tap.
set west_column  16.0
set xbar_channel 18.0
set axi_strip    16.0
set min_channel  18.0
set band_half     9.0

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set centre_y [expr {[ord::dbu_to_microns [expr {[$die yMin] + [$die yMax]}]] / 2.0}]

# Macros by master and instance name
set tag_macros  {}
set lbuf_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$master getName] eq "fakeregfile_128x64" && [regexp {u_snoop_slice([0-3])[./]u_dtag_ram([01])[./]} $name -> slice ram]} {
    dict set tag_macros $slice $ram $inst
    set tag_width  [ord::dbu_to_microns [$master getWidth]]
    set tag_height [ord::dbu_to_microns [$master getHeight]]
  } elseif {[$master getName] eq "fakeram7_64x256" && [regexp {u_lbuf_ram([01])[./]} $name -> beat]} {
    dict set lbuf_macros $beat $inst
    set lbuf_width  [ord::dbu_to_microns [$master getWidth]]
    set lbuf_height [ord::dbu_to_microns [$master getHeight]]
  } else {
    utl::error FLW 910 "Macro $name ([$master getName]) has no place in the floorplan."
  }
}
if {[llength [concat {*}[dict values $tag_macros]]] != 16 || [dict size $lbuf_macros] != 2} {
  utl::error FLW 911 "Expected 8 tag macros and 2 line-buffer macros."
}

# Slice channel
set fixed   [expr {$west_column + $xbar_channel + $axi_strip + 4 * $tag_width + $lbuf_width}]
set channel [expr {($core_ux - $core_lx - $fixed) / 2.0}]
if {$channel < $min_channel} {
  utl::error FLW 912 [format "Slice channel %.1f um is under %.1f um: the core is too narrow." $channel $min_channel]
}
utl::info FLW 913 [format "Slice channel %.1f um between the tag macros of a pair." $channel]

# Columns
# The inner macros of the west and east slices stand back to back, so that
# the west-east traffic at the die centre crosses one macro column, not two.
set outer_west [expr {$core_lx + $west_column}]
set inner_west [expr {$outer_west + $tag_width + $channel}]
set inner_east [expr {$inner_west + $tag_width}]
set outer_east [expr {$inner_east + $tag_width + $channel}]
set lbuf_x     [expr {$core_ux - $axi_strip - $lbuf_width}]

# Tag macros
# Pins sit on the west edge in R0. The outer macro of slices 0 and 2 and the
# inner macro of slices 1 and 3 are mirrored, so that both pin edges of a
# pair face the channel. South macros are mirrored about the band as well.
set north_y [expr {$centre_y + $band_half}]
set south_y [expr {$centre_y - $band_half - $tag_height}]
dict for {slice rams} $tag_macros {
  set north [expr {$slice < 2}]
  set west  [expr {$slice % 2 == 0}]
  set y     [expr {$north ? $north_y : $south_y}]
  dict for {ram inst} $rams {
    set outer [expr {$ram == 0}]
    if {$west} {
      set x      [expr {$outer ? $outer_west : $inner_west}]
      set mirror $outer
    } else {
      set x      [expr {$outer ? $outer_east : $inner_east}]
      set mirror [expr {!$outer}]
    }
    set orient [lindex [expr {$north ? {R0 MY} : {MX R180}}] $mirror]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
  }
}

# Line-buffer macros
dict for {beat inst} $lbuf_macros {
  if {$beat == 0} {
    place_macro -macro_name [$inst getName] -location [list $lbuf_x [expr {$centre_y + $band_half}]] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $lbuf_x [expr {$centre_y - $band_half - $lbuf_height}]] -orientation MX
  }
  $inst setPlacementStatus FIRM
}
