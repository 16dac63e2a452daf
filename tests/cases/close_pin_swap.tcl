# ----------------------------------------------------------------------------
# close_pin_swap.tcl
# The closure's swap check on a cell whose two inputs changed nets
# ----------------------------------------------------------------------------

# The nets on the A and B pins of one NAND2 are exchanged, as a pin swap of
# the repair does; close_check_swaps must stop with FLW 975 and name the
# cell with FLW 965.
read_db $::env(CASE_ODB)
source $::env(DAVAO_FLOW)/close_util.tcl

set block [ord::get_db_block]
set cell  ""
foreach inst [$block getInsts] {
  if {[string match NAND2x* [[$inst getMaster] getName]]} {
    set a [$inst findITerm A]
    set b [$inst findITerm B]
    if {[$a getNet] ne "NULL" && [$b getNet] ne "NULL" && [[$a getNet] getName] ne [[$b getNet] getName]} {
      set cell $inst
      break
    }
  }
}
if {$cell eq ""} {
  utl::error FLW 964 "No NAND2 with two input nets in $::env(CASE_ODB)."
}
set snapshot [close_snapshot]
set net_a [$a getNet]
set net_b [$b getNet]
$a disconnect
$b disconnect
$a connect $net_b
$b connect $net_a
close_check_swaps $snapshot
puts "CASE FAIL pin swap passed"
