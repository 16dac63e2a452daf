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
set mode $::env(HOLD_LIST_MODE)
if {$mode eq "shift"} {
  set sdc $::env(DAVAO_SHIFT_SDC)
  file copy -force $sdc $::env(RESULTS_DIR)/5_4_shift.sdc
  load_design 5_4_eco_done.odb 5_4_shift.sdc
} else {
  set sdc $::env(DAVAO_SDC)
  load_design 5_4_eco_done.odb 5_route.sdc
}
source $::env(DAVAO_FLOW)/eco_util.tcl
eco_constraints $sdc
# An ICG cell whose SE is held at 1 passes no rising edge in OpenSTA, so in
# shift every register behind a regional clock gate went untimed here: on
# run 014's closed database the flow found shift hold at SS met by 23.4 ps,
# where the sign-off command read -19.1 ps on a register of the datapath
# gate. The case on scan_en moves from the port to the SE pins of the scan
# registers, which selects SI as before, and leaves the clock gates' SE
# free, so the shift clock passes them.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set se_pins {}
  foreach cell [get_cells -filter "ref_name =~ SDF*"] {
    lappend se_pins [get_pins [get_full_name $cell]/SE]
  }
  set_case_analysis 1 $se_pins
  utl::info FLW 998 "scan_en held at 1 on the SE pins of [llength $se_pins] scan registers."
}
eco_read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
eco_report_slack $mode routed
set corner [lindex [eco_corners] 0]
set listed [eco_write_hold_list $::env(HOLD_SLACK_MARGIN) $::env(RESULTS_DIR)/5_6_hold_${mode}_${corner}.txt]
utl::info FLW 997 "$listed $mode endpoints under $::env(HOLD_SLACK_MARGIN) ps of hold at $corner."

# Slew and capacitance over their Liberty limits, in func at SS, for the
# repeaters of flow/eco_hold.tcl: the repairs before the route estimated
# the parasitics of long nets, and run 014's extraction found 351 pins over
# 320 ps on 87 of them.
if {$mode eq "func" && $corner eq "slow"} {
  report_check_types -max_slew -max_capacitance -violators > $::env(RESULTS_DIR)/5_6_electrical_func_slow.rpt
}
