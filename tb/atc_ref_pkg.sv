// ============================================================================
// atc_ref_pkg.sv : Reference model of the ATC translation
// ============================================================================

package atc_ref_pkg;

  // --------------------------------------------------------------------------
  // Status codes
  // --------------------------------------------------------------------------

  localparam bit [2:0] STATUS_OK      = 3'd0;
  localparam bit [2:0] STATUS_LIMIT   = 3'd1;
  localparam bit [2:0] STATUS_CONTEXT = 3'd2;
  localparam bit [2:0] STATUS_SEGMENT = 3'd3;
  localparam bit [2:0] STATUS_DESC    = 3'd4;
  localparam bit [2:0] STATUS_PARITY  = 3'd5;
  localparam bit [2:0] STATUS_MEMERR  = 3'd6;

  localparam int      BLOCK_INDEX_BITS = 24;
  localparam int      MAX_NODE_COUNT   = 4096;
  localparam int      MAX_SIZE         = 24;

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  typedef struct packed {
    bit [2:0]  status;
    bit [15:0] node;
    bit [47:0] laddr;
    bit [3:0]  perm;
  } result_t;

  typedef struct packed {
    bit        valid;
    bit [24:0] limit;
    bit [35:0] local_base;
    bit [3:0]  perm;
    bit [4:0]  size;
    bit [12:0] count;
    bit [24:0] recip;
    bit [15:0] node_base;
  } desc_fields_t;

  // --------------------------------------------------------------------------
  // Names
  // --------------------------------------------------------------------------

  function automatic string status_name(bit [2:0] status);
    case (status)
      STATUS_OK:      return "OK";
      STATUS_LIMIT:   return "LIMIT";
      STATUS_CONTEXT: return "CONTEXT";
      STATUS_SEGMENT: return "SEGMENT";
      STATUS_DESC:    return "DESC";
      STATUS_PARITY:  return "PARITY";
      STATUS_MEMERR:  return "MEMERR";
      default:        return "UNDEFINED";
    endcase
  endfunction

  function automatic string result_text(result_t res);
    return $sformatf("status %s node 0x%04h laddr 0x%012h perm 0x%h",
                     status_name(res.status), res.node, res.laddr, res.perm);
  endfunction

  // --------------------------------------------------------------------------
  // Bank and set of a key
  // --------------------------------------------------------------------------

  function automatic bit [8:0] key_index(bit [11:0] ctx, bit [27:0] seg);
    bit [30:0] t;
    t = {ctx, seg[27:9]};
    return t[8:0] ^ t[17:9] ^ t[26:18] ^ {5'b0, t[30:27]} ^ seg[8:0];
  endfunction

  function automatic bit [1:0] key_bank(bit [11:0] ctx, bit [27:0] seg);
    bit [8:0] index;
    index = key_index(ctx, seg);
    return index[1:0];
  endfunction

  function automatic bit [6:0] key_set(bit [11:0] ctx, bit [27:0] seg);
    bit [8:0] index;
    index = key_index(ctx, seg);
    return index[8:2];
  endfunction

  // Segment of a context whose key lands on the given index. Bits 27:9 are
  // chosen by the caller and bits 8:0 are solved from the hash.
  function automatic bit [27:0] segment_for_index(bit [11:0] ctx, bit [18:0] upper, bit [8:0] index);
    bit [27:0] seg;
    seg = {upper, 9'b0};
    seg[8:0] = index ^ key_index(ctx, seg);
    return seg;
  endfunction

  // --------------------------------------------------------------------------
  // Pseudo-LRU of a set
  // --------------------------------------------------------------------------

  // bits after a hit reads way, or a fill writes it
  function automatic bit [2:0] plru_touch(bit [2:0] bits, bit [1:0] way);
    bits[0] = !way[1];
    if (!way[1]) begin
      bits[1] = !way[0];
    end else begin
      bits[2] = !way[0];
    end
    return bits;
  endfunction

  function automatic bit [1:0] plru_victim(bit [2:0] bits);
    return bits[0] ? {1'b1, bits[2]} : {1'b0, bits[1]};
  endfunction

  // --------------------------------------------------------------------------
  // Reciprocal
  // --------------------------------------------------------------------------

  // k = ceil(log2 count), 0 for a count of 1
  function automatic int count_log2(int unsigned count);
    int k;
    k = 0;
    while ((64'd1 << k) < count) begin
      k++;
    end
    return k;
  endfunction

  // ceil(2^(24+k) / count)
  function automatic bit [24:0] reciprocal(int unsigned count);
    longint unsigned numerator;
    numerator = 64'd1 << (BLOCK_INDEX_BITS + count_log2(count));
    return 25'((numerator + count - 1) / count);
  endfunction

  // floor(2^(24+k) / count), used to drive the correction step
  function automatic bit [24:0] reciprocal_rounded_down(int unsigned count);
    longint unsigned numerator;
    numerator = 64'd1 << (BLOCK_INDEX_BITS + count_log2(count));
    return 25'(numerator / count);
  endfunction

  // --------------------------------------------------------------------------
  // Descriptor packing
  // --------------------------------------------------------------------------

  function automatic bit [127:0] pack_desc(desc_fields_t f);
    bit [127:0] d;
    d           = '0;
    d[0]        = f.valid;
    d[25:1]     = f.limit;
    d[61:26]    = f.local_base;
    d[67:64]    = f.perm;
    d[72:68]    = f.size;
    d[85:73]    = f.count;
    d[110:86]   = f.recip;
    d[126:111]  = f.node_base;
    d[63]       = ^d[62:0];
    d[127]      = ^d[126:64];
    return d;
  endfunction

  function automatic desc_fields_t unpack_desc(bit [127:0] d);
    desc_fields_t f;
    f.valid      = d[0];
    f.limit      = d[25:1];
    f.local_base = d[61:26];
    f.perm       = d[67:64];
    f.size       = d[72:68];
    f.count      = d[85:73];
    f.recip      = d[110:86];
    f.node_base  = d[126:111];
    return f;
  endfunction

  function automatic bit desc_parity_ok(bit [127:0] d);
    return !(^d[63:0]) && !(^d[127:64]);
  endfunction

  // Descriptor with the reciprocal of the formula and correct parity
  function automatic bit [127:0] build_desc(bit valid, bit [24:0] limit, bit [35:0] local_base,
                                            bit [3:0] perm, bit [4:0] size, bit [12:0] count,
                                            bit [15:0] node_base);
    desc_fields_t f;
    f.valid      = valid;
    f.limit      = limit;
    f.local_base = local_base;
    f.perm       = perm;
    f.size       = size;
    f.count      = count;
    f.recip      = (count >= 1 && count <= MAX_NODE_COUNT) ? reciprocal(count) : 25'h1ABCDEF;
    f.node_base  = node_base;
    return pack_desc(f);
  endfunction

  // --------------------------------------------------------------------------
  // Translation
  // --------------------------------------------------------------------------

  // Quotient and remainder of the block index by the node count, by the
  // multiply with the stored reciprocal and one joint correction
  function automatic void divide(bit [23:0] n, bit [12:0] count, bit [24:0] recip,
                                 output longint unsigned q, output longint signed r);
    longint unsigned product;
    int              k;
    k       = count_log2(count);
    product = longint'(n) * longint'(recip);
    q       = product >> (BLOCK_INDEX_BITS + k);
    r       = longint'(n) - longint'(q) * longint'(count);
    if (r >= longint'(count)) begin
      q = q + 1;
      r = r - longint'(count);
    end
  endfunction

  function automatic result_t translate(bit [127:0] d, bit [35:0] offset);
    result_t          res;
    desc_fields_t     f;
    int               shift;
    bit [23:0]        n;
    longint unsigned  q;
    longint signed    r;
    longint unsigned  laddr;

    res = '0;
    f   = unpack_desc(d);

    if (!desc_parity_ok(d)) begin
      res.status = STATUS_PARITY;
      return res;
    end
    if (!f.valid || f.size > MAX_SIZE || f.count == 0 || f.count > MAX_NODE_COUNT) begin
      res.status = STATUS_DESC;
      return res;
    end

    shift = 12 + int'(f.size);
    n     = 24'(offset >> shift);
    if (25'(n) >= f.limit) begin
      res.status = STATUS_LIMIT;
      return res;
    end

    divide(n, f.count, f.recip, q, r);
    laddr = (longint'(f.local_base) << 12) + (q << shift) + (longint'(offset) & ((64'd1 << shift) - 1));

    res.status = STATUS_OK;
    res.node   = 16'(longint'(f.node_base) + r);
    res.laddr  = 48'(laddr);
    res.perm   = f.perm;
    return res;
  endfunction

  // --------------------------------------------------------------------------
  // Self-check against plain integer division
  // --------------------------------------------------------------------------

  function automatic int self_check();
    int              errors;
    int              cases;
    bit [23:0]       edges [5];
    longint unsigned q;
    longint signed   r;
    bit [127:0]      d;
    result_t         res;
    longint unsigned exp_laddr;
    bit [15:0]       exp_node;

    errors = 0;
    cases  = 0;

    for (int count = 1; count <= MAX_NODE_COUNT; count++) begin
      edges[0] = 24'd0;
      edges[1] = 24'd1;
      edges[2] = 24'(count - 1);
      edges[3] = 24'(count);
      edges[4] = 24'hFFFFFF;

      // divide with the rounded-up and the rounded-down reciprocal
      for (int e = 0; e < 5; e++) begin
        for (int rounding = 0; rounding < 2; rounding++) begin
          divide(edges[e], 13'(count), rounding == 0 ? reciprocal(count) : reciprocal_rounded_down(count), q, r);
          cases++;
          if (q != longint'(edges[e]) / count || r != longint'(edges[e]) % count) begin
            errors++;
            if (errors <= 10) begin
              $display("ERROR reference: count %0d n %0d rounding %0d gives q %0d r %0d, division gives q %0d r %0d",
                       count, edges[e], rounding, q, r, longint'(edges[e]) / count, longint'(edges[e]) % count);
            end
          end
        end
      end

      // full offset with a limit of 2^24 blocks of 4 KiB
      d   = build_desc(1'b1, 25'h1000000, 36'hA5A5A5A5A, 4'hB, 5'd0, 13'(count), 16'hFFF0);
      res = translate(d, 36'hFFFFFFFFF);
      exp_node  = 16'(32'hFFF0 + (32'hFFFFFF % count));
      exp_laddr = ((64'hA5A5A5A5A << 12) + ((64'hFFFFFF / count) << 12) + 64'hFFF) & 64'hFFFFFFFFFFFF;
      cases++;
      if (res.status != STATUS_OK || res.node != exp_node || res.laddr != 48'(exp_laddr) || res.perm != 4'hB) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR reference: count %0d at the full offset gives %s, expected node 0x%04h laddr 0x%012h",
                   count, result_text(res), exp_node, exp_laddr);
        end
      end
    end

    $display("reference self-check: %0d cases, %0d mismatches", cases, errors);
    return errors;
  endfunction

endpackage
