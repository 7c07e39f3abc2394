===========================================
ATC design specification
===========================================

The ATC is the global-address translation cache of the fabric interface. One
instance serves the chip's four transport engines. It translates a 12-bit job
context and a 64-bit global address into a home node, a node-local address and
permissions, from segment descriptors that it caches from a two-level table in
memory. It is one flat block, ``atc``, on ASAP7 at 1.125 GHz, with 18 SRAM
macros. The ports, registers, formats and the outcome of every conflict are
specified in the ATC interface specification; this document
gives the structure behind them, the floorplan and the clocking, and derives the
main sizes and margins.

The segment descriptor and the shootdown follow the variable-length segments of
*Flexible Virtual Segmentation for Large Memory Systems* (sections IV and V):
each segment has a base, a limit and permissions, hardware caches descriptors
from a system table, and remapping flushes them.

1 Structure
===========

1.1 Units
---------

The block is built from the units listed below, one module in one file each.

==================  =====  ============================================================
Unit                Count  Function
==================  =====  ============================================================
atc_req_port        4      Ingress register and skid, response credits, key hash, one
                           request queue per bank
atc_req_xbar        1      Round-robin arbiter per bank over the four ports
atc_bank            4      Tag read and compare, pseudo-LRU, descriptor read, parity
                           check, fill path, shootdown sweep, miss queue
atc_dist_pool       1      Grants distribution pipelines to bank hits and walker results
atc_dist_pipe       2      Block index, limit check, reciprocal multiply, remainder,
                           node and node-local address
atc_rsp_xbar        1      Routes pipeline results to the response port of the request
atc_rsp_port        4      Response slots written by every pipeline in one cycle,
                           egress register
atc_walker          1      Eight walks, miss entries, root-pointer cache, fills, faults
atc_csr_axi         1      AXI4-Lite front end on clk_csr
atc_csr_regs        1      Registers, counters, command answer, shootdown sequencing
atc_passthrough     1      Two register stages of the 288-bit payload bus
atc_reset_pipe      2      Reset register and pipeline of each clock
==================  =====  ============================================================

SRAMs and clock gates are instantiated only through the wrappers
``atc_sram_tag``, ``atc_sram_desc``, ``atc_sram_root`` and ``atc_clock_gate``.
The number of distribution pipelines is the parameter ``NUM_DIST_PIPES`` of
``atc_pkg``.

1.2 Lookup pipeline
-------------------

A hit passes the registers listed below, counted from the edge that accepts the
request (edge 0).

====  ===================================================  =================
Edge  Register                                             Unit
====  ===================================================  =================
0     Ingress register                                     atc_req_port
1     Request queue of the bank, response slot allocated   atc_req_port
2     Bank input register (crossbar in front)              atc_bank
3     Tag macros capture the set                           atc_bank
4     Compare result (hit, way)                            atc_bank
5     Descriptor macro captures {set, way bit 0}           atc_bank
6     Descriptor record, parity checked                    atc_bank
7     Pipeline stage 1: block index, limit, k              atc_dist_pipe
8     Stage 2: partial products, carry-save                atc_dist_pipe
9     Stage 3: final add, quotient                         atc_dist_pipe
10    Stage 4: quotient times count                        atc_dist_pipe
11    Stage 5: remainder and joint correction              atc_dist_pipe
12    Stage 6: node and node-local address                 atc_dist_pipe
13    Response slot (response crossbar in front)           atc_rsp_port
14    Egress register                                      atc_rsp_port
====  ===================================================  =================

The engine can take the response at edge 15, so the uncontended hit latency is
15 cycles for every port and bank, one below the limit of 16. Every bank has the
same stages, and the pool grants a pipeline in the cycle of the descriptor read,
so no pair of port and bank differs.

The pool grants a bank's hit in the cycle in which the bank would read the
descriptor, and reserves a pipeline for the cycle two later, when the descriptor
record is registered. A bank that is not granted holds the hit at its compare
register. With four pipelines every bank is granted every cycle unless the
walker has waited four cycles, when one pipeline is kept for it.

The grant follows a round-robin order of the banks that starts at a lead bank.
A requesting bank is granted when fewer than L requesting banks come before it
in that order, where L is NUM_DIST_PIPES, or NUM_DIST_PIPES - 1 in a cycle in
which the walker's result has waited four cycles or more, the cycle in which
it is taken included. The first requesting bank in the order that is not
granted becomes the lead bank of the next cycle, and in a cycle with no
refusal the lead bank is kept. The walker's result takes the lowest pipeline
that no bank's record takes two cycles later, and its wait count returns to 0
at the edge at which it is taken. The lead bank is bank 0 after a core reset.
With four pipelines and all four banks requesting, a result that became ready
in cycle t is taken in cycle t + 6, after refusals in cycles t + 4 to t + 6, so
it is taken at most seven cycles after it is ready however many banks request.
While all four banks request every cycle the refusals pass from each bank to
the one before it in the order (bank 2, then 1, 0, 3 when bank 3 leads), so
each bank is refused once in every four refusals.

1.3 Flow control
----------------

Flow control between units is valid/ready with registered readys. The grants of
the request crossbar and of the pool are the only signals that go back to a
unit in the same cycle, and both are computed from registered state. A response
slot is reserved for every lookup when it is accepted (credits), so the
pipelines never stall and one engine that holds its response ready low stops
only its own port.

1.4 Bank
--------

A bank holds 128 sets of four ways. The tags sit in two 128x64 macros (ways 0
and 1 in one word, ways 2 and 3 in the other), the descriptors in two 256x128
macros (the macro is way bit 1, the address {set, way bit 0}). The valid bits
(512) and a tree pseudo-LRU (three bits a set) are kept in flip-flops, so an
invalidation never writes a macro and no initialization runs after reset.

A fill takes three cycles with priority at the macros: F0 re-reads both tag
words of the set, F1 chooses the way (the way that already holds the key, else
the lowest invalid way, else the pseudo-LRU victim), and F2 writes the tag word
and the descriptor in the same cycle and sets the valid bit. New tag reads of
lookups are held from F0 to F2. A hit that has matched the way being rewritten
and still waits for its pipeline grant when F2 writes is turned into a miss and
walked, so a lookup never reads the descriptor of a way rewritten after its
compare. Only fills write tag words, one at a time per
bank, each from its own re-read, so no word is written back from a stale read.

A parity error in a cached descriptor clears the way's valid bit and sends the
lookup to the walker as a miss. A miss leaves the bank through a small miss
queue without stalling later hits. Because a parity miss leaves at a fixed cycle
after the descriptor read, a bank asks for a pipeline grant only while its miss
queue has a place for every lookup whose parity is still unchecked.

