# ----------------------------------------------------------------------------
# load_netlist.tcl
# Verilog netlist read back by OpenROAD
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Netlist
read_verilog $::env(VIEWS_NETLIST)
link_design davao_scu

# At least one instance
set block [ord::get_db_block]
set insts [llength [$block getInsts]]
if {$insts == 0} {
  puts "views: FAIL $::env(VIEWS_NETLIST) holds no instance"
  exit 1
}
puts [format "views: netlist read: %s, %d instances, %d ports, %d nets" \
  [file tail $::env(VIEWS_NETLIST)] $insts [llength [$block getBTerms]] [llength [$block getNets]]]
