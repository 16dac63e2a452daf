# ----------------------------------------------------------------------------
# netlist.tcl
# Verilog netlist of the routed block
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)

# Written without supply pins, because the cells' Liberty and Verilog models
# have none. Physical-only cells such as fillers and taps are left out.
write_verilog -remove_cells [find_physical_only_masters] $::env(VIEWS_FILE)