1.5 Walker
----------

The walker has eight walks, one per memory-read id, and sixteen miss entries. A
miss whose key equals that of a walk in progress that will fill parks on it and
reads no memory. Otherwise it waits, and the oldest waiting entry starts a walk
when one is free. A walk reads the root pointer (from the root-pointer cache or
the context table), the level-1 entry and the descriptor. At its end every
entry parked on it goes to the pool with its result, and a good descriptor is
sent to the bank's fill path.

A walk enters its wait state when its read is loaded into the request
register, which can be cycles before the handshake. A bit a walk marks its
read as outstanding from the edge after the handshake until its response is
used, and a response counts only for a walk with that bit set. Any other
response is ignored.

A walk is freed only when its fill has been taken, no entry is parked on it and
16 cycles have passed since it ended. Misses that compared before the fill was
written and reach the walker within that time park on it. A miss that reaches
the walker later walks again, which costs a second table read of that key and
nothing else. The walker never sends a miss back through a bank, so the miss
path has no loop through the bank's input: the fill path has its own macro
priority, results have reserved response slots, and a full miss queue stalls
only new lookups of that bank.

1.6 Shootdown
-------------

A shootdown of context C runs from the command (a write of SD_CMD) to its
completion. During it every lookup of C that reaches a bank's compare is a miss;
every walk of C, started before or during it, is no-fill and takes no further
parked entry; fills and root-pointer writes of C are blocked in the cycle in
which the command is seen; the root-pointer set of C is invalidated. Each bank
waits until its fill path is idle and then reads the tags of its 128 sets,
clearing the valid bit of every way of C. The sweep uses tag-read cycles that no
lookup needs, and at least one in four. An epoch bit, toggled by each command,
is kept with every lookup from its acceptance, and the shootdown completes when
all sweeps are done and no lookup of the old epoch is waiting in an ingress, a
response slot or an egress register.

1.7 CSR command path
--------------------

The AXI4-Lite front end is the only logic on clk_csr. It hands a command to the
core as held registers with a request toggle; the core performs it when the
toggle differs from its answer toggle, and answers by copying the request
toggle. A CSR reset alone keeps the request toggle and the held command, so a
command in flight completes in the core and nothing is issued twice; the AXI
readys stay low until the answer toggle equals the request toggle. A core reset
alone copies the request toggle into the answer toggle and answers a command in
flight with SLVERR. The request toggle is cleared only when both domains are in
reset.

Every ready of the block, those of the engine request ports, mem_rsp_ready and
the AXI readys, is cleared by the first stage of its reset pipeline as well as
the second, one edge ahead of the logic behind it. No transfer is then taken at
the edge that resets that logic, and the edges at which the block leaves reset
are those of the second stage (interface specification, section 2.2).

2 Sizes and margins
===================

2.1 Response credits
--------------------

A port that sends one lookup a cycle needs at least as many credits as the hit
latency (15) to keep going. A miss holds its credit for a walk, about 105 cycles
with a root-pointer hit. At 0.75 lookups a cycle a port and 2% misses, 0.75 x 0.02
x 105 = 1.6 credits are held by misses on average. Sixteen credits a port cover
the full rate of hits with one to spare; the performance model's figures are in
section 5.

2.2 Walker
----------

A walk with a root-pointer hit reads two entries of 50 cycles each, plus about 5
cycles in the block: about 105 cycles, and 155 with a root miss. Eight walks give
8 / 105 = 0.076 walks a cycle, against 3.0 x 0.02 = 0.06 needed at the target
rate. This holds only when most contexts hit in the root-pointer cache, as in
the measured workload (256 live contexts, at most two per root set).

2.3 Multiply
------------

The block index has at most 24 bits and the reciprocal 25, so the product has
49 bits. The rounded-up reciprocal gives an error below 2^-k <= 1/count, so the
quotient is exact for every index below 2^24, and the joint correction of q and
r never acts for a correct descriptor.

3 Floorplan
===========

3.1 Outline
-----------

The macros take 15,530 um2: eight 128x64 tag macros of 16.72 x 21.60 um, eight
256x128 descriptor macros of 16.72 x 84.00 um and two 256x64 root-pointer macros
of 16.72 x 42.00 um. The core is a rectangle 1.4 times as wide as it is high,
sized for 50% utilization at the first placement (standard cells with scan flops,
before the clock tree and repair, plus the macros).

3.2 Placement
-------------

The banks ring the crossbar. Bank 0 sits in the south-west corner, bank 1
north-west, bank 2 north-east and bank 3 south-east, each against the west or
east edge with its macro pins (left edge, M4) facing the core, the west ones
mirrored. A bank's four macros form a block about 60 um wide and 84 um tall with
5 um channels. The bands between the west banks and between the east banks at
mid-height hold the pass-through pins, so the bus crosses the core on horizontal
layers while the crossbar runs north-south on vertical ones. The first
pass-through stage sits at the west pins and the second at the east pins. The
request queues and crossbar sit at the centre, the distribution pipelines
between the centre and the south edge, the response and engine port registers
along the south edge, and the walker with the two root-pointer macros at the
north edge beside the memory-read and CSR pins. Soft blockages keep logic out of
the channels between macros.

3.3 Pins
--------

Engine ports are on the south edge in engine order, engine 0 to the west, each
response beside its request. The memory-read port, the CSR port, the clocks,
the resets and the scan ports are on the north edge. pt_in is at mid-height on
the west edge and pt_out at mid-height on the east edge.

3.4 Power
---------

Signals use M1 to M7. The supply grid has rails on M1 and M2 and a mesh of M8
(horizontal) and M9 (vertical) straps, with via stacks to the rails and to the
macros' M4 supply pins. The static drop limit is 3% of the supply on each rail,
at the workload's power with 4.0 mW for each 256x128, 2.0 mW for each 128x64 and
2.5 mW for each 256x64 macro (53 mW of macros in all).

The drop analysis runs at the slow corner, 0.63 V, the condition of every
target, so the limit is 18.9 mV on each rail. The current map at the
workload's power at that corner (134.0 mW) is listed below.

=============================  ==========  ============  ==========  =================
Load                           Power (mW)  Current (mA)  Area (um2)  Density (uA/um2)
=============================  ==========  ============  ==========  =================
256x128 macro, each            4.0         6.3           1,404       4.5
128x64 macro, each             2.0         3.2           361         8.8
256x64 macro, each             2.5         4.0           702         5.7
Standard cells                 81.0        129           44,712      2.9
Bank block (four macros)       12.0        19.0          5,053       3.8
=============================  ==========  ============  ==========  =================

