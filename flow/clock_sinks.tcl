# ----------------------------------------------------------------------------
# clock_sinks.tcl
# Clock sinks below a net, through buffers
# ----------------------------------------------------------------------------

# Clock sinks through buffers and inverters
proc clock_sinks {net} {
  set sinks {}
  set nets  [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach pin [get_pins -of_objects $current -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
        # Dummy loads drive nothing
        set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {[llength $next] && $next ne "NULL"} {
          lappend nets $next
        }
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}
