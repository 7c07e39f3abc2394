===========================================
ATC4P integration notes
===========================================

The ATC4P is the derivative ``atc4p`` of the ATC (ATC design specification,
section 9). It is the block of revision 2 with four distribution pipelines, 20
response credits a port and request queues three deep, held to 3.0 lookups a
cycle sustained where most misses' contexts hit in the root-pointer cache, as
in the testbench's workload (256 live contexts, at most two a root-pointer
set). With the misses' contexts spread over all 4,096 it sustains 2.40 to 2.59
lookups a cycle (section 11.3). Like the ATC it is a hardened, flat block on ASAP7 that runs
at 1.125 GHz, and it contains about 139,000 standard cells and 18 SRAM macros.
Its top cell is named ``atc``, as that of the ATC, so a chip that holds both
must rename one of them. It is handed to chip integration with its GDS,
abstract LEF, Liberty timing models, the scan-inserted netlist, parasitics and
the SDC of each mode. This document states what the chip must provide at the
block and what it can rely on.

The figures are those of the layout built from commit f75290d unless a
table names another. Each table names the run it was read from: the hand-off
views of that layout (section 9), or its whole sign-off at level ``atc4p``
(``make signoff-atc4p``, run at commit 9eaa484). The layout of commit 86180d7
carries the mended walker and readys and the grid of section 11.2, and its
static drop, power and main figures (sections 2.3, 2.4 and 11.3) come from
its own whole sign-off. Its hand-off views were not built again, so the clock
latency, port hold margins and views of this document are those of the
layout of commit f75290d.

1 Outline and pins
==================

The die is 313.20 x 224.64 um, with its origin at the lower-left corner. The
core is 308.88 x 220.32 um, inset by 2.16 um on every side. The outline is
frozen, and its area is a goal of the derivative's locked sign-off limits.

Every signal pin lies on the die edge, on the routing tracks of its layer.
The edges and the interfaces they carry are those of the ATC, as listed
below.

======  ==========  =====  =======================================================
Edge    Layers      Pins   Interface
======  ==========  =====  =======================================================
West    M4, M6      289    Host interface transmit payload bus in (pt_in)
East    M4, M6      289    Host interface transmit payload bus out (pt_out)
South   M5, M7      668    Request and response ports of engines 0 to 3, engine 0
                           at the west end
North   M5, M7      330    CSR port, clocks, resets, memory-read port, scan ports
======  ==========  =====  =======================================================

Each edge holds the pins of the ATC in the same order and on the same
layers. Neighbouring pins of an edge take its two layers in turn. Along the
south and north edges the pins run west to east, and along the west and east
edges south to north. Buses run from bit 0 upwards. Every pt_out pin lies at
the height and on the layer of the pt_in pin of the same bit, so the bus runs
straight on both sides of the block.

The pins are spread over the new edge lengths, so their positions differ from
those of the ATC. The span from the first to the last pin of each edge is
listed below, from the pin order tables of section 10 and those of the ATC
integration notes (release layout).

======  ===============  ===============  ========================================
Edge    Span, ATC (um)   Span (um)        Pins of the derivative
======  ===============  ===============  ========================================
West    92.028-119.676   98.508-126.156   Same pitch, centred at mid-height
East    92.028-119.676   98.508-126.156   Facing the west pins
South   67.308-227.676   68.460-244.908   167 pins of each engine in four groups
North   26.604-271.596   24.492-290.604   CSR port at the west end, scan ports at
                                          the east end
======  ===============  ===============  ========================================

A neighbour that abuts the ATC must therefore be placed again against the
derivative. The position of every pin is given in section 10, and its exact
shape is in the abstract.

2 Power
=======

2.1 Supply pins
---------------

