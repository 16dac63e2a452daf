# ----------------------------------------------------------------------------
# shift_clock.tcl
# sclk input buffer and hclk shift delay
# ----------------------------------------------------------------------------

# In shift, sclk drives both trees, and the bclk tree through the trunk and
# gates is far longer than the hclk tree. Without a delay, the paths between
# the two trees (the hclk-to-bclk scan joins among them) and the AHB outputs
# miss hold. The delay sits on the sclk input of the hclk mux, which leaves
# the functional hclk path unchanged.

proc shift_clock_buffers {stages} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set port  [$block findBTerm sclk]
  if {$port eq "NULL"} {
    utl::error FLW 965 "No sclk port."
  }
  set sclk [$port getNet]

  # The sclk pin of each mux
  set mux_pins {}
  foreach mux {u_clock_mux_bclk.u_cell u_clock_mux_hclk.u_cell} {
    set inst [$block findInst $mux]
    if {$inst eq "NULL"} {
      utl::error FLW 966 "No clock mux $mux."
    }
    set found {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$sclk getName]} {
        lappend found $iterm
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 967 "$mux has [llength $found] pins on sclk, not one."
    }
    dict set mux_pins $mux [lindex $found 0]
  }
  if {[llength [$sclk getITerms]] != 2} {
    utl::error FLW 971 "sclk reaches [llength [$sclk getITerms]] pins, not the two muxes."
  }

  # Input buffer beside the pin
  set box [$port getBBox]
  set port_buffer [eco_buffer BUFx4_ASAP7_75t_SL sclk_port \
    [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}] $sclk [dict values $mux_pins]]

  # Delay chain, from the mux back
  set mux [$block findInst u_clock_mux_hclk.u_cell]
  set box [$mux getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set load [dict get $mux_pins u_clock_mux_hclk.u_cell]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set inst [eco_buffer BUFx2_ASAP7_75t_SL shift_delay_$stage $x $y [$load getNet] [list $load]]
    set load [$inst findITerm A]
  }
  utl::info FLW 968 "sclk input buffer and $stages shift delay stages before the hclk mux."
}
