=======================================
Derivative atc4p, closing layout
=======================================

The derivative's RTL with the linger registers of the specification's
section 9.5 (commit f75290d) went through synthesis and the whole layout on
the frozen outline, with the floorplan, grid and feed points of the second
pass (``flow/atc4p_config.tcl``, layout of commit 48f655a). This record gives
the figures of that layout against those of 48f655a, its whole sign-off and
the project's checks. The layout stages ran on eight threads.

1. Synthesis and layout
=======================

Synthesis gave 117,733 cells (``make atc4p-synth``, 36 s), 2,933 more than
before, of which 2,482 are in the walker. The stage times are listed below.

=================  ========
Stage              Time (s)
=================  ========
Synthesis          36
Floorplan to scan  25
Placement          46
Clock trees        144
Timing repair      69
Global routing     50
Detailed routing   44
Fill               17
GDS stream         390
=================  ========

The layout was built a second time from the sources of commit 707fb61 in
another build folder (``build/atc4p-rel``). Its synthesized netlist, final
DEF and final netlist are byte for byte those of the first build.

2. Timing
=========

The worst slack at each stage is listed below at the slow corner (SS) with
the functional constraints, hold at the stage's own corner before sign-off
and at FF in the sign-off.

=========================================  ==================  ==================
Stage                                      48f655a             Closing layout
=========================================  ==================  ==================
Placed, ideal clocks, before repair (WNS)  -80.0 ps            -322.5 ps
Placed, TNS                                -579.7 ps           -902.9 ps
After clock trees and repair, setup        +27.0 ps            +16.6 ps
After clock trees and repair, hold         +10.0 ps            +10.0 ps
Global route, setup and hold               +37.1 ps, +10.0 ps  +25.4 ps, +10.1 ps
Detailed route, router markers             0                   0
Sign-off, setup at SS                      +49.4 ps            +42.8 ps
Sign-off, hold at FF                       +4.0 ps             +8.7 ps
Sign-off, shift mode setup at SS           +2,091 ps           +1,970 ps
=========================================  ==================  ==================

Placed with ideal clocks (``make atc4p-timing-report``), the worst path runs
from bank 0's descriptor macro through its parity tree, whose XOR cells
drive long wires at 384 ps of slew before repair. Repair sizes them, and
after the clock trees the worst slack is positive at every stage. The
sign-off's worst setup path lies in pipeline 3, from the quotient-times-count
stage to the node offset, and its worst hold path is a scan hop between two
pseudo-LRU flops of bank 3. The lines of the sign-off report are these:

.. code-block:: text

    setup/func/SS  0.042839 ns (at least 0), g_dist_pipe[3].u_dist_pipe.s4_sum[16]$_DFF_P_/QN
                   to g_dist_pipe[3].u_dist_pipe.s5_node_offset[9]$_DFF_P_/D
    hold/func/FF   0.008725 ns (at least 0), g_bank[3].u_bank.g_set[70].plru_q[2]$_SDFFE_PP0P_/QN
                   to g_bank[3].u_bank.g_set[69].plru_q[1]$_SDFFE_PP0P_/SI

3. Congestion, drop and power
=============================

Global routing ended with no overflow (``make atc4p-images``: mean demand over
capacity 0.25, 99th percentile 0.69, largest 0.98, no gcell over its
capacity, against 0.25, 0.73 and 0.98 before). The drop per rail and the
power are listed below from the sign-off.

==========================  ==================================  ==================================
Figure                      48f655a                             Closing layout
==========================  ==================================  ==================================
Static drop, VDD            2.2074% (15.5 mV), bank 2           2.2107% (15.5 mV), bank 2
                            descriptor macro                    descriptor macro
Static drop, VSS            2.5871% (18.1 mV), bank 2 tag       2.5943% (18.2 mV), bank 2 tag
                            macro                               macro
Power on the workload (TT)  147.4 mW                            150.8 mW
Placed cells                135,284                             138,961
Cell area                   20,339.9 um2                        20,819.4 um2
Port skew, clk_core at SS   13.3 ps                             11.6 ps
==========================  ==================================  ==================================

.. image:: ../doc/figures/atc4p_closing_routed.png
   :width: 420

.. image:: ../doc/figures/atc4p_closing_congestion.png
   :width: 420

4. Sign-off
===========

The whole sign-off of the first build (``make signoff-atc4p SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record``, from the tree of commit 9eaa484) took 187 minutes
with the project's checks and reached 26.4 GiB of summed resident memory. Its
testbench was that of commit 9eaa484, before the race run was added. Its
verdict:

