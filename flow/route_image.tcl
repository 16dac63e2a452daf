# ----------------------------------------------------------------------------
# route_image.tcl
# Picture of the routed design
# ----------------------------------------------------------------------------

# Signal and clock wires
read_db $::env(IMAGE_ODB)
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
