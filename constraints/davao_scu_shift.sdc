# ----------------------------------------------------------------------------
# davao_scu_shift.sdc
# Scan shift constraints, times in ps
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name sclk -period 10000 [get_ports sclk]

set_clock_uncertainty -setup 300 [get_clocks sclk]
set_clock_uncertainty -hold    8 [get_clocks sclk]

# ============================================================================
# Mode
# ============================================================================

# sclk on both trees
set_case_analysis 1 [get_ports scan_mode]

# Scan enable on
set_case_analysis 1 [get_ports scan_en]

# bclk and hclk held at 0
set_case_analysis 0 [get_ports {bclk hclk}]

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
# sclk interfaces
# ============================================================================

source /opt/signoff/sdc.tcl
set sclk_outside [at_mean_arrival sclk]

# Scan chain ends
# The tester drives scan_in and strobes scan_out at half the shift period.
set_input_delay  {*}$sclk_outside -max 5000 [get_ports scan_in*]
set_input_delay  {*}$sclk_outside -min    0 [get_ports scan_in*]
set_output_delay {*}$sclk_outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$sclk_outside -min    0 [get_ports scan_out*]

# Functional ports at their functional budgets
set_input_delay  {*}$sclk_outside -max  500 [get_ports -filter "direction == input"  core*]
set_input_delay  {*}$sclk_outside -min    0 [get_ports -filter "direction == input"  core*]
set_output_delay {*}$sclk_outside -max  500 [get_ports -filter "direction == output" core*]
set_output_delay {*}$sclk_outside -min    0 [get_ports -filter "direction == output" core*]
set_input_delay  {*}$sclk_outside -max  690 [get_ports -filter "direction == input"  axi_*]
set_input_delay  {*}$sclk_outside -min    0 [get_ports -filter "direction == input"  axi_*]
set_output_delay {*}$sclk_outside -max  690 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$sclk_outside -min    0 [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$sclk_outside -max 1100 [get_ports -filter "direction == input"  ahb_*]
set_input_delay  {*}$sclk_outside -min    0 [get_ports -filter "direction == input"  ahb_*]
set_output_delay {*}$sclk_outside -max 1100 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$sclk_outside -min    0 [get_ports -filter "direction == output" ahb_*]

# ============================================================================
# Resets
# ============================================================================

# The reset inputs are asynchronous to sclk and end at the reset
# synchronizers, so each is bounded to one shift period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {bresetn hresetn}]
set_false_path -hold -from [get_ports {bresetn hresetn}]
