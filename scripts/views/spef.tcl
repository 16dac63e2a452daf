# ----------------------------------------------------------------------------
# spef.tcl
# Parasitics of the routed block
# ----------------------------------------------------------------------------

read_db $::env(VIEWS_ODB)

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_FILE)
