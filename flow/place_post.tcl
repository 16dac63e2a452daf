# ----------------------------------------------------------------------------
# place_post.tcl
# Supplies of the cells that placement added
# ----------------------------------------------------------------------------

# Port buffers, repair buffers and resized cells come without supply
# connections, so the grid's rules are applied again.
global_connect
