# ----------------------------------------------------------------------------
# clock_repeaters.tcl
# Repeaters on the clock wire of named registers
# ----------------------------------------------------------------------------

# The tree builder can leave a register on a leaf net whose driver and
# other sinks stand far away. In run 009 two clock pins were over the 60 ps
# clock slew limit at TT: u_snoop_slice2.s2_hit (245 ps), 104 um from its
# slice 2 leaf buffer, and u_snoop_slice0.s2_hit_exclusive (74.5 ps), 57 um
# from its leaf buffer. Each named register gets a chain of SLVT buffers
# along the way from its clock driver, one every step_um, the last one
# beside the register. Cells are made by eco_buffer (flow/eco_util.tcl).
# Registers are named without the netlist's suffix ($_SDFF_PN0_ and the
# like).

proc clock_repeaters {registers step_um} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set made  0
  set index 0
  foreach register $registers {
    set found {}
    foreach inst [$block getInsts] {
      set name [string map [list \\ ""] [$inst getName]]
      if {($name eq $register || [string match "${register}\$*" $name]) && [[$inst getMaster] isSequential]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 977 "Register $register matches [llength $found] instances, not one."
    }
    set inst  [lindex $found 0]
    set clock ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set clock $iterm
      }
    }
    if {$clock eq "" || [$clock getNet] eq "NULL"} {
      utl::error FLW 978 "Register $register has no clock pin on a net."
    }
    set net    [$clock getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 979 "The clock net of $register has no driving cell."
    }
    lassign [[$driver getInst] getLocation] dx dy
    lassign [$inst getLocation] x y
    set distance [expr {double(abs($x - $dx) + abs($y - $dy)) / $dbu}]
    set stages [expr {max(1, int(ceil($distance / $step_um)) - 1)}]
    # Repeaters from the register back towards the driver
    set load $clock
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
      $register $distance $stages]
  }
  utl::info FLW 976 "$made clock repeaters."
}
