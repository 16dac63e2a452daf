# ----------------------------------------------------------------------------
# eco_repair.tcl
# Hold buffers and slew repeaters made in the routed database, for the hold
# ECO (flow/eco_hold.tcl) and the routing fix (flow/eco_fix.tcl)
# ----------------------------------------------------------------------------

# The endpoints of a hold list (eco_read_hold_list) that are to get
# buffers, as {pin slack} pairs: a port, or an endpoint with less than
# HOLD_ECO_SETUP_FLOOR ps of setup slack, is left as it is and named.
proc eco_hold_targets {listed} {
  set targets {}
  set skipped 0
  foreach pin [lsort [dict keys $listed]] {
    lassign [dict get $listed $pin] slack setup
    if {[string first / $pin] < 0} {
      utl::warn FLW 956 [format "Endpoint %s: hold %.1f ps at a port; left as it is." $pin $slack]
      incr skipped
      continue
    }
    if {$setup < $::env(HOLD_ECO_SETUP_FLOOR)} {
      utl::warn FLW 956 [format "Endpoint %s: hold %.1f ps, setup %.1f ps; left as it is." $pin $slack $setup]
      incr skipped
      continue
    }
    lappend targets [list $pin $slack]
  }
  utl::info FLW 957 "[dict size $listed] endpoints under $::env(HOLD_SLACK_MARGIN) ps of hold, [llength $targets] to get buffers, $skipped left."
  return $targets
}

# One BUFx2 in front of each target endpoint, two where it misses by more
# than HOLD_ECO_TWO_BELOW ps and three below HOLD_ECO_THREE_BELOW, made by
# eco_buffer and named PREFIXhold_eco_N. Returns the number of buffers.
proc eco_hold_buffers {targets prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffers 0
  foreach target $targets {
    lassign $target name slack
    set slash [string last / $name]
    # The timer names cells without the backslashes that the database keeps
    # before brackets.
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\[ \\[ \] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 958 "No cell for endpoint $name."
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set count [expr {$slack < -$::env(HOLD_ECO_THREE_BELOW) ? 3 : ($slack < -$::env(HOLD_ECO_TWO_BELOW) ? 2 : 1)}]
    set loads [list $iterm]
    for {set i 0} {$i < $count} {incr i} {
      set buffer [eco_buffer BUFx2_ASAP7_75t_R ${prefix}hold_eco_$buffers $x $y $net $loads]
      set loads {}
      foreach buffer_iterm [$buffer getITerms] {
        if {[[$buffer_iterm getMTerm] getIoType] eq "INPUT"} {
          lappend loads $buffer_iterm
        }
      }
      incr buffers
    }
  }
  utl::info FLW 959 "$buffers hold buffers for [llength $targets] endpoints."
  return $buffers
}

# Each signal net with a pin in REPORT (report_check_types -violators) gets
# one BUFx6f halfway between its driver and the centre of its loads, which
# then drives every load: each half of the wire carries about half the
# resistance and capacitance of the whole. Clock and supply nets are left
# out. The repeaters are named PREFIXslew_eco_N. Returns their number.
proc eco_slew_repeaters {report prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $report r]
  set over_nets [dict create]
  set over_pins 0
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} {
      continue
    }
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\[ \\[ \] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 958 "No cell for pin $pin of $report."
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    # A load that got hold buffers above now sits on their short net; the
    # long net is the one in front of them.
    if {$net ne "NULL" && [string match *hold_eco_* [$net getName]]} {
      continue
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set over_nets [$net getName] 1
    incr over_pins
  }
  close $file
  set repeaters 0
  foreach net_name [dict keys $over_nets] {
    set net [$block findNet $net_name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0 || [$net getBTermCount] > 0} {
      utl::warn FLW 931 "Net $net_name has no cell driver or no cell load; no repeater."
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      set box [[$load getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set box [[$driver getInst] getBBox]
    set x [expr {(($sum_x / [llength $loads]) + ([$box xMin] + [$box xMax]) / 2.0) / 2.0 / $dbu}]
    set y [expr {(($sum_y / [llength $loads]) + ([$box yMin] + [$box yMax]) / 2.0) / 2.0 / $dbu}]
    eco_buffer BUFx6f_ASAP7_75t_R ${prefix}slew_eco_$repeaters $x $y $net $loads
    incr repeaters
  }
  utl::info FLW 932 "$over_pins pins over the slew or capacitance limit at SS on [dict size $over_nets] signal nets; $repeaters repeaters."
  return $repeaters
}
