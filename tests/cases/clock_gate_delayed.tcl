# ----------------------------------------------------------------------------
# clock_gate_delayed.tcl
# Three buffers in front of the slice 2 gate
# ----------------------------------------------------------------------------

# clock_report.tcl must fail the gate arrivals of the database written
# here. Three RVT buffers between the trunk end and the slice 2 gate delay
# its clock by far more than the 20 ps that the gates may differ.
read_db $::env(CASE_ODB)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set gate   [$block findInst u_clock_gate_slice2.u_cell]
set clock  [$gate findITerm CLK]
set net    [$clock getNet]
lassign [$gate getLocation] x y

$clock disconnect
for {set stage 0} {$stage < 3} {incr stage} {
  set buffer [odb::dbInst_create $block $master case_clock_delay_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block case_clock_delay_$stage]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$clock connect $net

utl::info FLW 992 "u_clock_gate_slice2.u_cell/CLK behind three BUFx2 buffers."
file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