VDD and VSS are the block's pins on its vertical M9 straps, which run the
height of the core. The grid is a mesh of these straps and horizontal M8
straps, with via stacks down to the M1 and M2 rails of the rows and to the M4
supply pins of the macros. Each 10 um of M9 holds two straps of each net,
1.5 um wide and 2.5 um apart. The abstract gives the strap of each pair that
carries the via stacks to the rows as the net's pin (31 of each net, from
y = 2.151 um to 222.489 um), and the other strap lies beside it in the
layout. The chip connects its supply to the M9 straps only.

2.2 Feed model
--------------

The drop analysis feeds each rail from an array of bumps 50 um apart in both
directions, the VDD and VSS arrays offset by half a pitch. A bump is a 16 um
pad on M9, and it feeds the four M9 straps of its net under the pad at the
pad's centre height. The arrays are those of the ATC, extended to the
derivative's outline, as listed below (die coordinates).

=====  ======================  ==========  ==========  ==========================
Rail   First bump, x and y     Pitch       Pad         Bumps (feed points)
=====  ======================  ==========  ==========  ==========================
VDD    14.66 um, 14.66 um      50 um       16 um       6 x 5 = 30 (120)
VSS    39.66 um, 39.66 um      50 um       16 um       6 x 4 = 24 (96)
=====  ======================  ==========  ==========  ==========================

The feed points are written from the final layout by ``make
atc4p-power-sources`` into ``signoff/atc4p.sources.toml``, which the
derivative's sign-off configuration includes. The file in the repository was
written from the layout of commit 1ac0bb6. Written again from the layout of
commit f75290d, it came out with the same 216 points, because the M9 straps
have not moved. A chip whose bumps over the block differ from this model must
analyse the block's drop again with its own feed points.

2.3 Share of the static drop
----------------------------

The limit of 3% per rail is the block's own static drop, from ideal bumps to
the cells and macros, at SS (0.63 V, so 18.9 mV). The drop of the chip above
the bumps (package, bumps and any chip grid) adds to it and must be budgeted
by the chip. The block's own drop in its whole sign-off (layout of commit
86180d7) is listed below.

=====  ================  ================================================
Rail   Drop              Worst point
=====  ================  ================================================
VDD    2.63% (16.6 mV)   Descriptor macro 0 of bank 3, at 302.68, 44.06 um
VSS    2.82% (17.8 mV)   Tag macro 0 of bank 2, at 259.24, 211.30 um
=====  ================  ================================================

The macros are the worst points on both rails. The chip's drop above the
bumps must stay within what its own budget leaves after the block's share.

2.4 Power on the workload
-------------------------

The block draws 144.8 mW at SS in functional mode on the sign-off's
workload run, from its whole sign-off (layout of commit 86180d7). The ATC
draws 134.0 mW on the same measure (revision 2, layout of commit 298a8fc). The figure rests on the macro estimates
of section 8, and the drop analysis of section 2.3 draws the same power.

3 Clocks
========

3.1 Clock ports
---------------

clk_core is 1.125 GHz (888.9 ps). clk_csr is clk_core divided by two outside
the block, with its rising edges on every second rising edge of clk_core. The
block times the paths between the two clocks as synchronous paths of one
clk_core period and has no synchronizer, so the chip must balance the two
clock ports.

The skew between the clock ports is bounded as listed below. The block's
constraints add this skew to the uncertainty of every path between the two
clocks, in both directions, for setup and for hold.

============================================  ===========
Quantity                                      Limit
============================================  ===========
Skew of clk_csr against clk_core, late        30 ps
Skew of clk_csr against clk_core, early       30 ps
Uncertainty of clk_core (setup, hold)         25 ps, 8 ps
============================================  ===========

Chip timing must check the skew delivered at the two ports against this
bound, because the block's timing model does not hold the internal paths
between the two clocks. A larger skew makes a command or answer bit of the CSR
path arrive outside its window, which no simulation at zero delay shows.

3.2 Clock latency
-----------------

