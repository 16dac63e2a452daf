# ----------------------------------------------------------------------------
# grt_pre.tcl
# Clock net rules before each global route
# ----------------------------------------------------------------------------

# Clock nets keep the platform's layers, M4 to M7. Held to M5 to M7 they
# overfill the global-route cells beside the gate cluster, where M6 is then
# the only horizontal clock layer.

# Trunk rule
# The trunk is built by insert_buffer, so it gets no rule from the tree
# builder, and at single width it detours on M4 and reaches the gates late.
# Twice the width is kept to M6 and M7, because wide jogs and via landings
# on M4 and M5 break the rect-only rule and the router cannot mend them.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_trunk_rule] eq "NULL"} {
  create_ndr -name clock_trunk_rule -spacing {M4:M7 *2} -width {M6:M7 *2}
}

# Trunk nets
set trunk_nets 0
foreach net [$block getNets] {
  if {[string match clock_trunk* [$net getName]]} {
    assign_ndr -ndr clock_trunk_rule -net [$net getName]
    incr trunk_nets
  }
}
if {$trunk_nets < 2} {
  utl::error FLW 993 "Found $trunk_nets trunk nets, expected the trunk and its end."
}
utl::info FLW 994 "$trunk_nets trunk nets at twice the spacing on M4 to M7 and twice the width on M6 and M7."

# Datapath tree legs
# The nets between the datapath tree's own buffers cross a quarter of the
# die each and take the trunk's rule.
source $::env(DAVAO_FLOW)/clock_wide.tcl
set legs [datapath_leg_nets]
foreach net $legs {
  assign_ndr -ndr clock_trunk_rule -net $net
}
if {[llength $legs]} {
  utl::info FLW 956 "[llength $legs] datapath tree nets under the trunk rule."
}

# Upper tree rule
# Nets between tree buffers take twice the spacing at single width,
# because at twice the width their jogs leave rect-only shapes on M6 and M7.
if {[$block findNonDefaultRule clock_upper_rule] eq "NULL"} {
  create_ndr -name clock_upper_rule -spacing {M4:M7 *2}
}

# Nets between tree buffers
if {[info exists ::env(CLOCK_UPPER_NDR)] && $::env(CLOCK_UPPER_NDR)} {
  set upper_nets 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(clkbuf_|clock_split)} [[$driver getInst] getName]]
        || [$net getNonDefaultRule] eq [$block findNonDefaultRule clock_trunk_rule]} {
      continue
    }
    set tree 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![regexp {^(clkbuf_|clock_split|clkload)} [[$iterm getInst] getName]]} {
        set tree 0
        break
      }
    }
    if {$tree} {
      assign_ndr -ndr clock_upper_rule -net [$net getName]
      incr upper_nets
    }
  }
  utl::info FLW 995 "$upper_nets nets between tree buffers at twice the spacing on M4 to M7."
}
