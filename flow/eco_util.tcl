# ----------------------------------------------------------------------------
# eco_util.tcl
# Procedures of the routed ECO steps
# ----------------------------------------------------------------------------

# Constraints on the built tree
proc eco_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
}

# A net named like a cell confuses SPEF readers, which then lose the
# parasitics of that net. Such a net takes a suffix.
proc eco_rename_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  utl::info FLW 983 "$renamed nets renamed apart from cells."
}

# Extraction rewrites the database's wires in its own order, and the
# detailed router then finds them broken, with millions of violations in
# its first pass. A database that is to be routed again is never written
# after an extraction, so the SPEF comes last in a session.
proc eco_write_spef {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# Corners, slow and fast by default
proc eco_corners {} {
  if {[env_var_exists_and_non_empty CORNERS]} {
    return $::env(CORNERS)
  }
  return {slow fast}
}

# One SPEF for every corner
proc eco_read_spef {spef} {
  foreach corner [eco_corners] {
    read_spef -corner $corner $spef
  }
}

# Extraction written and read back
proc eco_extract {spef} {
  eco_write_spef $spef
  eco_read_spef $spef
}

# Slack by corner
proc eco_report_slack {mode label} {
  foreach corner [eco_corners] {
    utl::info FLW 980 [format "%-5s %-12s %-4s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps, TNS %9.1f ps" \
      $mode $label $corner \
      [sta::worst_slack -corner $corner -max] \
      [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] \
      [sta::total_negative_slack -corner $corner -min]]
  }
}

# Slew and capacitance misses against the full limits
proc eco_electrical {label} {
  utl::info FLW 909 [format "%-16s %6d pins over the slew limit, %6d over the capacitance limit" \
    $label [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Sorted pins of a net
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# ECO start, placed cells locked
proc eco_begin {} {
  set block [ord::get_db_block]

  # Places, cells and routed nets
  set ::eco_places [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  set ::eco_nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set ::eco_nets [$net getName] [eco_net_pins $net]
    }
  }

  # Fillers out, placed cells locked
  remove_fillers
  set ::eco_held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_held [$inst getName]
    }
  }
  # The detailed placer places each inserted buffer at once, so its grid
  # is built here, with every placed cell locked. The padding is a setting
  # of the session and is not kept in the database, so it is set again.
  set_placement_padding -global -left $::env(CELL_PADDING_SITES) -right $::env(CELL_PADDING_SITES)
  detailed_placement
  source $::env(DAVAO_FLOW)/grt_pre.tcl
  global_route -start_incremental
}

# ECO end, changed nets unrouted
proc eco_end {congestion args} {
  set block [ord::get_db_block]

  # Resized cells legalised too
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $::eco_places $name]
        && [lindex [dict get $::eco_places $name] 2] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach name $::eco_held {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Nets to take up
  set ripped {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $::eco_places $name] && [dict get $::eco_places $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ripped [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] ne [eco_net_pins $net]} {
      dict set ripped $name 1
    }
  }

  # Wires removed
  set wires 0
  foreach name [dict keys $ripped] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wires
    }
  }
  utl::info FLW 981 "$changed cells added, moved or resized; $wires routed nets taken up."
  global_route -end_incremental -congestion_report_file $congestion {*}$args
  check_placement
}

# A buffer made in the database itself, at {x y} in microns: its input on
# in_net, its output on a new net that takes over the given load pins.
# Editing the database keeps the resizer from estimating the parasitics of
# the net after each insertion, which on scan_en (13,102 loads) would take
# hours. Detailed placement legalises the buffer afterwards.
proc eco_buffer {master_name name x y in_net loads} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 969 "No cell $master_name."
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "Instance $name exists already."
  }
  set width  [[$inst getBBox] getDX]
  set height [[$inst getBBox] getDY]
  $inst setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($y * $dbu - $height / 2)}]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_z]
  $out setSigType [$in_net getSigType]
  set input  ""
  set output ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set input $iterm
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output $iterm
    }
  }
  $input connect $in_net
  $output connect $out
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  return $inst
}

# Pins whose nets are routed again
proc eco_release_pins {pins} {
  set block [ord::get_db_block]
  set released 0
  foreach pin $pins {
    set name [string map {\\ {}} $pin]
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set term_name [string range $name [expr {$slash + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\[ \\[ \] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 988 "No instance $inst_name for pin $pin."
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 989 "No connected pin $term_name on $inst_name."
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
    utl::info FLW 990 "Pin $inst_name/$term_name: net [$net getName] to be routed again."
  }
  utl::info FLW 991 "$released routed nets taken up for [llength $pins] pins."
}

# The signal nets named in a detailed-route violation report lose their
# wires. A route that resumes from a written database keeps the wires that
# it reads and repeats their violations, so those nets are routed again.
proc eco_release_report_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set names [dict create]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    # Net names keep their backslashes, so the line is split on blanks
    # and not read as a Tcl list.
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        dict set names $name 1
      }
    }
  }
  close $file
  set released 0
  set special 0
  foreach name [dict keys $names] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      utl::error FLW 968 "No net $name of $report."
    }
    if {[$net isSpecial]} {
      incr special
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  utl::info FLW 967 "[dict size $names] nets in $report: $released routed nets taken up, $special supply nets left."
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so
# with the shift constraints as written every register behind a regional
# gate goes untimed and shift hold looks met. The case on scan_en moves
# from the port to the SE pins of the scan registers, which still selects
# SI, and leaves the gates' SE free, so the shift clock passes them.
proc eco_shift_clock_gates {} {
  unset_case_analysis [get_ports scan_en]
  set se_pins {}
  foreach cell [get_cells -filter "ref_name =~ SDF*"] {
    lappend se_pins [get_pins [get_full_name $cell]/SE]
  }
  set_case_analysis 1 $se_pins
  utl::info FLW 998 "scan_en held at 1 on the SE pins of [llength $se_pins] scan registers."
}
