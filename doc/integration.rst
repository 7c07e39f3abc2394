===========================================
ATC integration notes
===========================================

The ATC is a hardened, flat block (``atc``) on ASAP7 that runs at 1.125 GHz
and contains about 100,000 standard cells and 18 SRAM macros. It is handed to
chip integration with its GDS, abstract LEF, Liberty timing models, the
scan-inserted netlist, parasitics and the SDC of each mode. This document
states what the chip must provide at the block and what it can rely on.

1 Outline and pins
==================

The die is 294.84 x 211.68 um, with its origin at the lower-left corner. The
core is 290.52 x 207.36 um, inset by 2.16 um on every side. The outline is
frozen with the RTL.

Every signal pin lies on the die edge, on the routing tracks of its layer. The
edges and the interfaces they carry are listed below.

======  ==========  =====  =======================================================
Edge    Layers      Pins   Interface
======  ==========  =====  =======================================================
West    M4, M6      289    Host interface transmit payload bus in (pt_in)
East    M4, M6      289    Host interface transmit payload bus out (pt_out)
South   M5, M7      668    Request and response ports of engines 0 to 3, engine 0
                           at the west end
North   M5, M7      330    CSR port, clocks, resets, memory-read port, scan ports
======  ==========  =====  =======================================================

Neighbouring pins of an edge take its two layers in turn. Along the south and
north edges the pins run west to east, and along the west and east edges south
to north. Buses run from bit 0 upwards. Every pt_out pin lies at the height and
on the layer of the pt_in pin of the same bit, so the bus runs straight on
both sides of the block. The position of every pin is given in section 10, and
its exact shape is in the abstract.

2 Power
=======

2.1 Supply pins
---------------

VDD and VSS are the block's pins on its vertical M9 straps, which run the
height of the core. The grid is a mesh of these straps and horizontal M8
straps, with via stacks down to the M1 and M2 rails of the rows and to the M4
supply pins of the macros. The chip connects its supply to the M9 straps only.

2.2 Feed model
--------------

The drop analysis feeds each rail from an array of bumps 50 um apart in both
directions, the VDD and VSS arrays offset by half a pitch. A bump is a 16 um
pad on M9, and it feeds every M9 strap of its net under the pad at the pad's
centre height. The arrays are placed as listed below (die coordinates).

=====  ======================  ==========  ==========
Rail   First bump, x and y     Pitch       Pad
=====  ======================  ==========  ==========
VDD    14.66 um, 14.66 um      50 um       16 um
VSS    39.66 um, 39.66 um      50 um       16 um
=====  ======================  ==========  ==========

The feed points are written from the final layout by ``make power-sources``
into ``signoff/atc.sources.toml``, which the sign-off configuration includes.
A chip whose bumps over the block differ from this model must analyse the
block's drop again with its own feed points.

2.3 Share of the static drop
----------------------------

The specification's limit of 3% per rail is the block's own static drop,
from ideal bumps to the cells and macros, at SS, 0.63 V (18.9 mV). The drop of
the chip above the bumps (package, bumps and any chip grid) adds to it and
must be budgeted by the chip. The block's own drop in the sign-off of both
revisions' layouts of commit 298a8fc is 2.90% (18.2 mV) on VDD, at bank 2's
tag macro 0, and 2.39% (15.0 mV) on VSS, at bank 0's tag macro 0, at the
workload's power at SS (134.0 mW). The chip's drop above the bumps must stay
within what its own budget leaves after the block's share.

3 Clocks
========

3.1 Clock ports
---------------

clk_core is 1.125 GHz (888.9 ps). clk_csr is clk_core divided by two outside
the block, with its rising edges on every second rising edge of clk_core. The
block times the paths between the two clocks as synchronous paths of one
clk_core period and has no synchronizer, so the chip must balance the two clock
ports.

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

Chip timing must check the skew delivered at the two ports against this bound,
because the block's timing model does not hold the internal paths between the
two clocks. A larger skew makes a command or answer bit of the CSR path arrive
outside its window, which no simulation at zero delay shows.

