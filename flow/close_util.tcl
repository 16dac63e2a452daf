# ----------------------------------------------------------------------------
# close_util.tcl
# Procedures of the threshold-swap closure
# ----------------------------------------------------------------------------

# Times in ps

# Cell name without its threshold suffix
proc close_vt_base {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

# Snapshot of every instance
proc close_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set snapshot [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] $nets]
  }
  return $snapshot
}

# Threshold swaps since the snapshot
proc close_check_swaps {snapshot} {
  set block [ord::get_db_block]
  set swapped 0
  set faults 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name]} {
      utl::warn FLW 972 "New cell $name ([[$inst getMaster] getName])."
      incr faults
      continue
    }
    lassign [dict get $snapshot $name] x y master nets
    set now [[$inst getMaster] getName]
    set now_nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend now_nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    if {$now_nets ne $nets} {
      utl::warn FLW 965 "Cell $name has other nets on its pins."
      incr faults
    }
    if {[list {*}[$inst getLocation]] ne [list $x $y]} {
      utl::warn FLW 973 "Cell $name moved."
      incr faults
    }
    if {$now ne $master} {
      if {[close_vt_base $now] ne [close_vt_base $master]} {
        utl::warn FLW 974 "Cell $name changed from $master to $now, not a threshold swap."
        incr faults
      }
      incr swapped
    }
  }
  if {[llength [$block getInsts]] < [dict size $snapshot]} {
    utl::warn FLW 971 "Cells removed."
    incr faults
  }
  if {$faults > 0} {
    utl::error FLW 975 "$faults changes other than threshold swaps; the routes would no longer match."
  }
  return $swapped
}

# Next slower threshold
proc close_vt_slower {master} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower]} {
    return $slower
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} {
    return $slower
  }
  return ""
}

# Hold swaps at the fast corner
proc close_hold_swaps {hold_margin setup_margin rounds} {
  set kept 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
                -group_path_count 5000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      break
    }
    # The cells of every path are listed before the first swap, since a
    # swap frees the path objects that the search returned.
    set candidates {}
    foreach end $ends {
      if {[get_property $end slack] >= $hold_margin} {
        continue
      }
      foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        if {[regexp -nocase {/clk$} $name]} {
          break
        }
        if {[get_property $pin direction] eq "output"} {
          lappend candidates $name
        }
      }
    }
    set round_kept 0
    set tried [dict create]
    foreach name $candidates {
      set pin [get_pins $name]
      set inst [get_cells -of_objects $pin]
      set inst_name [get_full_name $inst]
      if {[dict exists $tried $inst_name]} {
        continue
      }
      dict set tried $inst_name 1
      set master [get_property $inst ref_name]
      if {[regexp {DFF|SDF|DHL|DLL|ICG|fake} $master]} {
        continue
      }
      set slower [close_vt_slower $master]
      if {$slower eq ""} {
        continue
      }
      replace_cell $inst $slower
      if {[get_property $pin slack_max] < $setup_margin} {
        replace_cell $inst $master
      } else {
        incr round_kept
      }
    }
    incr kept $round_kept
    utl::info FLW 977 "Hold round $round: [llength $ends] paths under the margin, $round_kept cells one threshold slower."
    if {$round_kept == 0} {
      break
    }
  }
  return $kept
}

# Next faster threshold
proc close_vt_faster {master} {
  if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} {
    return $faster
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
    return $faster
  }
  return ""
}

# Pins over the slew limit, read from the checker's report since the timer
# gives no list of them
proc close_slew_pins {report} {
  sta::redirect_file_begin $report
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set pins {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\S+/\S+)\s.*\(VIOLATED\)\s*$} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  return $pins
}

# Slew swaps
# The driver of each net with a pin over the slew limit goes one threshold
# faster, which keeps its outline and wires. A swap that leaves less than
# the hold margin through the driver's output is undone.
proc close_slew_swaps {hold_margin spef report rounds} {
  set kept 0
  for {set round 1} {$round <= $rounds} {incr round} {
    eco_read_spef $spef
    set pins [close_slew_pins $report]
    if {[llength $pins] == 0} {
      break
    }
    set drivers [dict create]
    foreach pin $pins {
      set net [get_nets -of_objects [get_pins $pin]]
      foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name $driver] 1
      }
    }
    set round_kept 0
    foreach name [dict keys $drivers] {
      set pin    [get_pins $name]
      set inst   [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {[regexp {ICG|fake} $master]} {
        continue
      }
      set faster [close_vt_faster $master]
      if {$faster eq ""} {
        continue
      }
      replace_cell $inst $faster
      if {[get_property $pin slack_min] < $hold_margin} {
        replace_cell $inst $master
      } else {
        incr round_kept
      }
    }
    incr kept $round_kept
    utl::info FLW 936 "Slew round $round: [llength $pins] pins over the limit on [dict size $drivers] nets, $round_kept drivers one threshold faster."
    if {$round_kept == 0} {
      break
    }
  }
  return $kept
}

# ============================================================================
# Swap list
# ============================================================================

# repair_timing takes the wires off every net of a cell that it swaps,
# while swapMaster or replace_cell on their own keep them. The repair's
# session therefore only writes its swaps, and a fresh session applies them
# with swapMaster (flow/close_apply.tcl).

# Swap list of the changed cells
proc close_write_swaps {snapshot file} {
  set out [open $file w]
  set written 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name]} {
      continue
    }
    set master [lindex [dict get $snapshot $name] 2]
    set now [[$inst getMaster] getName]
    if {$now ne $master} {
      puts $out "$name $master $now"
      incr written
    }
  }
  close $out
  return $written
}

# Swap list applied
proc close_apply_swaps {file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set in [open $file r]
  set applied 0
  set line_no 0
  while {[gets $in line] >= 0} {
    incr line_no
    # Cell names hold backslashes and brackets, so the line is split on
    # blanks and not read as a Tcl list.
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 3} {
      utl::error FLW 951 "$file line $line_no: expected a cell and two masters."
    }
    set name [lindex $fields 0]
    set old [lindex $fields 1]
    set new [lindex $fields 2]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 951 "$file line $line_no: no cell $name."
    }
    if {[[$inst getMaster] getName] ne $old} {
      utl::error FLW 951 "$file line $line_no: $name is [[$inst getMaster] getName], not $old."
    }
    set master [$db findMaster $new]
    if {$master eq "NULL"} {
      utl::error FLW 951 "$file line $line_no: no master $new."
    }
    $inst swapMaster $master
    incr applied
  }
  close $in
  return $applied
}

# Routed signal and clock nets
proc close_wired_nets {} {
  set wired {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      lappend wired [$net getName]
    }
  }
  return $wired
}

# Routed nets still wired
proc close_check_wires {wired} {
  set block [ord::get_db_block]
  set lost {}
  foreach name $wired {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      lappend lost $name
    }
  }
  if {[llength $lost] > 0} {
    utl::error FLW 950 "[llength $lost] of [llength $wired] routed nets have lost their wires, e.g. [lrange $lost 0 4]."
  }
  return [llength $wired]
}
