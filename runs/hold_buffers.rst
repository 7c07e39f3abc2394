==========================
Hold buffers of the layout
==========================

The routed layout of commit 9ee8a3f (RTL of commit 2532ee8) carries 9,218
hold buffers, 8.5% of its 108,777 standard cells (taps and fillers left
out). They were found by comparing the instances of the database after the
clock trees with those after timing repair and after global routing, and
each chain of buffers was followed to the pin at its end. The two hold
repairs of the flow put in every one of them: 5,035 behind the clock trees
and 4,183 on the global routes. Detailed routing and fill add none. The
cells are HB1xp67 (8,645), HB2xp67 (365), HB3xp67 (154), HB4xp67 (46) and
BUFx2 (8).

Both repairs load the SS and FF corners with the functional constraints and
keep 10 ps of hold in hand. The scan enable is held at 0 there, but the SI
pin of the scan flop has a hold check without a condition, so the shift hops
are repaired in functional mode as well. Every endpoint under the margin at
SS is also under it at FF, and the worst path through every buffer is at FF,
so the fast corner asked for all of them.

1. Breakdown
============

The buffers are listed below by the class of the endpoint of their worst
early path. The slack is that of the database after the clock trees, before
any repair, on placement wire estimates.

============================  =======  ============  =========  =========
Class                         Buffers  Endpoints     Worst FF   Worst SS
                                       under 10 ps   (ps)       (ps)
                                       at FF
============================  =======  ============  =========  =========
Scan shift (SI pins)          7,341    4,589         -13.9      -0.3
Port inputs                   1,234    723           -27.8      -28.7
Register to register, one     327      3             +9.3       over +10
clock
Register, clk_csr to          213      50            -46.9      -30.2
clk_core
SRAM inputs                   103      246           -5.0       over +10
Total                         9,218    5,611
============================  =======  ============  =========  =========

2. Causes
=========

2.1 Scan chain order
--------------------

The chains are stitched along a Hilbert curve after the first global
placement, before the clock trees exist. Of the 25,546 hops, 17,937 join two
flops on different leaf nets of the tree, and 4,588 of the 4,589 shift hops
under the margin are such hops. Of the 7,609 hops within one leaf, one was
under the margin. A hop between leaves carries their skew with little
reconvergence credit, as in the worst one (FF, ps):

.. code-block:: text

    g_bank[0].u_bank.fetch_lookup[12]$_DFF_P_/CLK      137.8  clkbuf_leaf_2_g_bank_0__u_bank__02341_
    g_bank[2].u_bank.g_ring[2].entry[19]$_DFF_P_/CLK   179.4  clkbuf_leaf_1_g_bank_2__u_bank__02344_
    clock reconvergence pessimism                       -7.2
    slack (VIOLATED)                                   -13.9

This cause can be removed where it arises, by regrouping the flops of each
chain by leaf net once the trees are built.

2.2 Padding on the global routes
--------------------------------

The hold repair on the global routes buffers more endpoints than miss the
margin: the router also pads endpoints that meet it narrowly. With the
chains regrouped, 215 endpoints were under 10 ps before that repair, which
then put in 1,873 buffers. The 1,992 buffers of the whole stage end on 1,659
endpoints, and afterwards the worst path through each of them had at least
18.8 ps. The router's own option that limits the repair to the endpoints
under the margin put in 199 buffers, and the router's hold at FF stayed at
+10.0 ps.

2.3 Port inputs
---------------

An input's minimum delay of 0 counts from the early clock arrival of the
register nearest the mean, while the capture register is checked at its
late arrival. The 5% derates on some 240 ps of clock path at SS, the skew of
the capture register and the 8 ps of uncertainty exceed the delay of a port
buffer and its wire, so an input that reaches a register through its port
buffer alone misses hold. The sign-off configuration allows no minimum delay
above 0, so this cause stays.

2.4 Crossings from clk_csr to clk_core
--------------------------------------

