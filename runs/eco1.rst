=====================================
Revision 2 ECO and release 1.1 run
=====================================

Revision 2 adds the PARITY_STATUS register as a netlist ECO on the routed
layout of release 1.0 (specification, section 8). This record gives the ECO's
content, the development runs that set its repair steps, the frozen figures
and the figures before and after, from ``make signoff SIGNOFF_FLAGS=--record``
on a fresh clone of commit a3aaf76 with an empty build folder.

1. The patch
============

The patched copy's synthesized netlist differs from revision 1 in five new
registers (``u_csr_regs.select[13]`` and ``u_csr_regs.parity_status[3:0]``)
and in the next state of five registers (``u_csr_regs.ack_rdata[3:0]`` and
``u_csr_regs.ack_err``). Their fan-in cones in the synthesized copy hold the
74 gates listed below, between 78 leaf nets of registers that both netlists
share. The cones include a copy of the reset buffer chain behind
``u_core_reset.stage[1]`` (four gates), which the copied registers' reset
terms read.

====================================  ======
Gates                                 Count
====================================  ======
OAI22xp33                             18
INVxp33                               10
NOR2xp33                              6
NOR5xp2                               5
AOI321xp33                            4
BUFx8                                 4
BUFx2, NAND2xp33                      3 each
BUFx4, BUFx10                         2 each
17 other kinds                        1 each
====================================  ======

The old cones of the five changed registers held 79 cells in the revision 1
layout. 39 of them drove nothing once the copies took over and were swept:
the gates of the read multiplexer's bits 3:0 and of the error answer, with the
hold and rebuffer cells that repair had put on them.

2. Development runs
===================

The first ECO build repaired timing on estimated wires before routing, as the
revision 1 stages do. Setup repair with a 5 ps margin found one walker
endpoint short on the estimates and, on the walker and distribution paths,
inserted 50 buffers, removed 23 of its own and resized 12 cells. Hold repair
found nine endpoints under its margin, new ones and old scan hops, which on
their routed wires have at least 6.8 ps. Hold repair on extracted wires after the
route instead put 192 buffers on the fan-outs of the CSR command registers
for six new endpoints. The table below compares the three.

===============================  ===========  ====================================
Build                            Cells added  Where the added cells went
===============================  ===========  ====================================
Repair on estimates, all nets    163          Across the die, on old paths
Repair after the route only      301          Fan-outs of the CSR command registers
Hold repair of new nets only     119          CSR logic and beside far drivers
===============================  ===========  ====================================

The ECO now repairs before the route with every start cell and every net whose
pins are unchanged held, so that only new and changed nets are buffered or
sized: 9 design-rule buffers and 10 hold buffers for the paths from the CSR
clock into ``select[13]`` and ``parity_status``. After the route every endpoint
is timed on extracted wires at both corners, and none needed repair.

The router's extraction first reached its timer only through a SPEF file, so
the first repair stage timed the routed layout without wires and reported
+23.8 ps of setup and +6.4 ps of hold. With the SPEF read back at each corner
the routed revision 1 layout reads +26.5 ps and +6.8 ps in the router's timer,
against +40.1 ps and +5.0 ps in the sign-off's.

The first ``make signoff`` of a fresh clone stopped the revision 1 sign-off
before it started: both sign-offs rewrote one temporary stamp file, and one
``mv`` found it gone. Each stamp now goes through a temporary file of its own
process. The second failed three checks on the ECO layout, the other groups
passing::

  FAIL  parasitics   0 of 3 items passed
        fail SS: 17 of 104487 loaded nets have no or partial parasitics
        (unrouted or open?): clknet_leaf_267_clk_core, eco1_far_net_11, ...
  ERROR power        the parasitics do not fit the layout
        (net u_csr_regs.parity_status\[2\]$_SDFFE_PP0P_ not found)

The new flops had been created under their plain synthesized names, so the
DEF wrote their brackets as bus indices, while the layout stores every
synthesized register's brackets escaped. The sign-off's extraction and its
netlist then named the new flops apart, and every net on them (their clock
leaf, the scan hops and the repair buffers there) lost its parasitics. The
ECO now creates them with escaped brackets.

3. Frozen figures
=================

The sign-off compared the ECO layout with the routed revision 1 layout before
fill (``frozen`` 6 of 6 items passed, ``goals`` passed). Its figures are
listed below against the bounds set before the first sign-off run.

==============  ========  =====  =================================================
Figure          Measured  Bound  Content
==============  ========  =====  =================================================
cells_added     119       246    5 scan flops, 74 copied gates, 21 far buffers, 9
                                 design-rule buffers, 10 hold buffers
cells_removed   39        79     The swept gates of the old cones, each listed
cells_moved     0         0      No start cell moved
cells_resized   0         --     No start cell resized
nets_rerouted   273       --     Nets whose wires changed
==============  ========  =====  =================================================

Ports, pins, pin order, outline and placement show no change, and every name
in the list of swept cells matched a removed cell. The picture below shows
the added cells over the start layout: the new flops (blue) beside the CSR
registers in the north-west, the copied gates beside them, and the far
buffers (red) beside the banks' error flags and the scan hops' ends.

.. image:: ../doc/figures/atc_eco1_cells.png
   :width: 600

