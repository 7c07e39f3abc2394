===================================
Hand-off views and the timing model
===================================

The hand-off views were built by ``make views`` from the routed baseline
layout (the checkout at 9ee8a3f, 111,192 nets), and each view names the
commit that the checkout stood at when it was written (f509606). The timing
model of each corner was then compared with the routed netlist at 13 input
and 10 output ports of the four interfaces.

1. Views
========

The views and the session that writes each are listed below. Every session
reads the final database, or the netlist and parasitics taken from it, so
that each view is remade only when its input changes.

===================  =========================================  ==========
View                 Content and session                        Time (s)
===================  =========================================  ==========
``atc.gds``          copy of the final GDS, SRAMs as empty      1
                     cells under their names
``atc.v``            final scan-inserted netlist                1
``atc.lef``          abstract, pins on M4 to M7, supplies on    9
                     M9, M1 to M9 blocked
``atc_SS.spef``,     one extraction with the platform's rules   15
``_TT``, ``_FF``     (one process model), a copy per corner
``atc_func.sdc``,    written by the timer from the netlist and  165, 149
``atc_shift.sdc``    the SS and FF parasitics
``atc_SS.lib``,      one session a corner, that corner's        15, 12, 13
``_TT``, ``_FF``     parasitics, no clock port drivers
===================  =========================================  ==========

The whole target took 6 min 27 s at four threads, one stage at a time, and
the comparison of the three corners another 9 min 53 s. Both SDCs are free
of ``source`` and of the sign-off helper, and ``make views-cases`` shows
their guard rejecting an SDC that sources a file. The extraction gave the
same file with the cut layers' resistances set by hand as sign-off sets
them, so the platform's via resistances are already in it.

2. Comparison method
====================

Each corner was timed twice with OpenSTA, under the model's SDC with its
port delays replaced by zero delays on the ports compared: once on the
routed netlist with that corner's SPEF, and once on the model in a wrapper
of the same ports. Setup at an input is the delay to the register plus its
setup time less the capture clock's latency, as the model defines it, and
hold is the reverse. Both sides count from the input delay, so each holds
the delay of the input's driving cell (about 2 ps). Clock-to-output is the
late and early arrival at the output port with its 5 fF load.

3. Results
==========

The model against the block at SS is given below (ps). Late is setup at an
input and the late clock-to-output at an output, early is hold and the
early clock-to-output.

============  ==================  =======  =======  =====  =======  =======  =====
Interface     Port                Late,    Late,    Diff   Early,   Early,   Diff
                                  block    model           block    model
============  ==================  =======  =======  =====  =======  =======  =====
engine        eng0_req_valid      -14.3    -14.1    0.2    104.8    104.7    -0.1
engine        eng0_req_gaddr[63]  7.4      7.6      0.2    92.1     92.0     -0.1
engine        eng3_req_ctx[0]     34.9     35.2     0.3    82.2     81.9     -0.3
engine        eng2_rsp_ready      201.9    202.1    0.2    104.6    110.6    6.0
memory        mem_rsp_valid       134.6    134.8    0.2    96.6     102.8    6.2
memory        mem_rsp_data[0]     43.3     43.3     0.0    80.9     81.5     0.6
memory        mem_rsp_data[127]   14.4     14.6     0.2    80.3     80.5     0.2
pass-through  pt_in_valid         2.4      3.1      0.7    98.9     97.8     -1.1
pass-through  pt_in_data[0]       57.9     59.1     1.2    56.3     54.9     -1.4
pass-through  pt_in_data[287]     2.4      3.8      1.4    100.7    99.1     -1.6
CSR           csr_awvalid         133.4    133.5    0.1    107.0    106.9    -0.1
CSR           csr_wdata[31]       -35.7    -35.6    0.1    106.6    106.5    -0.1
CSR           csr_araddr[11]      -38.1    -38.1    0.0    109.1    109.1    0.0
engine        eng0_rsp_valid      480.3    480.5    0.2    393.7    393.6    -0.1
engine        eng3_rsp_laddr[47]  494.9    495.1    0.2    404.9    404.8    -0.1
engine        eng1_req_ready      503.3    503.5    0.2    421.3    421.3    0.0
memory        mem_req_valid       449.4    449.7    0.3    376.3    376.0    -0.3
memory        mem_req_addr[47]    437.3    437.9    0.6    363.7    363.7    0.0
pass-through  pt_out_valid        430.5    430.7    0.2    359.3    359.1    -0.2
pass-through  pt_out_data[0]      431.4    431.5    0.1    358.8    358.6    -0.2
pass-through  pt_out_data[287]    446.1    446.3    0.2    374.3    374.0    -0.3
CSR           csr_rvalid          429.2    429.5    0.3    356.5    356.5    0.0
CSR           csr_rdata[31]       421.1    421.4    0.3    351.8    351.8    0.0
============  ==================  =======  =======  =====  =======  =======  =====

The largest differences at each corner are listed below (model less block,
ps). The full tables are written to ``views/compare/`` by
``make views-compare``.

