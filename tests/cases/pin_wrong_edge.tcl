# ----------------------------------------------------------------------------
# pin_wrong_edge.tcl
# Placed design with one core 0 pin moved east
# ----------------------------------------------------------------------------

# check_floorplan.py must fail on the DEF written here, naming the pin.
read_db $::env(CASE_ODB)

set block [ord::get_db_block]
set die   [$block getDieArea]
set east  [ord::dbu_to_microns [$die xMax]]
set y     [expr {[ord::dbu_to_microns [expr {[$die yMin] + [$die yMax]}]] / 2.0 + 10.0}]

place_pin -pin_name core0_req_valid -layer M4 -location [list $east $y] -pin_size {0.240 0.024} -force_to_die_boundary

file mkdir [file dirname $::env(CASE_DEF)]
write_def $::env(CASE_DEF)
