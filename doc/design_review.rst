===========================================
ATC design review
===========================================

The plan of the ATC was reviewed before design work by readers who had no part
in it and were given only the requirements and the plan. Each reader worked
concrete cases through the plan and reported only faults shown with a failing
case. The plan was corrected for every finding before the RTL was written.

1 Review of the plan
====================

The findings of the first review are listed below with the fix taken and the
test or run that covers each. Bench runs are named by their ``+test`` argument,
``make model`` runs the protocol models and the performance model is run by
``make perf``. The model cases are those of ``tests/cases/model_cases.rst``.

=====  ==========================================  ========  ==========================================  ==========================================
Case   Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ==========================================
DR-1   In-order pipelines feed ports that take     Serious   Each response port takes one result from    Performance model, several results for one
       one result a cycle, so 4 pipelines sustain            every pipeline in the same cycle            port in a cycle (up to 4, on 15% of
       2.62 lookups a cycle (3.0 needed) and 2                                                           port-cycles with 4 pipelines); workload
       sustain 1.75 (1.8 needed)                                                                         run
DR-2   Engine 0 holds its response ready low,      Serious   Response credits: a lookup is accepted      backpressure run; performance model,
       every pipeline soon holds a port-0 result,            only with a response slot reserved for it   engine 0 not ready (engines 1 to 3 keep 15
       and the hits of engine 1 wait without                                                             cycles)
       bound
