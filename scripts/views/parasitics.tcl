# ----------------------------------------------------------------------------
# parasitics.tcl
# Parasitics of the views' timing sessions
# ----------------------------------------------------------------------------

# Parasitics by VIEWS_PARASITICS
proc views_parasitics {} {
  switch -- $::env(VIEWS_PARASITICS) {
    spef {
      read_spef $::env(VIEWS_SPEF)
      return "extracted parasitics ([file tail $::env(VIEWS_SPEF)])"
    }
    grt {
      source $::env(PLATFORM_DIR)/setRC.tcl
      if {![grt::have_routes]} {
        utl::error FLW 904 "[file tail $::env(VIEWS_ODB)] has no global routes."
      }
      estimate_parasitics -global_routing
      return "global-route parasitics"
    }
    default {
      utl::error FLW 908 "VIEWS_PARASITICS is $::env(VIEWS_PARASITICS), not spef or grt."
    }
  }
}
