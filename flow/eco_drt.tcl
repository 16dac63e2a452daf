# ----------------------------------------------------------------------------
# eco_drt.tcl
# Routed ECO, last part: detailed routing of the nets that the ECO took up,
# fill, and the func timing with extracted parasitics
# ----------------------------------------------------------------------------

# A route can be split over two sessions: with ECO_DRT_PASSES set, the
# session stops after that many passes and writes 5_4_eco_partial.odb; with
# ECO_DRT_RESUME = 1, the next one starts from that database. The router
# leaves the wires of a database that it reads as they are, so the nets of
# the partial route's violations lose their wires first. The router's
# first three passes worked over the whole die in run 009, which started
# from global routes, and in run 011, which started from the wires of a
# clean route; but they took 65, 75 and 57 minutes in the first and 38, 32
# and 16 in the second.
#
# ECO_STAGE names the files: 5_4_eco for the routed ECO, 5_6_hold for the
# hold ECO on its routed database (flow/eco_hold.tcl), 5_7_fix for the
# routing fix after it (flow/eco_fix.tcl). The session reads
# STAGE_preroute.odb, or STAGE_partial.odb, and writes STAGE_routed.odb,
# STAGE_done.odb and STAGE_after.spef. The hold ECO's route ends after
# pass HOLD_DRT_LAST_PASS, the fix's after FIX_DRT_LAST_PASS
# (flow/config.mk).
source $::env(SCRIPTS_DIR)/load.tcl
set stage 5_4_eco
if {[env_var_exists_and_non_empty ECO_STAGE]} {
  set stage $::env(ECO_STAGE)
}
set resume [expr {[env_var_exists_and_non_empty ECO_DRT_RESUME] && $::env(ECO_DRT_RESUME) eq "1"}]
load_design [expr {$resume ? "${stage}_partial.odb" : "${stage}_preroute.odb"}] 5_route.sdc
source $::env(DAVAO_FLOW)/eco_util.tcl
eco_constraints $::env(DAVAO_SDC)
# The router counts its passes from 0, and -droute_end_iter names the last
# one that it runs: in run 012, -droute_end_iter 1 went on into a second
# pass after the first.
set last_pass $::env(DETAILED_ROUTE_END_ITERATION)
if {$stage eq "5_6_hold"} {
  set last_pass $::env(HOLD_DRT_LAST_PASS)
} elseif {$stage eq "5_7_fix"} {
  set last_pass $::env(FIX_DRT_LAST_PASS)
}
set partial [env_var_exists_and_non_empty ECO_DRT_PASSES]
if {$partial} {
  set last_pass [expr {$::env(ECO_DRT_PASSES) - 1}]
}

# The router can stop (DRT-1231) when, in a later pass, it takes up an
# untouched routed net and finds no access point on one of its pins: in run
# 010 the data pin of a register two rows from a hold buffer, in the third
# pass. Pin access run on the same database beforehand gave every one of
# its 405,314 pins an access point, so such pins are not known in advance.
# The nets of the pins named in ECO_RELEASE_PINS, and of any pin on which
# the router stops here, lose their wires and are routed from the start,
# up to ECO_ROUTE_TRIES times.
#
# The error that the router raises carries only its code, DRT-1231, and
# not the pin: in run 015 the first try stopped in its third pass on the
# SE pin of a scan register, and the session ended there instead of trying
# again. The pin is therefore read from the session's log, the newest log
# in LOG_DIR, which the flow writes as the session runs. The hold ECO's
# route also releases the pins of HOLD_RELEASE_PINS first.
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
check_placement
if {$resume} {
  eco_release_report_nets $::env(REPORTS_DIR)/${stage}_partial_drc.rpt
} else {
  eco_release_pins $::env(ECO_RELEASE_PINS)
  if {$stage eq "5_6_hold"} {
    eco_release_pins $::env(HOLD_RELEASE_PINS)
  }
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
if {$partial} {
  orfs_write_db $::env(RESULTS_DIR)/${stage}_partial.odb
  file copy -force $::env(REPORTS_DIR)/${stage}_drc.rpt $::env(REPORTS_DIR)/${stage}_partial_drc.rpt
  utl::info FLW 995 "Route stopped after $::env(ECO_DRT_PASSES) passes; ECO_DRT_RESUME=1 goes on from ${stage}_partial.odb."
  exit
}
orfs_write_db $::env(RESULTS_DIR)/${stage}_routed.odb

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The flow's 5_route.odb is written by the closure after it
# (flow/close_vt.tcl).
orfs_write_db $::env(RESULTS_DIR)/${stage}_done.odb
eco_extract $::env(RESULTS_DIR)/${stage}_after.spef
eco_report_slack func ${stage}_after