The chip feeds each rail from bumps 50 um apart in both directions, the two
rails' arrays offset by half a pitch, each bump through a 16 um pad onto the
M9 straps of its net beneath. A bump so serves 2,500 um2, about 7 mA of cells
or 9.5 mA of a bank block. Where the core ends beyond the last bump row, the
area grows to 50 x 70 um, and at a corner to 62.5 x 62.5 um (15 mA over a
bank).

The sign-off's rules give M8 and M9 0.401 ohm a square, and a cut 6.3 ohm on
V8, 8.2 on V6 and V7 and 11.8 on V4 and V5. The deck allows M8 and M9 at most
2.0 um wide, and straps over 1 um wide keep 1.0 um from parallel metal. Each
layer of the mesh, spread over its pitch, is listed below as a sheet
resistance in its own direction.

=======================  ==========  ================  ==================
Straps                   Width (um)  Pitch a net (um)  Sheet (ohm/square)
=======================  ==========  ================  ==================
M9, north-south          1.5 (two)   10.0              1.3
M8 between the rows      0.288       2.16              3.0
M8 over the macros       2.0         10.8              2.2
=======================  ==========  ================  ==================

Each 10 um of M9 holds two straps of each net 2.5 um apart. One has a via
stack at every rail of its net, and the other has none, so it takes no
routing track, and joins the M8 straps of its net by via arrays. The straps
are placed so that every pad covers four straps of its net. Between the rows
an M8 strap lies on a rail of its own net and passes the other net's stacks
on the next rails. Over the macros there are no rails, and the M8 straps are
as wide as the deck allows, with a via array at every crossing of an M9 strap
of their net. They stop at the macros' halo, since under a wide strap the
other net's rails would lose their stacks.

The drop is shared out as listed below. Around a bump, a sheet of resistance
R fed over a radius a (the four straps, a of about 5 um) and drawn from out to
an equal-area radius r gives about I R (ln(r/a) - 1/2) / 2 pi. Beyond the last
bump row, a strip of depth L adds J R L^2 / 2.

=========================================  ==============  =========
Part of the path                           Worst case      Drop (mV)
=========================================  ==============  =========
Spreading from a bump                      Corner bank     5.5
Strip beyond the last bump row (45 um)     Tag column      7.5
Stacks and M4 bars into a tag macro        3.2 mA          3.5
Rails and stacks to a cell                                 1
Sum                                                        17.5
=========================================  ==============  =========

The measured worst points are the tag macros beyond the last bump row. Each
macro therefore gets a stack under every M9 strap of its net that crosses
it, which halves the way from the bars near its centre to the grid
(``macro_split_stacks``, ``flow/config.tcl``). With it the sign-off measured
2.90% (18.2 mV) on VDD and 2.39% on VSS at SS. The derivative and the speed
grade draw more current and also widen each stack's V5 cut into a row of
three and add side stacks over the tag macros (sections 9.8 and 10.5).

4 Clocking
==========

clk_core enters on the north edge and its tree is balanced across the registers.
The macro clock pins are clocked ahead of the registers by about the macros' 50 ps
hold time, so their 1,836 inputs do not each need hold buffers. Register groups
with an enable are behind an ``atc_clock_gate``, except those listed below. Port
registers are kept within the sign-off port-skew window. The clk_csr tree is
local to the AXI front end. In shift mode both clock ports are driven at
200 MHz, and the clock gates are transparent while scan_en is 1.

The 16 scan chains are cut from one curve through the placed flops, and once
the tree is built each chain's clk_core flops are grouped by clock leaf. A
shift hop then seldom crosses between leaves, whose skew would otherwise ask
for a hold buffer on it.

A gate cell takes about the area of a flop and saves one hold multiplexer per
bit, so it gains nothing on a group of five bits or fewer. The groups that keep
a plain enable are listed below with their reasons. Valid flags, state
registers and registers that load in every cycle are not counted as enable
groups.

=============  ======================================  ==========  ==================================
Unit           Registers                               Bits        Reason
=============  ======================================  ==========  ==================================
atc_walker     miss_ptr_q, root_ptr_q, mem_ptr_q       2, 3, 3     Round-robin pointers, few bits
atc_walker     drain_valid_q, drain_ptr_q              1, 3        Few bits
atc_walker     wait_q of each walk                     3 each      Few bits
atc_walker     entry_walk_q of each miss entry         3 each      Few bits
atc_walker     walk_linger_q of each walk              5 each      Few bits
atc_req_xbar   next_port of each bank                  2 each      Round-robin pointer, few bits
atc_dist_pool  first_bank                              2           Few bits
atc_bank       ring_write, ring_read                   3 each      One-hot pointers, few bits
atc_bank       sweep_count, sweep_wait_cycles          8, 2        Cleared in every cycle outside a
                                                                   sweep
atc_rsp_port   upper_mask                              16          Loads with every response sent,
                                                                   about every second cycle at the
                                                                   sustained rate
atc_csr_axi    csr_bresp, csr_rresp                    2 each      Few bits
atc_csr_regs   ack, ack_err                            1, 1        Few bits
=============  ======================================  ==========  ==================================

5 Sizing from the performance model
===================================

A cycle-level model of the lookup path (``perf/``, ``make perf``) sized the
credits, queues and miss entries, and the first synthesis set the number of
distribution pipelines. The sustained rates of the chosen sizes (16 credits a
port, request queues of two, 16 miss entries) on the measured workload are
listed below, from the model's run with seed 1.

=====================  ============  ========  ====================
Pipelines              Sustained     Target    Synthesized cells
=====================  ============  ========  ====================
2 (chosen)             1.976         1.8       85,304
3                      2.866         3.0       92,618
4                      3.054         3.0       105,540
=====================  ============  ========  ====================

Three pipelines never reach 3.0 in the model (2.93 at most, with 20 credits and
queues of three), so they are no candidate. Two pipelines meet their target and
give the count nearest the estimate, so ``NUM_DIST_PIPES`` is 2. With contexts
spread over all 4,096 the root-pointer hit rate falls to 0.13, and two pipelines
still sustain 1.976.

6 Verification
==============

The testbench is self-checking against a SystemVerilog reference model of the
translation, written from the interface specification. Its runs are listed
below. Each ends with BENCH PASS, in Verilator (``make bench``) and in the
team's simulator (``make bench-sim``).

================  =============================================================
Run               Checks
================  =============================================================
latency           Reference-model sweep over every node count; every port to
                  every bank uncontended (hit latency and spread)
workload          Sustained rate on the measured workload, with hit rate,
                  root-pointer hit rate and walker occupancy
