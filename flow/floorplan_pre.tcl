# ----------------------------------------------------------------------------
# floorplan_pre.tcl
# Cell restrictions ahead of the floorplan repair
# ----------------------------------------------------------------------------

# The floorplan step resizes cells before any later step has set the
# restrictions, so they are set here too: no low-drive cells, no DFFHQx4,
# no new scan flops or clock gates.
set_dont_use $::env(DONT_USE_CELLS)
