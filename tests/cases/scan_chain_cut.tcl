# ----------------------------------------------------------------------------
# scan_chain_cut.tcl
# Stitched design with chain 3 cut in the middle
# ----------------------------------------------------------------------------

# scan_shift_sim.py must fail chain 3 on the netlist written here. The walk
# follows SI loads from scan_in[3], through buffers, for 700 registers and
# opens the scan input of the next one.
read_db $::env(CASE_ODB)

set block [ord::get_db_block]
set net   [[$block findBTerm "scan_in\[3\]"] getNet]

for {set step 0} {$step <= 700} {incr step} {
  set next ""
  set nets [list $net]
  while {$next eq "" && [llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [[$inst findITerm D] getNet] ne $current} {
        set next $iterm
      } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {$next eq ""} {
    utl::error FLW 960 "Chain 3 ends after $step registers, before the cut."
  }
  set net [[[$next getInst] findITerm QN] getNet]
}

utl::info FLW 961 "Scan input of [[$next getInst] getName] opened."
$next disconnect

file mkdir [file dirname $::env(CASE_NETLIST)]
write_verilog $::env(CASE_NETLIST)
