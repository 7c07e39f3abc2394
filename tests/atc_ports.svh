// ============================================================================
// atc_ports.svh : Signals for every port of the block
// ============================================================================

  logic           clk_core;
  logic           clk_csr;
  logic           rst_core_n;
  logic           rst_csr_n;

  logic           eng0_req_valid;
  logic           eng0_req_ready;
  logic [7:0]     eng0_req_tag;
  logic [11:0]    eng0_req_ctx;
  logic [63:0]    eng0_req_gaddr;
  logic           eng0_rsp_valid;
  logic           eng0_rsp_ready;
  logic [7:0]     eng0_rsp_tag;
  logic [2:0]     eng0_rsp_status;
  logic [15:0]    eng0_rsp_node;
  logic [47:0]    eng0_rsp_laddr;
  logic [3:0]     eng0_rsp_perm;

  logic           eng1_req_valid;
  logic           eng1_req_ready;
  logic [7:0]     eng1_req_tag;
  logic [11:0]    eng1_req_ctx;
  logic [63:0]    eng1_req_gaddr;
  logic           eng1_rsp_valid;
  logic           eng1_rsp_ready;
  logic [7:0]     eng1_rsp_tag;
  logic [2:0]     eng1_rsp_status;
  logic [15:0]    eng1_rsp_node;
  logic [47:0]    eng1_rsp_laddr;
  logic [3:0]     eng1_rsp_perm;

  logic           eng2_req_valid;
  logic           eng2_req_ready;
  logic [7:0]     eng2_req_tag;
  logic [11:0]    eng2_req_ctx;
  logic [63:0]    eng2_req_gaddr;
  logic           eng2_rsp_valid;
  logic           eng2_rsp_ready;
  logic [7:0]     eng2_rsp_tag;
  logic [2:0]     eng2_rsp_status;
  logic [15:0]    eng2_rsp_node;
  logic [47:0]    eng2_rsp_laddr;
  logic [3:0]     eng2_rsp_perm;

  logic           eng3_req_valid;
  logic           eng3_req_ready;
  logic [7:0]     eng3_req_tag;
  logic [11:0]    eng3_req_ctx;
  logic [63:0]    eng3_req_gaddr;
  logic           eng3_rsp_valid;
  logic           eng3_rsp_ready;
  logic [7:0]     eng3_rsp_tag;
  logic [2:0]     eng3_rsp_status;
  logic [15:0]    eng3_rsp_node;
  logic [47:0]    eng3_rsp_laddr;
  logic [3:0]     eng3_rsp_perm;

  logic           mem_req_valid;
  logic           mem_req_ready;
  logic [47:0]    mem_req_addr;
  logic [2:0]     mem_req_id;
  logic           mem_rsp_valid;
  logic           mem_rsp_ready;
  logic [2:0]     mem_rsp_id;
  logic [127:0]   mem_rsp_data;
  logic           mem_rsp_err;

  logic           csr_awvalid;
  logic           csr_awready;
  logic [11:0]    csr_awaddr;
  logic           csr_wvalid;
  logic           csr_wready;
  logic [31:0]    csr_wdata;
  logic [3:0]     csr_wstrb;
  logic           csr_bvalid;
  logic           csr_bready;
  logic [1:0]     csr_bresp;
  logic           csr_arvalid;
  logic           csr_arready;
  logic [11:0]    csr_araddr;
  logic           csr_rvalid;
  logic           csr_rready;
  logic [31:0]    csr_rdata;
  logic [1:0]     csr_rresp;

  logic           pt_in_valid;
  logic [287:0]   pt_in_data;
  logic           pt_out_valid;
  logic [287:0]   pt_out_data;

  logic           scan_en;
  logic [15:0]    scan_in;
  logic [15:0]    scan_out;
