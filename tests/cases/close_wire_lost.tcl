# ----------------------------------------------------------------------------
# close_wire_lost.tcl
# The closure's wire check on a swapped cell whose output net lost its wire
# ----------------------------------------------------------------------------

# Two nets of one inverter get a short M2 wire each, the inverter is swapped
# to another threshold from a swap list, and the wire of its output net is
# then destroyed, as repair_timing did on the routed database. The swap
# check passes; close_check_wires must stop with FLW 950.
read_db $::env(CASE_ODB)
source $::env(DAVAO_FLOW)/close_util.tcl

set block [ord::get_db_block]
set cell ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "INVx2_ASAP7_75t_R"} {
    set a [$inst findITerm A]
    set y [$inst findITerm Y]
    if {[$a getNet] ne "NULL" && [$y getNet] ne "NULL"} {
      set cell $inst
      break
    }
  }
}
if {$cell eq ""} {
  utl::error FLW 954 "No INVx2_ASAP7_75t_R with two nets in $::env(CASE_ODB)."
}
set layer [[ord::get_db_tech] findLayer M2]
foreach net [list [$a getNet] [$y getNet]] {
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint 1000 1000
  $encoder addPoint 3000 1000
  $encoder end
}

set snapshot [close_snapshot]
set wired [close_wired_nets]
set list_file $::env(CASE_OUT)
set out [open $list_file w]
puts $out "[$cell getName] INVx2_ASAP7_75t_R INVx2_ASAP7_75t_L"
close $out
set applied [close_apply_swaps $list_file]
puts "CASE PASS swap list: $applied applied, [close_check_swaps $snapshot] swapped, [llength $wired] nets wired"
odb::dbWire_destroy [[$y getNet] getWire]
close_check_wires $wired
puts "CASE FAIL lost wire passed"
