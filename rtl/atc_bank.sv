// ============================================================================
// atc_bank.sv : Cache bank with tag compare, descriptor read and fill
// ============================================================================

module atc_bank
  import atc_pkg::*;
#(
  parameter int BANK_ID = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        in_valid,
  input  lookup_t     in,
  output logic        in_ready,

  output logic        hit_req,
  input  logic        hit_grant,
  output logic        rec_valid,
  output dist_req_t   rec,

  output logic        miss_valid,
  output miss_t       miss,
  input  logic        miss_pop,

  input  logic        fill_valid,
  input  fill_t       fill,
  output logic        fill_ready,

  input  logic        sd_active,
  input  logic [11:0] sd_ctx,
  output logic        sweep_done,

  output logic        hit_event,
  output logic        miss_event
);

  // ==========================================================================
  // Local definitions
  // ==========================================================================

  // three places cover the compare register, the lookup in the tag stage and
  // the one whose tag read is being issued, so reads never wait on a grant
  localparam int COMPARE_DEPTH = 3;

  localparam logic [1:0] BANK = BANK_ID[1:0];

  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_WAIT,
    SWEEP_RUN,
    SWEEP_DONE
  } sweep_state_e;

  // tree bits: [0] points at the older pair, [1] within ways 0/1, [2] within ways 2/3
  function automatic logic [1:0] plru_victim(input logic [2:0] bits);
    logic [1:0] way;
    if (bits[0]) begin
      way = {1'b1, bits[2]};
    end else begin
      way = {1'b0, bits[1]};
    end
    return way;
  endfunction

  function automatic logic [1:0] way_encode(input logic [NUM_WAYS-1:0] onehot);
    logic [1:0] way;
    way = 2'd0;
    for (int w = 1; w < NUM_WAYS; w++) begin
      if (onehot[w]) begin
        way = way | 2'(w);
      end
    end
    return way;
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // set state
  logic [NUM_WAYS-1:0] way_valid [NUM_SETS];
  logic [2:0]          plru      [NUM_SETS];
  logic [NUM_WAYS-1:0] snapshot_valid;
  logic [2:0]          snapshot_plru;
  logic [6:0]          snapshot_next;
  logic [7:0]          snapshot_high;
  logic [15:0]         snapshot_low;
  logic [NUM_WAYS-1:0] snapshot_valid_read;
  logic [2:0]          snapshot_plru_read;

  // tag macros
  logic [1:0]          tag_ce;
  logic [1:0]          tag_we;
  logic [6:0]          tag_addr;
  logic [63:0]         tag_wdata;
  logic [63:0]         tag_rdata [2];
  logic [31:0]         stored_tag [NUM_WAYS];

  // descriptor macros
  logic [1:0]          desc_ce;
  logic [1:0]          desc_we;
  logic [7:0]          desc_addr [2];
  logic [127:0]        desc_rdata [2];

  // input buffer
  logic                head_valid;
  lookup_t             head;
  logic                skid_valid;
  lookup_t             skid;
  logic                in_accept;
  logic                head_load;
  logic                skid_load;
  logic [1:0]          input_count;

  // tag read arbitration
  logic                compare_room;
  logic                lookup_wants;
  logic                lookup_read;
  logic                sweep_read;

  // tag stage
  logic                tag_valid;
  lookup_t             tag_lookup;

  // compare
  logic [31:0]         lookup_key;
  logic [NUM_WAYS-1:0] way_match;
  logic                forced_miss;
  logic                compare_hit;
  logic [1:0]          compare_way;

  // compare queue, entry 0 is the compare register
  logic [COMPARE_DEPTH-1:0] cmp_valid;
  logic [COMPARE_DEPTH-1:0] cmp_hit;
  logic [1:0]               cmp_way    [COMPARE_DEPTH];
  logic [6:0]               cmp_set    [COMPARE_DEPTH];
  logic [COMPARE_DEPTH-1:0] cmp_live;
  logic [1:0]               cmp_count;
  logic                     cmp_pop;
  logic                     hit_grant_taken;
  logic                     compare_miss_push;
  logic                     desc_conflict;
  logic [COMPARE_DEPTH-1:0] shift_valid;
  logic [COMPARE_DEPTH-1:0] shift_hit;
  logic [1:0]               shift_way    [COMPARE_DEPTH];
  logic [6:0]               shift_set    [COMPARE_DEPTH];
  logic [COMPARE_DEPTH-1:0] ring_write;
  logic [COMPARE_DEPTH-1:0] ring_read;
  lookup_t                  ring_lookup  [COMPARE_DEPTH];
  lookup_t                  cmp_head;

  // descriptor stage
  logic                fetch_valid;
  lookup_t             fetch_lookup;
  logic [1:0]          fetch_way;
  logic [127:0]        fetch_data;
  logic                fetch_parity_ok;

  // record stage
  logic                rec_error;
  lookup_t             rec_lookup;
  logic [1:0]          rec_way;
  logic [127:0]        rec_desc;
  logic                parity_clear;
  logic                rec_fill_match;
  logic                rec_protect;

  // miss queue
  logic                miss_head_valid;
  miss_t               miss_head;
  logic                miss_skid_valid;
  miss_t               miss_skid;
  miss_t               miss_in;
  logic                miss_push;
  logic                miss_take;
  logic [1:0]          miss_free;
  logic [1:0]          miss_count;
  logic                miss_head_load;
  logic                miss_skid_load;

  // fill path
  logic                fill_accept;
  logic                fill_read;
  logic                fill_choose;
  logic                fill_write;
  fill_t               fill_entry;
  logic [1:0]          fill_way;
  logic [31:0]         fill_other_tag;
  logic [NUM_WAYS-1:0] fill_holds;
  logic [1:0]          fill_choice;
  logic [31:0]         fill_choice_other;
  logic                fill_idle;

  // sweep
  sweep_state_e        sweep_state;
  logic [7:0]          sweep_count;
  logic [1:0]          sweep_wait_cycles;
  logic                sweep_check;
  logic [6:0]          sweep_check_set;
  logic [NUM_WAYS-1:0] sweep_match;
  logic                sweep_wants;
  logic                sweep_starved;
  logic                sweep_free;
  logic                sweep_hold_valid;
  logic [6:0]          sweep_hold_set;
  logic [NUM_WAYS-1:0] sweep_hold_mask;
  logic                sweep_op_valid;
  logic [6:0]          sweep_op_set;
  logic [NUM_WAYS-1:0] sweep_op_mask;

  // set state ports
  logic                valid_port_enable;
  logic [6:0]          valid_port_set;
  logic [NUM_WAYS-1:0] valid_port_clear;
  logic [NUM_WAYS-1:0] valid_port_mark;
  logic                mark_want;
  logic                mark_taken;
  logic                fill_mark_pending;
  logic                touch_valid;
  logic [6:0]          touch_set;
  logic [1:0]          touch_way;
  logic                plru_root;
  logic                plru_leaf;
  logic                plru_keep1;
  logic                plru_keep2;

  // clocks
  logic                head_clk;
  logic                skid_clk;
  logic                tag_clk;
  logic                fetch_clk;
  logic                rec_clk;
  logic                fill_clk;
  logic                choice_clk;
  logic                miss_head_clk;
  logic                miss_skid_clk;

  // ==========================================================================
  // Macros
  // ==========================================================================

  // tag words: macro 0 holds ways {1, 0}, macro 1 holds ways {3, 2}
  for (genvar m = 0; m < 2; m++) begin : g_tag
    atc_sram_tag u_tag (
      .clk   (clk),
      .ce    (tag_ce[m]),
      .we    (tag_we[m]),
      .addr  (tag_addr),
      .wdata (tag_wdata),
      .rdata (tag_rdata[m])
    );
  end

  // descriptors: macro way[1], address {set, way[0]}
  for (genvar m = 0; m < 2; m++) begin : g_desc
    atc_sram_desc u_desc (
      .clk   (clk),
      .ce    (desc_ce[m]),
      .we    (desc_we[m]),
      .addr  (desc_addr[m]),
      .wdata (fill_entry.desc),
      .rdata (desc_rdata[m])
    );
  end

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      stored_tag[w] = tag_rdata[w / 2][32 * (w % 2) +: 32];
    end
  end

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  assign in_accept = in_valid && in_ready;

  assign head_load = (lookup_read && skid_valid) || ((lookup_read || !head_valid) && in_accept);
  assign skid_load = in_accept && head_valid && (skid_valid || !lookup_read);

  atc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  atc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    if (lookup_read && skid_valid) begin
      head <= skid;
    end else begin
      head <= in;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid <= in;
  end

  assign input_count = 2'(head_valid) + 2'(skid_valid) + 2'(in_accept) - 2'(lookup_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      head_valid <= input_count != 2'd0;
      skid_valid <= input_count == 2'd2;
      in_ready   <= input_count <= 2'd1;
    end
  end

  // ==========================================================================
  // Tag macro arbitration
  // ==========================================================================

  // Lookup reads stop from the fill's re-read to its write, so no lookup
  // compares against a tag word that is about to change under it.
  assign compare_room  = 3'(cmp_count) + 3'(tag_valid) <= 3'(COMPARE_DEPTH - 1);
  assign lookup_wants  = head_valid && !fill_read && !fill_choose && !fill_write && compare_room;
  assign sweep_wants   = sweep_state == SWEEP_RUN && !sweep_count[7];
  assign sweep_starved = sweep_wait_cycles == 2'd2;

  // A sweep read waits while its clear could find the valid port taken,
  // so one held clear is enough.
  assign sweep_free    = !sweep_hold_valid && !(sweep_check && (rec_error || fill_write || fill_mark_pending));
  assign sweep_read    = sweep_wants && sweep_free && !fill_read && !fill_write && (sweep_starved || !lookup_wants);
  assign lookup_read   = lookup_wants && !sweep_read;

  always_comb begin
    if (fill_read || fill_write) begin
      tag_addr = fill_entry.set;
    end else if (sweep_read) begin
      tag_addr = sweep_count[6:0];
    end else begin
      tag_addr = head.set;
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      tag_we[m] = fill_write && fill_way[1] == m[0];
      tag_ce[m] = fill_read || lookup_read || sweep_read || tag_we[m];
    end
  end

  always_comb begin
    if (fill_way[0]) begin
      tag_wdata = {1'b0, fill_entry.tag, fill_other_tag};
    end else begin
      tag_wdata = {fill_other_tag, 1'b0, fill_entry.tag};
    end
  end

  // Valid and LRU bits are taken in the cycle of the tag read. The address
  // is a register of its own, loaded with the next fill or input head, to
  // keep the 128-way select short. Only a lookup or fill read uses the result.
  always_comb begin
    if (fill_accept) begin
      snapshot_next = fill.set;
    end else if (lookup_read && skid_valid) begin
      snapshot_next = skid.set;
    end else if (head_load) begin
      snapshot_next = in.set;
    end else begin
      snapshot_next = head.set;
    end
  end

  // set address kept as two one-hot fields, so the select is a plain AND-OR
  always_ff @(posedge clk) begin
    snapshot_high <= 8'(1) << snapshot_next[6:4];
    snapshot_low  <= 16'(1) << snapshot_next[3:0];
  end

  always_comb begin
    snapshot_valid_read = '0;
    snapshot_plru_read  = '0;
    for (int set = 0; set < NUM_SETS; set++) begin
      if (snapshot_high[set / 16] && snapshot_low[set % 16]) begin
        snapshot_valid_read = snapshot_valid_read | way_valid[set];
        snapshot_plru_read  = snapshot_plru_read | plru[set];
      end
    end
  end

  always_ff @(posedge clk) begin
    snapshot_valid <= snapshot_valid_read;
    snapshot_plru  <= snapshot_plru_read;
  end

  // ==========================================================================
  // Tag stage and compare
  // ==========================================================================

  atc_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (lookup_read),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_lookup <= head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= lookup_read;
    end
  end

  assign lookup_key  = {1'b0, key_tag(tag_lookup.ctx, tag_lookup.seg)};
  assign forced_miss = sd_active && tag_lookup.ctx == sd_ctx;

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      way_match[w] = snapshot_valid[w] && stored_tag[w] == lookup_key;
    end
  end

  assign compare_hit = (|way_match) && !forced_miss;
  assign compare_way = way_encode(way_match);

  // ==========================================================================
  // Compare queue
  // ==========================================================================

  // A fill writing the (set, way) that a waiting hit matched turns that hit
  // into a miss, because its descriptor is no longer the one it matched.
  // Such a hit uses the macro being written, so it cannot be granted in the
  // write cycle and leaves as a miss in a later one.
  always_comb begin
    for (int i = 0; i < COMPARE_DEPTH; i++) begin
      cmp_live[i] = cmp_hit[i] && !(fill_write && cmp_set[i] == fill_entry.set && cmp_way[i] == fill_way);
    end
  end

  always_comb begin
    cmp_count = 2'd0;
    for (int i = 0; i < COMPARE_DEPTH; i++) begin
      cmp_count = cmp_count + 2'(cmp_valid[i]);
    end
  end

  assign desc_conflict     = fill_write && cmp_way[0][1] == fill_way[1];
  assign hit_req           = cmp_valid[0] && cmp_hit[0] && !desc_conflict && miss_free > 2'(fetch_valid) + 2'(rec_error);
  assign hit_grant_taken   = hit_grant && hit_req;
  assign compare_miss_push = cmp_valid[0] && !cmp_hit[0] && !rec_error && miss_free > 2'(fetch_valid);
  assign cmp_pop           = hit_grant_taken || compare_miss_push;

  // result, way and set shift towards the compare register
  always_comb begin
    for (int i = 0; i < COMPARE_DEPTH; i++) begin
      if (cmp_pop && i < COMPARE_DEPTH - 1) begin
        shift_valid[i] = cmp_valid[(i + 1) % COMPARE_DEPTH];
        shift_hit[i]   = cmp_live[(i + 1) % COMPARE_DEPTH];
        shift_way[i]   = cmp_way[(i + 1) % COMPARE_DEPTH];
        shift_set[i]   = cmp_set[(i + 1) % COMPARE_DEPTH];
      end else begin
        shift_valid[i] = cmp_valid[i] && !cmp_pop;
        shift_hit[i]   = cmp_live[i];
        shift_way[i]   = cmp_way[i];
        shift_set[i]   = cmp_set[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= '0;
    end else begin
      for (int i = 0; i < COMPARE_DEPTH; i++) begin
        cmp_valid[i] <= shift_valid[i] || (tag_valid && (i == 0 || shift_valid[(i + COMPARE_DEPTH - 1) % COMPARE_DEPTH]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COMPARE_DEPTH; i++) begin
      if (shift_valid[i]) begin
        cmp_hit[i] <= shift_hit[i];
        cmp_way[i] <= shift_way[i];
        cmp_set[i] <= shift_set[i];
      end else begin
        cmp_hit[i] <= compare_hit;
        cmp_way[i] <= compare_way;
        cmp_set[i] <= tag_lookup.set;
      end
    end
  end

  // the lookups themselves stay in place, in a ring in the same order,
  // with one-hot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_write <= COMPARE_DEPTH'(1);
      ring_read  <= COMPARE_DEPTH'(1);
    end else begin
      if (tag_valid) begin
        ring_write <= {ring_write[COMPARE_DEPTH-2:0], ring_write[COMPARE_DEPTH-1]};
      end
      if (cmp_pop) begin
        ring_read <= {ring_read[COMPARE_DEPTH-2:0], ring_read[COMPARE_DEPTH-1]};
      end
    end
  end

  for (genvar i = 0; i < COMPARE_DEPTH; i++) begin : g_ring
    logic    ring_clk;
    lookup_t entry;

    atc_clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (tag_valid && ring_write[i]),
      .test_enable (test_enable),
      .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      entry <= tag_lookup;
    end

    assign ring_lookup[i] = entry;
  end

  always_comb begin
    cmp_head = '0;
    for (int i = 0; i < COMPARE_DEPTH; i++) begin
      if (ring_read[i]) begin
        cmp_head = cmp_head | ring_lookup[i];
      end
    end
  end

  // ==========================================================================
  // Descriptor read
  // ==========================================================================

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      desc_we[m] = fill_write && fill_way[1] == m[0];
      desc_ce[m] = desc_we[m] || (hit_grant_taken && cmp_way[0][1] == m[0]);
      if (desc_we[m]) begin
        desc_addr[m] = {fill_entry.set, fill_way[0]};
      end else begin
        desc_addr[m] = {cmp_set[0], cmp_way[0][0]};
      end
    end
  end

  atc_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (hit_req),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_lookup <= cmp_head;
    fetch_way    <= cmp_way[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= hit_grant_taken;
    end
  end

  // ==========================================================================
  // Record register and parity
  // ==========================================================================

  assign fetch_data = desc_rdata[fetch_way[1]];

  // parity of both macros in parallel, keeping the macro select off the trees
  assign fetch_parity_ok = fetch_way[1] ? desc_parity_ok(desc_rdata[1]) : desc_parity_ok(desc_rdata[0]);

  atc_clock_gate u_rec_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (test_enable),
    .gated_clk   (rec_clk)
  );

  always_ff @(posedge rec_clk) begin
    rec_lookup <= fetch_lookup;
    rec_way    <= fetch_way;
    rec_desc   <= fetch_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_error <= 1'b0;
    end else begin
      rec_valid <= fetch_valid && fetch_parity_ok;
      rec_error <= fetch_valid && !fetch_parity_ok;
    end
  end

  assign rec.port   = rec_lookup.port;
  assign rec.slot   = rec_lookup.slot;
  assign rec.offset = rec_lookup.offset;
  assign rec.status = ST_OK;
  assign rec.desc   = rec_desc;

  assign hit_event = rec_valid;

  // A fill that writes this way in the record cycle, or wrote it one cycle
  // before, keeps it. The match is taken a cycle early, off the gate enables.
  // While the fill still chooses, its whole set is kept, which only leaves a
  // bad way for the next lookup to clear.
  assign rec_fill_match = fill_entry.set == fetch_lookup.set && ((fill_write && fill_way == fetch_way) || fill_choose);

  always_ff @(posedge rec_clk) begin
    rec_protect <= rec_fill_match;
  end

  assign parity_clear = rec_error && !rec_protect;

  // ==========================================================================
  // Miss queue
  // ==========================================================================

  // The record stage never waits: hits are granted and misses pushed only
  // while a place is left for every lookup whose parity is still unchecked.
  assign miss_free = 2'd2 - 2'(miss_head_valid) - 2'(miss_skid_valid);
  assign miss_push = rec_error || compare_miss_push;
  assign miss_take = miss_pop && miss_head_valid;
  assign miss_count = 2'(miss_head_valid) + 2'(miss_skid_valid) + 2'(miss_push) - 2'(miss_take);

  always_comb begin
    miss_in.bank = BANK;
    if (rec_error) begin
      miss_in.lookup = rec_lookup;
    end else begin
      miss_in.lookup = cmp_head;
    end
  end

  assign miss_head_load = (miss_take && miss_skid_valid) || ((miss_take || !miss_head_valid) && miss_push);
  assign miss_skid_load = miss_push && miss_head_valid && (miss_skid_valid || !miss_take);

  atc_clock_gate u_miss_head_gate (
    .clk         (clk),
    .enable      (miss_head_load),
    .test_enable (test_enable),
    .gated_clk   (miss_head_clk)
  );

  atc_clock_gate u_miss_skid_gate (
    .clk         (clk),
    .enable      (miss_skid_load),
    .test_enable (test_enable),
    .gated_clk   (miss_skid_clk)
  );

  always_ff @(posedge miss_head_clk) begin
    if (miss_take && miss_skid_valid) begin
      miss_head <= miss_skid;
    end else begin
      miss_head <= miss_in;
    end
  end

  always_ff @(posedge miss_skid_clk) begin
    miss_skid <= miss_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_head_valid <= 1'b0;
      miss_skid_valid <= 1'b0;
      miss_event      <= 1'b0;
    end else begin
      miss_head_valid <= miss_count != 2'd0;
      miss_skid_valid <= miss_count == 2'd2;
      miss_event      <= miss_push;
    end
  end

  assign miss_valid = miss_head_valid;
  assign miss       = miss_head;

  // ==========================================================================
  // Fill path
  // ==========================================================================

  assign fill_accept = fill_valid && fill_ready;
  assign fill_idle   = !fill_read && !fill_choose && !fill_write && !fill_mark_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_read   <= 1'b0;
      fill_choose <= 1'b0;
      fill_write  <= 1'b0;
      fill_ready  <= 1'b0;
    end else begin
      fill_read   <= fill_accept;
      fill_choose <= fill_read;
      fill_write  <= fill_choose;
      fill_ready  <= !fill_accept && !fill_read && !fill_choose && !(mark_want && !mark_taken);
    end
  end

  atc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_accept),
    .test_enable (test_enable),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_entry <= fill;
  end

  // way choice on the re-read words: the way holding the tag, else the
  // lowest invalid way, else the pseudo-LRU victim
  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      fill_holds[w] = snapshot_valid[w] && stored_tag[w] == {1'b0, fill_entry.tag};
    end
  end

  always_comb begin
    if (|fill_holds) begin
      fill_choice = way_encode(fill_holds);
    end else if (!snapshot_valid[0]) begin
      fill_choice = 2'd0;
    end else if (!snapshot_valid[1]) begin
      fill_choice = 2'd1;
    end else if (!snapshot_valid[2]) begin
      fill_choice = 2'd2;
    end else if (!snapshot_valid[3]) begin
      fill_choice = 2'd3;
    end else begin
      fill_choice = plru_victim(snapshot_plru);
    end
  end

  assign fill_choice_other = stored_tag[{fill_choice[1], ~fill_choice[0]}];

  atc_clock_gate u_choice_gate (
    .clk         (clk),
    .enable      (fill_choose),
    .test_enable (test_enable),
    .gated_clk   (choice_clk)
  );

  always_ff @(posedge choice_clk) begin
    fill_way       <= fill_choice;
    fill_other_tag <= fill_choice_other;
  end

  // ==========================================================================
  // Shootdown sweep
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_state       <= SWEEP_IDLE;
      sweep_count       <= 8'd0;
      sweep_wait_cycles <= 2'd0;
      sweep_check       <= 1'b0;
    end else begin
      sweep_check <= sweep_read;
      if (!sd_active) begin
        sweep_state <= SWEEP_IDLE;
      end else begin
        case (sweep_state)
          SWEEP_IDLE: begin
            sweep_state <= SWEEP_WAIT;
          end
          SWEEP_WAIT: begin
            if (fill_idle) begin
              sweep_state <= SWEEP_RUN;
            end
          end
          SWEEP_RUN: begin
            if (sweep_count[7] && !sweep_check && !sweep_hold_valid) begin
              sweep_state <= SWEEP_DONE;
            end
          end
          default: begin
            sweep_state <= SWEEP_DONE;
          end
        endcase
      end
      if (sweep_state != SWEEP_RUN) begin
        sweep_count       <= 8'd0;
        sweep_wait_cycles <= 2'd0;
      end else if (sweep_read) begin
        sweep_count       <= sweep_count + 8'd1;
        sweep_wait_cycles <= 2'd0;
      end else if (sweep_wants && !sweep_starved) begin
        sweep_wait_cycles <= sweep_wait_cycles + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    sweep_check_set <= sweep_count[6:0];
  end

  assign sweep_done = sweep_state == SWEEP_DONE;

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      sweep_match[w] = sweep_check && stored_tag[w][30:19] == sd_ctx;
    end
  end

  // ==========================================================================
  // Set state write ports
  // ==========================================================================

  // One valid-bit update a cycle: a parity clear first, then the mark of a
  // written fill, then a sweep clear. A fill only marks its way after the
  // tag and descriptor are written, so a late mark never exposes a stale way.
  // Every sweep check takes the port whatever its mask, which keeps the tag
  // read data off the gate enables.
  assign sweep_op_valid = sweep_hold_valid || sweep_check;
  assign sweep_op_set   = sweep_hold_valid ? sweep_hold_set : sweep_check_set;
  assign sweep_op_mask  = sweep_hold_valid ? sweep_hold_mask : sweep_match;
  assign mark_want      = fill_write || fill_mark_pending;
  assign mark_taken     = mark_want && !parity_clear;

  always_comb begin
    valid_port_enable = 1'b1;
    valid_port_set    = fill_entry.set;
    valid_port_clear  = '0;
    valid_port_mark   = '0;
    if (!rst_n) begin
      valid_port_clear = '1;
    end else if (parity_clear) begin
      valid_port_set             = rec_lookup.set;
      valid_port_clear[rec_way]  = 1'b1;
    end else if (mark_want) begin
      valid_port_mark[fill_way] = 1'b1;
    end else begin
      valid_port_enable = sweep_op_valid;
      valid_port_set    = sweep_op_set;
      valid_port_clear  = sweep_op_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_hold_valid  <= 1'b0;
      fill_mark_pending <= 1'b0;
    end else begin
      sweep_hold_valid  <= sweep_op_valid && (parity_clear || mark_want);
      fill_mark_pending <= mark_want && !mark_taken;
    end
  end

  always_ff @(posedge clk) begin
    sweep_hold_set  <= sweep_op_set;
    sweep_hold_mask <= sweep_op_mask;
  end

  // one LRU touch a cycle, the fill's way before a hit's
  assign touch_valid = fill_write || fetch_valid;
  assign touch_set   = fill_write ? fill_entry.set : fetch_lookup.set;
  assign touch_way   = fill_write ? fill_way : fetch_way;

  // shared next values of the tree bits, zero in reset
  assign plru_root  = rst_n && !touch_way[1];
  assign plru_leaf  = rst_n && !touch_way[0];
  assign plru_keep1 = rst_n && touch_way[1];
  assign plru_keep2 = rst_n && !touch_way[1];

  // ==========================================================================
  // Valid bits and pseudo-LRU, gated groups a set
  // ==========================================================================

  for (genvar s = 0; s < NUM_SETS; s++) begin : g_set
    logic                valid_enable;
    logic                plru_enable;
    logic                valid_clk;
    logic                plru_clk;
    logic [NUM_WAYS-1:0] valid_q;
    logic [2:0]          plru_q;

    assign valid_enable = !rst_n || (valid_port_enable && valid_port_set == 7'(s));
    assign plru_enable  = !rst_n || (touch_valid && touch_set == 7'(s));

    atc_clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (valid_enable),
      .test_enable (test_enable),
      .gated_clk   (valid_clk)
    );

    atc_clock_gate u_plru_gate (
      .clk         (clk),
      .enable      (plru_enable),
      .test_enable (test_enable),
      .gated_clk   (plru_clk)
    );

    always_ff @(posedge valid_clk) begin
      valid_q <= (valid_q & ~valid_port_clear) | valid_port_mark;
    end

    always_ff @(posedge plru_clk) begin
      plru_q[0] <= plru_root;
      plru_q[1] <= plru_keep1 ? plru_q[1] : plru_leaf;
      plru_q[2] <= plru_keep2 ? plru_q[2] : plru_leaf;
    end

    assign way_valid[s] = valid_q;
    assign plru[s]      = plru_q;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Off until the first reset. A 2-state flag starts at 0 in every simulator,
  // also where the other registers start random.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a parity miss always finds a place in the miss queue
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) rec_error |-> miss_free != 2'd0);

  // a compare result always finds a place in the compare queue
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) tag_valid |-> !(&shift_valid));

  // a sweep check never meets a held one
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) sweep_check |-> !sweep_hold_valid);

  // the pool grants only a bank that asks
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) hit_grant |-> hit_req);

endmodule
