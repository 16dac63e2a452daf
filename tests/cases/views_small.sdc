# ----------------------------------------------------------------------------
# views_small.sdc
# Constraints of the small davao_scu cases, times in ps
# ----------------------------------------------------------------------------

create_clock -name bclk -period 1250 [get_ports bclk]
set_input_delay  -clock bclk -max 500 [get_ports core0_req_valid]
set_output_delay -clock bclk -max 500 [get_ports core0_req_ready]
