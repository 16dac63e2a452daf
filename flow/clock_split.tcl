# ----------------------------------------------------------------------------
# clock_split.tcl
# Long tree nets split by location
# ----------------------------------------------------------------------------

# The tree builder's last level can drive a dozen leaf buffers spread over
# 80 um, and the far ones then see up to 170 ps of slew. The loads of such a
# net are grouped by location, with a buffer at the centre of each group.
proc split_clock_net {net_name cell slew_limit group_size} {
  set block  [ord::get_db_block]
  set loads  [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]

  # Worst slew at the loads
  set worst  0.0
  foreach pin $loads {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  if {$worst <= $slew_limit || [llength $loads] < 2} {
    return 0
  }

  # Load positions
  set points {}
  foreach pin $loads {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    lappend points [list $pin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }

  # k-means, seeded along x
  set count   [expr {int(ceil([llength $points] / double($group_size)))}]
  set points  [lsort -real -index 1 $points]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    set seed [lindex $points [expr {int(($i + 0.5) * [llength $points] / $count)}]]
    lappend centres [lrange $seed 1 2]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point pin x y
      set best 0
      set best_distance inf
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $i
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set moved {}
    foreach group $groups centre $centres {
      if {![llength $group]} {
        lappend moved $centre
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
      }
      lappend moved [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }

  # Group buffers
  set added 0
  foreach group $groups centre $centres {
    if {[llength $group] < 2} {
      continue
    }
    insert_buffer -load_pins [lmap point $group {lindex $point 0}] -buffer_cell $cell \
      -location $centre -buffer_name clock_split
    incr added
  }
  utl::info FLW 979 [format "%-40s %2d loads, worst slew %5.1f ps, %d group buffers." \
    $net_name [llength $loads] $worst $added]
  return $added
}

# Nets between tree buffers, including those with a dummy load (clkload*).
# The tree step's own selection leaves the latter out, although they can
# span as far and miss slew as badly. The datapath tree's own nets are left
# out, as in the tree step.
proc upper_clock_nets {} {
  set nets {}
  foreach inst [concat [get_cells clkbuf_*] [get_cells -quiet clock_split*]] {
    if {[string match clkbuf_dp_* [get_full_name $inst]]} {
      continue
    }
    set net   [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    set loads [lmap pin [get_pins -of_objects $net -filter "direction == input"] {get_full_name [get_cells -of_objects $pin]}]
    set tree  [llength [lsearch -all -regexp $loads {^(clkbuf_|clock_split|clkload)}]]
    if {$tree > 0 && $tree == [llength $loads]} {
      lappend nets [get_full_name $net]
    }
  }
  return [lsort -unique $nets]
}
