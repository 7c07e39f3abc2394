===========================================
ATC interface specification
===========================================

The ATC translates a lookup of a job context and a global address into a home
node, a node-local address and permissions. It serves four transport engines
through four request and four response ports, reads its translation tables over
one memory-read port, is configured over an AXI4-Lite port, and carries the host
interface's transmit payload bus across the block. This document specifies
everything that is visible at the ports and in the registers, to the level a
testbench needs.

The derivative ``atc4p``, with four distribution pipelines, has the ports and
behaviour of revision 2. It differs only in its credit count (section 3.1) and
in its CONFIG value (section 7.2).

1 Ports
=======

All ports are synchronous to ``clk_core`` except the CSR port, which is
synchronous to ``clk_csr``. Every output comes straight from a register and every
input goes straight into a register, except the clocks and ``scan_en``.

The engine ports are listed below for engine ``i`` (0 to 3).

======================  =====  =====  ==========================================
Port                    Dir    Width  Description
======================  =====  =====  ==========================================
eng<i>_req_valid        in     1      Lookup request valid
eng<i>_req_ready        out    1      Lookup request ready
eng<i>_req_tag          in     8      Request tag, returned with the response
eng<i>_req_ctx          in     12     Job context
eng<i>_req_gaddr        in     64     Global address: segment [63:36], offset [35:0]
eng<i>_rsp_valid        out    1      Response valid
eng<i>_rsp_ready        in     1      Response ready
eng<i>_rsp_tag          out    8      Tag of the request
eng<i>_rsp_status       out    3      Status code (section 3.5)
eng<i>_rsp_node         out    16     Home node
eng<i>_rsp_laddr        out    48     Node-local address
eng<i>_rsp_perm         out    4      Permissions from the descriptor
======================  =====  =====  ==========================================

The memory-read, CSR and pass-through ports are listed below.

======================  =====  =====  ==========================================
Port                    Dir    Width  Description
======================  =====  =====  ==========================================
mem_req_valid           out    1      Table read request valid
mem_req_ready           in     1      Table read request ready
mem_req_addr            out    48     Byte address, 16-byte aligned
mem_req_id              out    3      Read id (one per walk)
mem_rsp_valid           in     1      Read response valid
mem_rsp_ready           out    1      Read response ready
mem_rsp_id              in     3      Id of the request answered
mem_rsp_data            in     128    Read data, byte 0 in bits 7:0
mem_rsp_err             in     1      Read error
csr_awvalid             in     1      AXI4-Lite write address valid
csr_awready             out    1      Write address ready
csr_awaddr              in     12     Write byte address
csr_wvalid              in     1      Write data valid
csr_wready              out    1      Write data ready
csr_wdata               in     32     Write data
csr_wstrb               in     4      Write byte strobes
csr_bvalid              out    1      Write response valid
csr_bready              in     1      Write response ready
csr_bresp               out    2      Write response (OKAY 0, SLVERR 2)
csr_arvalid             in     1      Read address valid
csr_arready             out    1      Read address ready
csr_araddr              in     12     Read byte address
csr_rvalid              out    1      Read data valid
csr_rready              in     1      Read data ready
csr_rdata               out    32     Read data
csr_rresp               out    2      Read response (OKAY 0, SLVERR 2)
pt_in_valid             in     1      Pass-through input valid
pt_in_data              in     288    Pass-through input payload
pt_out_valid            out    1      Pass-through output valid
pt_out_data             out    288    Pass-through output payload
======================  =====  =====  ==========================================

The clock, reset and scan ports are listed below.

======================  =====  =====  ==========================================
Port                    Dir    Width  Description
======================  =====  =====  ==========================================
clk_core                in     1      Core clock, 1.125 GHz
clk_csr                 in     1      CSR clock, clk_core divided by 2
rst_core_n              in     1      Core reset, synchronous, active low
rst_csr_n               in     1      CSR reset, synchronous, active low
scan_en                 in     1      Scan enable, 0 in functional mode
scan_in                 in     16     Scan chain inputs
scan_out                out    16     Scan chain outputs (0 before scan insertion)
======================  =====  =====  ==========================================

All handshakes are valid/ready: a transfer takes place at a rising clock edge at
which both are high. A valid, once raised, is held with stable payload until the
transfer. Every ready of the block is a register output and never depends on the
valid of the same cycle.

2 Clocks and resets
===================

2.1 Clocks
----------