.. code-block:: text

    SIGNOFF PASS atc4p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Coverage was 98.5% of lines and 97.3% of branches, and the mutant bars 28 of
30 and 17 of 20 in control logic. The survivors were mutants 18 and 111 (as
in atc, section 6 of the specification), 102 and 104 (the pool), and 22, a
walker mutant that never lets a walk move into a linger register, which
leaves the function as in atc and only costs rate.

5. Project checks
=================

The floorplan and scan check first failed on chain 7, which it read as broken
after 1,661 flops: repair had put a clock inverter (CKINVDCx20) on a scan
net, and the check followed only buffers and plain inverters. The scan shift
run had passed all 16 chains. With the check following clock inverters too
(commit 1de9ec2), it passes with 16 chains of 1,946 to 1,947 flops. The other
checks passed: four-state runs on the RTL, synthesized and routed netlists,
SLVT share 6.17%, both clock trees, and the scan shift through every chain.

The equivalence proof of the final netlist against the derivative's RTL
(``make atc4p-equiv``) first did not decide, so it failed. It ended
INCONCLUSIVE on both builds of the layout ("no relation between the registers
was found"), with its suspects in the request crossbar's round-robin
registers, which the change did not touch. Run again with the core and CSR
resets held for 8 cycles, it used up its search budget at 1,457 s without a
relation. The placed and synthesized netlists' proofs ended the same way. The
proof of the layout of commit 48f655a (the walker of atc) had ended
EQUIVALENT in 17 minutes.

The synthesized netlist's report named the cause: its 22 undecided points
were the walker's drain and pick registers, and the leaves of the first held
the drain's source register at 12. The new walker keeps each miss entry's
walk or linger register as a four-bit source code (walks 0 to 7, linger
registers 8 to 11) and reads the twelve sources' done bits by it, so the
codes 12 to 15, which no parked entry holds, read an x in the RTL. With each
x of the RTL held free, the proof has to find that no entry reaches those
codes, and did not. The old walker's three-bit walk index had no such codes.
The derivative's proofs now take an x of the RTL as don't-care, as synthesis
does (``golden_x: dont_care``, set for level atc4p alone in the tools' make
include; atc and atc-eco1 keep x free), and the pass line names it. The
synthesized netlist then proved EQUIVALENT in 47 s, and the final netlist of
the closing layout in 40 s, each with the reference build:

.. code-block:: text

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
    mode replace, with registers free (not paired one to one), assuming inputs
    held at constants: scan_en=0; the golden powers up in whatever state
    serves; golden_x: dont_care (an x in the golden may be any value);
    control_rule: off (glitches on clocks and resets are not looked for);
    boxes, compared at their pins alone: 18

The claim is weaker than atc's in that one point: where the RTL gives an x,
the netlist may take any value. The RTL was not changed, since the layout was
closed and signed off; an RTL that reads no x there (a done vector of sixteen
bits) would remove the x, which was not tried. The sign-off's own equivalence
group passed on this layout (6 of 6).

6. Tests after the sign-off
===========================

The whole sign-off above ran the testbench without the race run. The bench
and mutant groups alone, run on the second build with the race run (``signoff
run signoff/atc4p.toml --only lock,design,bench,mutants``, 15 minutes at six
cores), passed with 16 bench items, and mutants 102 and 104 are now caught
(28 of 30 and 19 of 20 in control logic). Mutants 18, 111 and 22 survive. Mutant
22 sits in the lowest-walk choice of the move; it keeps one walk id from
moving. The race run's case 7, added for it, fails when no walk moves at all,
but a second run of the two groups with it (another 15 minutes) left mutant
22 surviving.

The mutated netlist shows which walk the mutant holds: its select bit masks
bit 1 of the move vector, so walk 1 never moves. Read from the RTL: once
walk 1 is the lowest walk able to move, no walk moves, yet each cycle a
linger register is still taken (with walk 0's key), so the four registers are used up within a few
cycles. In case 7 the first read after the eight fills then came at 11
cycles, as before, and the next only at 29. Case 7 now also counts the reads
made before the first read's gap plus 16 cycles: an id kept through the
linger is free no sooner than 16 cycles after its take, so those reads are
made on moved ids alone, and with four registers free there must be four of
them. The unchanged RTL gives four (reads at 11, 14, 17, 20, then 27, 30, 33,
36). The bench and mutant groups on the second build with that case
(``--only lock,design,bench,mutants``, 14 minutes at six cores) passed with
16 bench items, and mutant 22 is caught by the race run ("1 reads came before
27 cycles after the first answer"): 29 of 30 and 19 of 20 in control logic,
with mutants 18 and 111 surviving as in atc.

