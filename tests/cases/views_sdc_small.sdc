# ----------------------------------------------------------------------------
# views_sdc_small.sdc
# Small functional constraints for the SDC writer cases
# ----------------------------------------------------------------------------

create_clock -name bclk -period 1250 [get_ports bclk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set bclk_outside [at_mean_arrival bclk]
set_input_delay  {*}$bclk_outside -max 500 [get_ports core0_req_valid]
set_output_delay {*}$bclk_outside -max 500 [get_ports core0_req_ready]

set hclk_outside [at_mean_arrival hclk]
set_input_delay  {*}$hclk_outside -max 1100 [get_ports ahb_hsel]
