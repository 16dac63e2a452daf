# ----------------------------------------------------------------------------
# slvt_share_high.tcl
# Every third logic cell swapped to SLVT
# ----------------------------------------------------------------------------

# check_layout.py must fail the SLVT share of the database written here,
# which rises above a third of the cells.
read_db $::env(CASE_ODB)

set block   [ord::get_db_block]
set db      [ord::get_db]
set count   0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[incr count] % 3} {
    continue
  }
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    continue
  }
  set slvt [$db findMaster ${stem}SL]
  if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
    incr swapped
  }
}

utl::info FLW 991 "$swapped of $count cells swapped to SLVT."
file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
