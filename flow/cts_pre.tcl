# ----------------------------------------------------------------------------
# cts_pre.tcl
# bclk trunk, free branch and regional tree roots
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Clock wires are estimated on M5, where the trunk and upper tree levels
# run, instead of the platform's mix of lower layers.
set_wire_rc -clock -layer M5

# ============================================================================
# Cells
# ============================================================================

# Every clock cell is SLVT and named here, so that the tree builder picks no
# other flavour. The free branch starts at a cell outside the tree list,
# because the tree builder skips a net driven by one of its own buffers.
set trunk_cell BUFx16f_ASAP7_75t_SL
set free_cell  BUFx24_ASAP7_75t_SL
set tree_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# ============================================================================
# Sinks by region
# ============================================================================

# Regional gates and free-running registers
set gate_pins [get_pins u_clock_gate_*/CLK]
set free_pins {}
foreach pin [get_pins -of_objects [get_nets bclk_tree] -filter "direction == input"] {
  if {![string match u_clock_gate_* [get_full_name $pin]]} {
    lappend free_pins $pin
  }
}
if {[llength $gate_pins] != 5} {
  utl::error FLW 970 "Found [llength $gate_pins] regional gates, not 5."
}
set gates [lmap pin $gate_pins {$block findInst [get_full_name [get_cells -of_objects $pin]]}]

# Box centre
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macros come off their nets, because the tree builder would give them a
# tree of their own. Each is noted with its nearest register on the same
# net and is hung beside that register's leaf once the tree is built.
set ::clock_macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    lassign [centre [$iterm getBBox]] x y
    set nearest  ""
    set distance inf
    foreach sink [$net getITerms] {
      set other [$sink getInst]
      if {[$sink isOutputSignal] || [[$other getMaster] isBlock] || ![[$other getMaster] isSequential]} {
        continue
      }
      lassign [centre [$sink getBBox]] sink_x sink_y
      set span [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$span < $distance} {
        set distance $span
        set nearest  [$other getName]
      }
    }
    if {$nearest eq ""} {
      utl::error FLW 973 "No register shares the clock net of [$inst getName]/[[$iterm getMTerm] getName]."
    }
    lappend ::clock_macro_pins [list [$inst getName] [[$iterm getMTerm] getName] $nearest]
    $iterm disconnect
  }
}
utl::info FLW 971 "[llength $::clock_macro_pins] macro clock pins taken off for the tree builder."

# ============================================================================
# Trunk
# ============================================================================

# Gate cluster from the floorplan
set gate_x [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap gate $gates {[$gate getBBox] xMin}]]]
set gate_y [ord::dbu_to_microns [[[lindex $gates 0] getBBox] yMin]]
set row    [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Free branch below the gates
set free_root [get_full_name [insert_buffer -load_pins $free_pins -buffer_cell $free_cell \
  -location [list [expr {$gate_x + 2.0}] [expr {$gate_y - 2 * $row}]] \
  -buffer_name clock_free_root -net_name clock_free]]
set ::clock_free_net [get_full_name [get_nets -of_objects [get_pins $free_root/Y]]]

# Trunk buffers
# The mux is a small AO22, so a buffer right beside it drives the M6 run of
# about 110 um to a second buffer at the gates.
set trunk_end [get_full_name [insert_buffer -load_pins [concat $gate_pins [get_pins $free_root/A]] \
  -buffer_cell $trunk_cell -location [list [expr {$gate_x - 4.0}] $gate_y] \
  -buffer_name clock_trunk_end -net_name clock_trunk_end]]
set mux_x [ord::dbu_to_microns [[[$block findInst u_clock_mux_bclk.u_cell] getBBox] xMax]]
set trunk_start [get_full_name [insert_buffer -load_pins [get_pins $trunk_end/A] \
  -buffer_cell $trunk_cell -location [list [expr {$mux_x + 2.0}] $gate_y] \
  -buffer_name clock_trunk_start -net_name clock_trunk]]

# ============================================================================
# Tree builder
# ============================================================================

# Regional, free and hclk tree nets
set tree_nets [list $::clock_free_net hclk_tree]
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}

# Optional four-way datapath tree
# With DATAPATH_TREE_BELOW the tree builder builds below each of its leaf
# buffers. The leaf cell must then be outside the tree list, because the
# tree builder skips a net driven by one of its own buffers.
if {[info exists ::env(DATAPATH_TREE_LEVELS)] && $::env(DATAPATH_TREE_LEVELS) > 0} {
  source $::env(DAVAO_FLOW)/clock_datapath_tree.tcl
  build_datapath_tree datapath_clk $::env(DATAPATH_TREE_LEVELS) \
    $::env(DATAPATH_TREE_LEAF_CELL) $::env(DATAPATH_TREE_UPPER_CELL) \
    [expr {[info exists ::env(DATAPATH_TREE_LEG_DRIVERS)] && $::env(DATAPATH_TREE_LEG_DRIVERS)}]
  set tree_nets [lsearch -all -inline -not -exact $tree_nets datapath_clk]
  if {[info exists ::env(DATAPATH_TREE_BELOW)] && $::env(DATAPATH_TREE_BELOW)} {
    if {$::env(DATAPATH_TREE_LEAF_CELL) in $tree_cells} {
      utl::error FLW 955 "Datapath tree leaf cell $::env(DATAPATH_TREE_LEAF_CELL) is in the tree list."
    }
    foreach leaf $::kd_leaves {
      lappend tree_nets [get_full_name [get_nets -of_objects [get_pins $leaf/Y]]]
    }
  }
}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $tree_cells -root_buf [lindex $tree_cells end] \
  -sink_clustering_enable -repair_clock_nets -balance_levels]
utl::info FLW 972 "Trees on [join $tree_nets {, }]."