``clk_core`` runs at 1.125 GHz (888.9 ps). ``clk_csr`` runs at 562.5 MHz. It is
divided from ``clk_core`` outside the block and its rising edges coincide with
every second rising edge of ``clk_core``. Paths between the two clocks are timed
as synchronous paths of one ``clk_core`` period, and the block has no
synchronizer. The skew allowed between the two clock ports is stated in the
integration notes.

2.2 Resets
----------

Both resets are synchronous and active low, and each is sampled by its own clock.
A reset must be held for at least 8 cycles of its clock. Inside the block each is
registered and passed through a two-stage reset pipeline. No port accepts a
transfer while the logic behind it is in reset.

The edges of a core reset are listed below. Edge e0 is the first ``clk_core``
edge that samples rst_core_n low and e1 the first that samples it high.

=================================  ==============================================================
Edges of clk_core                  Ports
=================================  ==============================================================
e0 + 2 to e1 + 2                   Every eng<i>_req_ready and mem_rsp_ready is 0
e1 + 3                             A lookup or read response offered is taken
at or before e0 + 2                A response or read request transferred is complete and correct
e0 + 3 to e1 + 2                   eng<i>_rsp_valid and mem_req_valid are 0
clk_csr edges after e0 + 2 and     csr_awready, csr_wready and csr_arready are 0
before e1 + 5
first clk_csr edge at or after     The CSR port takes its first transfer after a core reset alone
e1 + 5
=================================  ==============================================================

The same edges hold on ``clk_csr`` for rst_csr_n alone, with c0 and c1 the first
``clk_csr`` edges that sample it low and high. csr_awready, csr_wready and
csr_arready are 0 from c0 + 2 to c1 + 2, and the first transfer is taken at
c1 + 3 when no command is left in flight.

The behaviour of each reset alone is given below.

================  ===========================================================================
Reset             Effect
================  ===========================================================================
rst_core_n alone  Clears all lookup, walk, cache and register state (valid bits, counters,
                  context table base, shootdown state, parity status). Lookups and walks in
                  flight are dropped and never answered, a lookup taken at e0 + 1 included.
                  A CSR command that reaches the core in reset, one taken at e0 + 2
                  included, is answered with SLVERR.
                  The memory subsystem is reset together with the core, so no read response
                  of a dropped walk arrives afterwards.
rst_csr_n alone   Aborts the AXI4-Lite transaction in progress: it gets no response. A command
                  already handed to the core completes there, and its answer is dropped. The
                  CSR port's readys stay 0 during the reset and after it until that command has
                  completed. Configuration, shootdown and translation are not affected.
both              Everything above; no command is left in flight.
================  ===========================================================================

The pass-through stages have no reset, so neither reset interrupts the bus.

3 Lookup
========

3.1 Request and key
-------------------

A lookup carries a tag, a 12-bit context and a 64-bit global address. The segment
is bits 63:36 and the offset bits 35:0. The key is {context, segment}, 40 bits.

A port accepts a lookup only while it holds a free response credit. Each port has
16 credits, so at most 16 of its lookups are accepted and not yet returned, plus
one in its egress register. Credits make the ports independent: an engine that
holds its response ready low stops only its own requests.

In the derivative atc4p each port has 20 credits, so at most 20 of its lookups
are accepted and not yet returned, plus one in its egress register.

3.2 Bank and set
----------------

