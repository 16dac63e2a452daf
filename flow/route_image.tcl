# ----------------------------------------------------------------------------
# route_image.tcl
# Picture of the routed design
# ----------------------------------------------------------------------------

# The image writer runs without a display here, so the view is set through
# its options alone. Supply nets are left out, so that the signal and clock
# wires show over the cells and macros.
read_db $::env(IMAGE_ODB)
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
