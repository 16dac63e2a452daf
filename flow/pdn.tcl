# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid from M1 rails to M7 supply pins
# ----------------------------------------------------------------------------

# ============================================================================
# Sizing
# ============================================================================
#
# The limit is 2% of 0.7 V, 14 mV on each rail. Supply pins are the M7
# straps, fed along their length, so the drop is the path from M7 down to a
# rail or a macro pin. The densest load is a tag macro (2 mW, 2.9 mA over
# 8.36 x 33.6 um). The cells draw about 30 mW over 34,800 um2 of core,
# 1.2 uA/um2.
#
#   M7 straps   0.032 um, one track each, a VDD and VSS pair every 5.76 um
#   V6          3 cuts at 8.2 ohm under every M7 x M6 crossing
#   M6 straps   0.288 um (1.3 ohm/um), pitch 5.4 um
#   M5 straps   0.12 um (3.9 ohm/um), pitch 5.4 um, 2.4 um over macros
#   M1, M2      0.018 um rails on every row
#
#   Tag macro: 2.9 mA from the one or two M7 pairs over it, through about
#   nine V6 crossings (0.9 mV), M6 (0.6 mV), V5 (0.6 mV), the M5 macro
#   straps (0.8 mV) and V4 into the M4 pins (1.0 mV): about 3.9 mV, 0.6%.
#   Cells: a V6 crossing carries 1.2 uA/um2 x 5.4 x 5.76 um2 = 37 uA, and
#   the path from there down to the rails adds under 1 mV.
#
# M7 straps are as narrow as the layer allows because every third M7 track
# must stay free and a wider strap would need 72 nm of spacing, more than
# the two free tracks between reserved ones leave.

# ============================================================================
# Global connections
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# M7 strap offset and pitch
set block    [ord::get_db_block]
set m7       [[ord::get_db_tech] findLayer M7]
set m7_track [lsort -integer [[$block findTrackGrid $m7] getGridX]]
set origin   [lindex $m7_track 0]
set group    [expr {3 * ([lindex $m7_track 1] - $origin)}]
set core_x   [[$block getCoreArea] xMin]
foreach x $m7_track {
  if {($x - $origin) % $group == 0 && $x - $core_x >= $group} {
    set first_x $x
    break
  }
}
# pdngen takes the offset to the centre line of the first strap
set m7_width  0.032
set m7_offset [ord::dbu_to_microns [expr {$first_x - $core_x}]]
set m7_pitch  [expr {30 * [ord::dbu_to_microns $group]}]

# Core straps and vias
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.032 -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ============================================================================
# Macro grids
# ============================================================================

# Denser M5 straps over the macros
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram7_64x256} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
