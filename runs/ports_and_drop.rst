==============================================================
Stray responses, readys at reset and the drop at SS
==============================================================

1 Cause and fix
===============

Three faults against the requirements were mended in one change, and every
level was laid out again once for all of them.

The walker moved a walk into its wait state at the edge that loaded its read
into the request register, before the read's handshake, and its response
check took every registered response whose walk was in a wait state. A
response on an id with no outstanding read was so taken as a walk's answer:
an error gave MEMERR, data was taken as a context entry, level-1 entry or
descriptor, and the id could be given to a later walk while its read was
still outstanding. A bit a walk now marks its read as outstanding from the
edge after the handshake until its response is used, and both the response
check and the root-pointer write require it (commit beb51d7, in revision 1,
and so in revision 2, atc4p and the speed grade).

The readys of the engine request ports, mem_rsp_ready and the three AXI
readys were cleared by the second stage of their reset pipeline, at the same
edge as the logic behind them, so a transfer offered at that edge was taken
and dropped. They are now cleared by the first stage as well, one edge
earlier. The edges at which the block leaves reset are unchanged.

The locked limits now judge the static drop at SS, 0.63 V (18.9 mV), where
the sign-off configurations had taken the typical corner. At SS the layout
of revision 1 before this change dropped 3.55% on VDD, at the tag macros,
where the macros' fixed power draws more current at the lower supply. Every
level now has a stack under each M9 strap over the macros. atc4p and the
speed grade also widen each stack's single V5 cut into a row of three and
add side stacks over the tag macros (commits 298a8fc and 86180d7).

2 Directed tests
================

The project's directed tests (``make directed`` and the same on each level's
copy) reproduce both port faults. The lines below are from the sources before
the mend (commit 1156a7a and its patched copies) and after it.

.. code-block:: text

   before  FAIL stray_response: 20 errors, first at edge 166: eng0 tag 0x00 (ctx 0xa00
           gaddr 0x1af0ee93ab4a088a) answered status MEMERR node 0x0000 laddr 0x000000000000
           perm 0x0, expected status OK node 0xaa1f laddr 0x714c34ee888a perm 0x2
   before  FAIL reset_ready: 45 errors, first at edge 330: core_read_taken: eng0_req_ready
           is 1 at e0+2 (edge 191), expected 0 from e0+2 to e1+2
   after   PASS reset_ready
   after   PASS stray_response

Both fail before the mend at atc, revision 2, atc4p and the speed grade, and
pass after it at all four. The reset test measured every edge that the
interface specification now states in section 2.2. During a core reset alone
the CSR port still takes a transfer at the last clk_csr edge at or before
e0 + 2, since its front end sees the core reset through one register, and
the core answers that command SLVERR. The stray test uses one walk at a time,
always on id 0, so strays while other walks have reads outstanding are not
covered.

The sign-off's mutant check leaves the edit that holds the outstanding-read
bit at 1 alive at every level (mutant 93, at atc4p 94), because its bench
never sends a response without an outstanding read. The stray response test
fails on that edit (``make directed-cases`` on revision 1's RTL, and by hand
on the derivative's copy).

3 Drop at SS
============

Each grid was judged with ``signoff run ... --only power,ir`` on its routed
layout before the whole sign-off. The worst point of each trial is listed
below.

============  ===============================  ================  ================
Level         Grid                             VDD               VSS
============  ===============================  ================  ================
atc           stacks under stacked straps      3.55% (22.4 mV)   3.25% (20.5 mV)
atc           stacks under every strap         2.90% (18.2 mV)   2.39% (15.0 mV)
atc4p         stacks under every strap         2.72% (17.2 mV)   3.20% (20.2 mV)
atc4p         and three V5 cuts                2.65% (16.7 mV)   3.01% (19.0 mV)
atc4p         and side stacks over tags        2.63% (16.6 mV)   2.82% (17.8 mV)
atc1g25       stacks under every strap         3.21% (20.2 mV)   2.65% (16.7 mV)
atc1g25       and three V5 cuts                3.01% (19.0 mV)   2.35% (14.8 mV)
atc1g25       and side stacks over tags        2.82% (17.8 mV)   2.06% (13.0 mV)
============  ===============================  ================  ================

The worst points were the tag macros of banks 1 and 2, beyond the last bump
row of the rail (VDD at atc and the speed grade, VSS at atc4p, whose die is
taller). Cells near those macros dropped 8 to 17 mV and the macros 6 to 7 mV
more. The three V5 cuts took 1.2 mV off and the side stacks another 1.2 mV. The
speed grade's last trial also ran the sign-off's DRC check on the new vias,
which passed with no marker outside the rules that stock blocks break.

4 Layouts and sign-off
======================

Revision 1 was laid out by ``make gds`` at commit 298a8fc, and revision 2
by ``make eco-gds`` on that layout (108 cells added, 38 swept, no start cell
moved). The derivative and the speed grade were laid out by ``make
atc4p-gds`` and ``make atc1g25-gds`` at commit 86180d7. Each level was then
signed off alone by its ``make signoff-LEVEL`` target with ``--record``
(signoff 1.6d), which runs the project's checks on the layout first. A first
attempt to sign off revision 1 beside revision 2 ran the machine out of
memory seven minutes in, and a first attempt of the speed grade beside
revision 1 as well, so ``make signoff`` now signs off one level at a time.

.. code-block:: text

   SIGNOFF PASS atc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS atc-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS atc1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS atc4p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of each level are listed below. Slack is at SS in functional
mode with hold at FF, and the drop and power at SS.

=================================  ============  ============  ============  ============
Figure                             atc           atc-eco1      atc1g25       atc4p
=================================  ============  ============  ============  ============
Period                             888.9 ps      888.9 ps      800.0 ps      888.9 ps
Setup at SS                        +48.6 ps      +47.4 ps      +48.7 ps      +45.2 ps
Hold at FF                         +5.03 ps      +6.31 ps      +6.84 ps      +6.52 ps
Shift setup at SS                  +2,091 ps     +2,089 ps     +2,045 ps     +1,977 ps
Drop at SS, VDD                    2.90%         2.90%         2.82%         2.63%
Drop at SS, VSS                    2.39%         2.39%         2.06%         2.82%
Power on the workload at SS        134.0 mW      134.0 mW      149.3 mW      144.8 mW
SLVT share                         4.8%          4.8%          13.2%         4.6%
Cells, synthesized                 86,242        86,306        86,164        117,683
Cells, placed                      102,759       102,829       101,486       137,269
Mutants, all                       28 of 30      28 of 30      28 of 30      29 of 30
Mutants, control                   18 of 20      18 of 20      18 of 20      19 of 20
Checks passed                      28            29            29            28
Sign-off jobs                      4             4             8             8
Wall time (make target)            66 min        59 min        55 min        90 min
Peak memory, summed bound          25.1 GiB      26.0 GiB      28.8 GiB      27.6 GiB
=================================  ============  ============  ============  ============

The worst setup path of both revisions runs from eng3_rsp_ready into a
response port's mask register, and their worst hold path from
pt_in_data[139] into the first pass-through stage. Before repair, at
placement with ideal clocks, revision 1 read -101.1 ps, the derivative
-101.2 ps and the speed grade -206.1 ps, all on scan outputs (``make
timing-report`` at each level).

5 Not run or not checked
========================

The layouts were not rebuilt by one ``make signoff`` on a fresh clone, and
no release run was made. The derivative's hand-off views were not built from
its new layout. The performance model was not run again, since it does not
model the mended responses.
