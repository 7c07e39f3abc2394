====================================
First routed layout and sign-off run
====================================

The block was taken from synthesis to a routed, filled GDS with two
distribution pipelines (commit 7a69cf3 of the RTL, 85,304 cells after
synthesis), and the whole sign-off was run once on it. The layout added
scan stitching, the clock trees, timing repair at both corners, routing,
fill and the GDS stream to the placement flow of the first placement record.

1. Results
==========

The figures of the layout are given below. Slack before routing is from
the router's own estimates, at SS for setup and FF for hold, with the
functional constraints read again behind the tree.

================================  =====================================
Figure                            Value
================================  =====================================
Cells after synthesis             85,304 (25,533 registers)
Core                              290.52 x 207.36 um
Standard cells, routed            106,891 (16,241 um2), 4,613 taps
Utilization, routed               52.7% (cells and SRAMs over the core)
Threshold voltages, routed        RVT 87.7%, LVT 7.5%, SLVT 4.8%
Scan chains                       16, of 1,595 to 1,596 cells, one
                                  lockup latch
Register tree, slow corner        230 to 252 ps, 22 ps skew
SRAM tree                         46 ps ahead of the registers' mean
Hold buffers                      8,673
Setup after repair, placement     +19.3 ps
Hold after repair, placement      +9.9 ps
Global route overflow             none over real capacity; 810 gcell
                                  edges over the 25% adjusted capacity,
                                  tightest gcell 108%
Setup and hold, global routes     +16.8 ps, +10.0 ps
Router markers                    0
Wire                              995,342 um on M2 to M7
Filler cells                      816,981
================================  =====================================

The stage times of the run, at four threads, are listed below. The whole
flow from synthesis to GDS took 14 min 50 s.

======================  ========
Stage                   Time (s)
======================  ========
Synthesis               20
Floorplan and pins      3
Taps                    1
Power grid              2
Scan flop swap          2
Global placement        28
Scan chains             3
Detailed placement      8
Clock trees             123
Timing repair           41
Global routing          31
Detailed routing        45
Fill                    8
GDS stream              269
======================  ========

2. Decisions
============

2.1 Scan chains
---------------

The 25,533 scan flops are ordered along a Hilbert curve over the core after
the first global placement and cut into 16 chains of equal length. The 151
flops on clk_csr head the chain whose stretch of the curve lies nearest
them, and a DLLx1 lockup latch, clocked by the last of them, passes the
chain to the clk_core flops. No chain ends on a reset pipe flop. The
floorplan check walks every chain from its scan input to its scan output:

.. code-block:: text

    PASS   scan:chains                  16 of 16 scan inputs start a chain that reaches its scan output
    PASS   scan:coverage                25534 cells in chains, 25533 scan flops and 1 lockup latches
    PASS   scan:balance                 chain lengths 1595 to 1596

2.2 SRAM clocks
---------------

Hanging each SRAM clock pin on a tap of the register tree did not hold the
aim. Only 375 ungated tree nets lie above the clock gates, few of them near
the outer macro columns. Pins joined to a tap directly came 7 to 49 ps
ahead, and the extra wire on the tap slowed the registers behind it (the
latest register went from 283 to 308 ps). With a buffer of its own at the
tap, the estimate of the long wire missed by up to 120 ps, and correction
rounds did not converge.

The SRAM clock pins now get a tree of their own. They are taken off the
clock net before the register trees are built, joined to one net behind a
buffer at the clock port, and the tree builder balances that net. It came
out 67 ps ahead of the registers, and one delay buffer in front of its root
brought it to 52 ps (46 ps with two pipelines), against the aim of 50 ps.
The SRAM arrivals lie within 25 ps of each other.

2.3 M8 straps over the macros
-----------------------------

The first detailed route left 39 markers, all on the supply's M8: 32
minimum steps and 7 spacings, each where an M8 strap crossed a macro. The
macros' supply stacks stand off the rails, so their M8 pads met the strap
edge 2 to 4 nm apart:

.. code-block:: text

    wire M8 9492 67084 11028 67124 DRCFILL     (stack pad)
    wire M8 2160 67086 303480 67374 STRIPE     (strap)

The straps now stop short of every macro, which is fed by its own stacks
from the M9 straps. The next route had no marker.

2.4 Fill
--------

