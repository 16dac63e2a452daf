# ----------------------------------------------------------------------------
# close_resized_cell.tcl
# The closure's swap check on a threshold swap and on a resized cell
# ----------------------------------------------------------------------------

# A swap of one buffer to its LVT version must pass close_check_swaps, and
# a swap of another to a larger size must stop it with FLW 975. The case
# prints CASE PASS when the check passed the first change, before it is
# seen to stop on the second.
read_db $::env(CASE_ODB)
source $::env(DAVAO_FLOW)/close_util.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
    lappend buffers $inst
    if {[llength $buffers] == 2} {
      break
    }
  }
}
if {[llength $buffers] < 2} {
  utl::error FLW 966 "Fewer than two BUFx2_ASAP7_75t_R cells in $::env(CASE_ODB)."
}
set snapshot [close_snapshot]
[lindex $buffers 0] swapMaster [$db findMaster BUFx2_ASAP7_75t_L]
puts "CASE PASS threshold swap: [close_check_swaps $snapshot] swapped"
[lindex $buffers 1] swapMaster [$db findMaster BUFx4_ASAP7_75t_R]
close_check_swaps $snapshot
puts "CASE FAIL resized cell passed"