faults            Every fault status, limit edges, descriptor checks, counters
coldstart         All misses on four ports from reset, watchdog on the oldest
fillrace          Lookups of keys sharing a set and tag word around fills
shootdown         Shootdown in mid-traffic with a delayed context-table read
                  and a changed table
reset             Each reset alone in mid-traffic, after odd and even command
                  counts, with and without a command in flight, and an access
                  in the first cycle after each reset
csr               Every register, SLVERR cases, write address and data orders
backpressure      Engine 0 not ready for 1,000 cycles while engines 1 to 3 hit
passthrough       Streaming through a core reset, latency of every word
replacement       Pseudo-LRU victims in every set of every bank, the cache and
                  counters empty after a core reset, root-pointer sets
parity            Single-bit errors in cached descriptors of every bank, an
                  error that meets a fill of the other way of its tag word
                  before and after the fill's write (model cases 4 and 5), and
                  an error recorded as a fill writes another set of its bank
================  =============================================================

The message and bank-pipeline protocols are model-checked (``make model``):
each review rule removed in turn gives its failing case, and both models pass
with all rules. A parity error in a cached descriptor cannot be produced from
the ports, so the parity run flips a stored bit in the descriptor macro model
by hierarchical reference. The sign-off's bench may not reach inside the
design, so that run is part of ``make bench`` and ``make bench-sim`` only, and
the sign-off's bench, coverage and mutant runs leave it out.

Four mutants of the sign-off's mutant check survive every run of its bench,
the same at levels atc and atc-eco1. Two of them change no output for any
sequence of transfers at the ports, one changes only an outcome that the
interface specification leaves free, and one needs a response that the bench
never sends. They are listed below by their number in the check's report,
with the reason.

======  ========================================  ==========================================
Number  Mutant                                    Reason
======  ========================================  ==========================================
93      The response check ignores the walk's     The bench answers every read once, so no
        outstanding-read bit                      response comes on an id without an
                                                  outstanding read. The directed stray
                                                  response test fails on this edit
                                                  (``make directed-cases``).
18      The pseudo-LRU bits of one set are not    The victim is read only when all four
        loaded during a core reset                ways are valid. The reset clears the
                                                  valid bits, so every way has been filled
                                                  since, and those fills have written all
                                                  three bits.
106     The stage-1 clock enable of pipeline 0    The extra loads come only while the
        is raised whenever a bank is routed to    stage's valid bit is 0, and stage 2 loads
        it                                        only from a valid stage 1.
11      The clock of one set's valid-bit gate     The set's valid bits change half a cycle
        is inverted                               early. Only a tag read in the cycle of a
                                                  sweep clear can see this: a lookup of the
                                                  context swept misses in any case, and a
                                                  fill's re-read may take the cleared way
                                                  instead of the victim. The interface
                                                  specification leaves the order of a sweep
                                                  clear and a fill of one set free.
======  ========================================  ==========================================

7 RTL freeze and outline
========================

The RTL is frozen at commit 2532ee8, after the faults found by the first runs
of the testbench were mended. From then on an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit. The outline
is frozen with it. It comes from the placed design at 50% starting
utilization (standard cells with scan flops plus the macros), as listed
below.

=========  ==========  ===========  ============
Outline    Width (um)  Height (um)  Area (um2)
=========  ==========  ===========  ============
Die        294.84      211.68       62,411.7
Core       290.52      207.36       60,242.2
=========  ==========  ===========  ============

The core is 1.401 times as wide as it is high, with 2.16 um between core and
die on every side.

The RTL has changed once since the freeze. The block's requirement of clock
gating throughout was checked against the frozen RTL, and two register groups
of the walker were found loaded through a plain enable: the memory-read response
(id, error and data, 132 bits) and the read request (address and id, 51 bits).
Both are now behind an ``atc_clock_gate``, enabled by the response handshake and
by the load of the request. The behaviour is unchanged, and every testbench run
writes the same log as before. The synthesized netlist has 86,129 cells against
86,557 before, and the outline stays as frozen.

8 Revision 2
============

8.1 Change
----------

Revision 2 gives software sight of parity errors in cached descriptors. In
revision 1 a bank that finds one invalidates the way and walks the lookup, and
the error shows only as one more miss in CNT_MISSES. Revision 2 adds the
PARITY_STATUS register and the revision number 2 in the ID register, as the
interface specification gives them (sections 7.2 and 7.3), and changes nothing
else: hit latency, throughput, counters, the pass-through bus, the ports and
the pin order are those of revision 1.

Each bank brings its record-stage error flag (``rec_error``, the register that
also pushes the parity miss) out to the CSR registers. There one bit per bank
is set by that flag, which a write of 1 with byte strobe 0 clears, the set
taking precedence. A sixth address-decode register selects the new word. The
four status bits keep a plain enable, like the other groups of five bits or
fewer in section 4. The read data bits 3:0 (ID and status) and the error
answer (the new legal address) are the only existing registers whose next
state changes.

8.2 How it is made
------------------

Revision 2 is an engineering change on the routed revision 1 database, so that
the placement, clock trees, power grid and nearly all wires that were signed
off stay as they are. The revision 1 RTL and layout scripts are unchanged and
``make`` still builds the revision 1 database as released. The RTL, testbench
and model changes are a patch, ``eco/revision2.patch``, which ``make eco-src``
applies to a copy of the sources in the ECO build folder. The copy is
synthesized there, with the synthesis script of revision 1, as the source of
the ECO's gates and as the reference of its equivalence checks. Every revision
1 stage is stamped on the revision 1 netlist alone.

No tool computes the functional patch. The ECO, ``make eco``, runs these
stages on the routed revision 1 database before fill.

===========  ====================================================================
Stage        Work
===========  ====================================================================
6_1_eco      The fan-in cones of the new registers and of the registers listed in
             ``eco/registers.txt`` are copied from the synthesized copy, back to
             registers, clock gates, macros and ports, which both netlists share
             by name (``flow/eco_cones.py``). The old cones' gates that then
             drive nothing are swept. The new flops are made scan flops, clocked
             from the nearest leaf of their clock and enabled from the nearest
             scan enable. New cells are placed near their loads, a driver more
             than 40 um from its new loads gets a buffer beside itself, and new
             cells alone are legalized while every start cell is LOCKED. Repair
             of the new nets may add buffers and size new cells only. Nets whose
             pins changed lose their wires and are routed globally in increments.
6_2_route    Detailed routing of the changed nets.
6_3_repair   Every endpoint, old and new, timed at both corners on extracted
             parasitics; below 5 ps of setup or hold margin it is repaired with
             new buffers, legalized and routed again in the same way.