Each key is cached in one of four banks, in one of 128 sets of four ways. The
bank and set come from a 9-bit index. With ``t`` the upper 31 key bits
(``t = {ctx[11:0], seg[27:9]}``), the index is
``t[8:0] ^ t[17:9] ^ t[26:18] ^ {5'b0, t[30:27]} ^ seg[8:0]``. The bank is index
bits 1:0 and the set index bits 8:2. A cache holds at most 2,048 keys, 512 in a
bank and 4 in a set.

A fill writes the way that already holds its key, else the lowest-numbered
invalid way, else the pseudo-LRU victim. Each set keeps three pseudo-LRU bits,
cleared by a core reset. When a hit reads its descriptor from way ``w``, or a
fill writes way ``w``, bit 0 becomes ``!w[1]``; if ``w[1]`` is 0, bit 1 becomes
``!w[0]``, otherwise bit 2 becomes ``!w[0]``. The victim is way ``{1, bit 2}``
when bit 0 is 1, else way ``{0, bit 1}``. When a fill and a hit of one bank
update in the same cycle, only the fill's update is made.

3.3 Response
------------

Every accepted lookup is answered exactly once, on the response port of the
engine that sent it, with the request's tag. Responses of one port may return in
any order, and are matched by tag. The tag is not interpreted: an engine may
reuse a tag while it is outstanding, but can then not tell the responses apart.

3.4 Latency
-----------

Latency is counted in ``clk_core`` rising edges, from the edge that accepts the
request to the first edge at which the engine can accept the response (the edge
at which eng<i>_rsp_valid is first seen high). A lookup that hits, with no other
lookup on its bank, response ready high and no fill or sweep in its bank, has a
latency of 15 cycles, from every port to every bank.

3.5 Status codes
----------------

The status codes are listed below. With any status other than OK, node, laddr
and perm are 0.

====  ========  ==================================================================
Code  Name      Meaning
====  ========  ==================================================================
0     OK        Translation returned
1     LIMIT     Block index at or beyond the descriptor's limit
2     CONTEXT   Context table entry invalid
3     SEGMENT   Level-1 entry invalid
4     DESC      Descriptor invalid: valid bit 0, size above 24, count 0 or above 4096
5     PARITY    Parity error in a descriptor read from memory
6     MEMERR    Memory read answered with mem_rsp_err
====  ========  ==================================================================

A fault (codes 2 to 6) is not cached: every later lookup of that key walks again.
A fetched descriptor with a parity error ends its walk with PARITY, whatever its
fields. A parity error in a cached descriptor is not returned: the way is
invalidated and the lookup is walked.

4 Descriptor and translation
============================

4.1 Descriptor format
---------------------

A descriptor is 128 bits. Each 64-bit half carries its own even parity bit, so the
exclusive OR of all 64 bits of a half, parity bit included, is 0. The fields are
listed below.

=========  ===========  ===================================================================
Bits       Field        Meaning
=========  ===========  ===================================================================
0          valid        Descriptor valid
25:1       limit        Segment length in blocks (0 to 2^24)
61:26      local_base   Node-local base address, bits 47:12
62         reserved     Written 0, ignored
63         parity0      Even parity of bits 63:0
67:64      perm         Permissions, returned as they are
72:68      size         log2 of the block size minus 12 (0 to 24: 4 KiB to 64 GiB)
85:73      count        Node count, 1 to 4096
110:86     recip        ceil(2^(24+k) / count), k = ceil(log2 count)
126:111    node_base    Home node base
127        parity1      Even parity of bits 127:64
=========  ===========  ===================================================================

4.2 Translation
---------------

For a lookup with offset ``off`` and a descriptor with the fields above, with
``s = size``:

1. ``n = off >> (12 + s)``, the block index (below 2^24).
2. If ``n >= limit``, the status is LIMIT.
3. ``k = ceil(log2 count)``, ``q = (n * recip) >> (24 + k)``, ``r = n - q * count``.
   If ``r >= count``, then ``q = q + 1`` and ``r = r - count``. With the rounded-up
   reciprocal, q is the exact quotient for every block index below 2^24.
4. ``node = node_base + r``, modulo 2^16.
5. ``laddr = local_base * 2^12 + q * 2^(12 + s) + (off mod 2^(12 + s))``, modulo 2^48.
6. ``perm`` is the descriptor's.

The descriptor's recip field is used as stored. A descriptor whose recip differs
from the formula gives the result of the steps above with that value.

5 Translation tables
====================

A miss is resolved by a walk of a two-level table in memory. Every read is one
aligned 16-byte transfer on the memory-read port, and an 8-byte entry is the half
that address bit 3 selects (bit 3 = 0: bits 63:0 of the data).

The table entries are listed below.

================  =======  ============================  ===============================================
Entry             Size     Address                       Fields
================  =======  ============================  ===============================================
Context entry     8 B      CTX_BASE + ctx * 8            [0] valid, [47:17] level-1 table base bits 47:17
Level-1 entry     8 B      L1 base + seg[27:14] * 8      [0] valid, [47:18] level-2 table base bits 47:18
Descriptor        16 B     L2 base + seg[13:0] * 16      Section 4.1
================  =======  ============================  ===============================================

Bits not named are ignored. The level-1 table is aligned to 128 KiB and the
level-2 table to 256 KiB, so each address is a concatenation. The context table
base (CTX_BASE) is aligned to 32 KiB.

The block caches context entries in a root-pointer cache of 512 entries (two ways
of 256 sets on context bits 7:0). A context read caches only the walk's own entry,
not the other entry of its 16 bytes. A walk whose context hits there reads two
entries; otherwise it reads three. A walk whose context entry another walk is
reading waits for that read, looks up the cache again and reads two entries. If
that read ends in an error, the waiting walk reads the context entry itself.

At most eight walks are outstanding, one per read id. Misses of one key that meet
an outstanding walk of that key wait for it and read no memory. A read that
returns mem_rsp_err ends the walk with MEMERR. A descriptor with a parity error
ends it with PARITY.

6 Memory-read port
==================

Requests carry a 16-byte aligned address and an id (0 to 7); no two outstanding
requests share an id. Responses may return in any order and are matched by id. A
response with an id that has no outstanding request is ignored. A read is
outstanding from the edge after its handshake to its response, so a response at
the edge of the handshake is ignored as well. mem_rsp_ready is 1 outside reset. mem_req_valid is held with stable address and id until
mem_req_ready.

7 CSR port and registers
========================

7.1 Transactions
----------------

The CSR port is AXI4-Lite with 32-bit data and 12-bit byte addresses; bits 1:0 of
the address are ignored. The block handles one transaction at a time. The write
address and write data may arrive in either order or together. No read address is
taken while half of a write is held, and a read address held alone keeps the
write channels waiting until the read is answered. A write and a read
offered in the same cycle are served write first. Each access is carried to the
core and answered from there, so a transaction takes a few cycles of both clocks.
A read returns the register's value at the core at the time the access is
performed there.

7.2 Register map
----------------

The registers are listed below. A write to a read-only register is ignored and
answered OKAY. An access to any other address is answered SLVERR; a read then
returns 0. The block exists in two revisions, which differ only in the ID value
and in PARITY_STATUS, present from revision 2 on. In revision 1 an access to
0x04C is answered SLVERR like any other unused address.

======  ===============  ======  ==========  ====================================================
Offset  Name             Access  Reset       Fields
======  ===============  ======  ==========  ====================================================
0x000   ID               RO      see below   [31:8] 0x415443, [7:0] revision (1 or 2)
0x004   CONFIG           RO      0x00081002  [3:0] distribution pipelines (2), [15:8] credits
                                             per port (16), [23:16] walks (8)
0x010   CTX_BASE_LO      RW      0           [31:15] CTX_BASE bits 31:15; [14:0] read 0
0x014   CTX_BASE_HI      RW      0           [15:0] CTX_BASE bits 47:32; [31:16] read 0
0x020   SD_CMD           RW      0           Write: [11:0] context to shoot down. Read:
                                             [11:0] the last context written, [31:12] read 0
0x024   SD_STATUS        RO      0           [0] busy, [31:16] completed shootdowns (wraps)
0x030   CNT_HITS         RW      0           Lookups that hit in a bank
0x034   CNT_MISSES       RW      0           Lookups that missed in a bank, forced and parity
                                             misses included
0x038   CNT_WALKS        RW      0           Walks started. A walk starts when the walker
                                             takes its miss, which may be some cycles before
                                             its first read
0x03C   CNT_ROOT_MISSES  RW      0           Context table reads
0x040   CNT_FAULTS       RW      0           Walks ended with a fault
0x044   CNT_WALK_BUSY    RW      0           Sum over cycles of the walks active
0x048   WALKS_ACTIVE     RO      0           [3:0] walks active now
0x04C   PARITY_STATUS    RW1C    0           [3:0] parity error seen in a cached descriptor, one
                                             bit a bank; [31:4] read 0. Revision 2 only
======  ===============  ======  ==========  ====================================================

The ID register reads 0x41544301 in revision 1 and 0x41544302 in revision 2.
The derivative atc4p has the registers of revision 2 and reads 0x41544302 in ID.
Its CONFIG reads 0x00081404, with 4 distribution pipelines and 20 credits per
port.

Byte strobes apply to CTX_BASE_LO, CTX_BASE_HI and PARITY_STATUS. A write of
CTX_BASE leaves the root-pointer cache as it is. Software shoots down each context
whose entry moves. Any write to SD_CMD starts a shootdown (strobes ignored).

Any write to a counter clears it. An event in the cycle in which a clear is
performed is not counted. The counters are 32 bits wide and wrap. A lookup that
misses is counted once in CNT_MISSES when it leaves its bank; lookups that wait for
another walk are not counted in CNT_WALKS. A walk is active, for CNT_WALK_BUSY and
WALKS_ACTIVE, from the edge at which the walker takes its miss until its
memory-read id is freed: after its 16-cycle linger, or in atc4p when it moves into
a linger register.

7.3 Parity status
-----------------

Bit b of PARITY_STATUS is set when bank b finds a parity error in a descriptor
read from its cache (bank selection, section 3.2). It is set whether
or not the way is then invalidated, and the lookup is walked as before, so the
error also counts once in CNT_MISSES. A write with byte strobe 0 set clears each
bit that is written 1; bits written 0, and every bit of a write with byte strobe
0 clear, are left as they are. When a clear and a new error of the same bank
meet in one cycle, the bit stays set. Like every core register, the value is
read, and the clear takes effect, at the time the access is performed at the
core. The core reset clears the register; the CSR reset alone does not change
it. Parity errors in descriptors fetched from memory are not recorded here: they
end their walk with the status PARITY.

8 Shootdown
===========

A shootdown invalidates every cached translation of one context C. It starts with
a write of C to SD_CMD. A write to SD_CMD while SD_STATUS.busy is 1 is answered
SLVERR and ignored. The command takes effect at the core when the write is
performed there, and busy reads 1 from then on.

Lookups accepted before the command (at or before the edge at which the core
performs it) may return the old or the new translation of C. Every lookup of C
accepted after the command misses in the banks and is walked, reading the tables
from memory. Walks of C that were in progress at the command, or start before its
completion, return their result to the lookups waiting on them but fill neither
the cache nor the root-pointer cache. The root-pointer entries of C's set are
invalidated. Lookups of other contexts continue; only the shared tag-read cycles
that the sweep takes slow them.

The shootdown completes when every bank has swept all its sets and every lookup
accepted before the command has completed its response handshake. Then busy
returns to 0 and the completion count increments. After completion, lookups of C
fill the cache again. Software must update the tables before the command and may
reuse the old table memory only after completion.

9 Pass-through bus
==================

The pass-through bus has no handshake. A word presented on pt_in_data with
pt_in_valid high at a rising edge of clk_core appears on pt_out_data with
pt_out_valid high exactly two cycles later, so the latency is 2. pt_out_valid
follows pt_in_valid two cycles later; pt_out_data is meaningful only while
pt_out_valid is high. Neither reset interrupts the bus or drops a word.

10 Requests that meet
=====================

The outcome of every case in which requests meet on one key or resource is given
below.

====================================================  ==========================================================================
Case                                                  Outcome
====================================================  ==========================================================================
Two ports, one key, one cycle                         Both are served; the bank takes them in turn (round-robin between
                                                      ports). On a hit both return the same translation; on a miss the
                                                      second waits for the first one's walk.
Several ports, one bank, one cycle                    Served in turn, round-robin; the order between ports is free.
A lookup and a fill on one set and way                The lookup returns the translation of the key it matched, old or new,
                                                      never a mixture and never another key's descriptor.
Two misses on one key                                 One walk; the other lookup waits for it and gets the same result.
                                                      A miss that compares after that walk's fill but before it is seen
                                                      may start a second walk of the same key (a second read only).
Lookup of C against a shootdown of C                  Accepted before the command: old or new translation. Accepted after:
                                                      walked from memory.
Fill of C against a shootdown of C                    A fill already taken by the bank is written before the bank's
                                                      sweep starts and is swept; no fill of C is written after that until
                                                      completion.
Walk of C against a shootdown of C                    Completes and answers its lookups; no cache or root-pointer fill.
Root-pointer read of C against a shootdown of C       The read completes the walk; the result is not cached.
CSR access against a core reset                       A command in flight is answered SLVERR; the readys stay 0 until
                                                      the core has left reset.
CSR access against a CSR reset                        The transaction is aborted without a response; a command handed to
                                                      the core completes there and its answer is dropped.
Parity error in a cached descriptor                   The way is invalidated and the lookup is walked; the engine sees the
                                                      walked result. In revision 2 the bank's PARITY_STATUS bit is set.
PARITY_STATUS clear against a new error (rev. 2)      The new error wins: the bit stays set.
Parity error in a fetched descriptor                  PARITY to every lookup of that walk; no descriptor cached; a valid
                                                      context entry read by the walk stays in the root-pointer cache.
Memory response with an error                         MEMERR to every lookup of that walk; no descriptor cached; a valid
                                                      context entry read by the walk stays in the root-pointer cache.
Memory responses out of order                         Matched by id; the order of walk completion is free.
Responses of one port                                 Any order, matched by tag.
====================================================  ==========================================================================

11 Scan
=======

In shift mode both clock ports are driven at 200 MHz and scan_en is 1. All
registers are in 16 chains between scan_in[j] and scan_out[j]. Chains shift on
the rising edge and a chain that crosses from one clock to the other has a lockup
latch there. The clock gates are transparent while scan_en is 1. In functional
mode scan_en must be 0.
