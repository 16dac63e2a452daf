# ----------------------------------------------------------------------------
# netlist.tcl
# Verilog netlists of the routed block
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)

# Logic netlist without supplies
write_verilog -remove_cells [find_physical_only_masters] $::env(VIEWS_FILE)

# Supply netlist for LVS
write_verilog -include_pwr_gnd $::env(VIEWS_PG_FILE)