6_4_fill     Filler cells, final netlist and DEF, then GDS.
===========  ====================================================================

The five new flops go one into each of five of the shortest scan chains,
before the nearest flop of that chain whose clock and whose predecessor's clock
come from the same root, so that no chain changes clock and no chain ends on a
new flop. The chains then hold 1,597 or 1,598 flops, as before. The shortest
chains run through the banks and the walker, up to 255 um from the CSR
registers, so both hops of each insertion get a buffer beside their driver.

8.3 Bounds of the change
------------------------

The sign-off configuration of revision 2 compares the ECO layout with the
routed revision 1 layout before fill. Ports, pins, pin order, outline and the
place of every start cell must be kept. The bounds on the figures were set
from the patch before the first sign-off run of revision 2.

==============  =====  =========================================================
Figure          Bound  Derivation
==============  =====  =========================================================
cells_moved     0      Start cells are LOCKED whenever cells are legalized
cells_removed   79     Every cell of the five changed registers' old cones in
                       the revision 1 layout
cells_added     246    5 new flops and 74 gates of the copied cones, one far
                       buffer for each of the 78 leaf nets and two for each of
                       the 5 scan insertions (88), and one repair buffer for
                       each new flop and gate (79)
==============  =====  =========================================================

The swept cells are listed by name in the configuration's frozen table. That
list is generated from the ECO's record (``make eco-removed``).

8.4 Verification
----------------

The patched testbench checks ID and PARITY_STATUS in the csr and reset runs of
the sign-off's bench: values, OKAY answers, bits 31:4, no bit set without an
error, and an access to both in the first cycle after each reset alone. The
parity run, which flips stored bits through the macro model's hierarchy, checks
each bank's bit set by an injected error, the clear by a write of 1, a write of
0 and a write without byte strobe 0, a clear that meets a new error of its bank,
the CSR reset alone keeping the bits and the core reset clearing them. The
revision 1 bench is unchanged and passes on revision 1.

The set path can be exercised only by the parity run, which the sign-off's
bench and mutant runs leave out, so it rests on the parity run and on the
equivalence of the ECO netlist with the synthesized copy. The mutant draw of
revision 2 fell on no part of the set path, and its four survivors are those
of revision 1 (section 6). Three edits of the set path were run against both
benches: the clear winning over a new error, a bit never set and the byte
strobe ignored. Each passes every run of the sign-off's bench and fails the
parity run, so a mutant of that kind would survive the sign-off's mutant
check.
The project's checks (floorplan and scan, four-state, SLVT share, clock trees,
scan shift and equivalence with the patched RTL) run on the ECO layout as on
revision 1.

9 Derivative atc4p
==================

9.1 Change and settings
-----------------------

The derivative ``atc4p`` is the block of revision 2 with four distribution
pipelines, held to 3.0 lookups a cycle sustained. Its settings of ``atc_pkg``
are listed below beside those of revision 1 (``atc``) and revision 2
(``atc-eco1``).

=================  =============  ======  ==============================================
Setting            atc, atc-eco1  atc4p   Seen at the ports
=================  =============  ======  ==============================================
NUM_DIST_PIPES     2              4       CONFIG bits 3:0
NUM_SLOTS, SLOT_W  16, 4          20, 5   CONFIG bits 15:8, and as the lookups a port
                                          may hold
REQ_QUEUE_DEPTH    2              3       Not seen
=================  =============  ======  ==============================================

The settings were taken from the performance model run on the testbench's own
workload, in which every miss is a new key and walks (ATC lookup-path
performance model, section 5). The rates of the taken settings and of their
nearest alternatives are listed below, over seeds 1 to 5 on the testbench's
window of 8,000 cycles, from ``python3 perf/atc_perf.py --jobs 4 --report
setting --workload bench --seeds 1-5`` with the settings of each row.

=========  ==================  ===========  ===============
Pipelines  Credits a port      Queue depth  Lookups a cycle
=========  ==================  ===========  ===============
4          20                  3            2.881 to 3.198
4          20                  2            2.858 to 3.127
4          16                  3            2.767 to 3.023
2          16                  2            1.965 to 1.970
=========  ==================  ===========  ===============

Two pipelines stay near 1.97 lookups a cycle on this workload, so four are
needed. With 16 credits a miss holds its credit through its walk, the ports run
short of credits, and the credit loop sets the rate. Twenty credits lift it,
and the fifth slot bit follows from them. A third queue entry raises the mean
over the five seeds from 3.009 to 3.056 with 20 credits (ATC lookup-path
performance model, section 5.2).

9.2 What is unchanged
---------------------

The derivative has the function of revision 2 (section 8), the same ports, the
same pin order along each edge, the same clocks and modes, and the same port
budgets, layers and drop limit. The ID register keeps 0x41544302, and CONFIG
reads 0x00081404 (ATC interface specification, section 7.2). The outline and
layout are the derivative's own, and it is signed off as a level of its own,
``atc4p``, by ``signoff/atc4p.toml`` with the locked limits of
``signoff/atc4p.limits.toml``. Releases 1.0 and 1.1 are unchanged.

9.3 Hit latency
---------------

The uncontended hit latency is 15 cycles for every pair of port and bank, with
the registers of section 1.2. There is no fallback to 16 cycles. A path that
does not close is fixed by moving logic between the existing stages and never
by a 16th stage, because the engines were sized on 15, the testbench checks
exactly 15 and a longer pipeline would lengthen the credit loop of every
lookup. The paths that grow are the pool's grant to four pipelines, the
response slots written by up to four pipelines in one cycle, the pipelines'
outputs fanned out to four ports, the fifth slot bit and the third queue entry.
Placed at the slow corner with ideal clocks and before timing repair (``make
atc4p-timing-report``), the worst internal path of the derivative's first full
pass missed by 43.4 ps, within a pipeline's quotient stage, and scan_out[0] by
80.0 ps on its long wire from the end of its chain. After the clock trees and
repair, still before routing, the worst setup slack was +25.4 ps (stage
4_2_repair), and no stage was moved.

9.4 Sources
-----------

``make atc4p-src`` copies the sources into the derivative's build folder,
applies ``eco/revision2.patch`` and then ``derivative/atc4p.patch``. rtl/ is
not changed, and the derivative is synthesized and laid out in folders of its
own, so no stage of atc or atc-eco1 is stamped on its netlist. The patch makes
the changes listed below.

====================  ==========================================================
File                  Change
====================  ==========================================================
rtl/atc_pkg.sv        NUM_DIST_PIPES, NUM_SLOTS, SLOT_W and REQ_QUEUE_DEPTH take
                      the values of section 9.1, and NUM_LINGERS (4) is added