The timing model carries the latency from each clock pin to the block's
registers and macros as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs of the pin, indexed by the transition at the pin. A chip clock tree that
balances the block's clock pins against the neighbours' registers must take
this latency as the pins' insertion delay, because the port budgets of
section 5 count from the clock's arrival at the block's port registers. The
figures below (ps) are read from the derivative's models (``make
atc4p-views``, layout of commit f75290d), at a rising input with 20 ps
transition.

========  ======  ======  ======  ======  ======  ======
Clock     SS min  SS max  TT min  TT max  FF min  FF max
========  ======  ======  ======  ======  ======  ======
clk_core  178.67  258.91  141.25  202.20  120.85  173.84
clk_csr   167.74  182.30  130.83  142.00  111.22  120.64
========  ======  ======  ======  ======  ======  ======

Every figure is 8.5 to 23.2 ps above that of the ATC's release models, so a
chip clock tree balanced for the ATC must be balanced again for the
derivative.

4 Resets
========

Both resets are synchronous and active low. rst_core_n is sampled by clk_core
and rst_csr_n by clk_csr, and each must be held for at least 8 cycles of its
clock with that clock running. The block enters and leaves reset two cycles
after its reset port changes, and no port accepts a transfer while the logic
behind it is in reset.

At power-on both resets must be asserted together, for at least 8 cycles of
clk_csr, because the command handshake between the two clock domains is
cleared only while both are in reset. They may then be released in either
order. Later, each reset may be asserted alone, and its effect is given in
the ATC interface specification. The memory subsystem behind the memory-read
port must be reset together with the core, so that no response of a dropped
walk arrives after the core leaves reset. A core reset also clears the
derivative's linger registers with the walks.

5 Port timing
=============

The port budgets in functional mode are those of the ATC, as listed below.
Delays are outside the block, counted from the mean clock arrival at the
block's port registers.

==============================  ========  ===========  ============
Ports                           Clock     Input, max   Output, max
==============================  ========  ===========  ============
eng0 to eng3 ports              clk_core  355 ps       355 ps
mem ports                       clk_core  444 ps       444 ps
pt_in, pt_out                   clk_core  444 ps       444 ps
rst_core_n                      clk_core  444 ps
scan_in, scan_out               clk_core  444 ps       444 ps
csr ports                       clk_csr   800 ps       800 ps
rst_csr_n                       clk_csr   800 ps
==============================  ========  ===========  ============

Every input, the clock ports included, is driven by the equivalent of a
BUFx2_ASAP7_75t_R, and every output is loaded with 5 fF. Every minimum input
and output delay is 0. The pass-through bus takes exactly two clk_core cycles
from pt_in to pt_out and never stalls, so the neighbours fix their own latency
on it.

The block's own hold margin at its inputs is listed below for each port
group, as the worst hold slack at FF in functional mode from an input port of
the group into the block. The figures come from the timing reports of the
derivative's whole sign-off (layout of commit 86180d7). Chip timing must keep
at least this margin on those ports at flat timing: a top that adds hold
uncertainty or a faster clock arrival at the block than the constraints
assume fails first on the group with the least.

===========  ==================  ==========================================  ============
Ports        Worst port          Endpoint                                    Hold at FF
===========  ==================  ==========================================  ============
eng ports    eng3_req_gaddr[21]  Ingress entry of request port 3             +7.60 ps
mem ports    mem_rsp_data[87]    Walker memory-response register             +11.09 ps
pt_in        pt_in_data[180]     First pass-through stage                    +6.52 ps
csr ports    csr_wdata[0]        CSR write data register                     +7.17 ps
rst          rst_csr_n           First stage of the CSR reset pipe           +14.12 ps
scan         scan_in[10]         First flop of chain 10, in bank 2           +21.15 ps
===========  ==================  ==========================================  ============

