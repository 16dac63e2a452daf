# ----------------------------------------------------------------------------
# cts_post.tcl
# Constraints read again on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which
# only the built tree gives. The SDC is read again with the tree marked as
# built, and timing is repaired against it here, since the CTS step itself
# skips repair.
set ::clock_tree_built 1
read_sdc $::env(DAVAO_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
