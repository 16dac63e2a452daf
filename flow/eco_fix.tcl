# ----------------------------------------------------------------------------
# eco_fix.tcl
# Routing fix after the hold ECO: the route's last violations taken up, the
# remaining slew misses repeated, hold endpoints under the margin buffered,
# and named registers' clock repeaters hung on another net of their tree;
# routed by flow/eco_drt.tcl with ECO_STAGE = 5_7_fix
# ----------------------------------------------------------------------------

# The hold ECO's route (run 015) ended after its pass 4 with 15
# violations, 4 of them shorts, and its extraction left 7 pins over the
# slew limit at SS. The lists of flow/eco_hold_list.tcl, read on that
# database (HOLD_LIST_FROM = 5_6_hold, HOLD_LIST_TO = 5_7), give the
# endpoints under the hold margin and the pins over the slew or
# capacitance limit. The cells are made as in the hold ECO
# (flow/eco_repair.tcl), named fix_hold_eco_N and fix_slew_eco_N.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_hold_done.odb 5_route.sdc
source $::env(DAVAO_FLOW)/eco_util.tcl
source $::env(DAVAO_FLOW)/eco_repair.tcl
source $::env(DAVAO_FLOW)/clock_repeaters.tcl
eco_constraints $::env(DAVAO_SDC)
estimate_parasitics -global_routing

set listed {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    set listed [eco_read_hold_list $::env(RESULTS_DIR)/5_7_hold_${mode}_${corner}.txt $listed]
  }
}
set targets [eco_hold_targets $listed]

eco_begin
eco_hold_buffers $targets fix_
eco_slew_repeaters $::env(RESULTS_DIR)/5_7_electrical_func_slow.rpt fix_
foreach {register net} $::env(CLOCK_REHANG) {
  clock_rehang $register $net
}
eco_release_report_nets $::env(REPORTS_DIR)/5_6_hold_drc.rpt
eco_end $::env(REPORTS_DIR)/congestion_eco_fix.rpt -allow_congestion
orfs_write_db $::env(RESULTS_DIR)/5_7_fix_preroute.odb