Filling with the RVT fillers alone stopped with DPL-0050 (no filler for the
SLVT implant). The fillers of all three threshold voltages are now given.
Decap cells are left out, since cells placed after routing can break
spacing to the wires.

3. Sign-off
===========

The whole sign-off was run once on this layout, on four cores, and took
78 minutes. It ended in SIGNOFF FAIL, with 17 checks passed. The checks are
listed below.

====================================  =======  ==============================================
Check                                 Result   Figure or cause
====================================  =======  ==============================================
slack (func, shift; SS, TT, FF)       pass     setup +26.1 ps (func, SS), hold +5.1 ps (FF)
clocks                                pass     skew 25.5 ps, port skew 12.3 ps (bar 44 ps),
                                               clock slew 31 ps at TT
crossings, constrained, exceptions    pass
corners, parasitics                   pass
equiv, rtl                            pass     scan enable held at 0
placement, macros, grid               pass     utilization 53.0%
routing                               pass     0 markers, 995,343 um, 1,222,722 vias
lvs                                   pass     SRAMs as black boxes
drc                                   fail     M7.W.2, 4,707 markers in 132 of 660 windows
electrical                            fail     22 scan enable pins at 452 ps (limit 320 ps)
sdc                                   fail     no port budget for scan_in and scan_out in
                                               functional mode
structure                             fail     csr_awaddr and csr_araddr bits 1:0 unread
bench, coverage, mutants, gatesim     fail     run latency of the bench fails at cycle 123,
                                               on the RTL as on both netlists
goals                                 fail     no bench figure, as above
power, ir                             fail     no activity, since the workload run fails
record                                fail     no row in runs/signoff.csv
====================================  =======  ==============================================

The bench failure lies in the bench and the RTL, not in the layout, and
leaves the power and the drop unmeasured. The four layout misses were
mended as follows.

The scan enable's tree was built at detailed placement, and every later
repair left it alone because the functional constraints hold it at 0 by
case analysis. Hold repair then moved cells, and 22 leaves in bank 2 reached
452 ps. Each repair now lifts the case, repairs with 20% of the slew and
load limits in hand, and sets it again. On the next layout, electrical
passed.

That layout (newer RTL, 108,998 cells) then missed setup by 3.6 ps, on one
multiply path of a distribution pipeline:

.. code-block:: text

    g_dist_pipe[1].u_dist_pipe.s1_scaled[20]$_DFF_P_/CLK   257.5  (launch, gate s1)
    g_dist_pipe[1].u_dist_pipe.s2_sum[38]$_DFF_P_/CLK      208.5  (capture, gate s2)
    slack (VIOLATED)                                        -3.6

The router had estimated +10.7 ps on global routes; the difference is mostly
the skew between the two gated branches after extraction. Repair on the
global routes now keeps 20 ps of setup in hand.

Every supply stack under an M9 strap drew M7 pads 1.5 um across, where the
deck allows 0.64 um across the layer's direction. The stacks now have four
columns of cuts, 0.37 um across. The missing port budgets went into the
sign-off configuration, and the two CSR address bits, which the interface
specification ignores, under [[allow]].

The figures of the whole run, of the timing run on the next layout, and
of the timing run on the layout with the margin and the stack fixes are
given below.

=========================  ============  ============  ============
Figure                     Whole run     Timing run    Timing run,
                                                       fixes
=========================  ============  ============  ============
Setup, func SS (ps)        +26.1         -3.6          +62.4
Hold, FF (ps)              +5.1          +2.9          +4.9
Scan enable slew (ps)      452           within 320    within 320
Cells placed               106,891       108,998       109,735
Cell area (um2)            16,241        16,437        16,422
=========================  ============  ============  ============

3.1 Project checks
------------------

The project's own checks were then run on the routed layout. The shift
simulation passed on all 16 chains, and the SLVT share was 8.1% (limit
32%). The four-state check of the routed netlist found scan_out unknown
after reset on the four chains that ended on data flops, which have no
reset:

.. code-block:: text

    fourstate: scan_out unknown (1x1xx1111111111x) at core cycle 6
    FOURSTATE FAIL: 1 control outputs unknown after reset

Every chain now ends on the flop with a synchronous reset nearest its end,
and the check passed on the next layout, as did the shift simulation.

4. Not checked
==============

- The project's own checks were run on later layouts than the whole run.
- The M7 stack fix, the port budgets and the CSR address bits wait for the
  next whole run.
