# ----------------------------------------------------------------------------
# eco_hold.tcl
# Hold ECO on the routed database: hold buffers and repeaters from the
# extraction's timing, the trunk's wires under its narrower rule, and the
# nets of the route's last violations, all taken up for flow/eco_drt.tcl
# (ECO_STAGE = 5_6_hold)
# ----------------------------------------------------------------------------

# On run 014's closed database the sign-off command found func hold
# missed at FF on 109 endpoints by up to 6.9 ps (inputs of the core ports'
# write data to their registers, and register-to-scan-input paths), shift
# hold missed at SS by up to 19.1 ps, 351 pins over the slew limit on 87
# long nets, and the router's 45 violations. The closure's swaps to a
# slower threshold mended one hold path; the rest needs cells, and so a
# detailed route. This session adds hold buffers in front of the
# endpoints and repeaters on the long nets, lays the trunk again under its
# rule, which is single-width on M4 and M5 now (flow/grt_pre.tcl), and
# takes up the nets of the route's other violations. It starts from the
# routed database before the closure, which runs after its route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_done.odb 5_route.sdc
source $::env(DAVAO_FLOW)/eco_util.tcl
source $::env(DAVAO_FLOW)/eco_repair.tcl
eco_constraints $::env(DAVAO_SDC)
# The global router is set up from the database's routes, as in the
# closure (flow/close_vt.tcl), before incremental routing starts.
estimate_parasitics -global_routing

# The endpoints under the margin come from flow/eco_hold_list.tcl, one
# list for each mode and corner, on the extraction, before anything
# changes. repair_timing stopped here with EST-0104 (inconsistent
# parasitics state) once the extraction was read and incremental global
# routing had started, and on the routed database it takes the wires off
# the nets that it touches (flow/close_util.tcl), so the buffers are made
# in the database itself (eco_buffer): one BUFx2 in front of each such
# endpoint, two where it misses by more than HOLD_ECO_TWO_BELOW ps and
# three below HOLD_ECO_THREE_BELOW. An endpoint with less than
# HOLD_ECO_SETUP_FLOOR ps of setup slack in any list, or a port, is left
# as it is and named.
set listed {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    set listed [eco_read_hold_list $::env(RESULTS_DIR)/5_6_hold_${mode}_${corner}.txt $listed]
  }
}
set targets [eco_hold_targets $listed]

eco_begin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
eco_hold_buffers $targets ""

# Nets over the slew or capacitance limit at SS (flow/eco_hold_list.tcl)
# get a BUFx6f halfway between their driver and the centre of their loads,
# which then drives every load: each half of the wire carries about half
# the resistance and capacitance of the whole. Clock and supply nets are
# left out.
eco_slew_repeaters $::env(RESULTS_DIR)/5_6_electrical_func_slow.rpt ""

set trunk_wires 0
foreach net [$block getNets] {
  if {[string match clock_trunk* [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr trunk_wires
  }
}
utl::info FLW 955 "$trunk_wires trunk nets taken up."
eco_release_report_nets $::env(REPORTS_DIR)/5_4_eco_drc.rpt

eco_end $::env(REPORTS_DIR)/congestion_eco_hold.rpt -allow_congestion
orfs_write_db $::env(RESULTS_DIR)/5_6_hold_preroute.odb