These paths carry 38 ps of hold uncertainty, 30 ps of it the skew that the
integration notes allow between the two clock ports. A later clk_csr tree
would help them, but the worst path the other way, from clk_core to
clk_csr, had only +15.9 ps at FF before repair. This cause stays.

2.5 SRAM inputs
---------------

All of these end on the write data pins (wd_in) of the tag macros. The SRAM
tree leads the registers by 36 to 61 ps at SS, against a hold time of 50 ps
(55 ps with the derate), and the tag macros with the smallest lead (39 to
40 ps, banks 0 and 3) take write data from registers close to their pins.

3. Trials
=========

Each trial was built from the baseline's database through GDS in a build
folder of its own, and timed by the sign-off's slack check alone. The trials
are listed below, each on top of the one before.

* Chains regrouped by leaf: in the clock tree step, after the register
  trees, every chain keeps its flops, its head, its lockup latch and its end
  flop, and the clk_core flops in between are grouped by leaf net, the
  groups in their mean order along the old chain. Hops across leaves in the
  regrouped stretches fell from 17,879 to 3,118, and shift hops under the
  margin at FF before repair from 4,589 to 183 (worst -8.9 ps).
* Padding off: the hold repair on the global routes is limited to the
  endpoints under the margin. On the baseline alone, the same option took
  the buffers down to 5,977 on the global routes (not routed further).
* Port delay cells: the 657 inputs that reach only register data pins take
  HB2xp67 in place of BUFx2 as their port buffer.

The buffers by class and the figures of each run are given below.

============================  ========  ========  =========  ==========
Figure                        Baseline  Chains    Padding    Port delay
                                        by leaf   off        cells
============================  ========  ========  =========  ==========
Scan shift (SI pins)          7,341     680       235        284
Port inputs                   1,234     1,418     624        456
Register to register, one     327       355       7          0
clock
Register, clk_csr to          213       221       135        137
clk_core
SRAM inputs                   103       149       148        135
Hold buffers                  9,218     2,823     1,149      1,012
Standard cells                108,777   102,429   100,755    100,804
Cell area (um2)               16,415    16,089    15,991     15,952
SLVT share                    4.6%      10.4%     10.5%      6.9%
Setup, sign-off SS (ps)       +55.8     +85.8     +98.4      +48.8
Hold, sign-off FF (ps)        +4.9      +9.1      +5.1       +7.1
============================  ========  ========  =========  ==========

The regrouped chains passed the project's shift simulation on all 16 chains
(with and without the padding) and the floorplan check of the routed layout
(chains, coverage and balance, run with the padding off). The router left
no marker in any trial. The worst sign-off hold is on a port input in the
first three runs (pt_in_data[7] in the baseline, csr_awaddr[5] with the
padding, mem_rsp_data[17] without it) and on a shift hop with the port delay
cells. The worst setup path is a multiply of a distribution pipeline in
every run. The port delay cells passed the sign-off's electrical check too.

4. Decision
===========

The flow takes the chains regrouped by leaf, which removes the largest cause
where it arises and leaves hold at FF with the most margin (+9.1 ps). The
padding limit would save another 1,674 buffers, but it thins hold at FF to
+5.1 ps and rests on an option of the router's own. The port delay cells
cost 50 ps of setup. Neither is taken.

5. Not tried or not checked
===========================

- The hold margin was kept at 10 ps. In the baseline, 4,302 of the 4,589
  shift hops under it had positive slack, but the sign-off's hold at FF sat
  5 ps under the router's figure.
- Port registers clocked ahead of the mean, within the sign-off's port skew
  window, would shorten the port class. No tree of their own was built.
- The SRAM tree was not balanced per macro.
- Only the slack check of the sign-off ran on the trials, with the
  electrical check on the last one. The SLVT share is the router's figure.
  The SRAM timing rests on a typical view, so every SRAM figure is an
  estimate.
