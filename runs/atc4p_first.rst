=======================================
Derivative atc4p, first full pass
=======================================

The derivative atc4p is the block of revision 2 with four distribution
pipelines, 20 response credits a port and request queues three deep
(specification, section 9). This record gives its first synthesis, the
outline computed from it, the placed and routed timing, the congestion, the
first whole sign-off and what failed on the way. The layout stages ran on
eight threads, the sign-off on six.

1. Synthesis
============

The derivative's sources are made by ``make atc4p-src`` (revision 2's patch,
then ``derivative/atc4p.patch``). A first synthesis with only the package
values changed, before the request queues were made three deep, gave 112,067
cells. The final sources gave 114,800 cells (``make atc4p-synth``, 18 s),
against 86,233 for revision 2. Cells by unit are listed below.

==========================  ============  ================
Unit                        atc4p cells   revision 1 cells
==========================  ============  ================
atc_bank (each of 4)        7,076-7,095   7,046-7,076
atc_dist_pipe (each)        7,777-7,851   8,146-8,166
                            (4 of them)   (2 of them)
atc_rsp_port (each of 4)    6,291-6,369   3,796-3,877
atc_req_port (each of 4)    2,346-2,371   1,537-1,622
atc_walker                  15,387        15,352
atc_csr_regs                1,319         1,318
atc_passthrough             869           869
atc_csr_axi                 367           375
atc_dist_pool               56            61
atc_req_xbar                23            20
atc_reset_pipe (each of 2)  3             3
top level                   2,426         2,004
Total                       114,800       86,129
==========================  ============  ================

Each response port nearly doubles: its 20 slots take a result from up to four
pipelines in one cycle, and every record carries a fifth slot bit. The third
queue entry and the fifth slot bit add about 780 cells to each request port.

2. Outline
==========

The floorplan stage computes the outline by the rule of the specification's
section 3.1 from the netlist it reads. Counted with their scan twins, the
cells take 18,403.1 um2; with the macros' 15,530 um2 at 50% utilization and
1.4 to 1, the core is 308.24 x 220.17 um, rounded up to 308.88 x 220.32 um on
the 1.08 um grid. With 2.16 um from core to die the die is 313.20 x 224.64 um
(70,357.2 um2). The outline was then frozen in ``flow/atc4p_config.tcl``, and
the layout was built again from the floorplan with it, giving the same
placement.

3. Placed and routed timing
===========================

The timing at each stage is listed below, at the slow corner (SS) with the
functional constraints, from the stage logs and ``make atc4p-timing-report``.

==============================  ==========  ==========  =========  ================
Stage                           Setup (ps)  TNS (ps)    Hold (ps)  Worst setup path
==============================  ==========  ==========  =========  ================
Placed, ideal clocks, before    -80.0       -579.7      -6.2       scan_out[0]
timing repair (3_3_dplace)
The same, inside the block      -43.4       --          --         pipeline 2 quotient
After the tree and repair       +25.4       0.0         +10.0      --
(4_2_repair)
Global routes, after repair     +33.7       0.0         +10.0      --
(5_1_grt)
Sign-off, extracted (SS, FF)    +33.0       0.0         +6.9       eng1_rsp_ready
==============================  ==========  ==========  =========  ================