4. Before and after
===================

Both layouts were signed off in the same run, so the table compares them
directly. Slack is the sign-off's on extracted parasitics, with hold at FF.

==============================  ==================  ==================
Figure                          Revision 1          Revision 2 (ECO)
==============================  ==================  ==================
Setup at SS, func               +40.097 ps          +40.088 ps
Hold at FF, func and shift      +4.969 ps           +4.774 ps
Setup at SS, shift              +2,034.5 ps         +2,034.1 ps
Static drop, VDD                2.885% (20.2 mV)    2.886% (20.2 mV)
Static drop, VSS                2.639% (18.5 mV)    2.639% (18.5 mV)
Power on the workload           138.45 mW           138.46 mW
Synthesized cells               86,111              86,233
Placed cells                    101,983             102,063
Cell area                       16,029.8 um2        16,038.7 um2
Registers                       25,561              25,566
Clock skew, latency at SS       24.7 ps, 233.8 ps   24.7 ps, 233.9 ps
Lines, branches covered         99.3%, 98.6%        99.2%, 98.4%
==============================  ==================  ==================

The worst paths are those of revision 1. Setup at SS stays on the distribution
pipeline's quotient into ``s4_base[35]``, and hold at FF on ``mem_rsp_data[92]``
into the walker's response register, the release's thinnest path, which lost
0.2 ps to wires or clock loads that the ECO changed; the path was not traced
further. The router's timer read the worst hold at +6.8 ps before and after
the ECO, above its 5 ps repair margin, so nothing was repaired there. In the
router's timer the new and changed registers keep at least 176.9 ps of setup
at SS (``parity_status[3]``, from bank 3's error flag 302 um away) and 32.4 ps
of hold at FF (``parity_status[0]``, from the CSR command registers).

5. Checks
=========

The verdicts of the two sign-offs, run side by side in ``make signoff``::

  SIGNOFF PASS atc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS atc-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's checks passed on the ECO layout: the floorplan and scan check
with the pin order (chains of 1,597 and 1,598 flops), the four-state runs of
the patched RTL, its synthesized netlist and the ECO netlist, the SLVT share
(5.13%), the clock trees of both clocks, the scan shift through all 16 chains,
and the equivalence of the ECO netlist with the patched RTL (eqcheck,
EQUIVALENT). The mutant draw of revision 2 gave 28 of 30 and 18 of 20 caught,
with the four survivors of revision 1.

``make signoff`` took 1 h 36 min (5,734 s), exit 0. The stage times are listed
below; the two sign-offs ran at four cores each, side by side.

======================  ==============  ==============
Stage                   Revision 1 (s)  Revision 2 (s)
======================  ==============  ==============
Synthesis               17              16
Floorplan to placement  48              --
Clock trees, repair     127             --
Routing, fill           65              --
ECO edit, global route  --              14
ECO detailed route      --              9
Extracted timing        --              13
Fill                    --              6
GDS                     206             199
Equivalence             --              31
Sign-off command        4,654           4,780
======================  ==============  ==============

The sign-off times are those of the last check to end in each run (the
mutant runs); the project's checks ran before each, in about five minutes.

The release run of the sign-off command on the same build is recorded in
section 7.

6. Views of revision 2
======================

``make eco-views-compare`` built the hand-off views from the ECO database of
the same build (each naming commit a3aaf76) and compared the timing models
with the routed netlist at ports of every interface, as for revision 1. The
models' setup and clock-to-output lie within 1.7 ps of the block's at every
corner, and their hold within 1.9 ps, except at ``eng2_rsp_ready``, where the
model asks 5.6 ps (SS), 4.6 ps (TT) and 1.1 ps (FF) more hold than the block
needs, as in revision 1 (``views.rst``). The models are therefore no less
safe than the block at any compared port.

7. Release run
==============

The release run of the sign-off command, ``signoff run signoff/atc_eco1.toml
--release``, judged the same build in 54 min (3,259 s, six cores), with the
record that ``make signoff`` had written::

  PASS  mutants      2 of 2 items passed, 2665 s
  PASS  goals        12 of 12 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS atc-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its DRC ran on the same 132 of the die's 660 windows as the sign-off, and its
mutant survivors are the four of revision 1. Release 1.0 keeps its own release
run (``release.rst``); the revision 1 layout of this build is identical to it,
and its sign-off gave the same figures (``signoff.csv``).

8. Not checked
==============

- The parity run is the only test of the set path: the sign-off's bench and
  mutant runs leave it out (specification, section 8.4).
- The drop figures rest on the specification's estimates of the macros'
  power and on the feed model of the integration notes, as in revision 1.
- DRC ran on the sign-off's sample of windows, and LVS traced the metal to the
  cells' pins, as in revision 1.
- The ECO escapes the brackets of the new flops' names only. The copied gates
  and nets keep their synthesized names behind the prefix ``eco1_``, and none
  of them holds a bracket in this patch; a later patch whose cones do would
  meet the naming fault of section 2.
- The shift hops into and out of the new flops are timed by the sign-off in
  shift mode (setup +2,034 ps, hold +4.77 ps at the worst endpoint of the
  whole block); the router's own repair stage times the functional mode only.
