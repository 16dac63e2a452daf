# ----------------------------------------------------------------------------
# grt_post.tcl
# Congestion pictures after global routing
# ----------------------------------------------------------------------------

# Congestion heat maps by layer
set layers {{} M2 M3 M4 M5 M6 M7}
foreach layer $layers {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing ShowLegend 1
  set name [expr {$layer eq "" ? "all" : $layer}]
  save_image -width 900 \
    -display_option {Nets/* false} \
    -display_option {Layers/* false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $::env(REPORTS_DIR)/5_1_congestion_$name.png
}
utl::info FLW 933 "Congestion pictures for [llength $layers] layer sets in $::env(REPORTS_DIR)."
