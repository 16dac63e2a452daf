# ----------------------------------------------------------------------------
# clock_repeaters.tcl
# Repeaters on clock wires that reach a lone far register
# ----------------------------------------------------------------------------

# The tree builder can leave a register on a leaf net whose driver and
# other sinks stand far away: in run 009, u_snoop_slice2.s2_hit sat 104 um
# from its slice 2 leaf buffer, and its clock pin saw 245 ps of slew at TT
# against 60 ps, and the latest arrival of the whole tree. Each register
# farther than max_um from its clock driver (Manhattan, cell origins) gets
# a chain of SLVT buffers along the way, one every step_um, the last one
# beside the register. Cells are made by eco_buffer (flow/eco_util.tcl).

proc clock_repeaters {max_um step_um} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set made  0
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$iterm eq $driver || ![[$inst getMaster] isSequential]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {double(abs($x - $dx) + abs($y - $dy)) / $dbu}]
      if {$distance <= $max_um} {
        continue
      }
      # Repeaters from the register back towards the driver
      set stages [expr {int(ceil($distance / $step_um)) - 1}]
      set load $iterm
      for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set fraction [expr {double($stage) / ($stages + 1)}]
        set bx [expr {($dx + ($x - $dx) * $fraction) / double($dbu)}]
        set by [expr {($dy + ($y - $dy) * $fraction) / double($dbu)}]
        set buffer [eco_buffer BUFx4_ASAP7_75t_SL clock_repeater_$index $bx $by $net [list $load]]
        set load [$buffer findITerm A]
        incr index
        incr made
      }
      utl::info FLW 975 [format "%s: %.1f um from its clock driver, %d repeaters." \
        [$inst getName] $distance $stages]
    }
  }
  utl::info FLW 976 "$made clock repeaters."
}
