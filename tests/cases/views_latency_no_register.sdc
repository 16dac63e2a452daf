# ----------------------------------------------------------------------------
# views_latency_no_register.sdc
# Clock defined on a port that reaches no clock pin
# ----------------------------------------------------------------------------

create_clock -name bclk -period 1250 [get_ports scan_en]
