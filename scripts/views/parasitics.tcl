# ----------------------------------------------------------------------------
# parasitics.tcl
# Parasitics of the views' timing sessions
# ----------------------------------------------------------------------------

# VIEWS_PARASITICS is spef for the views of a routed block, read from the
# views' own extraction, or grt for a database before detailed routing,
# timed on its global routes. Returns a label for the views' headers.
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