3.2 Clock latency
-----------------

The timing model carries the latency from each clock pin to the block's
registers and macros as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs of the pin, indexed by the transition at the pin. A chip clock tree that
balances the block's clock pins against the neighbours' registers must take
this latency as the pins' insertion delay, because the port budgets of section
5 count from the clock's arrival at the block's port registers. The figures
below (ps) are read from the models of revision 2's layout of commit 298a8fc
(``make eco-views``), at a rising input with 20 ps transition. Those of
revision 1's layout (``make views``) lie within 0.05 ps of them.

========  ======  ======  ======  ======  ======  ======
Clock     SS min  SS max  TT min  TT max  FF min  FF max
========  ======  ======  ======  ======  ======  ======
clk_core  156.5   232.5   125.6   182.0   108.7   158.2
clk_csr   165.8   183.6   129.7   143.4   110.7   122.2
========  ======  ======  ======  ======  ======  ======

4 Resets
========

Both resets are synchronous and active low. rst_core_n is sampled by clk_core
and rst_csr_n by clk_csr, and each must be held for at least 8 cycles of its
clock with that clock running. The block enters and leaves reset two cycles
after its reset port changes, and its readys are 0 from one cycle earlier, so
no port accepts a transfer while the logic behind it is in reset. The edges
are given in section 2.2 of the ATC interface specification.

At power-on both resets must be asserted together, for at least 8 cycles of
clk_csr, because the command handshake between the two clock domains is
cleared only while both are in reset. They may then be released in either
order. Later, each reset may be asserted alone, and its effect is given in the
ATC interface specification. The memory subsystem behind the memory-read port
must be reset together with the core, so that no response of a dropped walk
arrives after the core leaves reset.

5 Port timing
=============

The port budgets in functional mode are listed below. Delays are outside the
block, counted from the mean clock arrival at the block's port registers.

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

The block's own hold margin at its inputs is small on the pass-through input.
The worst hold slack at FF that sign-off found from an input port into the
block is listed below for each revision, from the sign-off of both layouts of
commit 298a8fc. Chip timing must keep at least this margin on those ports at
flat timing: a top that adds hold uncertainty or a faster clock arrival at
the block than the constraints assume fails there first.

========  ==================  ==========================================  ============
Revision  Port                Endpoint                                    Hold at FF
========  ==================  ==========================================  ============
1         pt_in_data[139]     First pass-through stage                    +5.03 ps
2         pt_in_data[139]     First pass-through stage                    +6.31 ps
========  ==================  ==========================================  ============

The hold margins of the derivative ``atc4p`` are given for each port group in
section 5 of the ATC4P integration notes.

6 Scan
======

The block has 16 scan chains, each from scan_in[j] to scan_out[j], with
scan_en shared. In shift mode the tester drives both clock ports in phase at
200 MHz and holds scan_en at 1, which also opens every clock gate. The clk_csr
flops head one chain, which passes from them to the clk_core flops through a
lockup latch, the only one in the block. Every other chain holds clk_core
flops only. Each chain ends on a flop with a synchronous reset, so scan_out is
known after a reset.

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
to M7. The abstract blocks every layer from M1 to M9 and the implant
layers over the whole outline, so the chip places and routes nothing over the
block and reaches its pins at the edge on their own layers.

8 SRAM views
============

The platform's SRAM macros have a typical timing view only, and their layout
is not part of the platform. The block's constraints therefore give the macros
10% of variation on their delays and checks at every corner, in place of 5%.
Every figure that rests on the macros is an estimate: the timing of macro paths
at SS and FF, the power of the macros (4.0 mW for each 256x128, 2.0 mW for each
128x64 and 2.5 mW for each 256x64, 53 mW in all) and the static drop. In the
block's GDS the macros are empty cells under their names (fakeram7_128x64,
fakeram_256x128, fakeram_256x64), and the chip must supply their layout.

9 Hand-off views
================

