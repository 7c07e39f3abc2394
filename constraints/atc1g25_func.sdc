# ============================================================================
# atc1g25_func.sdc : Functional mode constraints of the speed grade (ps, fF)
# ============================================================================

# The speed grade runs the core clock at 1.25 GHz (specification, section on
# the speed grade). Everything else is atc's and is kept for atc's reasons,
# which do not depend on the period: the uncertainty (jitter and skew do not
# shrink with the clock), the skew allowance between the clock ports, the
# derates, and the port budgets, since a neighbour's flop, buffer and wire
# are no faster at 1.25 GHz. Inside the block each port thus keeps 800 -
# 355 - 25 = 420 ps (engine), 331 ps (memory-read, pass-through, clk_core
# reset and scan ends) and 1,600 - 800 - 25 = 775 ps (CSR, clk_csr reset).

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 800 [get_ports clk_core]

# clk_csr is divided from clk_core outside the block and arrives on its own
# port, rising with every second clk_core edge. It is generated from clk_core
# so that the command toggles between the two domains are timed as
# synchronous one-period paths.
create_generated_clock -name clk_csr -source [get_ports clk_core] -divide_by 2 [get_ports clk_csr]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# The integration notes allow 30 ps of skew between the two clock ports, which
# the chip checks and the block's timing model cannot show, so every path
# between the two clocks carries it on top of the clock uncertainty.
set_clock_uncertainty -from clk_core -to clk_csr -setup 55
set_clock_uncertainty -from clk_core -to clk_csr -hold  38
set_clock_uncertainty -from clk_csr  -to clk_core -setup 55
set_clock_uncertainty -from clk_csr  -to clk_core -hold  38

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry 10% in
# place of 5% at every corner, and their setup and hold checks grow by 10%.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode: the clock gates pass their enables and
# the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set csr_outside  [at_mean_arrival clk_csr]

# ----------------------------------------------------------------------------
# Engine ports (clk_core)
# ----------------------------------------------------------------------------

set engine_inputs  [get_ports {eng*_req_valid eng*_req_tag* eng*_req_ctx* eng*_req_gaddr* eng*_rsp_ready}]
set engine_outputs [get_ports {eng*_req_ready eng*_rsp_valid eng*_rsp_tag* eng*_rsp_status* eng*_rsp_node* eng*_rsp_laddr* eng*_rsp_perm*}]

set_input_delay  {*}$core_outside -max 355 $engine_inputs
set_input_delay  {*}$core_outside -min   0 $engine_inputs
set_output_delay {*}$core_outside -max 355 $engine_outputs
set_output_delay {*}$core_outside -min   0 $engine_outputs

# ----------------------------------------------------------------------------
# Memory-read port (clk_core)
# ----------------------------------------------------------------------------

set memory_inputs  [get_ports {mem_req_ready mem_rsp_valid mem_rsp_id* mem_rsp_data* mem_rsp_err}]
set memory_outputs [get_ports {mem_req_valid mem_req_addr* mem_req_id* mem_rsp_ready}]

set_input_delay  {*}$core_outside -max 444 $memory_inputs
set_input_delay  {*}$core_outside -min   0 $memory_inputs
set_output_delay {*}$core_outside -max 444 $memory_outputs
set_output_delay {*}$core_outside -min   0 $memory_outputs

# ----------------------------------------------------------------------------
# Pass-through bus (clk_core)
# ----------------------------------------------------------------------------

set passthrough_inputs  [get_ports {pt_in_valid pt_in_data*}]
set passthrough_outputs [get_ports {pt_out_valid pt_out_data*}]

set_input_delay  {*}$core_outside -max 444 $passthrough_inputs
set_input_delay  {*}$core_outside -min   0 $passthrough_inputs
set_output_delay {*}$core_outside -max 444 $passthrough_outputs
set_output_delay {*}$core_outside -min   0 $passthrough_outputs

# ----------------------------------------------------------------------------
# CSR port, AXI4-Lite (clk_csr)
# ----------------------------------------------------------------------------

set csr_inputs  [get_ports {csr_awvalid csr_awaddr* csr_wvalid csr_wdata* csr_wstrb* csr_bready csr_arvalid csr_araddr* csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bvalid csr_bresp* csr_arready csr_rvalid csr_rdata* csr_rresp*}]

set_input_delay  {*}$csr_outside -max 800 $csr_inputs
set_input_delay  {*}$csr_outside -min   0 $csr_inputs
set_output_delay {*}$csr_outside -max 800 $csr_outputs
set_output_delay {*}$csr_outside -min   0 $csr_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset is registered at the pin by its own clock, so it gets the budget
# of the other north-edge ports of that clock.
set_input_delay {*}$core_outside -max 444 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min   0 [get_ports rst_core_n]
set_input_delay {*}$csr_outside  -max 800 [get_ports rst_csr_n]
set_input_delay {*}$csr_outside  -min   0 [get_ports rst_csr_n]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chain ends are timed in functional mode too, on clk_core, so that no
# register pin is left unconstrained.
set_input_delay  {*}$core_outside -max 444 [get_ports scan_in*]
set_input_delay  {*}$core_outside -min   0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 444 [get_ports scan_out*]
set_output_delay {*}$core_outside -min   0 [get_ports scan_out*]
