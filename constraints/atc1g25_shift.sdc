# ============================================================================
# atc1g25_shift.sdc : Scan shift mode constraints of the speed grade (ps, fF)
# ============================================================================

# The tester is unchanged, so shift mode is atc's line for line: 200 MHz on
# both clock ports and a fifth of the shift period on every port.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock ports in phase at 200 MHz, so the two clocks
# are timed against each other where a chain changes clock.
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_csr  -period 5000 [get_ports clk_csr]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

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

# Shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set csr_outside  [at_mean_arrival clk_csr]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains start and end on clk_core; the tester allows a fifth of the
# shift period on each side.
set_input_delay  {*}$core_outside -max 1000 [get_ports scan_in*]
set_input_delay  {*}$core_outside -min    0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min    0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Functional ports held by the tester
# ----------------------------------------------------------------------------

# These ports carry no data while shifting but still reach registers and
# macros, so they keep the same fifth of the period on their own clock.
set core_inputs  [get_ports {eng*_req_valid eng*_req_tag* eng*_req_ctx* eng*_req_gaddr* eng*_rsp_ready mem_req_ready mem_rsp_valid mem_rsp_id* mem_rsp_data* mem_rsp_err pt_in_valid pt_in_data* rst_core_n}]
set core_outputs [get_ports {eng*_req_ready eng*_rsp_valid eng*_rsp_tag* eng*_rsp_status* eng*_rsp_node* eng*_rsp_laddr* eng*_rsp_perm* mem_req_valid mem_req_addr* mem_req_id* mem_rsp_ready pt_out_valid pt_out_data*}]
set csr_inputs   [get_ports {csr_awvalid csr_awaddr* csr_wvalid csr_wdata* csr_wstrb* csr_bready csr_arvalid csr_araddr* csr_rready rst_csr_n}]
set csr_outputs  [get_ports {csr_awready csr_wready csr_bvalid csr_bresp* csr_arready csr_rvalid csr_rdata* csr_rresp*}]

set_input_delay  {*}$core_outside -max 1000 $core_inputs
set_input_delay  {*}$core_outside -min    0 $core_inputs
set_output_delay {*}$core_outside -max 1000 $core_outputs
set_output_delay {*}$core_outside -min    0 $core_outputs
set_input_delay  {*}$csr_outside  -max 1000 $csr_inputs
set_input_delay  {*}$csr_outside  -min    0 $csr_inputs
set_output_delay {*}$csr_outside  -max 1000 $csr_outputs
set_output_delay {*}$csr_outside  -min    0 $csr_outputs
