==========================
Power grid and static drop
==========================

The second whole sign-off run (layout of c917e4b) passed every check but the
static drop, with 22.68% on VDD and 19.52% on VSS against the specification's
3%. Each grid below was judged with ``signoff run ... --only power,ir`` on a
routed layout, with the bump feed model unchanged: bumps of each rail 50 um
apart, the two rails' arrays offset by half a pitch, each feeding the M9
straps of its net under its 16 um pad.

1. Cause
========

The M8 straps stopped short of every macro, and an M9 strap is fed only
where a pad lies over it. The strap over each inner macro column had no pad,
so the column's current ran along it to its ends. Standard cells away from
the macros dropped only 6 to 15 mV.

.. code-block:: text

    fail drop/VDD: 22.68 % (at most 3), 159 mV at g_bank[1].u_bank.g_tag[0].u_tag.u_macro (53.96, 198.72)
    fail drop/VSS: 19.521 % (at most 3), 137 mV at g_bank[1].u_bank.g_desc[0].u_desc.u_macro (10.52, 167.424)

2. Grids tried
==============

Grids 1 and 2 were drawn onto the routed layout of 9ee8a3f by a scratch
script, since M8 and M9 carry no signals. Grids 3 to 5 were built through
routing by the flow's own scripts. The drop of each rail and its worst point
are listed below.

=====  ===========================================  =========  =========  ======================================
Grid   Change against the grid before                VDD (%)    VSS (%)    Worst point
=====  ===========================================  =========  =========  ======================================
0      M9 1.6 um, 10.8 um a net; M8 0.288 um,        22.68      19.52      Bank 1 tag and descriptor macros
       10.8 um a net, none over the macros
1      M8 straps 1.6 um wide over the macros and     4.55       5.63       VDD bank 1 tag macro, VSS the SRAM
       10.8 um beyond, a via array at every                                 clock buffer beside it (65.7, 208.4)
       crossing of M8 and M9 of one net
2      M8 over the macros and M9 2.0 um wide         4.36       5.39       The same clock buffer, both rails
3      M9 2.0 um, 10.0 um a net, every pad midway    3.78       2.96       VDD the top row beside bank 1
       between two straps of its net; M8 every                              (65.4, 208.7), VSS bank 0 tag macro
       2.16 um between the rows
4      M8 over the macros stops at their halo        3.37       not run    Bank 1 tag macro
5      An M9 strap without stacks midway between     2.88       2.64       VDD bank 1 tag macro (20.2 mV),
       each two, all 1.5 um wide                                            VSS bank 0 tag macro (18.5 mV)
=====  ===========================================  =========  =========  ======================================

Grid 1 showed that the columns were fixed, and that the rest of the drop was
spread. Around each bump the current entered one strap and left it only
through the narrow M8 straps, 15 ohms a square across the M9 straps. Grid 3
put four points under every pad and brought the M8 straps between the rows
to 3 ohms a square. Its worst point moved to a cell row beyond the last VDD
bump row, where the wide M8 straps reached into the rows and took the VSS
rails' stacks out from under them, so grid 4 stopped them at the macros'
halo. Grid 5 halved the north-south resistance of M9 without new stacks,
which would have taken vertical routing tracks. The deck caps M8 and M9 at
2.0 um and asks 1.0 um between wide straps, so the straps 2.5 um apart are
1.5 um wide.

3. Result
=========

Grid 5 is the flow's grid. The tag macros remain the worst points on both
rails, about 1 mV under the limit on VDD, and their figures rest on the
specification's estimates of the macros' power. The router left no marker on
grids 3 to 5. The deck's check of grid 5 and the figures of the whole
sign-off run follow in the runs table.