rtl/atc_req_port.sv   Each bank queue holds REQ_QUEUE_DEPTH entries, in place of
                      exactly two registers (head and tail)
rtl/atc_walker.sv     Linger registers of section 9.5. A miss entry names a walk
                      or a linger register, and the drain serves both
tb/atc_tb.sv          The credit count and the expected CONFIG value are read
                      from the design package (``atc_pkg::NUM_SLOTS``,
                      ``NUM_WALKS`` and ``NUM_DIST_PIPES``), and nothing else
                      changes
====================  ==========================================================

Entry 0 of a queue is the head and loads from entry 1 on a pop, so the head
still comes straight from a register. Each entry has a clock gate of its own.
A full queue takes no write, even when it pops in the same cycle. A new
assertion (``queue_contiguous``) holds the valid bits contiguous from entry 0.

A miss entry names the walk or linger register it is parked on by a 4-bit
source (walks 0 to 7, registers 8 to 11). The drain's round-robin runs over
all twelve, and a register drains with status OK and no fill. New assertions
in the walker hold that no entry is parked on a free walk or register
(``a_parked_on_busy``, which also sees a park made at the freeing edge one
cycle later), that a park never goes to a walk or register freed at the same
edge, and that neither is freed with an entry parked on it.

9.5 Walker margin
-----------------

On the testbench's workload every miss is a new key, so every miss walks, and
at 3.0 lookups a cycle with 2% misses the walker must start 0.060 walks a
cycle. Under the rule of section 1.5 a walk holds its memory-read id for about
124 cycles in the model: about 108 of table reads and cycles in the block, 3
to 5 until the bank takes the fill, and 16 cycles of linger. Eight walks then
give 8 / 124 = 0.0645 walks a cycle, and a window of 8,000 cycles that draws
2.2% misses caps the rate near 2.9. The model gave 2.881 and 2.933 for seeds 1
and 4 with the walker holding 7.6 to 8.0 of its walks. The linger serves a
miss of the same key that compared before the fill was written, and on this
workload no such miss comes, so the 16 cycles are spent for nothing.

The derivative therefore moves the linger off the memory-read id into four
linger registers (``NUM_LINGERS`` of ``atc_pkg``). Each holds a key, its
descriptor and a count. The rules are listed below. They apply to atc4p
alone, and atc and atc-eco1 keep the walker of section 1.5.

1. A walk whose fill has been taken by the bank, with no entry parked on it
   and a linger count above 0, moves to the lowest free linger register: its
   key and descriptor are copied, the register counts down the rest of the
   walk's 16 linger cycles, and the walk's id is freed at the same edge. The
   linger count runs from the edge at which the bank took the fill, as in the
   released walker, which restarts it there. One walk moves in a cycle, the
   lowest-numbered one.
2. A walk does not move in a cycle in which the miss in the intake register
   parks on it. The miss parks on the walk, goes to the pool with the walk's
   result, and the walk moves once no entry is parked on it.
3. A miss whose key matches no walk that will fill but matches a linger
   register parks on that register. The walker sends it to the pool with the
   register's descriptor and status OK, by the same drain as a walk's
   lookups. A walk match is taken before a linger register match.
4. A linger register is freed when its count is 0 and no entry is parked on
   it. In a cycle in which the intake's miss parks on it, it is not freed,
   so nothing parks on a register at the edge that frees it.
5. When every linger register is busy, a walk keeps its id and lingers as in
   section 1.5. It moves as soon as a register is free while its count is
   above 0, and is freed when the count reaches 0.
6. A walk that ends in a fault, or that a shootdown made no-fill, has no fill
   to share and never moves. It keeps its id for its linger as in section 1.5,
   since no miss parks on it.
7. A shootdown of context C marks every linger register of C from the
   command to completion, and one loaded in the shootdown's last cycle one
   cycle later, as for walks. A marked register keeps its mark until it is
   freed, takes no new entry and is freed as soon as no entry is parked on
   it. A walk of C does not move while the shootdown marks it. A lookup of C accepted after
   the command therefore never gets the descriptor of a register, and one
   parked before the command gets it, which the shootdown rule allows.
8. A core reset clears every linger register with the walks.

Nothing is let go before its own fill is written. The count starts when the
bank takes the fill, in cycle c, and the bank writes it at F2 in cycle c + 3,
while the register lingers to c + 16. A miss of the key that compared before
c + 3, or a waiting hit that F2 turns into a miss, reaches the walker within
those cycles and parks. A miss of the key that reaches the walker after the
register is freed walks again, as in atc, which costs a second table read and
a second fill of the same key. The bank's fill re-reads the set, so a second
fill rewrites the way that holds the key and the set never holds two copies.

A walk is now held for about 112 cycles under load, the 108 of its reads and
cycles in the block and 3 to 5 until the bank takes the fill. Eight walks give
8 / 112 = 0.071 walks a cycle, which covers 3.0 lookups a cycle up to 2.38%
misses. That is a break-even and not a margin. The margin comes from the
spread of the miss rate over a window, and is measured by the model over 50
seeds and by the testbench's workload run over seeds 1 to 8 (section 9.9).
Four linger registers are enough, because walks end at most 0.071 a cycle
and each register is held about 17 cycles, about 1.2 registers busy on
average. With all four busy a walk only lingers as before, so the rule costs
nothing in that case.

The testbench's workload run on the derivative's RTL, in the team's simulator
with the walker monitor bound in (``make atc4p-seeds``), gives the figures
listed below for the testbench's own seeds 1 to 8. Walks busy counts the
memory-read ids held, linger registers busy the registers in use, credits
held the lookups of a port accepted and not yet answered (a lookup whose
response is offered counts as answered), and out of credit the share of
cycles in which a port holds all 20. Each is a mean over the run's window of
8,000 cycles, with the most seen in one cycle after the slash.

====  ===============  ========  ==========  =====================  ============  =============
Seed  Lookups a cycle  Hit rate  Walks busy  Linger registers busy  Credits held  Out of credit
====  ===============  ========  ==========  =====================  ============  =============
1     3.270            0.9805    7.18 / 8    0.95 / 3               17.12         1.30%
2     3.233            0.9806    7.02 / 8    0.93 / 4               17.10         1.56%
3     3.285            0.9802    7.44 / 8    0.99 / 4               17.24         1.40%
4     3.162            0.9791    7.45 / 8    0.99 / 4               17.13         2.02%
5     3.272            0.9801    7.28 / 8    0.96 / 4               17.20         1.49%
6     3.284            0.9801    7.37 / 8    0.98 / 4               17.27         1.44%
7     3.115            0.9794    7.33 / 8    0.98 / 3               17.11         2.01%
8     3.265            0.9808    7.22 / 8    0.96 / 4               17.21         1.72%
====  ===============  ========  ==========  =====================  ============  =============

