# ----------------------------------------------------------------------------
# route_image.tcl
# Picture of the routed design
# ----------------------------------------------------------------------------

# Supply nets are left out, so that the signal and clock wiring shows over
# the cells and macros.
read_db $::env(IMAGE_ODB)
save_image -width 540 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