==========================  ======================  ======  ======  ======
Quantity                    Port                    SS      TT      FF
==========================  ======================  ======  ======  ======
Setup                       pt_in_data[0]           +1.2    +1.6    +1.3
Hold                        mem_rsp_valid           +6.2    +4.8    +3.8
Hold                        eng2_rsp_ready          +6.0    +4.7    +4.1
Hold, all other ports       pt_in_data[287]         -1.6    -1.6    -1.6
Clock-to-output, late       mem_req_addr[47]        +0.6    +0.5    +0.1
Clock-to-output, early      mem_req_valid           -0.3    -0.1    -0.1
==========================  ======================  ======  ======  ======

The fast model gives the fast clock-to-output (eng0_rsp_valid 265.2 ps at FF
against 480.5 at SS), so each model holds its own corner's delays.

The views were built again by ``make views`` from the release layout (commit
94df569) and compared at the same ports. The largest differences of that
comparison are listed below (model less block, ps). The hold at
eng2_rsp_ready keeps the cause of section 4.1, and mem_rsp_valid no longer
shows it.

==========================  ======================  ======  ======  ======
Quantity                    Port                    SS      TT      FF
==========================  ======================  ======  ======  ======
Setup                       pt_in_data[287]         +1.3    +1.7    +1.5
Hold                        eng2_rsp_ready          +5.6    +4.7    +1.1
Hold, all other ports       pt_in_data[287]         -1.6    -1.6    -1.9
Clock-to-output, late       pass-through, engine    +0.5    +0.5    +0.6
Clock-to-output, early      pass-through, engine    -0.5    -0.3    -0.2
==========================  ======================  ======  ======  ======

4. Differences
==============

4.1 Hold at two ports
---------------------

The model asks 4 to 6 ps more hold at eng2_rsp_ready and mem_rsp_valid than
the block shows. Both worst hold paths end through an OAI22xp33 that two
inputs on one net drive. The router's timer takes 5.9 ps off that gate's
early delay because its inputs switch together, and OpenSTA does not. On
the path to ``g_rsp_port[2].u_rsp_port.egress[71]`` the gate and its input
wire take 16.6 ps in the router's timer and 22.2 ps in OpenSTA, and the
model carries the router's figure. The model is pessimistic there by that much,
which only costs the top some hold margin, so it was left as written.

4.2 Pass-through ports
----------------------

Setup and hold at the pass-through inputs differ by 0.7 to 1.6 ps at every
corner, always with the model later. This was not traced further.

4.3 Derates and clock drivers
-----------------------------

The model's setup and hold checks carry the block's 5% derates, since a top
does not derate checks. Its clock-to-output arcs do not: eng0_rsp_valid is
457.6 ps in the model at SS, 480.5 ps once the top's own 5% derate is
applied, and 480.3 ps in the block. A top that derates the block's instance
other than by 5% moves the clock-to-output with it.

A model written from the SDC with the clock ports' driving cells was
identical to the views at SS and FF, so the router leaves that driver out
of the arcs. The model's SDC drops the drivers all the same, so that the
views do not depend on it.

5. Shift-mode SDC
=================

The first SDCs were written by the router from the final database. Read in
OpenSTA on the routed netlist, the shift SDC gave setup slack 650 ps larger
than the project's own SDC did. The router had chosen the reference register
of every port budget behind a clock gate whose scan enable is held at 1 in
shift mode. The router's timer clocks such a register, while OpenSTA, like
sign-off, does not, so every port delay on it was lost and the worst shift
path (from eng0_rsp_ready, with 1,000 ps of input delay) was no longer
timed.

The SDCs are now written by OpenSTA from the netlist and the SS and FF
parasitics, and the choice of register follows sign-off's. The slack of each
SDC, read in OpenSTA at one corner on the routed netlist, is given below
(ps).

=====================  ==========  ==========  ==========  ==========  =========
SDC                    Func setup  Func setup  Shift       Shift       Hold, FF
                       SS          FF          setup SS    setup FF    func,
                                                                       shift
=====================  ==========  ==========  ==========  ==========  =========
Project (with helper)  45.56       228.61      3533.01     3746.40     7.29,
                                                                       10.68
Written by the router  45.56       225.65      4184.65     4476.46     7.29,
                                                                       10.68
Written by OpenSTA     45.56       228.16      3532.70     3746.21     7.29,
                                                                       10.68
=====================  ==========  ==========  ==========  ==========  =========

The remaining 0.5 ps at FF comes from the register chosen at both corners
together, where the project's SDC chooses one at each corner.

6. Not checked
==============

The GDS was copied, not read back. The LEF was not placed or routed to in a
top. The SPEF was not compared with sign-off's own extraction, and the SDCs
were read at SS and FF but not at TT. The models were compared at 23 ports
in functional mode only; there is no shift-mode model, and their minimum
period, pulse width and clock tree arcs were not compared. The netlist holds
the filler and tap cells of the layout, which the timer links as empty
cells with a warning.