``make views`` builds every view from the final layout into ``views`` under
the block's build folder (``build/atc/views`` by default), and each file is
also a make target of its own. Every view but the GDS names the layout's
commit in its header. The views are listed below.

=============  =================  ==================  ===================================
View           Make target        File                Notes
=============  =================  ==================  ===================================
Layout         ``gds``, then      ``atc.gds``         Copy of the final GDS, macros as
               ``views``                              empty cells
Netlist        ``final``, then    ``atc.v``           Scan-inserted, with filler and tap
               ``views``                              cells
Abstract       ``views``          ``atc.lef``         Pins on M4 to M7, supplies on the
                                                      M9 straps, M1 to M9 blocked
Parasitics     ``views``          ``atc_SS.spef``,    One extraction with the platform's
                                  ``atc_TT.spef``,    rules (one process model), copied
                                  ``atc_FF.spef``     for each corner
Constraints    ``views``          ``atc_func.sdc``,   Written by OpenSTA from the
                                  ``atc_shift.sdc``   netlist and the SS and FF
                                                      parasitics, with no ``source``
Timing models  ``views``          ``atc_SS.lib``,     Functional mode, one corner a
                                  ``atc_TT.lib``,     session, from the functional SDC
                                  ``atc_FF.lib``      without driving cells on the clocks
Comparison     ``views-compare``  ``compare/*.txt``   Model against the routed block at
                                                      ports of every interface
Pin order      ``pin-order``      ``pin_order.rst``   Section 10, in the reports folder
=============  =================  ==================  ===================================

Each timing model is written in a session of its own, since a session with
several corners mixes their clock latencies. The model's setup and hold checks
carry the block's 5% derates, but its clock-to-output arcs do not. The top
applies its own 5% derate to them through the block's instance, and a top that
derates the instance by another amount moves the clock-to-output with it. There is no
shift-mode model, so shift timing at the top uses the netlist, the parasitics
and ``atc_shift.sdc``.

10 Pin order
============

The tables below give every pin of each edge in order, with its layer, the
position of its centre along the edge and the distance to the next pin, in um
from the lower-left corner of the die. They are written from the final layout
by ``make pin-order`` and copied here by ``make pin-order-doc``.

.. include:: pin_order.rst

11 Revisions
============

Two revisions of the block exist. Revision 2 adds the PARITY_STATUS register
(interface specification, section 7.3) and reads 0x41544302 in its ID
register. It is made as an engineering change on the routed layout of revision
1, so the outline, the pins and their order, the supply grid, the clock trees
and nearly all wires are those of revision 1, and the integration figures of
this document hold for both unless a table gives each. Its views are built by
``make eco-views`` into ``build/eco1/views`` with the same names as those of
section 9, each naming the ECO layout's commit, and ``make eco-views-compare``
compares its models with its routed netlist.

========  ========  ===============================================================
Release   Revision  Layout
========  ========  ===============================================================
1.0       1         Commit 94df569, signed off at level ``atc``
1.1       2         ECO of the 1.0 layout (commit a3aaf76), signed off at level
                    ``atc-eco1``
========  ========  ===============================================================

Both releases carry two faults at the ports: a memory response on an id with
no outstanding read can be taken as a walk's answer, and the readys are 1 at
the edge at which the logic behind them is reset. The layouts of both
revisions at commit 298a8fc carry the mended RTL and the grid for the drop at
SS, and are signed off at their levels, but are not yet a release. Their pins
and pin order are those of release 1.0 (``make pin-order`` gave the tables of
section 10 unchanged).

The derivative ``atc4p`` (ATC design specification, section 9) has the ports,
the pin order along each edge, the clocks, resets and scan ports of revision 2,
four distribution pipelines, 20 response credits a port and an outline of its
own. The figures of this document do not apply to it. Its outline and pin
positions, feed points, clock latency, hold margins, views and pin order tables
are given in the ATC4P integration notes. It is released as 1.2 (commit 88d1f41).