The figures are the least slack over the endpoints whose worst hold path
starts at an input of the group, and every input that the logic reads is the
worst start of at least one endpoint. Shift mode gives the same figures at
these ports. The pass-through inputs and the CSR port have the least margin,
and at the pass-through inputs the timing model is optimistic on hold by up to
2.5 ps (section 9).

6 Scan
======

The block has 16 scan chains, each from scan_in[j] to scan_out[j], with
scan_en shared. Chains 0 to 11 hold 1,947 scan flops and chains 12 to 15
hold 1,946, 31,148 in all (the project's scan check on the layout of commit
f75290d, which shifts every chain in simulation). In shift mode the tester
drives both clock ports in phase at 200 MHz and holds scan_en at 1, which
also opens every clock gate. The clk_csr flops head chain 6, which passes
from them to the clk_core flops through a lockup latch, the only one in the
block. Every other chain holds clk_core flops only. Each chain ends on a flop
with a synchronous reset, so scan_out is known after a reset.

scan_en is buffered inside the block, and it must be 0 in functional mode. In
shift mode every port has an input and output budget of 1,000 ps (a fifth of
the shift period) on its own clock, which is clk_core for the scan ports.

7 Layers and keep-outs
======================

The block uses the layers as listed below.

========  ==========================================  ================
Layer     Use inside the block                        Pins
========  ==========================================  ================
M1        Cell pins, supply rails
M2        Signals, supply rails
M3        Signals
M4        Signals, macro pins, macro supply pins      West, east
M5        Signals                                     South, north
M6        Signals                                     West, east
M7        Signals                                     South, north
M8        Supply straps, horizontal
M9        Supply straps, vertical                     VDD, VSS
========  ==========================================  ================

Signals use M1 to M7 only, and M8 and M9 carry only the supply. The macros
obstruct M1 to M4 over their outlines, so the block routes across them on M5
to M7, beside the supply stacks that every M9 strap crossing a macro takes
down to the macro's M4 bars (section 11.2). The abstract blocks every layer
from M1 to M9 and the implant layers over the whole outline, so the chip
places and routes nothing over the block and reaches its pins at the edge on
their own layers.

8 SRAM views
============

The platform's SRAM macros have a typical timing view only, and their layout
is not part of the platform. The block's constraints therefore give the
macros 10% of variation on their delays and checks at every corner, in place
of 5%. Every figure that rests on the macros is an estimate: the timing of
macro paths at SS and FF, the power of the macros (4.0 mW for each 256x128,
2.0 mW for each 128x64 and 2.5 mW for each 256x64, 53 mW in all) and the
static drop. The derivative has the 18 macros of the ATC. In the block's GDS
the macros are empty cells under their names (fakeram7_128x64,
fakeram_256x128, fakeram_256x64), and the chip must supply their layout.

9 Hand-off views
================

``make atc4p-views`` builds every view from the derivative's final layout
into ``build/atc4p/views``, by the view rules of the ATC run on the
derivative's build folder. The files have the names of the ATC's views,
listed below, and every view but the GDS names in its header the commit that
the checkout stood at when it was written.

=============  ========================  ==================  ===================================
View           Make target               File                Notes
=============  ========================  ==================  ===================================
Layout         ``atc4p-gds``, then       ``atc.gds``         Copy of the final GDS, macros as
               ``atc4p-views``                               empty cells
Netlist        ``atc4p-views``           ``atc.v``           Scan-inserted, with filler and tap
                                                             cells
Abstract       ``atc4p-views``           ``atc.lef``         Pins on M4 to M7, supplies on the
                                                             M9 straps, M1 to M9 blocked
Parasitics     ``atc4p-views``           ``atc_SS.spef``,    One extraction with the platform's
                                         ``atc_TT.spef``,    rules (one process model), copied
                                         ``atc_FF.spef``     for each corner
Constraints    ``atc4p-views``           ``atc_func.sdc``,   Written by OpenSTA from the
                                         ``atc_shift.sdc``   netlist and the SS and FF
                                                             parasitics, with no ``source``
