=================================
First placement of the full block
=================================

The whole block was taken from synthesis through detailed placement, with
the flow's own floorplan, power grid and scan flop swap, and timed at the
slow corner. The recorded run is commit 3fe090a, built from a clean export
of that commit. Two earlier runs on commit 81083bb decided the adder cells
and the power grid.

1. Results
==========

The figures of the recorded run are given below. Slack is at SS with 5%
derates (10% on the SRAMs) and the 25 ps setup and 8 ps hold uncertainty,
ideal clocks and placement wire estimates.

================================  =====================================
Figure                            Value
================================  =====================================
Cells after synthesis             105,540 (27,523 registers)
Cells placed                      116,498, with 5,007 taps and endcaps
SLVT share                        7.9% after synthesis, 10.2% placed
Standard cell area, synthesis     16,763 um2 with scan twins
Core                              301.32 x 214.92 um (1.402 to 1)
Die                               305.64 x 219.24 um
Starting utilization              50.0% (cells with scan twins and SRAMs)
Placed utilization                51.1% (17,533 um2 of cells)
Global placement overflow         0.100
Setup WNS, TNS                    -3.4 ps, -4.8 ps (2 endpoints)
Hold WNS                          -4.8 ps, ideal clocks
Equivalence with the RTL          proved for the synthesized and the
                                  placed netlist (scan enable held at 0)
Floorplan and scan check          all passed, chains open
================================  =====================================

The worst setup path of each unit is listed below. Units not shown have at
least 90 ps of slack.

==============================  ==========  ==========================================
Unit                            Slack (ps)  Endpoint
==============================  ==========  ==========================================
u_walker                        -3.4        root-pointer SRAM ``ce_in``
g_bank[0].u_bank                10.2        ``rec_valid``
g_dist_pipe[1].u_dist_pipe      11.3        ``s5_node_offset[37]``
g_dist_pipe[2].u_dist_pipe      17.9        ``s5_node_offset[2]``
g_dist_pipe[3].u_dist_pipe      24.3        ``s5_node_offset[35]``
g_dist_pipe[0].u_dist_pipe      24.5        ``s5_node_offset[5]``
g_rsp_port[2].u_rsp_port        76.2        ``upper_mask[14]``
g_bank[3].u_bank                78.5        ``fill_other_tag[22]``
u_csr_regs                      79.5        ``g_counter[5].value[31]``
==============================  ==========  ==========================================

The worst path runs from the walker's context register through the
root-pointer cache's read select to the SRAM chip enable. The register
drives five loads with a 206 ps slew, and the SRAM needs 55 ps of setup:

