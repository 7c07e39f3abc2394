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

Pin edges and their order are listed below. The order along the south edge is
west to east; along the north edge west to east.

============  =============================================================
Edge          Pins
============  =============================================================
South         eng0 request and response, eng1, eng2, eng3 (west to east)
West          pt_in_valid, pt_in_data[287:0] at mid-height
East          pt_out_valid, pt_out_data[287:0] at mid-height
North         mem_*, csr_*, clk_core, clk_csr, rst_core_n, rst_csr_n,
              scan_en, scan_in, scan_out
============  =============================================================

The exact pin coordinates are in the block's LEF. The bit order of pt_in_data on
the west edge matches that of pt_out_data on the east edge at the same heights,
so the neighbours' buses run straight through.

5 Scan
======

The block has 16 scan chains from scan_in[j] to scan_out[j], with scan_en shared.
In shift mode both clock ports are driven at 200 MHz. scan_en must be 0 in
functional mode.
