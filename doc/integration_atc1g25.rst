=============================================
ATC speed grade atc1g25: integration notes
=============================================

The speed grade ``atc1g25`` is the ATC of revision 2 (two distribution
pipelines) implemented for a core clock of 1.25 GHz. It replaces ``atc`` and
``atc-eco1`` in place: ports, outline, pin places, pin order, supply pins
and feed points are those of the ATC, so the ATC's integration notes and
pin order tables apply unchanged except where this note says otherwise. Its
design is given in the ATC design specification, section 10. Figures below
come from the whole sign-off of the speed grade (``make signoff-atc1g25``,
layout built from commit 86180d7), and the hand-off views from ``make
atc1g25-views`` on the same layout. The ATC's figures are those of its
layout of commit 298a8fc.

1 Differences from atc
======================

The differences seen by the chip are listed below.

===============================  ==================  ==================
Item                             atc                 atc1g25
===============================  ==================  ==================
clk_core, clk_csr                888.9, 1,777.8 ps   800.0, 1,600.0 ps
Port budgets outside the block   355, 444, 800 ps    355, 444, 800 ps
Power on the workload (SS)       134.0 mW            149.3 mW
Static drop at SS, VDD and VSS   2.90%, 2.39%        2.82%, 2.06%
Cells at synthesis               86,242              86,164
Spare cell groups                none                18 (162 cells)
ID and CONFIG                    revision 2's        revision 2's
===============================  ==================  ==================

The power grid has three V5 cuts in every stack and side stacks over the tag
macros (ATC design specification, section 10.5), so its vias differ from
atc's inside the outline. Its straps, supply pins and feed points are atc's.

2 Clocks
========

The clocks are those of the ATC at the faster period: clk_csr is clk_core
divided by two outside the block, and the skew bound of 30 ps between the
two clock ports holds unchanged. The mean clock arrival at the port
registers, counted from the clock pin, is listed below from the sign-off's
clock check (functional mode). The chip clock tree must take it as the
pins' insertion delay, and it must be balanced again against the ATC's
figures.

========  ========  ========  ========  ======================
Clock     SS        TT        FF        Port skew at SS
========  ========  ========  ========  ======================
clk_core  229.0 ps  176.9 ps  149.3 ps  14.3 ps (2,034 regs)
clk_csr   172.3 ps  132.9 ps  112.3 ps  2.3 ps (101 regs)
========  ========  ========  ========  ======================

3 Port timing
=============

The port budgets are the ATC's (355 ps at the engine ports, 444 ps at the
memory-read, pass-through, scan and core reset ports, 800 ps at the CSR
port and its reset), so the room inside the block shrinks by 88.9 ps and
the neighbours keep their own budgets. The block's own hold margin at its
inputs is listed below for each port group, as the worst hold slack at FF
in functional mode from an input of the group, taken from the sign-off's
timing at FF.

===========  ==================  ========================================  ==========
Ports        Worst port          Endpoint                                  Hold at FF
===========  ==================  ========================================  ==========
eng ports    eng3_req_gaddr[28]  Request port 3, queue entry 1             +6.84 ps
mem ports    mem_rsp_data[125]   Walker memory-response register           +15.62 ps
pt_in        pt_in_data[84]      First pass-through stage                  +7.77 ps
csr ports    csr_wstrb[3]        CSR write strobe register                 +8.52 ps
rst          rst_csr_n           First stage of the CSR reset pipe         +10.71 ps
scan         scan_in[8]          Bank 1's miss skid register, scan input   +13.31 ps
===========  ==================  ========================================  ==========

The worst setup path at SS lies inside the block, in distribution pipeline
0 (+48.7 ps).

4 Power and drop
================

The sign-off's power on the bench's workload at SS is 149.3 mW. The static
drop at SS with the ATC's feed points is 2.82% on VDD (17.8 mV, at tag macro
0 of bank 1) and 2.06% on VSS (13.0 mV, at tag macro 0 of bank 0), against
the limit of 3% (18.9 mV) for the block. The macro power rests on typical-only SRAM models and the scaled
estimates of the locked limits, so these figures are estimates.

5 Spare cells
=============

The layout holds 18 groups of spare cells for metal-only changes, 162 cells
or 0.17% of the placed cells. Each group holds a tie-low cell, two INVx2,
two NAND2x1, two NOR2x1, an AO22x1 and an SDFHx1 scan flop. The gates' inputs
are tied low by the group's tie cell, and the gates and tie cells are
dont_touch. The flops are clocked by the tree of clk_core (clk_csr for the
CSR units) and are stitched into the scan chains. The groups are listed
below with the span of their cells' places in um, read from the final DEF.

=====  ===========================  ================  ================
Group  Unit                         x                 y
=====  ===========================  ================  ================
0      g_bank[0].u_bank             78.79 to 79.54    88.02 to 88.83
1      g_bank[1].u_bank             84.35 to 85.00    151.74 to 152.55
2      g_bank[2].u_bank             203.85 to 204.61  156.60 to 157.41
3      g_bank[3].u_bank             220.70 to 221.51  75.06 to 75.87
4      g_dist_pipe[0].u_dist_pipe   166.16 to 167.18  93.96 to 94.77
5      g_dist_pipe[1].u_dist_pipe   190.35 to 191.16  105.30 to 106.11
6      g_req_port[0].u_req_port     86.18 to 87.43    51.84 to 52.38
7      g_req_port[1].u_req_port     112.48 to 114.05  51.30 to 52.11
8      g_req_port[2].u_req_port     120.04 to 121.28  51.84 to 52.92
9      g_req_port[3].u_req_port     121.34 to 122.36  52.11 to 52.65
10     g_rsp_port[0].u_rsp_port     110.92 to 111.78  16.74 to 17.82
11     g_rsp_port[1].u_rsp_port     140.62 to 141.97  17.82 to 18.36
12     g_rsp_port[2].u_rsp_port     179.77 to 180.52  44.01 to 44.82
13     g_rsp_port[3].u_rsp_port     206.06 to 206.77  25.92 to 26.73
14     u_csr_axi                    76.14 to 76.95    206.82 to 207.63
15     u_csr_regs                   88.45 to 89.37    193.59 to 194.94
16     u_passthrough                63.50 to 64.26    105.03 to 105.57
17     u_walker                     128.90 to 129.92  147.96 to 148.50
=====  ===========================  ================  ================

The instance names are ``spare_N_inv_0``, ``spare_N_inv_1``,
``spare_N_nand_0``, ``spare_N_nand_1``, ``spare_N_nor_0``, ``spare_N_nor_1``,
``spare_N_mux_0``, ``spare_N_flop`` and ``spare_N_tie`` for group N.

6 Scan and pins
===============

The 16 scan chains, their ports and the lockup latch in chain 7 are the
ATC's, and each chain now holds the spare flops of its region. The pin
order tables of the ATC apply unchanged. The sign-off's frozen check
compares the speed grade's ports, pins, pin order and outline with the
ATC's routed layout and found them equal.

7 Hand-off views
================

``make atc1g25-views`` builds the GDS, LEF, Liberty at SS, TT and FF, the
scan-inserted netlist, SPEF and SDC by mode from the speed grade's final
database, and ``make atc1g25-views-compare`` times the Liberty models
against the routed block at each corner. At the port paths listed the two
agree within 0.4 ps on the layout of commit 29aedc4; the comparison was not
run again on the new layout. ``make atc1g25-lef-compare`` compares the
speed grade's LEF with one built from the ATC's layout: both are 294.84 x
211.68 um with 1,576 signal pins equal in place, layer and direction.
