# ----------------------------------------------------------------------------
# floorplan_pre.tcl
# Cell restrictions ahead of the floorplan repair
# ----------------------------------------------------------------------------

# The floorplan step resizes cells before any later step sets the cell
# restrictions, so they are set here as well.
set_dont_use $::env(DONT_USE_CELLS)
