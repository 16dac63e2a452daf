# ----------------------------------------------------------------------------
# grt_pre.tcl
# Before global routing, inside the stock step, and before each incremental
# global route of the routed ECO (flow/eco_util.tcl)
# ----------------------------------------------------------------------------

# Clock nets keep the platform's layers, M4 to M7. Held to M5 to M7, the
# clock nets of run 008's tree reached the gates 12.8 ps and the latest
# datapath register 39.5 ps sooner at global route, but on the tree of run
# 012 the router still had 2,553 cells overfilled after 25 extra
# iterations, 99% of them horizontal and 88% between x = 80 and 120 um,
# beside the gate cluster where the tree's upper levels leave it: M6 is
# then the only horizontal clock layer, and the router derates it by 32%.

# The trunk nets (flow/cts_pre.tcl) take twice the spacing on M4 to M7 and
# twice the width on M6 and M7. On run 009's routed database the gates saw
# the clock at 166.4 to 167.3 ps, against 104.8 to 105.4 ps estimated on M5
# at the tree step: the single-width trunk, routed on M4 with a detour,
# took the difference. With twice the width on M4 to M7 too, run 013's
# route brought it to 107.9 to 110.0 ps, but the wide wire's jogs and via
# landings on M4 and M5 broke the rect-only rule 36 times, and the router's
# passes could not mend them; those two layers keep the single width. The
# tree builder's own root nets carry its rule already; the trunk is built
# by insert_buffer and had none.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_trunk_rule] eq "NULL"} {
  create_ndr -name clock_trunk_rule -spacing {M4:M7 *2} -width {M6:M7 *2}
}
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

# With CLOCK_UPPER_NDR = 1, the nets between tree buffers (driven by a tree
# or split buffer, with tree or split buffers and dummy loads only) take
# twice the spacing on M4 to M7 at single width. At twice the width on M6
# and M7 as well, as the trunk has it, their jogs left 62 rect-only shapes
# in the first pass of run 018's route, the kind that the router never
# mended on the trunk's M4 and M5 in run 013.
if {[$block findNonDefaultRule clock_upper_rule] eq "NULL"} {
  create_ndr -name clock_upper_rule -spacing {M4:M7 *2}
}
if {[info exists ::env(CLOCK_UPPER_NDR)] && $::env(CLOCK_UPPER_NDR)} {
  set upper_nets 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(clkbuf_|clock_split)} [[$driver getInst] getName]]} {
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
