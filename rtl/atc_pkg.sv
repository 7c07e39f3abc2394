// ============================================================================
// atc_pkg.sv : ATC sizes, records and descriptor fields
// ============================================================================

package atc_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  // sizing parameter, 2 to 4
  parameter int NUM_DIST_PIPES = 2;

  parameter int NUM_PORTS        = 4;
  parameter int NUM_BANKS        = 4;
  parameter int NUM_SETS         = 128;
  parameter int NUM_WAYS         = 4;
  parameter int NUM_SLOTS        = 16;
  parameter int SLOT_W           = 4;
  parameter int REQ_QUEUE_DEPTH  = 2;
  parameter int NUM_WALKS        = 8;
  parameter int NUM_MISS_ENTRIES = 16;
  parameter int MISS_W           = 4;
  parameter int ROOT_SETS        = 256;
  parameter int PT_WIDTH         = 288;

  // pipeline stages of one distribution pipeline, input to output register
  parameter int DIST_STAGES = 6;

  // cycles a finished walk still takes lookups that raced its fill
  parameter int WALK_LINGER = 16;

  // --------------------------------------------------------------------------
  // Response status
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    ST_OK       = 3'd0,
    ST_LIMIT    = 3'd1,
    ST_CONTEXT  = 3'd2,
    ST_SEGMENT  = 3'd3,
    ST_DESC     = 3'd4,
    ST_PARITY   = 3'd5,
    ST_MEMERR   = 3'd6
  } status_e;

  // --------------------------------------------------------------------------
  // Records between units
  // --------------------------------------------------------------------------

  // lookup in flight, from the request port to the bank or the walker
  typedef struct packed {
    logic [11:0]       ctx;
    logic [27:0]       seg;
    logic [35:0]       offset;
    logic [1:0]        port;
    logic [SLOT_W-1:0] slot;
    logic [6:0]        set;
  } lookup_t;

  // translation job for a distribution pipeline
  typedef struct packed {
    logic [1:0]        port;
    logic [SLOT_W-1:0] slot;
    logic [35:0]       offset;
    logic [2:0]        status;
    logic [127:0]      desc;
  } dist_req_t;

  // result of a distribution pipeline
  typedef struct packed {
    logic [1:0]        port;
    logic [SLOT_W-1:0] slot;
    logic [2:0]        status;
    logic [15:0]       node;
    logic [47:0]       laddr;
    logic [3:0]        perm;
  } dist_rsp_t;

  // miss from a bank to the walker
  typedef struct packed {
    lookup_t     lookup;
    logic [1:0]  bank;
  } miss_t;

  // fill from the walker to one bank
  typedef struct packed {
    logic [6:0]   set;
    logic [30:0]  tag;
    logic [127:0] desc;
  } fill_t;

  // --------------------------------------------------------------------------
  // Key, hash and tag
  // --------------------------------------------------------------------------

  // upper 31 key bits: {ctx, seg[27:9]}
  function automatic logic [30:0] key_tag(input logic [11:0] ctx, input logic [27:0] seg);
    key_tag = {ctx, seg[27:9]};
  endfunction

  // fold of the tag into 9 bits
  function automatic logic [8:0] tag_fold(input logic [30:0] tag);
    tag_fold = tag[8:0] ^ tag[17:9] ^ tag[26:18] ^ {5'd0, tag[30:27]};
  endfunction

  // bank in bits 1:0, set in bits 8:2
  function automatic logic [8:0] key_index(input logic [11:0] ctx, input logic [27:0] seg);
    key_index = tag_fold(key_tag(ctx, seg)) ^ seg[8:0];
  endfunction

  // --------------------------------------------------------------------------
  // Descriptor fields
  // --------------------------------------------------------------------------

  // lower half: valid, limit, node-local base, reserved, parity
  // upper half: permissions, size, count, reciprocal, home node base, parity
  function automatic logic        desc_valid(input logic [127:0] d);      desc_valid      = d[0];       endfunction
  function automatic logic [24:0] desc_limit(input logic [127:0] d);      desc_limit      = d[25:1];    endfunction
  function automatic logic [35:0] desc_local_base(input logic [127:0] d); desc_local_base = d[61:26];   endfunction
  function automatic logic [3:0]  desc_perm(input logic [127:0] d);       desc_perm       = d[67:64];   endfunction
  function automatic logic [4:0]  desc_size(input logic [127:0] d);       desc_size       = d[72:68];   endfunction
  function automatic logic [12:0] desc_count(input logic [127:0] d);      desc_count      = d[85:73];   endfunction
  function automatic logic [24:0] desc_recip(input logic [127:0] d);      desc_recip      = d[110:86];  endfunction
  function automatic logic [15:0] desc_node_base(input logic [127:0] d);  desc_node_base  = d[126:111]; endfunction

  // even parity over each 64-bit half, parity bits 63 and 127 included
  function automatic logic desc_parity_ok(input logic [127:0] d);
    desc_parity_ok = !(^d[63:0]) && !(^d[127:64]);
  endfunction

  // --------------------------------------------------------------------------
  // Table entries in memory
  // --------------------------------------------------------------------------

  // context table entry: valid bit 0, level-1 table base bits 47:17
  function automatic logic        ctx_entry_valid(input logic [63:0] e); ctx_entry_valid = e[0];      endfunction
  function automatic logic [30:0] ctx_entry_l1(input logic [63:0] e);    ctx_entry_l1    = e[47:17];  endfunction

  // level-1 entry: valid bit 0, level-2 table base bits 47:18
  function automatic logic        l1_entry_valid(input logic [63:0] e);  l1_entry_valid  = e[0];      endfunction
  function automatic logic [29:0] l1_entry_l2(input logic [63:0] e);     l1_entry_l2     = e[47:18];  endfunction

endpackage
