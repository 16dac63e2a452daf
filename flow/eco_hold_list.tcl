# ----------------------------------------------------------------------------
# eco_hold_list.tcl
# Hold ECO, first part: the endpoints that miss hold in one mode
# (HOLD_LIST_MODE, func or shift) at one corner (CORNERS), listed on the
# extraction of the routed database for flow/eco_hold.tcl
# ----------------------------------------------------------------------------

# One corner a session, as the sign-off command times them: with both
# corners loaded, the flow read shift hold at SS on run 014's closed
# database at +23.4 ps where the sign-off command read -19.1 ps, on a path
# from a bclk register to an hclk synchronizer whose clock comes through
# the shift delay (flow/shift_clock.tcl).
source $::env(SCRIPTS_DIR)/load.tcl

# HOLD_LIST_FROM names the database that is read (5_4_eco by default, the
# routed ECO's), and HOLD_LIST_TO the prefix of the lists written (5_6 by
# default, for the hold ECO; 5_7 for the routing fix of flow/eco_fix.tcl,
# which reads the hold ECO's database).
set from 5_4_eco
if {[env_var_exists_and_non_empty HOLD_LIST_FROM]} {
  set from $::env(HOLD_LIST_FROM)
}
set to 5_6
if {[env_var_exists_and_non_empty HOLD_LIST_TO]} {
  set to $::env(HOLD_LIST_TO)
}

set mode $::env(HOLD_LIST_MODE)
if {$mode eq "shift"} {
  set sdc $::env(DAVAO_SHIFT_SDC)
  file copy -force $sdc $::env(RESULTS_DIR)/5_4_shift.sdc
  load_design ${from}_done.odb 5_4_shift.sdc
} else {
  set sdc $::env(DAVAO_SDC)
  load_design ${from}_done.odb 5_route.sdc
}
source $::env(DAVAO_FLOW)/eco_util.tcl
eco_constraints $sdc
# In shift the clock gates' SE is left free, so that the shift clock
# passes them (eco_shift_clock_gates in flow/eco_util.tcl): on run 014's
# closed database the flow then read shift hold at SS at the -19.1 ps of
# the sign-off command, and at +23.4 ps without it.
if {$mode eq "shift"} {
  eco_shift_clock_gates
}
eco_read_spef $::env(RESULTS_DIR)/${from}_after.spef
eco_report_slack $mode routed
set corner [lindex [eco_corners] 0]
set listed [eco_write_hold_list $::env(HOLD_SLACK_MARGIN) $::env(RESULTS_DIR)/${to}_hold_${mode}_${corner}.txt]
utl::info FLW 997 "$listed $mode endpoints under $::env(HOLD_SLACK_MARGIN) ps of hold at $corner."

# Slew and capacitance over their Liberty limits, in func at SS, for the
# repeaters of flow/eco_hold.tcl: the repairs before the route estimated
# the parasitics of long nets, and run 014's extraction found 351 pins over
# 320 ps on 87 of them.
if {$mode eq "func" && $corner eq "slow"} {
  report_check_types -max_slew -max_capacitance -violators > $::env(RESULTS_DIR)/${to}_electrical_func_slow.rpt
}