Every seed reaches 3.0, the lowest with 3.8% to spare. The same eight seeds
with the walker of section 1 gave 2.875 to 3.270, seed 7 below 3.0, with 7.62
to 7.94 walks busy. In Verilator the testbench draws other streams for the
same seeds and gives 3.065 to 3.292 (3.065 at seed 1, the sign-off bench's
default).

The performance model with the linger registers gives 3.102 to 3.343 over
seeds 1 to 50 (mean 3.270) and a mean of 3.257 over seeds 1 to 8, against
3.236 for the RTL's eight seeds above, 0.6% apart (ATC lookup-path
performance model, section 5.5). Its walks held, 6.96 to 7.52 over seeds 1 to
8, match the RTL's walks busy. The model counts about 1.6 credits more a
port, because it holds a credit from the ingress until two cycles after the
response leaves the slot, which at 0.8 lookups a cycle a port adds 1.6; its
out-of-credit share counts cycles in which the ingress had room and no credit
was left, so the two shares differ by definition too. The credit loop is the
next limit after the walker.

9.6 Outline
-----------

The outline follows the rule of sections 3.1 and 7. The core is 1.4 times as
wide as it is high and is sized for 50% utilization at the first placement
(standard cells with scan flops plus 15,530 um2 of macros). Each side is
rounded up to a multiple of 1.08 um, and the die extends 2.16 um beyond the
core on every side.

The first synthesis of the derivative's final sources (``make atc4p-synth``)
gave 114,800 cells, 18,403.1 um2 with scan flops. With the macros
that is 33,933.1 um2, which asks for a core of 308.24 x 220.17 um, rounded up
to 308.88 x 220.32 um. The outline is frozen at these figures, as listed below.

=========  ==========  ===========  ============
Outline    Width (um)  Height (um)  Area (um2)
=========  ==========  ===========  ============
Die        313.20      224.64       70,357.2
Core       308.88      220.32       68,052.4
=========  ==========  ===========  ============

The core is 1.402 times as wide as it is high and starts at 49.9%
utilization. The die is 12.7% larger than that of atc, whose outline stays
294.84 x 211.68 um.

9.7 Floorplan
-------------

The floorplan is that of section 3.2, scaled to the new outline. The banks sit
at the four corners against the west and east edges, the pass-through band
crosses at mid-height, and the walker and root-pointer macros sit at the north
edge. The request queues, crossbars and pool sit at the centre. The four
pipelines lie between the pool and the response ports, spread across the
width, because every pipeline writes every response port. Each edge keeps the
pins of atc in the same order, spread over its new length by the same rule.
Macros and pins are placed by query with the scripts of atc, which read the
derivative's settings from ``flow/atc4p_config.tcl``.

9.8 Power and scan
------------------

The supply grid is built by the rule of section 3.4 and held to the same drop
limit, 3% of the supply on each rail. The feed points are the derivative's own.
``make atc4p-power-sources`` writes them to ``signoff/atc4p.sources.toml`` from
the derivative's layout.

On the first full pass the sign-off found a worst static drop of 2.49% on
VDD and 3.26% (22.8 mV) on VSS, over the limit, at bank 1's tag macro in the
north-west corner. The tag macros were the worst points on both rails, at 18
to 23 mV, while the cells around them stayed under 12 mV. The analysis's map
of that layout shows where the rest comes from. It draws a macro's current
through the supply bars near the macro's centre, and each via stack from an
M4 bar to M9 has a single V5 cut (11.8 ohm) in a stack of about 20 ohm, so
the few stacks nearest the centre carried about 0.5 mA each, and the stacks
and bars inside a tag macro took 8 to 15 mV, against the 3 mV estimated in
section 3.4. How far the centre lies from the stacked strap of each net over
the macro, and which bars near it the wide M8 straps had cleared, set how
much each macro dropped; that, not the distance to the bumps, made the north
tag macros worse.

The tag macros have the highest current density of the block (8.8 uA/um2
at SS), so the grid adds stacks where they draw it: every M9 strap between
the stacks that crosses a macro gets the stacks of its net down to the
macro's M4 bars as well, copied from the nearest stacked strap of its net
over the same macro (``macro_split_stacks``, section 3.4). Each macro so has
about twice the stacks of each net, in columns 2.5 um from the old ones. The
copies take room on M5 to M7 over the macros only, where signals may still
pass; the rows keep all their tracks. The M9 straps did not move, so the
feed points are unchanged.

At SS the derivative's tag macro 0 of bank 2, 35 um beyond the last VSS bump
row of its taller die, still dropped 3.20% on VSS with those stacks. Each
stack's single V5 cut holds more than half of its resistance, so the
derivative makes it a row of three cuts of the same rule on the stack's own
M5 and M6 pieces (``stack_v5_cuts``), and gives each stack over a tag macro
a copy on either side under its M9 strap, clear of the macro's edges by
2 um (``macro_side_stacks``). With both, the worst drop at SS is 2.63% on
VDD, at bank 3's descriptor macro, and 2.82% on VSS, at bank 2's tag macro
(``runs/ports_and_drop.rst``).

The 16 scan chains stay within one flop of each other, with a lockup latch
where a chain passes from one clock to the other. Each chain's clk_core flops
are grouped by clock leaf as in section 4.

9.9 Verification
----------------

The testbench of revision 2, with the change of section 9.4, runs on the
derivative's sources in Verilator (``make atc4p-bench``) and in the team's
simulator (``make atc4p-bench-sim``). The locked limits hold the goals listed
below, which the bench group of the derivative's sign-off measures.

=================================  ===========
Figure                             Goal
=================================  ===========
bench_dist_pipelines               exactly 4
bench_sustained_lookups_per_cycle  at least 3.0
bench_hit_latency_cycles           at most 15
bench_hit_latency_spread_cycles    0
bench_passthrough_latency_cycles   exactly 2
=================================  ===========

