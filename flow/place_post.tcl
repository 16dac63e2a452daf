# ----------------------------------------------------------------------------
# place_post.tcl
# Supplies of the cells that placement added
# ----------------------------------------------------------------------------

# Supplies of new and resized cells
global_connect