.. code-block:: text

     5   12.8  205.6  159.3  159.3 ^ u_walker.op_ctx_q[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    ...
                80.7    0.8  812.3 ^ u_walker.g_root[0].u_root.u_macro/ce_in (fakeram_256x64)
                      -55.0  808.9   library setup time
                              -3.4   slack (VIOLATED)

The cells of each unit after synthesis are listed below. The top level holds
the logic that synthesis moved across unit borders.

==============================  ========
Unit                            Cells
==============================  ========
g_bank[0..3].u_bank             7,048 to 7,073 each
g_dist_pipe[0..3].u_dist_pipe   7,779 to 7,848 each
g_rsp_port[0..3].u_rsp_port     4,947 to 5,022 each
g_req_port[0..3].u_req_port     1,563 to 1,601 each
u_walker                        14,795
u_csr_regs                      1,315
u_passthrough                   869
u_csr_axi                       381
u_dist_pool                     58
u_req_xbar                      20
u_core_reset, u_csr_reset       3 each
top level                       2,360
Total                           105,540
==============================  ========

2. Stage times
==============

The wall times of the recorded run, at four threads, are given below. The
whole run with both equivalence checks took 3 min 55 s.

======================  ========
Stage                   Time (s)
======================  ========
Synthesis               24
Floorplan and pins      3
Taps                    1
Power grid              1
Scan flop swap          2
Global placement        28
Detailed placement      7
Timing report           2
Equivalence, synthesis  40
Equivalence, placed     43
======================  ========

3. Decisions
============

3.1 Adder cells
---------------

On commit 81083bb the placed design missed the clock by 57.6 ps in all four
distribution pipelines. The partial-product sums of the reciprocal multiply
ran through four full adder cells, each 70 to 160 ps at SS:

.. code-block:: text

     2    3.6  181.7  160.4  312.9 ^ g_dist_pipe[0].u_dist_pipe._10334_/SN (FAx1_ASAP7_75t_R)
     1    0.6   61.3   70.2  869.6 ^ g_dist_pipe[0].u_dist_pipe._11428_/SN (FAx1_ASAP7_75t_R)
                             -57.6   slack (VIOLATED)

The full and half adder cells were barred in synthesis, so that adders are
built from gates. The same RTL then placed as follows.

=========================  ===========  ===========
Figure                     Adder cells  Gates only
=========================  ===========  ===========
Cells after synthesis      110,885      119,876
Standard cell area (um2)   17,058       17,602
Setup WNS (ps)             -57.6        -1.9
Setup TNS (ps)             -947.4       -1.9
Failing endpoints          51           1
=========================  ===========  ===========

3.2 M8 straps of the power grid
-------------------------------

The first grid had M8 straps 1.6 um wide across the core. An M8 strap runs
along the rails, so it covers about six rails, and the via stacks of the
other net's rails under it cannot pass through it anywhere along the strap.
The grid generator stopped on those rails as unconnected. Narrow M8 straps
drawn by the grid generator failed the same way for the rail of their own
net.

The M8 straps are now drawn after the grid, 0.288 um wide and centred on a
rail of their own net, at a pitch of 10.8 um. They join that net's stacks
under every M9 strap they cross and stay clear of the other net's stacks.
Both nets then pass the connectivity check. The M9 straps (1.6 um, 10.8 um
pitch) carry the current, and the M8 straps tie them together. The drop
across this grid has not been analysed yet.

3.3 Pass-through stages
-----------------------

Without placement regions the first pass-through stage was placed in the
middle of the core. With the two stages held in the bands between the west
and the east banks, the same netlist (96,350 cells, before the adder
change) placed as follows. The difference in the worst path of the block
comes from a buffer chain in bank 0 that changes from run to run, not from
the regions.

=========================  ==========  ============
Figure                     No regions  With regions
=========================  ==========  ============
Pass-through slack (ps)    139.1       295.9
Setup WNS (ps)             -65.1       -151.4
Setup TNS (ps)             -628.3      -875.7
=========================  ==========  ============

3.4 Timing repair before the clock tree
---------------------------------------

On the same 96,350-cell netlist, setup repair after detailed placement took
the worst slack from -151.4 to -77.1 ps and TNS from -875.7 to -150.6 ps in
16 s, and resized 22,000 cells. It is left to the stage after the clock
tree, where the clock arrivals are known.

3.5 Floorplan check on bad inputs
---------------------------------

The floorplan and scan check passed on the recorded run and was then run on
the two cases of ``tests/cases``. Both failed, as they must:

.. code-block:: text

    macro turned to face the west edge:
    FAIL   macros:placement             g_bank\[0\].u_bank.g_desc\[0\].u_desc.u_macro R0
    floorplan check: 1 failed

    bad settings:
    FAIL   settings:utilization         starting utilization 0.65, target 0.50
    FAIL   settings:signal_top          signals up to M8, limit M7
    FAIL   pins:sides                   eng0_req_ctx[0] bottom, ...
    floorplan check: 3 failed

4. Not checked
==============

- The scan chains are not stitched. Each scan flop takes its own output at
  its scan input, and the check reports the 16 chains as open.
- No clock tree and no hold repair. Hold is only seen with ideal clocks, and
  the SRAM inputs need about 55 ps of hold.
- The SRAM timing rests on a typical view, so every SRAM figure is an
  estimate.
- The fast corner, the shift mode and extracted parasitics were not timed.
- The static drop of the grid was not analysed.
- The block holds about twice the 50,000 cells of the plan.