Before repair, the worst path of the block's logic runs from a carry register
of stage 2 of the third distribution pipeline through 22 gates of the
reciprocal multiply's quotient to stage 3, 43.4 ps short with the placer's
weak first drivers (a 232 ps slew at the carry register's output). It is the
multiply of revision 1, whose margin does not depend on the number of
pipelines, and repair closed it. scan_out[0] is 80.0 ps short because its
chain ends in bank 0, in the south-west corner, and the port is on the north
edge; repair buffered the wire. The paths that four pipelines lengthen (the
pool's grant, the response slots written by four pipelines, the pipelines'
outputs to four ports) kept positive slack at every stage, so no logic was
moved between stages and the hit latency stays at 15 cycles.

4. Congestion and routing
=========================

Global routing left 550 track overflows over the adjusted capacity on 503
gcell edges, all of which have free tracks (``make atc4p-images``: mean
demand over capacity 0.25, 99th percentile 0.73, largest 0.98, no gcell over
its capacity). The congestion lies over the request queues and crossbar at
the centre and over the response ports at the south edge.

.. image:: ../doc/figures/atc4p_congestion.png
   :width: 420

The first detailed route left 11 minimum-cut markers on V7 of VSS at the
east edge of the west root-pointer macro (x = 153.97 um). There an M9 strap
straddles the macro's edge, so the via stacks down to the macro's supply bars
are clipped to a single cut, and the wide M8 strap over the macro, which needs
two cuts from below, landed on them. The grid now takes out a single-cut M7
to M8 via under a wide strap, as it takes out other stacks in a strap's way.
The grid of atc has no such via and its database came out the same. The
second route left no marker.

.. image:: ../doc/figures/atc4p_routed.png
   :width: 420

5. Sign-off
===========

The derivative's layout was signed off whole by ``make signoff-atc4p``: the
project's checks and then ``signoff run signoff/atc4p.toml``. The first run
(six threads, layout of commit 5946f8f) ended as below.

.. code-block:: text

    FAIL  ir           1 of 2 items passed, 5684 s
            fail drop/VSS: 3.2609 % (at most 3), 22.8 mV at g_bank[1].u_bank.g_tag[0].u_tag.u_macro (53.96, 211.296)
    SIGNOFF FAIL atc4p (not signed off): 27 passed; failed: ir, record

The record check failed only because ``runs/signoff.csv`` had no row for the
new level yet; ``make signoff`` writes it with ``--record``. Every other check
passed. The main figures are listed below.

==============================  =================================================
Figure                          Value
==============================  =================================================
Setup, func, SS                 +33.0 ps, eng1_rsp_ready to a response port's
                                round-robin mask (upper_mask[19])
Hold, func, FF                  +6.9 ps, csr_wdata[0] to the CSR write data
                                register
Setup, shift, SS                +2,068 ps
Port clock skew, clk_core, SS   15.1 ps (at most 44.4), 2,081 port registers
Drop, VDD                       2.49% (17.4 mV) at bank 2's tag macro
Drop, VSS                       3.26% (22.8 mV) at bank 1's tag macro, over 3%
Power on the workload (TT)      147.3 mW, against 138.5 mW for revision 2
Sustained rate, hit latency     3.133 lookups a cycle, 15 cycles, spread 0
Cells (sign-off count)          114,620 synthesized, buffers and ties aside
Die area                        70,357 um2
Coverage                        98.6% of lines, 97.7% of branches
Mutants                         29 of 30, 17 of 20 in control logic (2 more
                                proved equivalent)
DRC                             148 of the die's 736 windows, no judged marker
==============================  =================================================

The drop on VSS is the one miss. The tag macros are the worst points on both
rails, at 18 to 23 mV, while the cells around them stay under 12 mV. The two
tag macros against the north edge drop 22.8 and 22.2 mV on VSS, about 4 mV
more than the two against the south edge (18.4 and 18.0 mV). The bumps do not
explain it: the top row of VSS bumps lies 33 um from the north edge (20 um in
atc), and the bottom row 38 um from the south edge. The number of VSS stacks
that reach a tag macro's supply bars differs from macro to macro (19 on the
north-west top tag macro, 24 on the south-west bottom one, 38 and 48 on the
east ones), since the wide M8 straps over the macros take out the stacks of
the other net under them and their pitch of 10.8 um falls differently on each
macro, but the north-east top macro drops 22.2 mV with 38 stacks, so that is
not the cause either. The grid and the feed points are those of atc's rule;
deriving them again from the derivative's own current map, as the
specification's section 9.8 asks, is the next step. The miss stands in
``signoff/pending``.

The project's checks passed on the layout: the floorplan and scan check with
the pin order (chains of 1,901 and 1,902 flops, one lockup latch), the
four-state runs on the RTL, the synthesized and the routed netlists, the SLVT
share (4.44%), both clock trees, the scan shift through all 16 chains, and the
equivalence of the final netlist with the derivative's RTL.

