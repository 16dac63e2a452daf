# ----------------------------------------------------------------------------
# load_spef.tcl
# Netlist and SPEF read back with the functional SDC
# ----------------------------------------------------------------------------

# Libraries of the corner
if {![llength $::env(VIEWS_LIBS)]} {
  puts "views: FAIL no Liberty files for the corner"
  exit 1
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# Netlist, constraints and parasitics
read_verilog $::env(VIEWS_NETLIST)
link_design davao_scu
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# Annotation and worst paths
report_parasitic_annotation
report_checks -path_delay min_max -group_path_count 1

puts [format "views: SPEF read: %s on %s, %d nets" \
  [file tail $::env(VIEWS_SPEF)] [file tail $::env(VIEWS_NETLIST)] [llength [get_nets -hierarchical *]]]
