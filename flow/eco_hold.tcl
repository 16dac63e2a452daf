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
set targets {}
set skipped 0
foreach pin [lsort [dict keys $listed]] {
  lassign [dict get $listed $pin] slack setup
  if {[string first / $pin] < 0} {
    utl::warn FLW 956 [format "Endpoint %s: hold %.1f ps at a port; left as it is." $pin $slack]
    incr skipped
    continue
  }
  if {$setup < $::env(HOLD_ECO_SETUP_FLOOR)} {
    utl::warn FLW 956 [format "Endpoint %s: hold %.1f ps, setup %.1f ps; left as it is." $pin $slack $setup]
    incr skipped
    continue
  }
  lappend targets [list $pin $slack]
}
utl::info FLW 957 "[dict size $listed] endpoints under $::env(HOLD_SLACK_MARGIN) ps of hold, [llength $targets] to get buffers, $skipped left."

eco_begin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffers 0
foreach target $targets {
  lassign $target name slack
  set slash [string last / $name]
  # The timer names cells without the backslashes that the database keeps
  # before brackets.
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\[ \] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 958 "No cell for endpoint $name."
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set count [expr {$slack < -$::env(HOLD_ECO_THREE_BELOW) ? 3 : ($slack < -$::env(HOLD_ECO_TWO_BELOW) ? 2 : 1)}]
  set loads [list $iterm]
  for {set i 0} {$i < $count} {incr i} {
    set buffer [eco_buffer BUFx2_ASAP7_75t_R hold_eco_$buffers $x $y $net $loads]
    set loads {}
    foreach buffer_iterm [$buffer getITerms] {
      if {[[$buffer_iterm getMTerm] getIoType] eq "INPUT"} {
        lappend loads $buffer_iterm
      }
    }
    incr buffers
  }
}
utl::info FLW 959 "$buffers hold buffers for [llength $targets] endpoints."

# Nets over the slew or capacitance limit at SS (flow/eco_hold_list.tcl)
# get a BUFx6f halfway between their driver and the centre of their loads,
# which then drives every load: each half of the wire carries about half
# the resistance and capacitance of the whole. Clock and supply nets are
# left out.
set report $::env(RESULTS_DIR)/5_6_electrical_func_slow.rpt
set file [open $report r]
set over_nets [dict create]
set over_pins 0
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} {
    continue
  }
  set slash [string last / $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\[ \] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 958 "No cell for pin $pin of $report."
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  # A load that got hold buffers above now sits on their short net; the
  # long net is the one in front of them.
  if {$net ne "NULL" && [string match hold_eco_* [$net getName]]} {
    continue
  }
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  dict set over_nets [$net getName] 1
  incr over_pins
}
close $file
set repeaters 0
foreach net_name [dict keys $over_nets] {
  set net [$block findNet $net_name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || [$net getBTermCount] > 0} {
    utl::warn FLW 931 "Net $net_name has no cell driver or no cell load; no repeater."
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set box [[$load getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set box [[$driver getInst] getBBox]
  set x [expr {(($sum_x / [llength $loads]) + ([$box xMin] + [$box xMax]) / 2.0) / 2.0 / $dbu}]
  set y [expr {(($sum_y / [llength $loads]) + ([$box yMin] + [$box yMax]) / 2.0) / 2.0 / $dbu}]
  eco_buffer BUFx6f_ASAP7_75t_R slew_eco_$repeaters $x $y $net $loads
  incr repeaters
}
utl::info FLW 932 "$over_pins pins over the slew or capacitance limit at SS on [dict size $over_nets] signal nets; $repeaters repeaters."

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
