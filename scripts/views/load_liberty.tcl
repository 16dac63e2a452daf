# ----------------------------------------------------------------------------
# load_liberty.tcl
# Timing model read back with one mode's SDC
# ----------------------------------------------------------------------------

# Kit and macro libraries
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_liberty $::env(VIEWS_LIB)

# Model cell
set cells [get_lib_cells -quiet */davao_scu]
if {[llength $cells] != 1} {
  puts "views: FAIL [llength $cells] cells davao_scu in $::env(VIEWS_LIB), expected 1"
  exit 1
}

# ============================================================================
# Wrapper
# ============================================================================

# OpenSTA links a Verilog top only, so the model is placed in a wrapper
# whose ports take the model's names.
set declarations {}
set connections  {}
set ports [[lindex $cells 0] liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} {
    continue
  }
  set name  [get_name $port]
  set range ""
  if {[$port is_bus]} {
    set indices {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> index
      lappend indices $index
    }
    $members finish
    set indices [lsort -integer $indices]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  set direction [string map {bidirect inout} [get_property $port direction]]
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
$ports finish

# Wrapper file
set file [open $::env(VIEWS_WRAPPER) w]
puts $file "module davao_scu_model ([join [lmap item $connections {regsub {^\s+\.(\S+)\(.*$} $item {\1}}] {, }]);"
puts $file [join $declarations \n]
puts $file "  davao_scu u_block (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file

read_verilog $::env(VIEWS_WRAPPER)
link_design davao_scu_model

# ============================================================================
# Constraints
# ============================================================================

read_sdc $::env(VIEWS_SDC)
report_checks -path_delay min_max -group_path_count 1

puts [format "views: Liberty read: %s with %s, %d ports, clocks %s" \
  [file tail $::env(VIEWS_LIB)] [file tail $::env(VIEWS_SDC)] [llength $connections] \
  [join [lsort [lmap clock [all_clocks] {get_name $clock}]] {, }]]
