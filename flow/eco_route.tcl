# ----------------------------------------------------------------------------
# eco_route.tcl
# Routed ECO, last part: detailed routing of the nets that the ECO took up,
# fill, and the func timing with extracted parasitics
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_shift.odb 5_route.sdc
source $::env(DAVAO_FLOW)/eco_util.tcl
source $::env(DAVAO_FLOW)/clock_repeaters.tcl
eco_constraints $::env(DAVAO_SDC)

# Repeaters on the clock wire of the registers whose clock pin was over the
# slew limit, made in the database before any parasitics, like the changes
# of flow/eco.tcl.
# They come after the repair, which therefore did not see them: the
# repeated register's clock comes earlier by about the wire's delay, and
# the timing after routing shows what that does.
eco_begin
clock_repeaters $::env(CLOCK_REPEATER_REGISTERS) $::env(CLOCK_REPEATER_STEP)
eco_end $::env(REPORTS_DIR)/congestion_eco_repeaters.rpt

# The setup repair of the func part can undo some of its hold repair, and
# the shift part and the repeaters change paths too, so func hold is
# repaired once more, on global-route parasitics.
estimate_parasitics -global_routing
eco_report_slack func routed_eco
eco_begin
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_report_slack func hold
# The hold buffers can overfill a few global-route cells that the routed
# wires already fill; the detailed router takes them as they are.
eco_end $::env(REPORTS_DIR)/congestion_eco_route.rpt -allow_congestion

# Only the nets with no wire are routed; the others keep their wires.
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
eco_extract $::env(RESULTS_DIR)/5_4_eco_after.spef
eco_report_slack func after
