# ----------------------------------------------------------------------------
# place_image.tcl
# Picture of the placed design
# ----------------------------------------------------------------------------

# Cells and macros only
read_db $::env(IMAGE_ODB)
save_image -width 540 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/* false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(IMAGE_PNG)
