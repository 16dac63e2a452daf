# ----------------------------------------------------------------------------
# place_repair.tcl
# Setup repair after global placement, low Vt by stages
# ----------------------------------------------------------------------------

# LVT is offered first and SLVT only for what LVT leaves, because the
# repair takes the fastest Vt that it is given and SLVT is held to 28% of
# the cells. The Vt swap still takes some SLVT cells while they are
# dont_use, so the share is checked at the end.
set slvt_limit 28.0

# Cells by threshold
proc vt_share {} {
  set cells 0
  foreach flavor {R L SL} {
    set count($flavor) 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      incr count($flavor)
    }
  }
  return [list $cells $count(R) $count(L) $count(SL)]
}

# Threshold shares and slack
proc report_vt {label} {
  lassign [vt_share] cells rvt lvt slvt
  utl::info FLW 960 [format "%-14s %6d cells, RVT %5.1f%%, LVT %5.1f%%, SLVT %5.1f%%, WNS %7.1f ps, TNS %9.1f ns" \
    $label $cells [expr {100.0 * $rvt / $cells}] [expr {100.0 * $lvt / $cells}] [expr {100.0 * $slvt / $cells}] \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
  return [expr {100.0 * $slvt / $cells}]
}

# Regional gates
# Once the tree is built the registers behind a gate are clocked about
# 210 ps after it (gate 45 ps and regional tree 165 ps at SS), which the
# ideal clock hides. The gates' clock pins are taken 210 ps early, and every
# register and macro clock pin is set back to zero, because a latency on a
# gate would otherwise reach its registers too.
set gate_latency -210
set_clock_latency $gate_latency [get_pins u_clock_gate_*/CLK]
set_clock_latency 0 [concat [all_registers -clock_pins] [get_pins {*u_macro/clk *u_macro/rclk *u_macro/wclk}]]

estimate_parasitics -placement
report_vt "before repair"

# LVT pass
unset_dont_use [get_lib_cells *_ASAP7_75t_L]
set_dont_use $::env(DAVAO_DONT_USE)
repair_timing_helper -setup -skip_last_gasp
estimate_parasitics -placement
report_vt "LVT pass"

# SLVT pass
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DAVAO_DONT_USE)
repair_timing_helper -setup
estimate_parasitics -placement
set slvt [report_vt "SLVT pass"]

# SLVT limit
if {$slvt > $slvt_limit} {
  utl::error FLW 961 [format "SLVT is %.1f%% of the cells, over the limit of %.0f%%." $slvt $slvt_limit]
}