The derivative's draw of mutants left four survivors. Two (numbers 18 and
111, in the bank) are the survivors of revision 1 that the specification's
section 6 explains. Two are new, in the pool (number 102, the grant limit
taken as always met, and number 104, the refused bank's choice). With four
pipelines every bank has a pipeline of its own, and by the pool's logic the
limit and the refusal act only while the walker has waited for a pipeline,
where the mutants delay a walker's result rather than change it. No run of
the testbench tells that delay. The testbench is locked, and the
derivative's patch changes it only to read the package, so no test was added
for them; they are listed as a weakness.

6. The grid over the macros
===========================

The map of the first pass's drop, from ``signoff run signoff/atc4p.toml
--only ir`` on the same layout rebuilt from commit 069f28a (the same 22.8 mV
on VSS), showed where the tag macros lose it. The analysis draws a macro's
current through the supply bars near the macro's centre, on M4, and each via
stack from a bar up to an M9 strap has one V5 cut (11.8 ohm) in about 20 ohm.
At the north-west tag macro the stacks of the one stacked VSS strap over the
macro, 0.7 um from its centre, carried about 0.5 mA each, and the cells
around the macro stood at 7 to 8 mV, so about 15 mV of the 22.8 mV lay in
the stacks and bars inside the macro, against the 3 mV that the
specification's section 3.4 had estimated. How far each macro's centre lies
from the stacked strap of each net, and which bars near it the wide M8 straps
had cleared, set how much it dropped; this, not the distance to the bumps,
made the north tag macros worse.

The worst drop at some of the macros is listed below, read from the drop
maps that the sign-off writes (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``), for the first pass and, from the second whole run
below, for the grid that followed (mV).

=============================  =========  =========  =========  =========
Macro                          VDD first  VSS first  VDD then   VSS then
=============================  =========  =========  =========  =========
Bank 1 tag 0 (north-west)      12.3       22.8       9.2        16.2
Bank 2 tag 0 (north-east)      11.1       22.2       7.4        18.1
Bank 0 tag 1 (south-west)      14.0       18.5       10.9       12.4
Bank 2 tag 1 (north-east)      17.4       16.7       12.6       13.8
Bank 2 descriptor 0            17.0       7.3        15.5       6.0
=============================  =========  =========  =========  =========

The tag macros have the highest current density of the block, so the
derivative's grid now adds stacks over the macros: each M9 strap between the
stacks that crosses a macro gets the stacks of its net down to the macro's
bars as well, copied from the nearest stacked strap of its net over the same
macro (``macro_split_stacks``, set in ``flow/atc4p_config.tcl`` only). This
copied 20,560 stack shapes. The M9 straps did not move, so the feed points
stay as written. The layout was built again from the grid stage (commit
48f655a): the router left no marker, global routing left 508 tracks over the
adjusted capacity, all with free tracks (largest demand 0.98 of capacity,
none over), and setup at global route was +37.1 ps. The grid of atc does not
set the switch: its grid stage, run again with the new script on its own
tapcell database, wrote the same DEF (sha256 e248cf14...).

The project's checks passed on the new layout (``make atc4p-checks``): the
floorplan and scan check with the pin order (chains of 1,901 and 1,902 flops),
the four-state runs, the SLVT share (6.11%), both clock trees, the scan shift
through all 16 chains, and equivalence of the final netlist with the RTL.

The second whole sign-off of the derivative (``signoff run
signoff/atc4p.toml -j 4 --record``, commit 8f8ce68, layout of 48f655a) ended
as below.

.. code-block:: text

    PASS  ir           2 of 2 items passed, 7870 s
            pass drop/VDD: 2.2074 % (at most 3), 15.5 mV at g_bank[2].u_bank.g_desc[0].u_desc.u_macro (302.68, 180.384)
            pass drop/VSS: 2.5871 % (at most 3), 18.1 mV at g_bank[2].u_bank.g_tag[0].u_tag.u_macro (259.24, 211.296)
    SIGNOFF PASS atc4p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  =================================================
Figure                          Value
==============================  =================================================
Setup, func, SS                 +49.4 ps, eng0_rsp_ready to a response port's
                                egress register (egress[23])
Hold, func, FF                  +4.0 ps, csr_wdata[10] to the CSR write data
                                register
Setup, shift, SS                +2,091 ps
Port clock skew, clk_core, SS   13.3 ps (at most 44.4), 2,081 port registers
Drop, VDD                       2.21% (15.5 mV) at bank 2's descriptor macro
Drop, VSS                       2.59% (18.1 mV) at bank 2's tag macro
Power on the workload (TT)      147.4 mW
Sustained rate, hit latency     3.133 lookups a cycle, 15 cycles, spread 0
Cells (sign-off count)          114,620, buffers and ties aside
Die area                        70,357 um2
Coverage                        98.6% of lines, 97.7% of branches
Mutants                         29 of 30, 17 of 20 in control logic (2 more
                                proved equivalent), the same survivors
DRC                             148 of the die's 736 windows, no judged marker
==============================  =================================================

An earlier start of the same run on the same layout was stopped once its drop
check had passed, since that check then failed only on the pending row of
the drop, which had to go.

7. make signoff
===============

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
069f28a with an empty build folder. It rebuilt the revision 1 layout, whose
18 recorded figures came out equal to those of the released layout in
``runs/signoff.csv``, and ended in SIGNOFF PASS at level ``atc`` (28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record), with the project's checks
passed. The two sign-offs that ran beside it were stopped by the kernel for
lack of memory, neither having failed a check: the derivative's (layout of
the first pass), while a drop analysis of the derivative ran beside the two,
and later revision 2's, while the derivative's second whole run ran beside
it. A whole sign-off's own process reached 13 to 19 GB here, beyond the 17 GB
a sign-off at four threads had been planned at. Revision 2's sign-off then
ran again by ``make signoff-eco1 SIGNOFF_FLAGS=--record`` in the same build,
with a swap file added. Its project checks passed again, and it ended as
below, its 18 recorded figures equal to those of release 1.1.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 7201 s
    SIGNOFF PASS atc-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The commits after 069f28a change the derivative's settings, documents, the
pending list, pictures and the grid script, whose new part runs only where a
design sets ``macro_split_stacks``, which atc does not. The grid stage of
atc, run again with the new script on the tapcell database of that build,
wrote the same DEF, so the layouts of both revisions are those signed off
here.
8. What was not run
===================

The derivative's hand-off views, its pin order table and its integration
notes were not built; they follow at its release. The performance
model's check (``make perf``) fails on seeds 1 and 4 of its 8,000-cycle
window (specification, section 9.5) and stands in ``signoff/pending``.
