# ----------------------------------------------------------------------------
# eco_drt.tcl
# Routed ECO, last part: detailed routing of the nets that the ECO took up,
# fill, and the func timing with extracted parasitics
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_preroute.odb 5_route.sdc
source $::env(DAVAO_FLOW)/eco_util.tcl
eco_constraints $::env(DAVAO_SDC)

# The router can stop (DRT-1231) when, in a later pass, it takes up an
# untouched routed net and finds no access point on one of its pins: in run
# 010 the data pin of a register two rows from a hold buffer, in the third
# pass. Pin access run on the same database beforehand gave every one of
# its 405,314 pins an access point, so such pins are not known in advance.
# The nets of the pins named in ECO_RELEASE_PINS, and of any pin on which
# the router stops here, lose their wires and are routed from the start,
# up to ECO_ROUTE_TRIES times.
check_placement
eco_release_pins $::env(ECO_RELEASE_PINS)
set tries 0
while {1} {
  incr tries
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]} {
    break
  }
  if {$tries >= $::env(ECO_ROUTE_TRIES) || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
    utl::error FLW 985 "Detailed route failed after $tries tries: $message"
  }
  utl::warn FLW 986 "Detailed route try $tries stopped on $pin; its nets are routed again."
  eco_release_pins [list $pin]
}
utl::info FLW 987 "Detailed route done in $tries tries."
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
eco_extract $::env(RESULTS_DIR)/5_4_eco_after.spef
eco_report_slack func after
