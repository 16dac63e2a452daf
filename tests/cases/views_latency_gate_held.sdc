# ----------------------------------------------------------------------------
# views_latency_gate_held.sdc
# Functional clock with every clock gate held on
# ----------------------------------------------------------------------------

# OpenSTA passes no edge through a clock gate whose SE is held at 1, so the
# registers behind the regional gates have no bclk arrival.
create_clock -name bclk -period 1250 [get_ports bclk]
set_case_analysis 0 [get_ports {scan_mode sclk}]
set_case_analysis 1 [get_ports scan_en]
