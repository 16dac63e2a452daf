# ----------------------------------------------------------------------------
# grt_post.tcl
# Congestion picture of the global route
# ----------------------------------------------------------------------------

# Outside the GUI the heat map keeps all layers whatever layer is asked for,
# so the step writes one picture of all layers. make grt-trial gives the
# maps by layer from a session with the GUI.
gui::set_heatmap Routing ShowLegend 1
save_image -width 900 \
  -display_option {Nets/* false} \
  -display_option {Layers/* false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(REPORTS_DIR)/5_1_congestion.png
utl::info FLW 933 "Congestion picture in $::env(REPORTS_DIR)/5_1_congestion.png."
