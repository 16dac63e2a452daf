# ----------------------------------------------------------------------------
# eco_route.tcl
# Routed ECO, fourth part: the last func hold repair, on the database as
# loaded, with no direct edit before the timing (flow/eco.tcl says why).
# The database that it writes is routed by flow/eco_drt.tcl, in a session
# of its own, so that a failed detailed route restarts from here without
# the repairs.
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_shift.odb 5_route.sdc
source $::env(DAVAO_FLOW)/eco_util.tcl
eco_constraints $::env(DAVAO_SDC)

# The setup repair of the func part can undo some of its hold repair, and
# the shift part changes paths too, so func hold is repaired once more, on
# global-route parasitics.
estimate_parasitics -global_routing
eco_report_slack func routed_eco
eco_begin
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_report_slack func hold
# The hold buffers can overfill a few global-route cells that the routed
# wires already fill; the detailed router takes them as they are.
eco_end $::env(REPORTS_DIR)/congestion_eco_route.rpt -allow_congestion

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_preroute.odb
