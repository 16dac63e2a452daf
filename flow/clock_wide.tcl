# ----------------------------------------------------------------------------
# clock_wide.tcl
# Datapath tree legs estimated as wide M6 and M7 wires
# ----------------------------------------------------------------------------

# Nets between datapath tree buffers
proc datapath_leg_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_dp_* [[$driver getInst] getName]]} {
      continue
    }
    set legs 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match clkbuf_dp_* [[$iterm getInst] getName]]} {
        set legs 0
        break
      }
    }
    if {$legs} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Placement parasitics with wide legs
# The legs are routed under the trunk rule, twice the width on M6 and M7,
# where the placement estimate puts every clock wire on single-width M5. They
# are estimated again at half the layer resistance of M6 (horizontal) and M7
# (vertical). The capacitance stays at the layer's, since the rule doubles
# the spacing as well. The estimate of one net does not mark the timing
# stale, so the delays are invalidated by hand.
proc estimate_clock_parasitics {{clock_layer M5}} {
  estimate_parasitics -placement
  set legs [datapath_leg_nets]
  if {![llength $legs]} {
    return 0
  }
  set tech [ord::get_db_tech]
  lassign [est::dblayer_wire_rc [$tech findLayer M6]] h_res h_cap
  lassign [est::dblayer_wire_rc [$tech findLayer M7]] v_res v_cap
  set_wire_rc -clock -h_resistance [expr {$h_res * 0.5e-9}] -h_capacitance [expr {$h_cap * 1e9}] \
    -v_resistance [expr {$v_res * 0.5e-9}] -v_capacitance [expr {$v_cap * 1e9}]
  foreach net $legs {
    est::estimate_parasitic_net [get_nets $net]
  }
  set_wire_rc -clock -layer $clock_layer
  sta::delays_invalid
  return [llength $legs]
}
