# ----------------------------------------------------------------------------
# quick_timing.tcl
# Rough placement and SS timing of a synthesized netlist
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_2_yosys.v 1_2_yosys.sdc

# ============================================================================
# Floorplan
# ============================================================================

initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Floorplan sizing, LVT and SLVT allowed
unset_dont_use [get_lib_cells {*_ASAP7_75t_L *_ASAP7_75t_SL}]
set_dont_use $::env(DAVAO_DONT_USE)
repair_timing -setup -skip_last_gasp -sequence unbuffer,sizeup,swap,vt_swap -repair_tns 100
set_dont_use $::env(DONT_USE_CELLS)

# Macros and scan flops
source $::env(DAVAO_FLOW)/macro_place.tcl
source $::env(DAVAO_FLOW)/scan_swap.tcl

# Pins
source $::env(DAVAO_FLOW)/pins.tcl
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
write_db $::env(DAVAO_QUICK_DIR)/quick_floorplan.odb

# ============================================================================
# Placement and buffering
# ============================================================================

# A coarse placement, stopped at 20% overflow, is enough to rank the paths.
# Its worst path reads 100 to 200 ps better than the flow's, with the paths
# in much the same order.
global_placement -density $::env(PLACE_DENSITY) -overflow 0.2 -timing_driven \
  -timing_driven_net_reweight_overflow {60 25}
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
write_db $::env(DAVAO_QUICK_DIR)/quick.odb

# ============================================================================
# Paths
# ============================================================================

# Names without bit index or suffix
proc family {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    return [regsub {\[\d+\]$} $name {[*]}]
  }
  set inst [get_full_name [get_cells -of_objects $pin]]
  regsub {\$_[A-Z0-9_]+_?$} $inst {} inst
  regsub {^\\} $inst {} inst
  regsub -all {\[\d+\]} $inst {[*]} inst
  if {[string match *u_macro $inst]} {
    append inst /[regsub {\[\d+\]$} [get_property $pin lib_pin_name] {[*]}]
  }
  return $inst
}

# Unit of an instance name
proc unit {name} {
  return [lindex [split $name ./] 0]
}

# Failing paths by start and end
set path_limit 30000
set paths [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 -slack_max 0]
set groups {}
set units  {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [family [get_property $path startpoint]]
  set end   [family [get_property $path endpoint]]
  dict incr units [unit $end]
  set key [list $start $end]
  if {[dict exists $groups $key]} {
    dict set groups $key count [expr {[dict get $groups $key count] + 1}]
    continue
  }

  # Levels and nets of the path
  set levels 0
  set via    {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(BUF|HB|SDF|DFF|ICG)} $cell]} {
      incr levels
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![regexp {^_|^place|^net\d|^split|^rebuffer} $net]} {
      lappend via [regsub -all {\[\d+\]} [regsub {^\\} $net {}] {[*]}]
    }
  }
  dict set groups $key [dict create slack $slack count 1 levels $levels via [lsort -unique $via]]
}

# ============================================================================
# Summary
# ============================================================================

set rtl_files [glob -nocomplain $::env(DAVAO_QUICK_DIR)/rtl/*.sv]
set newest    [tcl::mathfunc::max 0 {*}[lmap file $rtl_files {file mtime $file}]]
set summary   [open $::env(DAVAO_QUICK_DIR)/summary.md w]
set cells     [llength [get_cells *]]
set flops     [llength [all_registers -cells]]

puts $summary "## Quick timing [clock format [clock seconds] -format {%Y-%m-%d %H:%M}], RTL as of [clock format $newest -format %H:%M]"
puts $summary ""
puts $summary "Flow synthesis and floorplan sizing, coarse timing-driven placement with buffering, SS at 1.25 ns with"
puts $summary "35 ps uncertainty and 5% OCV, no scan chains and no placement repair. $cells cells, $flops registers."
puts $summary [format "WNS %.0f ps, TNS %.1f ns, %d failing endpoints%s." \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] [llength $paths] \
  [expr {[llength $paths] >= $path_limit ? " or more" : ""}]]
puts $summary ""

# Failing endpoints by unit
puts $summary "Failing endpoints by unit:"
set line {}
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  lappend line "$name $count"
}
puts $summary [join $line ", "]
puts $summary ""

# Worst groups
puts $summary "Worst groups by start and end register (slack of the worst path, endpoints, logic levels excluding buffers):"
puts $summary "```"
set ranked [lsort -real -index 1 [lmap {key value} $groups {list $key [dict get $value slack]}]]
foreach item [lrange $ranked 0 39] {
  lassign [lindex $item 0] start end
  set value [dict get $groups [lindex $item 0]]
  puts $summary [format "%6.0f ps %4d x %2d lvl  %s -> %s" [dict get $value slack] [dict get $value count] \
    [dict get $value levels] $start $end]
  set via [dict get $value via]
  if {[llength $via]} {
    puts $summary "                      via [join [lrange $via 0 5] {, }]"
  }
}
puts $summary "```"
puts $summary ""

# Checks that the plan names
set gate_margin 210
puts $summary "Checks that the plan names (an enable needs $gate_margin ps with ideal clocks):"
puts $summary "```"
# Worst slack of a path group
proc worst {args} {
  set slacks [lmap path [find_timing_paths -path_delay max {*}$args] {get_property $path slack}]
  return [expr {[llength $slacks] ? [format "%6.0f ps" [tcl::mathfunc::min {*}$slacks]] : "no path"}]
}
foreach gate [lsort [lmap cell [get_cells u_clock_gate_*] {get_full_name $cell}]] {
  puts $summary [format "%-44s %s" "$gate/ENA" [worst -to [get_pins $gate/ENA]]]
}
puts $summary [format "%-44s %s" "tag macros raddr_in" [worst -to [get_pins *u_dtag_ram*/raddr_in*]]]
puts $summary [format "%-44s %s" "axi_r* inputs" [worst -from [get_ports -filter "direction == input" axi_r*]]]
puts $summary "```"
close $summary

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