Timing models  ``atc4p-views``           ``atc_SS.lib``,     Functional mode, one corner a
                                         ``atc_TT.lib``,     session, from the functional SDC
                                         ``atc_FF.lib``      without driving cells on the clocks
Comparison     ``atc4p-views-compare``   ``compare/*.txt``   Model against the routed block at
                                                             ports of every interface
Pin order      ``atc4p-pin-order-doc``   ``pin_order.rst``   Section 10, in
                                                             ``build/atc4p/reports``, copied to
                                                             ``doc/pin_order_atc4p.rst``
=============  ========================  ==================  ===================================

Each timing model is written in a session of its own, since a session with
several corners mixes their clock latencies. The model's setup and hold checks
carry the block's 5% derates, but its clock-to-output arcs do not. The top
applies its own 5% derate to them through the block's instance, and a top
that derates the instance by another amount moves the clock-to-output with
it. There is no shift-mode model, so shift timing at the top uses the
netlist, the parasitics and ``atc_shift.sdc``.

The views of this document were written at commit 9eaa484 from the layout of
commit f75290d, so their headers name 9eaa484. The commits between the two
change make targets, the order of the sign-offs, the pin order script and
the performance model, and no input of the layout.

``make atc4p-views-compare`` times each corner's model and the routed
netlist with that corner's parasitics under the model's SDC, at 13 input and
10 output ports of the four interfaces, and writes a table for each corner
to ``compare/``. The largest differences of the views of the layout of commit
f75290d are listed below (model less block, ps). Late is setup at an input
and the late clock-to-output at an output, and early is hold and the early
clock-to-output.

==========================  ======================  ======  ======  ======
Quantity                    Port                    SS      TT      FF
==========================  ======================  ======  ======  ======
Setup                       pt_in_data[287]         +2.1    +2.1    +2.3
Hold                        eng2_rsp_ready          +7.2    +4.7    +2.5
Hold, all other ports       pt_in_data[287]         -2.3    -2.3    -2.5
Clock-to-output, late       eng0_rsp_valid          +0.6    +0.6    +0.5
Clock-to-output, early      pass-through, engine    -0.4    -0.2    -0.3
==========================  ======================  ======  ======  ======

At eng2_rsp_ready the model asks more hold than the block shows, as in the
ATC, which costs the top only margin. At the pass-through inputs (1.6 to 2.5
ps) and at csr_awvalid (1.0 to 1.3 ps) it asks less, so the model is
optimistic there, and chip timing on the models must keep that much hold
margin at those ports beyond what the models report. At the same ports the
model's setup is 1.2 to 2.3 ps later than the block's, which is pessimistic.
Every other difference is within 0.6 ps.

10 Pin order
============

The tables below give every pin of each edge in order, with its layer, the
position of its centre along the edge and the distance to the next pin, in um
from the lower-left corner of the die. They are written from the final layout
of commit f75290d by ``make atc4p-pin-order`` and copied here by ``make
atc4p-pin-order-doc``.

.. include:: pin_order_atc4p.rst

11 Differences from the ATC
===========================

11.1 Function
-------------

The derivative has the function of revision 2 of the ATC, its registers and its
ID value (0x41544302). It differs in the settings of the design package listed
below (ATC design specification, section 9.1), which software reads in the
CONFIG register (ATC interface specification, section 7.2).

=================  =====================  ==========  ================================
Setting            ATC, releases 1.0/1.1  ATC4P       Seen at the ports
=================  =====================  ==========  ================================
Pipelines          2                      4           CONFIG bits 3:0
Credits a port     16                     20          CONFIG bits 15:8, lookups
                                                      outstanding a port
Walks              8                      8           CONFIG bits 23:16
Queue depth        2                      3           Not seen
Linger registers   None                   4           Not seen
CONFIG             0x00081002             0x00081404
=================  =====================  ==========  ================================

Each port has 20 response credits, so at most 20 of its lookups are accepted
and not yet returned, plus one in its egress register. An engine that holds
at most 16 lookups outstanding works with the derivative unchanged, but it
limits its port as 16 credits do (ATC design specification, section 9.1). The
uncontended hit latency stays at 15 cycles for every pair of port and bank.

The walker keeps eight walks, one for each memory-read id, so the memory-read
port is unchanged. Four linger registers take over the linger of a walk whose
fill has been taken and free its memory-read id at once (ATC design
specification, section 9.5). A miss of the same key that comes within the
linger parks on the register and reads no memory. As in the ATC, a miss of the
key that comes later walks again, so the memory subsystem can see a key read
twice.

11.2 Layout
-----------

The outline is the derivative's own (section 1), 12.7% larger in area than
that of the ATC (294.84 x 211.68 um). The floorplan is that of the ATC scaled
to it, with the four pipelines spread across the width between the pool and
the response ports.

The supply grid follows the rule of the ATC, with a stack under every M9
strap that crosses a macro (``macro_split_stacks``, ``flow/config.tcl``). At
SS the tag macros farthest from the VSS bump rows were still over the limit,
so the derivative also widens each stack's single V5 cut into a row of three
and gives every stack over a tag macro a copy on either side under its M9
strap (``stack_v5_cuts`` and ``macro_side_stacks`` in
``flow/atc4p_config.tcl``). The M9 straps do not move, so the feed points
follow the rule of section 2.2.

11.3 Figures
------------

The main figures of the derivative are listed below beside those of revision
2 of the ATC (recorded sign-off figures of its layout, commit 298a8fc).

==============================  ====================  ====================
Figure                          ATC, revision 2       ATC4P
==============================  ====================  ====================
Distribution pipelines          2                     4
Sustained lookups a cycle       1.941                 3.065
Hit latency, spread             15 cycles, 0          15 cycles, 0
Synthesized cells               86,306                117,683
Registers                       25,578                31,160
Placed cells                    102,829               137,269
Die area                        62,411.7 um2          70,357.2 um2
Setup at SS, func               +47.41 ps             +45.15 ps
Hold at FF, func and shift      +6.31 ps              +6.52 ps
Static drop at SS, VDD          2.90% (18.2 mV)       2.63% (16.6 mV)
Static drop at SS, VSS          2.39% (15.0 mV)       2.82% (17.8 mV)
Power on the workload at SS     134.0 mW              144.8 mW
==============================  ====================  ====================

The derivative's column comes from its whole sign-off (layout of commit
86180d7). The sustained rate is that of the testbench's workload in the
sign-off's bench group, where the locked limits ask at least 3.0. With the
misses' contexts spread over all 4,096 (``make atc4p-spread``, seeds 1 to 4,
50-cycle reads, hit rate 0.979 to 0.981) most walks miss the root-pointer
cache, the walker holds 7.9 of its 8 walks, and the RTL sustains 2.397 to
2.593 lookups a cycle. The least hold margin at a port is that of section 5.

11.4 Status
-----------

The derivative is signed off as a level of its own, ``atc4p``, by
``signoff/atc4p.toml`` with the locked limits of ``signoff/atc4p.limits.toml``.
The whole sign-off of the layout of commit 86180d7 (``make signoff-atc4p``
with ``--record``) ended in SIGNOFF PASS, with 28 checks passed and frozen,
antenna, rebuilt, levels, faults and record not applicable, after the
project's own checks on the same layout passed. The project's equivalence
check of the final netlist against the derivative's RTL takes an x of the
RTL as don't-care: the walker's source codes 12 to 15, which no parked entry
holds, read x, and with x held free the proof ended inconclusive. Release
1.2 is the layout of commit 88d1f41, which carries the two port faults
mended since (ATC interface specification, sections 2.2 and 6).
