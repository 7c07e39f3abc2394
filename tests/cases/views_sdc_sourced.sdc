# ============================================================================
# views_sdc_sourced.sdc : Case, a hand-off SDC that still sources a file
# ============================================================================

create_clock -name clk_core -period 888.9 [get_ports clk_core]

source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk_core] -max 355 [get_ports eng0_req_valid]
