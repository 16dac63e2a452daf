# ----------------------------------------------------------------------------
# liberty.tcl
# Timing model of the routed block at one corner
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/parasitics.tcl
read_db $::env(VIEWS_ODB)
read_sdc $::env(VIEWS_SDC)
set parasitics [views_parasitics]
set_propagated_clock [all_clocks]

# Model of the block
set model $::env(VIEWS_FILE).model
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name davao_scu $model

# ============================================================================
# Header
# ============================================================================

set corner [string toupper $::env(VIEWS_CORNER_NAME)]
set input  [open $model]
set text   [read $input]
close $input

# write_timing_model writes the supply ports as plain inputs. They are taken
# out, so that the model has the signal pins alone and the LEF carries the
# supply pins.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    regsub -all [format {\n[ \t]*pin\("%s"\) \{[^{}]*\}} [$bterm getName]] $text "" text
  }
}

set output [open $::env(VIEWS_FILE) w]
puts $output "/*"
puts $output " * davao_scu timing model at $corner, func mode"
puts $output " * Written by make views from [file tail $::env(VIEWS_ODB)] with $parasitics."
puts $output " * The SRAM macros (fakeregfile_128x64, fakeram7_64x256) have typical timing"
puts $output " * views only, read at every corner with a 10% derate, so the figures that"
puts $output " * rest on them are estimates."
puts $output " */"
puts -nonewline $output $text
close $output
file delete $model
