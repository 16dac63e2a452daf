# ----------------------------------------------------------------------------
# grt_trial.tcl
# Quick global route of a placed database for judging a floorplan
# ----------------------------------------------------------------------------

# Five congestion iterations at the flow's layer adjustment, or at the pairs
# of layer and adjustment in TRIAL_ADJUST, with the overflow left in place,
# so that two placements compare at the same effort. The tree's nets keep no
# rule here, since the trunk and tree are not built.
read_db $::env(TRIAL_ODB)
set_global_routing_layer_adjustment M2-M7 0.25
foreach {layer adjustment} [expr {[info exists ::env(TRIAL_ADJUST)] ? $::env(TRIAL_ADJUST) : ""}] {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -congestion_iterations $::env(TRIAL_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $::env(TRIAL_DIR)/congestion.rpt

# Heat maps by layer
# The heat map is filled only in a session with the GUI, which runs
# offscreen here.
foreach layer {{} M2 M3 M4 M5 M6 M7} {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $::env(TRIAL_DIR)/congestion_[expr {$layer eq "" ? "all" : $layer}].csv
}
exit
