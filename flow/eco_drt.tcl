# ----------------------------------------------------------------------------
# eco_drt.tcl
# Routed ECO, detailed route, fill and extraction
# ----------------------------------------------------------------------------

# The router keeps the wires that it reads from a database, so a route that
# resumes from a partial one first takes up the nets of its violations.
# ECO_DRT_RESUME counts the routes before this one.
source $::env(SCRIPTS_DIR)/load.tcl
set stage 5_4_eco
set round 0
if {[env_var_exists_and_non_empty ECO_DRT_RESUME]} {
  set round $::env(ECO_DRT_RESUME)
}
set resume [expr {$round > 0}]
load_design [expr {$resume ? "${stage}_resume.odb" : "${stage}_preroute.odb"}] 5_route.sdc
source $::env(DAVAO_FLOW)/eco_util.tcl
eco_constraints $::env(DAVAO_SDC)

# Last pass, counted from 0
set last_pass $::env(DETAILED_ROUTE_END_ITERATION)
set partial [env_var_exists_and_non_empty ECO_DRT_PASSES]
if {$partial} {
  set last_pass [expr {$::env(ECO_DRT_PASSES) - 1}]
}

# The router can stop (DRT-1231) when a later pass takes up a routed net
# and finds no access point on one of its pins, although pin access found
# one beforehand. The nets of ECO_RELEASE_PINS, and of any pin on which the
# router stops, are routed from scratch, up to ECO_ROUTE_TRIES times. The
# error carries only its code, so the pin is read from the newest log.
proc eco_drt_stop_pin {} {
  set logs [glob -nocomplain $::env(LOG_DIR)/*.log]
  if {[llength $logs] == 0} {
    return ""
  }
  set newest [lindex [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $logs] end]
  set file [open $newest r]
  set pin ""
  while {[gets $file line] >= 0} {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
  }
  close $file
  return $pin
}

# Route with retries
check_placement
if {$resume} {
  eco_release_report_nets $::env(REPORTS_DIR)/${stage}_resume_drc.rpt
  set last_pass $::env(ECO_RESUME_END_ITERATION)
} else {
  eco_release_pins $::env(ECO_RELEASE_PINS)
}
set tries 0
while {1} {
  incr tries
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt \
      -droute_end_iter $last_pass -verbose 1} message]} {
    break
  }
  set pin ""
  if {![regexp {Pin (\S+) does not have access point} $message -> pin] && [string match *DRT-1231* $message]} {
    set pin [eco_drt_stop_pin]
  }
  if {$tries >= $::env(ECO_ROUTE_TRIES) || $pin eq ""} {
    utl::error FLW 985 "Detailed route failed after $tries tries: $message"
  }
  utl::warn FLW 986 "Detailed route try $tries stopped on $pin; its nets are routed again."
  eco_release_pins [list $pin]
}
utl::info FLW 987 "Detailed route done in $tries tries."

# Violations left
set violations 0
if {[file exists $::env(REPORTS_DIR)/${stage}_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/${stage}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
utl::info FLW 935 "Route $round: $violations violations left."

# Violations left after the last pass are not moved by further passes, so
# their nets are routed from scratch in a new session on the written
# database (mk/flow.mk), up to ECO_ROUTE_RESUMES times.
if {$partial || ($violations > 0 && $round < $::env(ECO_ROUTE_RESUMES))} {
  orfs_write_db $::env(RESULTS_DIR)/${stage}_partial.odb
  file copy -force $::env(REPORTS_DIR)/${stage}_drc.rpt $::env(REPORTS_DIR)/${stage}_partial_drc.rpt
  utl::info FLW 934 "Route $round stopped with $violations violations; the next resumes from ${stage}_partial.odb."
  exit
}
orfs_write_db $::env(RESULTS_DIR)/${stage}_routed.odb

# Fill and extraction
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Routed database for the closure
orfs_write_db $::env(RESULTS_DIR)/${stage}_done.odb
eco_extract $::env(RESULTS_DIR)/${stage}_after.spef
eco_report_slack func ${stage}_after
eco_electrical ${stage}_after
