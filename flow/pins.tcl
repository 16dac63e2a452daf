# ----------------------------------------------------------------------------
# pins.tcl
# Pin sides by port prefix
# ----------------------------------------------------------------------------

# Edges and centre line
set block    [ord::get_db_block]
set die      [$block getDieArea]
set west     [ord::dbu_to_microns [$die xMin]]
set east     [ord::dbu_to_microns [$die xMax]]
set middle   [expr {($west + $east) / 2.0}]
set centre_y [expr {[ord::dbu_to_microns [expr {[$die yMin] + [$die yMax]}]] / 2.0}]

# bclk at mid-height, west edge
place_pin -pin_name bclk -layer M4 -location [list $west $centre_y] -pin_size {0.240 0.024} -force_to_die_boundary

# Core ports
# A micron is kept clear either side of the middle, so that no pin sits on
# the line between two cores' halves.
set west_end   [expr {$middle - 1.0}]
set east_start [expr {$middle + 1.0}]
set_io_pin_constraint -region top:$west-$west_end      -pin_names [get_ports core0_*]
set_io_pin_constraint -region top:$east_start-$east    -pin_names [get_ports core1_*]
set_io_pin_constraint -region bottom:$west-$west_end   -pin_names [get_ports core2_*]
set_io_pin_constraint -region bottom:$east_start-$east -pin_names [get_ports core3_*]

# Memory port
set_io_pin_constraint -region right:* -pin_names [get_ports axi_*]

# Registers, clocks, resets and scan
set_io_pin_constraint -region left:* -pin_names [get_ports {ahb_* hclk sclk bresetn hresetn scan_*}]
