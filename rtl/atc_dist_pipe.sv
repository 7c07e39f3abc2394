// ============================================================================
// atc_dist_pipe.sv : Home node and node-local address pipeline
// ============================================================================

module atc_dist_pipe
  import atc_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      test_enable,
  input  logic      in_valid,
  input  dist_req_t in,
  output logic      out_valid,
  output dist_rsp_t out
);

  // --------------------------------------------------------------------------
  // Carry-save trees
  // --------------------------------------------------------------------------

  localparam int MUL_ROWS  = 24;
  localparam int MUL_WIDTH = 49;
  localparam int REM_ROWS  = 13;
  localparam int REM_WIDTH = 40;

  // rows left after some levels of 3:2 compressors
  function automatic int rows_after(input int rows, input int levels);
    int remaining;
    remaining = rows;
    for (int level = 0; level < levels; level++) begin
      remaining = (remaining / 3) * 2 + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int levels_to_two(input int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int MUL_LEVELS = levels_to_two(MUL_ROWS);
  localparam int REM_LEVELS = levels_to_two(REM_ROWS);

  // --------------------------------------------------------------------------
  // Stage 1: block bits split at the block size
  // --------------------------------------------------------------------------

  logic [4:0]  in_size;
  logic [23:0] in_keep;
  logic [23:0] in_block;

  // The offset bits above the page are split into the block index shifted left
  // by the size (the multiplier input) and the bits inside the block, so no
  // barrel shifter sits in front of the partial products.
  always_comb begin
    in_size  = desc_size(in.desc);
    in_block = in.offset[35:12];
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      in_keep[bit_index] = 5'(bit_index) >= in_size;
    end
  end

  logic              s1_valid;
  logic              s1_clk;
  logic [23:0]       s1_scaled;
  logic [23:0]       s1_inner;
  logic [11:0]       s1_page;
  logic [127:0]      s1_desc;
  logic [2:0]        s1_status;
  logic [1:0]        s1_port;
  logic [SLOT_W-1:0] s1_slot;

  atc_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge s1_clk) begin
    s1_scaled <= in_block & in_keep;
    s1_inner  <= in_block & ~in_keep;
    s1_page   <= in.offset[11:0];
    s1_desc   <= in.desc;
    s1_status <= in.status;
    s1_port   <= in.port;
    s1_slot   <= in.slot;
  end

  // --------------------------------------------------------------------------
  // Stage 2: limit, k, partial products
  // --------------------------------------------------------------------------

  logic [4:0]  s1_size;
  logic [12:0] s1_count;
  logic [24:0] s1_recip;
  logic [23:0] s1_index;
  logic [12:0] s1_count_less;
  logic [3:0]  s1_log2;
  logic        s1_desc_bad;
  logic        s1_over_limit;
  logic [2:0]  s1_status_next;
  logic [35:0] s1_base;

  always_comb begin
    s1_size  = desc_size(s1_desc);
    s1_count = desc_count(s1_desc);
    s1_recip = desc_recip(s1_desc);
    s1_index = s1_scaled >> s1_size;

    s1_count_less = s1_count - 13'd1;
    s1_log2       = 4'd0;
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      if (s1_count_less[bit_index]) begin
        s1_log2 = 4'(bit_index + 1);
      end
    end

    s1_desc_bad   = !desc_valid(s1_desc) || s1_size > 5'd24 || s1_count == 13'd0 || s1_count > 13'd4096;
    s1_over_limit = {1'b0, s1_index} >= desc_limit(s1_desc);

    if (s1_status != ST_OK) begin
      s1_status_next = s1_status;
    end else if (s1_desc_bad) begin
      s1_status_next = ST_DESC;
    end else if (s1_over_limit) begin
      s1_status_next = ST_LIMIT;
    end else begin
      s1_status_next = ST_OK;
    end

    s1_base = desc_local_base(s1_desc) + 36'(s1_inner);
  end

  // partial products, then 3:2 compression a whole row at a time
  for (genvar level = 0; level <= MUL_LEVELS; level++) begin : g_mul
    localparam int ROWS = rows_after(MUL_ROWS, level);

    logic [MUL_WIDTH-1:0] row [ROWS];

    if (level == 0) begin : g_product
      for (genvar index = 0; index < ROWS; index++) begin : g_row
        assign row[index] = s1_scaled[index] ? (MUL_WIDTH'(s1_recip) << index) : '0;
      end
    end else begin : g_compress
      localparam int IN_ROWS = rows_after(MUL_ROWS, level - 1);
      localparam int GROUPS  = IN_ROWS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [MUL_WIDTH-1:0] a;
        logic [MUL_WIDTH-1:0] b;
        logic [MUL_WIDTH-1:0] c;

        assign a = g_mul[level - 1].row[3 * group];
        assign b = g_mul[level - 1].row[3 * group + 1];
        assign c = g_mul[level - 1].row[3 * group + 2];
        assign row[2 * group]     = a ^ b ^ c;
        assign row[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar index = 3 * GROUPS; index < IN_ROWS; index++) begin : g_pass
        assign row[index - GROUPS] = g_mul[level - 1].row[index];
      end
    end
  end

  logic                 s2_valid;
  logic                 s2_clk;
  logic [MUL_WIDTH-1:0] s2_sum;
  logic [MUL_WIDTH-1:0] s2_carry;
  logic [23:0]          s2_scaled;
  logic [3:0]           s2_log2;
  logic [4:0]           s2_size;
  logic [12:0]          s2_count;
  logic [35:0]          s2_base;
  logic [11:0]          s2_page;
  logic [15:0]          s2_node_base;
  logic [3:0]           s2_perm;
  logic [2:0]           s2_status;
  logic [1:0]           s2_port;
  logic [SLOT_W-1:0]    s2_slot;

  atc_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge s2_clk) begin
    s2_sum       <= g_mul[MUL_LEVELS].row[0];
    s2_carry     <= g_mul[MUL_LEVELS].row[1];
    s2_scaled    <= s1_scaled;
    s2_log2      <= s1_log2;
    s2_size      <= s1_size;
    s2_count     <= s1_count;
    s2_base      <= s1_base;
    s2_page      <= s1_page;
    s2_node_base <= desc_node_base(s1_desc);
    s2_perm      <= desc_perm(s1_desc);
    s2_status    <= s1_status_next;
    s2_port      <= s1_port;
    s2_slot      <= s1_slot;
  end

  // --------------------------------------------------------------------------
  // Stage 3: final add, quotient
  // --------------------------------------------------------------------------

  logic [24:0] s2_product;
  logic [24:0] s2_keep;
  logic [24:0] s2_quotient;

  // The product holds n * recip * 2^size, so the quotient q comes out already
  // shifted left by the size once the bits below the size are cleared. The
  // rest of the pipeline works on q * 2^size and r * 2^size.
  always_comb begin
    s2_product = 25'((s2_sum + s2_carry) >> 24);
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      s2_keep[bit_index] = 5'(bit_index) >= s2_size;
    end
    s2_quotient = (s2_product >> s2_log2) & s2_keep;
  end

  logic              s3_valid;
  logic              s3_clk;
  logic [24:0]       s3_quotient;
  logic [23:0]       s3_scaled;
  logic [4:0]        s3_size;
  logic [12:0]       s3_count;
  logic [35:0]       s3_base;
  logic [11:0]       s3_page;
  logic [15:0]       s3_node_base;
  logic [3:0]        s3_perm;
  logic [2:0]        s3_status;
  logic [1:0]        s3_port;
  logic [SLOT_W-1:0] s3_slot;

  atc_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (test_enable),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge s3_clk) begin
    s3_quotient  <= s2_quotient;
    s3_scaled    <= s2_scaled;
    s3_size      <= s2_size;
    s3_count     <= s2_count;
    s3_base      <= s2_base;
    s3_page      <= s2_page;
    s3_node_base <= s2_node_base;
    s3_perm      <= s2_perm;
    s3_status    <= s2_status;
    s3_port      <= s2_port;
    s3_slot      <= s2_slot;
  end

  // --------------------------------------------------------------------------
  // Stage 4: quotient times count, block address
  // --------------------------------------------------------------------------

  // partial products, then 3:2 compression
  for (genvar level = 0; level <= REM_LEVELS; level++) begin : g_rem
    localparam int ROWS = rows_after(REM_ROWS, level);

    logic [REM_WIDTH-1:0] row [ROWS];

    if (level == 0) begin : g_product
      for (genvar index = 0; index < ROWS; index++) begin : g_row
        assign row[index] = s3_count[index] ? (REM_WIDTH'(s3_quotient) << index) : '0;
      end
    end else begin : g_compress
      localparam int IN_ROWS = rows_after(REM_ROWS, level - 1);
      localparam int GROUPS  = IN_ROWS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [REM_WIDTH-1:0] a;
        logic [REM_WIDTH-1:0] b;
        logic [REM_WIDTH-1:0] c;

        assign a = g_rem[level - 1].row[3 * group];
        assign b = g_rem[level - 1].row[3 * group + 1];
        assign c = g_rem[level - 1].row[3 * group + 2];
        assign row[2 * group]     = a ^ b ^ c;
        assign row[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar index = 3 * GROUPS; index < IN_ROWS; index++) begin : g_pass
        assign row[index - GROUPS] = g_rem[level - 1].row[index];
      end
    end
  end

  logic [35:0]          s3_block_base;
  logic [REM_WIDTH-1:0] s3_count_scaled;

  // the bits inside the block are already in the base
  always_comb begin
    s3_block_base   = s3_base + 36'(s3_quotient);
    s3_count_scaled = REM_WIDTH'(s3_count) << s3_size;
  end

  logic                 s4_valid;
  logic                 s4_clk;
  logic [REM_WIDTH-1:0] s4_sum;
  logic [REM_WIDTH-1:0] s4_carry;
  logic [23:0]          s4_scaled;
  logic [REM_WIDTH-1:0] s4_count_scaled;
  logic [4:0]           s4_size;
  logic [35:0]          s4_base;
  logic [11:0]          s4_page;
  logic [15:0]          s4_node_base;
  logic [3:0]           s4_perm;
  logic [2:0]           s4_status;
  logic [1:0]           s4_port;
  logic [SLOT_W-1:0]    s4_slot;

  atc_clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (test_enable),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge s4_clk) begin
    s4_sum          <= g_rem[REM_LEVELS].row[0];
    s4_carry        <= g_rem[REM_LEVELS].row[1];
    s4_scaled       <= s3_scaled;
    s4_count_scaled <= s3_count_scaled;
    s4_size         <= s3_size;
    s4_base         <= s3_block_base;
    s4_page         <= s3_page;
    s4_node_base    <= s3_node_base;
    s4_perm         <= s3_perm;
    s4_status       <= s3_status;
    s4_port         <= s3_port;
    s4_slot         <= s3_slot;
  end

  // --------------------------------------------------------------------------
  // Stage 5: remainder and joint correction
  // --------------------------------------------------------------------------

  logic [REM_WIDTH-1:0] s4_remainder;
  logic [REM_WIDTH-1:0] s4_excess;
  logic                 s4_correct;
  logic [REM_WIDTH-1:0] s4_node_offset;

  // The remainder is signed and wide enough for any stored reciprocal, so a
  // wrong reciprocal still gives the result of the translation steps.
  always_comb begin
    s4_remainder   = REM_WIDTH'(s4_scaled) - s4_sum - s4_carry;
    s4_excess      = s4_remainder - s4_count_scaled;
    s4_correct     = !s4_excess[REM_WIDTH-1];
    s4_node_offset = s4_correct ? s4_excess : s4_remainder;
  end

  logic                 s5_valid;
  logic                 s5_clk;
  logic                 s5_correct;
  logic [REM_WIDTH-1:0] s5_node_offset;
  logic [4:0]           s5_size;
  logic [35:0]          s5_base;
  logic [11:0]          s5_page;
  logic [15:0]          s5_node_base;
  logic [3:0]           s5_perm;
  logic [2:0]           s5_status;
  logic [1:0]           s5_port;
  logic [SLOT_W-1:0]    s5_slot;

  atc_clock_gate u_gate_s5 (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (test_enable),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge s5_clk) begin
    s5_correct     <= s4_correct;
    s5_node_offset <= s4_node_offset;
    s5_size        <= s4_size;
    s5_base        <= s4_base;
    s5_page        <= s4_page;
    s5_node_base   <= s4_node_base;
    s5_perm        <= s4_perm;
    s5_status      <= s4_status;
    s5_port        <= s4_port;
    s5_slot        <= s4_slot;
  end

  // --------------------------------------------------------------------------
  // Stage 6: node and node-local address
  // --------------------------------------------------------------------------

  logic [15:0] s5_remainder;
  dist_rsp_t   s5_rsp;

  always_comb begin
    s5_remainder = 16'(s5_node_offset >> s5_size);

    s5_rsp.port   = s5_port;
    s5_rsp.slot   = s5_slot;
    s5_rsp.status = s5_status;
    if (s5_status == ST_OK) begin
      s5_rsp.node  = s5_node_base + s5_remainder;
      s5_rsp.laddr = {s5_base + (36'(s5_correct) << s5_size), s5_page};
      s5_rsp.perm  = s5_perm;
    end else begin
      s5_rsp.node  = '0;
      s5_rsp.laddr = '0;
      s5_rsp.perm  = '0;
    end
  end

  logic s6_clk;

  atc_clock_gate u_gate_s6 (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (test_enable),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s5_valid;
    end
  end

  always_ff @(posedge s6_clk) begin
    out <= s5_rsp;
  end

endmodule
