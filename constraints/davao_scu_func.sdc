# ----------------------------------------------------------------------------
# davao_scu_func.sdc
# Functional mode constraints, times in ps
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name bclk -period 1250 [get_ports bclk]
create_clock -name hclk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 35 [get_clocks bclk]
set_clock_uncertainty -hold   8 [get_clocks bclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold   8 [get_clocks hclk]

# ============================================================================
# Mode
# ============================================================================

# bclk and hclk selected
set_case_analysis 0 [get_ports scan_mode]

# Scan enable off
set_case_analysis 0 [get_ports scan_en]

# sclk held at 0
set_case_analysis 0 [get_ports sclk]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {bclk hclk sclk}]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The macros have typical views only, so they carry 10% on both sides
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]

# ============================================================================
# bclk interfaces
# ============================================================================

source /opt/signoff/sdc.tcl
set bclk_outside [at_mean_arrival bclk]

# Core ports
set_input_delay  {*}$bclk_outside -max 500 [get_ports -filter "direction == input"  core*]
set_input_delay  {*}$bclk_outside -min   0 [get_ports -filter "direction == input"  core*]
set_output_delay {*}$bclk_outside -max 500 [get_ports -filter "direction == output" core*]
set_output_delay {*}$bclk_outside -min   0 [get_ports -filter "direction == output" core*]

# AXI4 manager
set_input_delay  {*}$bclk_outside -max 690 [get_ports -filter "direction == input"  axi_*]
set_input_delay  {*}$bclk_outside -min   0 [get_ports -filter "direction == input"  axi_*]
set_output_delay {*}$bclk_outside -max 690 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$bclk_outside -min   0 [get_ports -filter "direction == output" axi_*]

# Scan chain ends
set_input_delay  {*}$bclk_outside -max 500 [get_ports scan_in*]
set_input_delay  {*}$bclk_outside -min   0 [get_ports scan_in*]
set_output_delay {*}$bclk_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$bclk_outside -min   0 [get_ports scan_out*]

# ============================================================================
# hclk interfaces
# ============================================================================

set hclk_outside [at_mean_arrival hclk]

# AHB-Lite subordinate
set_input_delay  {*}$hclk_outside -max 1100 [get_ports -filter "direction == input"  ahb_*]
set_input_delay  {*}$hclk_outside -min    0 [get_ports -filter "direction == input"  ahb_*]
set_output_delay {*}$hclk_outside -max 1100 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$hclk_outside -min    0 [get_ports -filter "direction == output" ahb_*]

# ============================================================================
# Crossings and resets
# ============================================================================

# bclk and hclk meet only at two-flop synchronizers and at data that a
# 4-phase handshake holds until the far side has taken it. Each crossing is
# bounded to one bclk period without clock latency, and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks bclk] -to [get_clocks hclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks bclk]
set_false_path -hold -from [get_clocks bclk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks bclk]

# The reset inputs are asynchronous and end at the reset synchronizers, so
# each is bounded to its domain's period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports bresetn]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports {bresetn hresetn}]
