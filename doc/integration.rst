===========================================
ATC integration notes
===========================================

The ATC is handed to chip integration as a hardened block with its GDS, LEF,
Liberty timing views, the scan-inserted netlist, parasitics and the SDC of each
mode. This document states what the chip must provide at the block's ports and
what it can rely on.

1 Clocks
========

clk_core is 1.125 GHz. clk_csr is clk_core divided by two outside the block, with
its rising edges on every second rising edge of clk_core. The block times the
paths between the two clocks as synchronous one-period paths and has no
synchronizer, so the two clock ports must be skew-balanced by the chip.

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

2 Resets
========

Both resets are synchronous and active low. rst_core_n is sampled by clk_core
and rst_csr_n by clk_csr, each with the input budget of its clock. Each must be
held for at least 8 cycles of its clock. The memory subsystem behind the
memory-read port must be reset together with the core, so that no response of a
dropped walk arrives after the core leaves reset.

3 Port timing
=============

The port budgets are listed below. Delays are outside the block, counted from
the mean clock arrival at the block's port registers.

==============================  ========  ===========  ============
Ports                           Clock     Input, max   Output, max
==============================  ========  ===========  ============
eng0_* to eng3_*                clk_core  355 ps       355 ps
mem_*                           clk_core  444 ps       444 ps
pt_*                            clk_core  444 ps       444 ps
csr_*                           clk_csr   800 ps       800 ps
==============================  ========  ===========  ============

Every input is driven by the equivalent of a BUFx2_ASAP7_75t_R and every output
loaded with 5 fF. The pass-through bus takes exactly two clk_core cycles from
pt_in to pt_out and never stalls, so the neighbours fix their own latency on it.

4 Pin order
===========

Pin edges and their order are listed below. Along the south and north edges
the order is west to east, and along the west and east edges south to north.
Buses run from bit 0 upwards, and every port is placed in the order of its
group.

============  =============================================================
Edge          Pins
============  =============================================================
South         eng0 request, eng0 response, then eng1, eng2 and eng3. A
              request runs valid, ready, tag, ctx, gaddr, and a response
              valid, ready, tag, status, node, laddr, perm
West          pt_in_valid, pt_in_data[0] to pt_in_data[287]
East          pt_out_valid, pt_out_data[0] to pt_out_data[287]
North         csr_* (AXI4-Lite, channels aw, w, b, ar, r), clk_core,
              clk_csr, rst_core_n, rst_csr_n, mem_* (request, then
              response), scan_en, scan_out, scan_in
============  =============================================================

Neighbouring pins lie on alternate pin layers (M4 and M6 on the west and east
edges, M5 and M7 on the south and north edges), each on a routing track. Each
pt_out pin is at the height and on the layer of the pt_in pin of the same bit,
so the neighbours' buses run straight through. The positions, layers and
pitches of every pin are written from the layout by ``make pin-order``, and the
exact pin shapes are in the block's LEF.

5 Scan
======

The block has 16 scan chains from scan_in[j] to scan_out[j], with scan_en shared.
In shift mode both clock ports are driven at 200 MHz. scan_en must be 0 in
functional mode.
