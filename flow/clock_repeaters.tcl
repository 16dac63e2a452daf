# ----------------------------------------------------------------------------
# clock_repeaters.tcl
# Repeaters on the clock wire of named registers
# ----------------------------------------------------------------------------

# The tree builder can leave a register on a leaf net far from its driver
# and the other sinks, and the clock pin then misses the 60 ps slew limit.
# Each named register gets a chain of SLVT buffers from its clock driver,
# one every step_um, the last one beside the register. Registers are named
# without the netlist's suffix ($_SDFF_PN0_ and the like).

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
    # Repeaters from the register back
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

# Hangs a register's clock repeaters on another net of its own gated tree
# and spaces them evenly between that net's driver and the register. A
# register that the tree builder put on a distant leaf then takes its clock
# from a nearer and earlier net, so it no longer sets bclk insertion and
# skew. The moved repeaters stay PLACED for the ECO's detailed placement,
# which has every other cell locked.
proc clock_rehang {register net_name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Register by name
  set found {}
  foreach inst [$block getInsts] {
    set name [string map [list \\ ""] [$inst getName]]
    if {($name eq $register || [string match "${register}\$*" $name]) && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 964 "Register $register matches [llength $found] instances, not one."
  }
  set reg [lindex $found 0]
  set new_net [$block findNet $net_name]
  if {$new_net eq "NULL"} {
    utl::error FLW 963 "No net $net_name."
  }

  # Repeater chain behind the register
  set chain {}
  set iterm [$reg findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match clock_repeater_* [$driver getName]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set iterm [$driver findITerm A]
  }
  if {[llength $chain] == 0} {
    utl::error FLW 962 "Register $register has no clock repeaters."
  }

  # Root net driver
  set old_net [[[lindex $chain 0] findITerm A] getNet]
  set root ""
  foreach term [$new_net getITerms] {
    if {[$term isOutputSignal]} {
      set root [$term getInst]
    }
  }
  if {$root eq ""} {
    utl::error FLW 961 "Net $net_name has no driving cell."
  }

  # Chain moved to the root net
  set input [[lindex $chain 0] findITerm A]
  $input disconnect
  $input connect $new_net
  set rbox [$root getBBox]
  set gbox [$reg getBBox]
  set dx [expr {([$rbox xMin] + [$rbox xMax]) / 2.0}]
  set dy [expr {([$rbox yMin] + [$rbox yMax]) / 2.0}]
  set x  [expr {([$gbox xMin] + [$gbox xMax]) / 2.0}]
  set y  [expr {([$gbox yMin] + [$gbox yMax]) / 2.0}]
  set stages [llength $chain]
  set stage 0
  foreach buffer $chain {
    incr stage
    set fraction [expr {double($stage) / ($stages + 1)}]
    set box [$buffer getBBox]
    set bx [expr {round($dx + ($x - $dx) * $fraction - [$box getDX] / 2.0)}]
    set by [expr {round($dy + ($y - $dy) * $fraction - [$box getDY] / 2.0)}]
    $buffer setPlacementStatus PLACED
    $buffer setLocation $bx $by
  }
  utl::info FLW 960 [format "%s: %d clock repeaters moved from net %s to %s, %.1f um from its driver." \
    $register $stages [$old_net getName] $net_name \
    [expr {(abs($x - $dx) + abs($y - $dy)) / $dbu}]]
}
