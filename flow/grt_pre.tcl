# ----------------------------------------------------------------------------
# grt_pre.tcl
# Before global routing, inside the stock step, and before each incremental
# global route of the routed ECO (flow/eco_util.tcl)
# ----------------------------------------------------------------------------

# Clock nets keep the platform's layers, M4 to M7. Held to M5 to M7, the
# clock nets of run 008's tree reached the gates 12.8 ps and the latest
# datapath register 39.5 ps sooner at global route, but on the tree of run
# 012 the router then ran all 30 of its extra iterations with about 2,500
# cells overfilled, nearly all horizontal and within 40 um of the centre
# line, where the tree's upper levels leave the gate cluster: M6 is the
# only horizontal clock layer above M4, and the grid's straps take a third
# of it.

# The trunk nets (flow/cts_pre.tcl) take twice the width and spacing on M4
# to M7. On run 009's routed database the gates saw the clock at 166.4 to
# 167.3 ps, against 104.8 to 105.4 ps estimated on M5 at the tree step:
# the single-width trunk, routed on M4 with a detour, took the difference.
# The tree builder's own root nets carry its rule already; the trunk is
# built by insert_buffer and had none.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_trunk_2w2s] eq "NULL"} {
  create_ndr -name clock_trunk_2w2s -spacing {M4:M7 *2} -width {M4:M7 *2}
}
set trunk_nets 0
foreach net [$block getNets] {
  if {[string match clock_trunk* [$net getName]]} {
    assign_ndr -ndr clock_trunk_2w2s -net [$net getName]
    incr trunk_nets
  }
}
if {$trunk_nets < 2} {
  utl::error FLW 993 "Found $trunk_nets trunk nets, expected the trunk and its end."
}
utl::info FLW 994 "$trunk_nets trunk nets at twice the width and spacing on M4 to M7."