- The drop analysis rests on bump points 50 um apart that the chip has not
  fixed yet.
- The SRAM timing rests on a typical view, so every SRAM figure is an
  estimate.

5. Second whole run
===================

The whole sign-off ran again on the layout with the sign-off fixes, the
scan chains ending on reset flops and the frozen outline (built at commit
c917e4b, RTL of commit 2532ee8). The lines of its report that had finished
when this record was written are below.

.. code-block:: text

    PASS  size         2 of 2 items passed, 49 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  crossings    2 of 2 items passed, 189 s
    PASS  placement    4 of 4 items passed, 300 s
    PASS  equiv        6 of 6 items passed, 348 s
    PASS  grid         7 of 7 items passed, 484 s
    PASS  lvs          7 of 7 items passed, 636 s
    PASS  coverage     3 of 3 items passed, 774 s
    PASS  bench        15 of 15 items passed, 887 s
    PASS  rtl          6 of 6 items passed, 1100 s
    PASS  macros       15 of 15 items passed, 1297 s
    PASS  slack        36 of 36 items passed, 1482 s
    FAIL  ir           0 of 3 items passed, 1595 s
            fail drop/VDD: 22.68 % (at most 3), 159 mV at g_bank[1].u_bank.g_tag[0].u_tag.u_macro (53.96, 198.72)
            fail drop/VSS: 19.521 % (at most 3), 137 mV at g_bank[1].u_bank.g_desc[0].u_desc.u_macro (10.52, 167.424)
    PASS  clocks       16 of 16 items passed, 4135 s
    FAIL  drc          3 of 4 items passed, 4608 s
            fail pending/rule/M7.W.2: nothing fails under the pending row atc:drc:rule/M7.W.2: remove the row

Power, gatesim and DRC failed only on the first run's pending rows, which no
longer had anything under them, and were removed: the four-column stacks
cleared rule M7.W.2. The drop is
the one miss: the worst points lie on the SRAMs of the north-west bank, which
the grid feeds only through their own via stacks from the M9 straps, since the
M8 straps stop short of every macro. The drop analysis was fed from bump
points 50 um apart on the M9 straps. The run ended as below; goals and
record failed only on stale pending rows, and the run's figures went into
``runs/signoff.csv``.

.. code-block:: text

    PASS  routing      6 of 6 items passed, 4825 s
    PASS  mutants      2 of 2 items passed, 5079 s
    figures: synth_cells=86539 die_area_um2=62412 core_area_um2=60242 cell_area_um2=16415
      power_mw=138.48 setup_slack_ns=0.055762 hold_slack_ns=0.004913 sustained_rate_ratio=1.0783
    SIGNOFF FAIL atc (not signed off): 23 passed; failed: gatesim, power, ir, drc, goals, record

6. Static drop
==============

The drop is not spread over the core: standard cells away from the macros
drop 6 to 15 mV (1 to 2%), and the worst points are the tag macros of banks
0 and 1 (149 to 159 mV). The largest current in the grid, 14.9 mA, runs
along the VDD M9 strap at x = 53.46 um over the inner macro column of bank 0,
for about 35 um from the last M8 tie above the macros:

.. code-block:: text

    M9 (53.46, 49.75) - M9 (53.46, 50.55)   0.01487 A
    M9 (53.46, 50.55) - M9 (53.46, 51.35)   0.01487 A

No bump point lies on that strap (the nearest VDD bump is at x = 64.66 um, its
16 um pad covering the straps from 56.66 to 72.66 um), and the M8 straps stop
short of every macro, so the strap is fed only from its ends. M9 has
0.4 ohm a square in the sign-off's rules, 0.25 ohm/um on a 1.6 um strap.

A trial let the M8 straps cross the macros, cut only around the macros' own
M8 via pads that reach a strap's edge, and joined to every pad inside a
strap. The router found no marker, but the drop fell only a little, since
an M8 strap meets an M9 strap over a macro only where a macro stack happens
to lie inside it:

==========  ===========  ===========
Net         Straps stop  Straps cross
            at macros    macros
==========  ===========  ===========
VDD         22.68%       21.22%
VSS         19.52%       16.17%
==========  ===========  ===========

The trial was not kept. The grid over the macro columns needs ties of its
own: M8 to M9 vias where the M8 straps cross the M9 straps over the macros,
or M9 straps placed on the macro columns so that a bump feeds them.