DR-3   A lookup matches way 2, a fill of another   Serious   Tag reads held from F0 to F2, tag word and  fillrace run; make model (DR3_HOLD,
       key rewrites way 2 before the lookup's                descriptor written in one cycle, and at F2  DR3_STALE_HIT, DR3_FILL_ORDER); model
       descriptor read, and the lookup returns               every hit on the written way that has not   cases 1 to 3
       that key's translation with OK status                 read its descriptor becomes a miss,
                                                             because a hit can wait for its pool grant
DR-4   A parity invalidation of way 0 writes back  Serious   Valid bits in flops; only fills write tag   make model (DR4_TAG_REREAD); fillrace run
       a word read before a fill of way 1, so the            words, one at a time per bank, each from    (two fills into one tag word); parity run,
       tag of KB points at the descriptor of KC              its own re-read                             model cases 4 and 5 with a bit flipped in
                                                                                                         the stored descriptor (``make bench`` and
                                                                                                         ``make bench-sim`` only, not sign-off)
DR-5   From reset or after a shootdown, misses on  Serious   Eight walks with separate parked entries;   coldstart run; make model (DR5_FILL_PATH);
       four ports fill the miss queue, each bank             a fill path with its own re-read and        model cases 6 and 7
       holds a miss after its tag read, fills                priority at the macros; a walk freed only
       need that stage, and no walk frees                    when its fill has been taken
DR-6   A lookup of C queued behind a bank          Serious   Every walk of C active before completion    shootdown run; make model
       conflict misses after the walks were                  fills neither the bank nor the              (DR6_FORCED_MISS, DR6_NO_FILL,
       marked and fills after the sweep, or a                root-pointer cache; lookups of C miss       DR6_ROOT_CLEAR, DR6_SWEEP_ORDER); model
       context-table read issued before the                  until completion; the root pointer of C is  cases 8 to 11
       command fills the root-pointer cache after            cleared; the sweep follows fills already
       its invalidation                                      sent
DR-7   After an odd number of commands a CSR       Serious   Each side loads its copy of the other       reset run; csr run
       reset clears the request toggle and the               side's toggle during its own reset; the
       core runs a phantom command; a core reset             core answers by copying the request
       loses a command in flight                             toggle; a lost command gets SLVERR; an
                                                             answer with nothing outstanding is dropped
DR-8   The pass-through stages sat in the core     Serious   The two stages have no reset                passthrough run
       reset tree and lost the words sent during
       and just after a core reset
DR-9   With contexts over all 4,096 the            Serious   The specification defines the measured      Performance model, contexts over all 4,096
       root-pointer cache hits 12.5%, a walk                 workload (256 live contexts, at most two    (root hit rate 0.13, 2.91 lookups a cycle
       averages 153 cycles, and 8 walks cap the              per root-pointer set, warmed); the bench    with 4 pipelines); workload run, which
       rate near 2.6                                         prints the root-pointer hit rate            prints the root-pointer hit rate
DR-10  Request queues, response buffers and the    Serious   Budget per unit; target 3.0 with 3 or 4     Sizing run: 85,304 cells with 2 pipelines
       pool put the block near 59,000 cells with             pipelines and 1.8 with 2; 3 pipelines only  at 1.976 lookups a cycle, 92,618 with 3 at
       4 pipelines, and 3.0 with 3 pipelines                 if the performance model shows 3.0          2.866, 105,540 with 4 at 3.054;
       needs every pipeline busy every cycle                                                             NUM_DIST_PIPES is 2. Every count is far
                                                                                                         above the 50,000 of the estimate.
DR-11  A 24-bit limit cannot describe a segment    Minor     Limit of 25 bits                            Reference-model self-check at the full
       of 2^24 blocks                                                                                    offset (latency run); faults run, limit
                                                                                                         edges
DR-12  The reciprocal's rounding is unstated and   Minor     Reciprocal rounded up; q and r corrected    Reference-model self-check over all counts
       only r is corrected, so a rounded-down                together                                    at the block-index edges (latency run);
       reciprocal gives q one low for multiples                                                          faults run with a rounded-down reciprocal
       of the count                                                                                      stored
DR-13  The pass-through registers are placed both  Minor     The stages sit at the west and east pins    First placement of the full block, section
       mid-die and at the pins                                                                           3.3 (295.9 ps of slack)
DR-14  The macros have 1,836 inputs, not 3,500,    Minor     Carry-save split of the multiply, with      First placement of the full block,
       and the 24x25 multiply with its final add             stage 15 allowed                            sections 1 and 3.1 (pipelines at 11 ps or
       is near 800 ps at the slow corner                                                                 more of slack)
=====  ==========================================  ========  ==========================================  ==========================================

2 Second reading of the plan
============================

A second reading of the plan, by reading alone with nothing run, gave the four
cases below. Each was checked against the design as built: the design replays no
miss through a bank, frees a walk only under the rule below, and keeps the CSR
request toggle through a CSR reset alone; the clock-port skew was added to the
integration notes and the constraints.

=====  ==========================================  ========  ==========================================  ==========================================
Case   Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ==========================================
SR-1   A queued miss replayed through its bank     Serious   No miss is replayed through a bank. A miss  make model (DR5_NO_REPLAY); coldstart run;
       waits for the compare stage, which holds a            whose key was filled after its tag read     model case 12
       miss waiting for the full miss queue, so              parks on the lingering walk or walks again
       neither moves
SR-2   A walk freed when the bank takes its fill   Serious   A walk is freed only when its fill has      make model (DR5_WALK_FREE); faults run,
       still has lookups parked on it, which are             been taken, no entry is parked on it and    misses of one key sharing a walk; model
       never answered                                        16 cycles have passed since it ended        case 13
SR-3   A CSR reset alone after an odd number of    Serious   The request toggle and the held command     reset run (odd and even command counts,
       commands issues a phantom command                     survive a CSR reset alone and are cleared   the last a shootdown)
                                                             only when both domains are in reset
SR-4   No skew is allowed between the clk_core     Serious   The integration notes bound the skew of     Integration notes, section 3.1; the
       and clk_csr ports, so any skew at the chip            clk_csr against clk_core (30 ps early and   functional constraints (55 ps setup and 38
       breaks the one-period paths between the               late), and the constraints add it to the    ps hold uncertainty between the two
       two clocks                                            uncertainty of every crossing path          clocks); chip timing
=====  ==========================================  ========  ==========================================  ==========================================

3 Review of revision 2
======================

The plan of revision 2, an engineering change on the released layout that adds
the PARITY_STATUS register, was read against the requirements and the released
RTL by a reader who had no part in it. The cases found sound were each reset
alone, an access in the first cycle after a reset, set against clear, the
timing of the bank-to-CSR wires and fill against the frozen layout. The
findings are listed below.

=====  ==========================================  ========  ==========================================  ==========================================
Case   Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ==========================================
R2-1   The five new flops sit together in the CSR  Serious   One new flop into each of five shortest     Floorplan and scan check, scan shift and
       logic, so the nearest chain takes all five            chains, before a flop of the chain, never   four-state runs on the ECO layout (make
       and grows from 1,597 to 1,602 flops, and a            after its last flop                         eco-checks)
       flop without a reset after a chain's last
       flop leaves scan_out unknown
R2-2   The incremental route moves neighbours and  Serious   Every endpoint timed at both corners on     ECO stage 6_3_repair; the revision 2
       clock wires, new clock pins delay their               extracted parasitics after the route, and   sign-off's slack and corners groups
       leaf, and revision 1 has 5 ps of hold at              every one below the margin repaired
       FF on mem_rsp_data[92] beside the CSR
       logic
R2-3   The copied cones of ack_rdata[3:0] and      Serious   The dead gates are swept and listed under   The revision 2 sign-off's frozen check and
       ack_err leave the old cones driving                   the frozen table's exceptions, with         goals
       nothing: sweeping them fails "no start                cells_removed bounded
       cell removed", keeping them leaves dead
       logic
R2-4   A cached-descriptor parity error can only   Minor     The set path rests on the parity run and    Parity run in both simulators; mutants of
       be made by flipping a macro bit through               on equivalence, and a surviving mutant is   the revision 2 configuration; equivalence
       the hierarchy, which the sign-off's bench             listed with its reason                      of the ECO netlist
       cannot do, so a mutant holding
       PARITY_STATUS at 0 survives
R2-5   Repair upsizes a far driver (bank 3's       Minor     Start cells LOCKED around legalization and  Frozen figures of the revision 2 sign-off
       rec_error flop, about 300 um from the CSR             kept at their size during repair; a new     (cells_moved 0)
       logic), which is then legalized off its               buffer beside each far driver
       site
R2-6   Synthesizing the patched copy in the        Minor     The copy is synthesized and laid out in     make signoff from a fresh clone
       revision 1 folder would rebuild revision 1            folders of its own, and make signoff runs
       from revision 2, since every stage is                 both sign-offs
       stamped on the synthesized netlist
=====  ==========================================  ========  ==========================================  ==========================================

4 Review of the derivative atc4p
================================

The plan of the derivative atc4p, the block of revision 2 with four
distribution pipelines, was read against the requirements, the released RTL
and testbench, the draft limits and the performance model. The outline, the
third queue entry, the power, the cell count and two sign-offs side by side in
memory were found sound on recomputation. The two findings are listed below
with the fix taken and the runs that cover each.

=====  ==========================================  ========  ==========================================  ==========================================
Case   Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ==========================================
D4-1   The plan's margin came from the model's     Serious   20 credits a port and request queues of     Performance model on the testbench's
       default workload, where a quarter of the              three, taken from the model on the          pattern (make perf, ATC lookup-path
       misses repeat a recent key. The                       testbench's pattern (2.881 to 3.198).       performance model, section 5), below 3.0
       testbench's workload run makes every miss             CONFIG reads 20 credits, and the            on seeds 1 and 4 at present. Workload run
       a new key that walks, and with 16 credits             testbench reads its credit count and        on the derivative's RTL in both
       and queues of three the model gives 2.767             CONFIG value from the design package        simulators (make atc4p-bench, make
       to 3.023 lookups a cycle, below the                                                               atc4p-bench-sim). Bench group of the
       locked goal of 3.0                                                                                derivative's sign-off (signoff/atc4p.toml)
D4-2   The plan let a path that cannot close take  Serious   No fallback to 16 cycles. The derivative    Latency run, exactly 15 cycles for every
       a 16th stage for every bank, and the draft            closes in 15 stages by moving logic         port and bank pair (goals
       limits allowed 16, while the testbench                between the existing stages, and its        bench_hit_latency_cycles at most 15 and
       checks exactly 15 and the four-pipeline               locked limits hold the hit latency to at    bench_hit_latency_spread_cycles 0 in the
       trial of the sizing runs had 12.1 ps of               most 15 with a spread of 0                  locked limits). Placed timing of the
       setup slack at global route                                                                       derivative at SS before routing (make
                                                                                                         atc4p-timing-report)
=====  ==========================================  ========  ==========================================  ==========================================

The first full pass of the derivative showed that its rate rested on the
walker, and four more findings followed from the walker's figures. They are
listed below. The fix of all four is the walker of the ATC design specification,
section 9.5, with linger registers that take a filled walk's linger off its
memory-read id.

=====  ==========================================  ========  ==========================================  ==========================================
Case   Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ==========================================
D4-3   The rate was set by the draw of one         Serious   The linger moves off the memory-read id     Workload run on the derivative's RTL in
       window. A walk held its id about 124                  into four linger registers, so a walk is    the team's simulator at seeds 1 to 8
       cycles, 16 of them linger that no miss of             held about 112 cycles (8 / 112 = 0.071      (make atc4p-seeds), each at least 3.0.
       the testbench's workload uses, so eight               walks a cycle)                              Performance model over 50 seeds at 8,000
       walks gave 0.0645 walks a cycle against                                                           cycles (make perf), each at least 3.0
       0.060 needed, and the model gave 2.881
       and 2.933 for seeds 1 and 4
D4-4   A release of the linger by load would make  Minor     The linger is kept at every load, in the    Race run of the derivative's testbench,
       a lookup of the same key that compared                linger registers, so no release by load is  case 1: an idle walker with racing misses
       before the fill walk again, with a second             needed                                      of one key, the descriptor read at most
       table read and a second fill                                                                      twice. Protocol models, switch
                                                                                                         D4_HOLD_TO_WRITE (make model)
D4-5   A walk freed before its own fill is         Minor     The linger registers keep the parking       Race run, case 2: a saturated walker with
       written makes every miss of the key and               function while the id is freed, a register  a racing miss and a hit turned into a
       every waiting hit turned into a miss at F2            counts from the cycle the bank takes the    miss at F2 of one key. Walker assertions
       walk again, so one busy key can hold                  fill to 13 cycles after it is written, and  a_parked_on_busy and the park-edge
       several ids in turn                                   nothing parks at the edge that frees a      assertion in every run. Protocol models,
                                                             walk or register                            switches D4_MOVE_AFTER_TAKE,
                                                                                                         D4_MOVE_PARK_EDGE, D4_FREE_PARK_EDGE,
                                                                                                         D4_NO_FILL_STAYS and D4_LINGER_MARK,
                                                                                                         and their directed cases 1 to 6
D4-6   The capacity figures were optimistic: 108   Minor     The figures of the ATC design               Performance model over 50 seeds with
       cycles is the active walk only, a walk is             specification, section 9.5, count 112       walks and credits held (make perf)
       held 111 to 113 cycles until the bank                 cycles and give the break-even at 2.38%
       takes the fill, and the credit loop is                misses, and the model reports walks and
       next (18.7 to 18.9 of 20 credits held)                credits held
=====  ==========================================  ========  ==========================================  ==========================================

Speed grade atc1g25
===================

The plan of the speed grade ``atc1g25``, the block of revision 2 at 1.25 GHz
as a drop-in replacement for atc, was read against the requirements, atc's
sign-off figures and the locked limits. The findings are listed below with
the fix taken and the runs that cover each.

=====  ==========================================  ========  ==========================================  ==========================================
Case   Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ==========================================
D5-1   At 800 ps every path within clk_core and    Serious   Every path of atc's sign-off under 88.9 ps  The list of atc's sign-off paths under
       between clk_core and clk_csr loses 88.9               plus the placement-to-sign-off drift is     the threshold, by unit (run record of the
       ps. atc's worst path (+40.1 ps) goes to               listed by unit before the levers are        speed grade's paths), and the placed
       -48.8 ps, and a path at +60 ps, which a               chosen                                      timing at SS before routing (run record
       threshold of 50 ps left alone, to -28.9                                                           of the speed grade's layout)
       ps
D5-2   Port budgets scaled with the clock (320,    Serious   The budgets stay 355, 444 and 800 ps        Port budgets of the speed grade's
       400 and 720 ps) give an engine input 455              (420, 331 and 775 ps inside), and the       sign-off timing (signoff run
       ps inside, while the engine still takes               reset ports keep 444 and 800 ps             signoff/atc1g25.toml)
       355 ps, so a path using 440 ps passes
       sign-off and fails by 20 ps in the chip
D5-3   Two sign-offs at 26 GB need 52 GB of the    Serious   Make starts a sign-off only while the       One ``make signoff`` of a fresh clone with
       machine's 48, and one at a time four take             measured peaks beside it add up to about    the time and peak memory of each level
       400 to 616 minutes                                    44 GB or less, never a layout beside
                                                             atc4p's sign-off, records each level's
                                                             time and peak, and is started at the
                                                             beginning of a session
D5-4   A dont_touch spare flop stops the tree      Minor     Spare gates are dont_touch, spare flops     The clock tree stage, the floorplan and
       builder, and a spare flop with tied scan              are not, are clocked by the tree and are    scan check and the scan shift through
       pins is in none of the 16 chains                      stitched into the chains                    every chain on the speed grade's layout
D5-5   atc's core was sized for 50% at atc's       Minor     The outline is atc's for the drop-in, and   The floorplan check on the speed grade's
       first placement, so a netlist with more               the floorplan check holds it and reports    placed layout
       cell area starts above 50%, and the fixed             the starting utilization against 50% with
       outline and a re-derived 50% cannot both              the reason
       hold
=====  ==========================================  ========  ==========================================  ==========================================