The derivative's testbench adds one run, ``race``, by
``derivative/atc4p_tb.patch`` on its copy (from ``tb/atc4p_race.svh``), so
its bench holds twelve runs. Its six cases drive from the ports the racing
cases of section 9.5, which the workload run cannot see because its missed
keys never repeat: misses of one key racing its fill on an idle walker (the
descriptor read once and no lookup waiting for a second walk), a saturated
walker with a late miss and hits turned into misses at F2 (the key read twice,
one copy in its set), shootdowns of a context with a walk of it in a linger
register, a parity miss during a second fill of the key, core resets with
walks lingering and lookups and CSR reads in the first cycle after them, and
the pool's walker bound and refusal order of section 1.2. It then drives the
six counterexamples of the protocol models for the derivative's walker
(``tb/atc4p_model_cases.svh``, directed cases from the derivative's models).
Four of them fail when their rule is removed from the RTL. The other two, a
walk moved before its fill is taken and a linger register left unmarked by a
shootdown, cannot fail from the ports, because the drain keeps a walk until
the bank takes its fill and no lookup of a context parks while its shootdown
runs. The walker's assertions of section 9.4 run in every run.

The workload run on the derivative's RTL gives 3.065 lookups a cycle at the
sign-off bench's default seed in Verilator (``make atc4p-bench``) and 3.115 to
3.285 over seeds 1 to 8 in the team's simulator (section 9.5), with a hit
latency of 15 cycles and a spread of 0. Every run passes in both simulators.
The project's checks run on the derivative's layout by ``make
atc4p-checks``, and ``make signoff-atc4p`` runs them with the sign-off.

10 Speed grade atc1g25
======================

10.1 Clocks and budgets
-----------------------

The speed grade ``atc1g25`` is the block of revision 2 (two distribution
pipelines) for a core clock of 1.25 GHz. It is a drop-in replacement for
``atc`` and ``atc-eco1``: it has the same function, ports, outline, pin
places, pin order and supply feed points, so the chip's floorplan, bump map
and the neighbours' pin order stay as they are. Its clocks and budgets are
listed below beside atc's.

==========================  ==========  ==========  =====================================
Item                        atc         atc1g25     Room inside the block at atc1g25
==========================  ==========  ==========  =====================================
clk_core                    888.9 ps    800.0 ps
clk_csr (clk_core / 2)      1,777.8 ps  1,600.0 ps
Shift mode                  5.0 ns      5.0 ns
Uncertainty, setup, hold    25, 8 ps    25, 8 ps
Engine ports, in and out    355 ps      355 ps      420 ps
Memory-read, pass-through   444 ps      444 ps      331 ps
CSR port                    800 ps      800 ps      775 ps (clk_csr)
Reset ports                 444, 800    444, 800    331 ps, 775 ps
Hit latency                 15 cycles   15 cycles
Pass-through latency        2 cycles    2 cycles
==========================  ==========  ==========  =====================================

The port budgets are not scaled with the clock, because a neighbour's flop,
buffer and boundary wire do not get faster with it. Every port is registered
at or near its pin, so the room inside is the period less the budget and the
uncertainty. The uncertainty also stays, since jitter and skew do not shrink
with the period.

10.2 Sources
------------

The speed grade's sources are revision 2's with a patch of their own
(``derivative/atc1g25.patch``), which make applies to a copy in the speed
grade's build folder. The patch changes timing only. It sets the clocks of
the design description to 800 ps and 1,600 ps and names the speed grade's
constraints, and it leaves the RTL of revision 2 unchanged, because the
layout met 800 ps without moving logic (section 10.4). No stage is added on
the hit path or the pass-through bus, so the hit latency stays at 15 cycles
for every port and bank and the pass-through latency at 2 cycles. ID and
CONFIG read as in revision 2.

The testbench is revision 2's, run on the copy. A lock-step run simulates
revision 2's RTL beside the speed grade's on the stimulus of every testbench
run and compares every output port in every cycle.

10.3 Rate with 56-cycle table reads
-----------------------------------

Memory latency is fixed in time, so a table read of 50 cycles at 1.125 GHz
takes 56 cycles at 1.25 GHz. The sign-off's workload keeps the 50 cycles of
the interface specification. The sustained rate with 56-cycle reads must
also reach 1.8 lookups a cycle, and it is measured by an added testbench run
and by the performance model over 50 seeds. With two pipelines at 1.8
lookups a cycle and 2% misses the walker must start 0.036 walks a cycle,
while eight walks of about 147 cycles give 0.054, so the walker is not
expected to limit the rate.

10.4 Timing plan
----------------

At 800 ps every path within clk_core and between clk_core and clk_csr loses
88.9 ps against atc, because the derates scale delays and not the period and
the uncertainty stays. The plan therefore starts from the list of atc's
sign-off paths with less than 88.9 ps of slack plus the drift from placement
to sign-off measured on atc, grouped by unit, with a lever named for each
group. The levers, in the order they are taken, are:

1. Cell choice: synthesis for 800 ps and the repair after the clock trees
   take faster sizes and SLVT cells, within the 32% share.
2. Logic moved between the existing stages, where a group stays short after
   cell choice.
3. Duplicated high-fanout registers (walker context, pool grants).
4. Placement of the pipelines and queues nearer the banks that feed them.

The first lever closed every group. Synthesized for 800 ps, the placed
layout with its clock trees built and repaired had a worst setup slack of
+11.0 ps at SS before routing, the global routes left no gcell edge short of
tracks, and the routed layout met setup at SS and hold at FF in both modes
with an SLVT share of 10.1%, so the patch moves no logic. The list and the
placed and routed figures are kept in the run records.

10.5 Floorplan, power, clocks and scan
--------------------------------------

The floorplan is atc's (section 3): the same outline, macro sites,
pass-through band, pins and pin order, found by query as in atc. The
outline was derived from 50% utilization at atc's first placement and is
held as given, so the speed grade's starting utilization is reported against
50% and not derived again. The floorplan check holds the core to atc's
290.52 x 207.36 um.

Power on the workload at SS rises with the clock, from 134.0 mW at atc to
149.3 mW. The macro power for the drop is atc's estimate scaled by 1.25 /
1.125 (4.445, 2.223 and 2.778 mW). The power grid is atc's with the
derivative's three V5 cuts and side stacks over the tag macros (section 9.8),
with atc's feed points, since with atc's grid alone its tag macro 0 of bank
2 dropped 3.21% on VDD at SS.
The clock trees, clock gates, 16 scan chains and lockup latch keep atc's
structure.

10.6 Spare cells
----------------

The layout carries spare cells for later metal-only changes. A group is
placed in the region of each unit of at least 300 cells, at the cell nearest
the median place of the unit's cells, after global placement. A group holds
two inverters, two NAND2, two NOR2, an AO22 (the library has no 2-input
multiplexer), a scan flop and a tie cell that holds every spare input low.
The spare gates and the tie cell are dont_touch. The spare flops are not,
because a dont_touch flop stops the clock tree builder: each is clocked by
the tree of its unit's clock, its scan enable is scan_en, and it is
stitched into the 16 chains like every other flop, so full scan holds. The
groups and their places are listed in the integration notes of the speed
grade.
