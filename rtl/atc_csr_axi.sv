// ============================================================================
// atc_csr_axi.sv : AXI4-Lite front end of the CSR block
// ============================================================================

module atc_csr_axi
  import atc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_ready_n,
  input  logic        test_enable,
  input  logic        core_rst_active,

  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [11:0] csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,

  output logic        cmd_req,
  output logic        cmd_write,
  output logic [11:2] cmd_addr,
  output logic [31:0] cmd_wdata,
  output logic [3:0]  cmd_wstrb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  // --------------------------------------------------------------------------
  // Channel state
  // --------------------------------------------------------------------------

  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic        in_flight;
  logic        aw_kept;
  logic        w_kept;
  logic        ar_kept;
  logic        in_flight_next;

  logic [11:2] aw_addr;
  logic [11:2] ar_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;

  logic        write_ready;
  logic        read_ready;
  logic        issue_write;
  logic        issue_read;
  logic        issue;
  logic        answer;
  logic        settled;
  logic        both_reset;
  logic        port_idle;

  assign settled    = (cmd_req == ack);
  assign both_reset = !rst_n && core_rst_active;

  // write first when both are waiting, a read only with no write part held
  assign write_ready = aw_full && w_full;
  assign read_ready  = ar_full && !aw_full && !w_full;

  // Nothing is taken while an old command is unanswered, so the issue needs
  // no compare of the toggles.
  assign issue       = rst_n && !in_flight && !csr_bvalid && !csr_rvalid && (write_ready || read_ready);
  assign issue_write = issue && write_ready;
  assign issue_read  = issue && !write_ready;

  // an answer counts only for a command of this side's own transaction
  assign answer = in_flight && settled;

  assign aw_kept        = aw_full && !issue_write;
  assign w_kept         = w_full && !issue_write;
  assign ar_kept        = ar_full && !issue_read;
  assign in_flight_next = (in_flight && !answer) || issue;

  // Readys stay low after a CSR reset alone until the core has answered the
  // command it still holds, because that answer belongs to no transaction.
  assign port_idle = rst_n && !core_rst_active && settled && !in_flight_next && !answer;

  // The AXI inputs are read only inside the register processes, through these
  // let terms, which are expanded where they are used. A simulator can leave a
  // net computed from an input stale when the testbench writes that input from
  // a class method, and a response was then withdrawn before its handshake.
  let aw_held   = aw_kept || (csr_awvalid && csr_awready);
  let w_held    = w_kept || (csr_wvalid && csr_wready);
  let ar_held   = ar_kept || (csr_arvalid && csr_arready);
  let b_waiting = csr_bvalid && !csr_bready;
  let r_waiting = csr_rvalid && !csr_rready;
  let port_open = port_idle && !b_waiting && !r_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full     <= 1'b0;
      w_full      <= 1'b0;
      ar_full     <= 1'b0;
      in_flight   <= 1'b0;
      csr_bvalid  <= 1'b0;
      csr_rvalid  <= 1'b0;
    end else begin
      aw_full     <= aw_held;
      w_full      <= w_held;
      ar_full     <= ar_held;
      in_flight   <= in_flight_next;
      csr_bvalid  <= b_waiting || (answer && cmd_write);
      csr_rvalid  <= r_waiting || (answer && !cmd_write);
    end
  end

  // The readys fall one edge ahead of the reset behind them, so that no
  // transfer is taken at the edge that clears the port.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_ready_n) begin
      csr_awready <= 1'b0;
      csr_wready  <= 1'b0;
      csr_arready <= 1'b0;
    end else begin
      csr_awready <= port_open && !aw_held && (!ar_held || w_held);
      csr_wready  <= port_open && !w_held && (!ar_held || aw_held);
      csr_arready <= port_open && !aw_held && !w_held && !ar_held;
    end
  end

  // --------------------------------------------------------------------------
  // Address and data capture
  // --------------------------------------------------------------------------

  // Every cycle with a ready high loads the channel's register. A ready is
  // high only while its register is empty, so a cycle without a transfer
  // loads nothing that is used.
  logic aw_clk;
  logic w_clk;
  logic ar_clk;

  atc_clock_gate u_gate_aw (
    .clk         (clk),
    .enable      (csr_awready),
    .test_enable (test_enable),
    .gated_clk   (aw_clk)
  );

  atc_clock_gate u_gate_w (
    .clk         (clk),
    .enable      (csr_wready),
    .test_enable (test_enable),
    .gated_clk   (w_clk)
  );

  atc_clock_gate u_gate_ar (
    .clk         (clk),
    .enable      (csr_arready),
    .test_enable (test_enable),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_addr <= csr_awaddr[11:2];
  end

  always_ff @(posedge w_clk) begin
    w_data <= csr_wdata;
    w_strb <= csr_wstrb;
  end

  always_ff @(posedge ar_clk) begin
    ar_addr <= csr_araddr[11:2];
  end

  // --------------------------------------------------------------------------
  // Command toward the core
  // --------------------------------------------------------------------------

  // The toggle and the held command survive a CSR reset alone, so that a
  // command already handed over completes in the core with stable inputs.
  logic cmd_clk;

  atc_clock_gate u_gate_cmd (
    .clk         (clk),
    .enable      (issue || both_reset),
    .test_enable (test_enable),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    if (both_reset) begin
      cmd_req   <= 1'b0;
      cmd_write <= 1'b0;
      cmd_addr  <= '0;
      cmd_wdata <= '0;
      cmd_wstrb <= '0;
    end else if (issue_write) begin
      cmd_req   <= !cmd_req;
      cmd_write <= 1'b1;
      cmd_addr  <= aw_addr;
      cmd_wdata <= w_data;
      cmd_wstrb <= w_strb;
    end else if (issue_read) begin
      cmd_req   <= !cmd_req;
      cmd_write <= 1'b0;
      cmd_addr  <= ar_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------

  logic rdata_clk;

  atc_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (answer && !cmd_write),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    csr_rdata <= ack_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_bresp <= 2'b00;
      csr_rresp <= 2'b00;
    end else if (answer) begin
      if (cmd_write) begin
        csr_bresp <= {ack_err, 1'b0};
      end else begin
        csr_rresp <= {ack_err, 1'b0};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Off until the first reset. A 2-state flag starts at 0 in every simulator,
  // also where the other registers start random.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  b_held : assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
    (csr_bvalid && !csr_bready) |=> (csr_bvalid && $stable(csr_bresp)));

  r_held : assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
    (csr_rvalid && !csr_rready) |=> (csr_rvalid && $stable(csr_rresp) && $stable(csr_rdata)));

  one_response : assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
    !(csr_bvalid && csr_rvalid));

endmodule
