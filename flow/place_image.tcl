# ----------------------------------------------------------------------------
# place_image.tcl
# Picture of the placed design
# ----------------------------------------------------------------------------

# The image writer runs without a display here, so the view is set through
# its options alone. Supply nets and layers are left out, so that the cells
# and macros show.
read_db $::env(IMAGE_ODB)
save_image -width 540 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/* false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(IMAGE_PNG)
