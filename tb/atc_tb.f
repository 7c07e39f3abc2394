rtl/atc_pkg.sv
rtl/atc_clock_gate.sv
rtl/atc_sram_tag.sv
rtl/atc_sram_desc.sv
rtl/atc_sram_root.sv
rtl/atc_reset_pipe.sv
rtl/atc_req_port.sv
rtl/atc_req_xbar.sv
rtl/atc_bank.sv
rtl/atc_dist_pool.sv
rtl/atc_dist_pipe.sv
rtl/atc_rsp_xbar.sv
rtl/atc_rsp_port.sv
rtl/atc_walker.sv
rtl/atc_csr_axi.sv
rtl/atc_csr_regs.sv
rtl/atc_passthrough.sv
rtl/atc.sv
rtl/models/fakeram7_128x64.sv
rtl/models/fakeram_256x128.sv
rtl/models/fakeram_256x64.sv
tb/models/icg_cell.sv
tb/atc_ref_pkg.sv
tb/atc_tb.sv
tb/atc_tb_inject.sv
