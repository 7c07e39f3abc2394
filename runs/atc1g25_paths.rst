=======================================
Speed grade atc1g25, paths to shorten
=======================================

The speed grade runs atc's function with clk_core at 800 ps instead of
888.9 ps. Every setup relation within clk_core, and every one between
clk_core and clk_csr, loses 88.9 ps, because the derates scale delays and the
25 ps of uncertainty stays. This record lists the paths of atc's sign-off
that must get shorter for that (ATC design specification, section 12.3), by
unit, with the lever chosen for each unit. The list was taken from atc's
routed layout in ``build/atc`` with signoff 1.6d, on the tree of commit
29aedc4, on 2026-12-22. The layout, constraints and sign-off configuration of
atc are the same as at commit 96154aa, on which the runs were started.

1. Runs
=======

The runs are listed below with their wall time and peak memory.

=================  =========================================  =========  ==============
Run                Command                                    Wall time  Peak memory
=================  =========================================  =========  ==============
Sign-off timing    ``signoff run signoff/atc.toml``           54 min     9.4 GiB summed
                   ``-D atc=build/atc --only timing -j 2``               resident
                   ``--out build/signoff/atc-timing``
Placed timing      recipe of ``make timing-report`` on        3.5 s      0.95 GB
                   ``3_3_dplace.odb``, 2 threads
Paths by unit      ``flow/slack_list.py --drift 43.0``        2.7 s      0.2 GB
                   on the three tables of func mode
=================  =========================================  =========  ==============

The timing groups of the sign-off passed:

.. code-block:: text

    figures: period_ns=0.8889 setup_slack_ns=0.040097 hold_slack_ns=0.004969 timed_endpoints=1.0977e+05 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL atc (not signed off): 8 passed; not run: lock, design, bench, ...

The placed timing was run with the router's command line that
``make timing-report`` uses, called directly, so that make did not re-check
the stamps of atc's layout stages. It wrote
``build/atc/reports/timing_place.txt`` and its per-endpoint list
``timing_place_endpoints.txt``.

2. Drift from placement to sign-off
===================================

Each endpoint's setup slack at SS after detailed placement (ideal clocks,
placement wire estimate, before repair) was compared with its slack at
sign-off (func mode, SS, extracted, propagated clocks). All 54,885 endpoints
are found in both. The drift is the placed slack less the sign-off slack, so
a positive drift is slack lost on the way to sign-off. The figures are listed
below.

=============================================  ========  ========  =========  =========
Endpoints                                      Count     Median    90%        95%
=============================================  ========  ========  =========  =========
Every endpoint                                 54,885    +15.0 ps  +87.0 ps   +108.4 ps
Functional endpoints (scan-in pins left out)   29,324    +43.0 ps  +105.9 ps  +127.4 ps
=============================================  ========  ========  =========  =========

The worst path of the sign-off (pipeline 0, ``s3_quotient[0]`` to
``s4_base[35]``) is at +65.7 ps placed and +40.1 ps at sign-off, a drift of
+25.6 ps. The worst placed path (bank 3, descriptor macro to ``rec_valid``) is
at -104.3 ps placed and +141.4 ps at sign-off, since repair after the clock
trees sized its XOR tree. The worst slack went from -104.3 ps placed to
+19.8 ps after repair, +18.8 ps after global routing and +40.1 ps at
sign-off.

The threshold takes the median drift of the functional endpoints, 43.0 ps.
The 25,561 scan-in pins are left out because their slack is hundreds of
picoseconds and changes mostly by hold buffering, which says nothing about
functional paths. The median is the systematic loss from ideal clocks and
estimated wires to built trees, extraction and derates. It is larger than the
worst path's own drift (25.6 ps), so the worst paths are covered. The 90%
figure would raise the threshold to 194.8 ps and the list to 3,853 endpoints,
most of them paths that repair shortens anyway. The threshold is therefore:

.. code-block:: text

    88.9 ps + 43.0 ps = 131.9 ps of sign-off slack at 888.9 ps (within clk_core)

A path of clk_csr alone loses 177.8 ps (its period goes from 1,777.8 ps to
1,600 ps), so it is listed when its projected slack at 800 ps is under
43.0 ps. No such path comes near. The shift mode keeps 200 MHz and is not
projected. Its worst setup slack is +2,034.5 ps at SS.

3. Paths under the threshold
============================

``flow/slack_list.py`` reads the sign-off's tables of func mode at SS, TT and
FF, keeps each endpoint's worst setup slack and projects it to 800 ps. Every
endpoint listed is worst at SS. The counts are listed below.

==================================================  =========
Sign-off slack at 888.9 ps                          Endpoints
==================================================  =========
Under 88.9 ps (negative at 800 ps)                  153
Under 130 ps                                        807
Under 131.9 ps (the threshold)                      872
Under 194.8 ps (90% drift, for comparison)          3,853
==================================================  =========

The endpoints under the threshold are listed below by unit, with the worst
slack at atc, its projection at 800 ps, a typical start and end and the lever
chosen.

================  =====  =========  =========  ==================================  =========================
Unit              Count  atc        800 ps     Example, start to end               Lever
================  =====  =========  =========  ==================================  =========================
Pipeline 0        164    +40.1 ps   -48.8 ps   ``s3_quotient`` to ``s4_base``,     Logic moved between
                                               ``s1_scaled`` to ``s2_sum``         stages, then SLVT
Walker            328    +60.3 ps   -28.6 ps   ``entry_state_q`` to                Duplicated registers,
                                               ``drain_index_q``, ``op_ctx_q`` to  then SLVT
                                               root SRAM ``ce_in`` (+78.5 ps)
CSR registers     34     +65.4 ps   -23.5 ps   ``increment`` to counter            SLVT
                                               ``value[31]``, ``stage`` to
                                               ``ctx_base``
Pipeline 1        179    +69.4 ps   -19.5 ps   ``s1_desc`` to ``s2_sum``,          Logic moved between
                                               ``s4_carry`` to ``s5_node_offset``  stages, then SLVT
Response port 1   44     +81.3 ps   -7.6 ps    ``eng1_rsp_ready`` to               Placement
                                               ``upper_mask``, ``egress``
Bank 0            34     +84.0 ps   -4.9 ps    ``fetch_way`` to ``rec_valid``,     SLVT, then placement
                                               ``rec_desc``
Response port 2   21     +84.5 ps   -4.4 ps    ``eng2_rsp_ready`` to               Placement
                                               ``upper_mask``
Output ports      6      +91.3 ps   +2.4 ps    request port 1 queue valid to       Placement
                                               ``scan_out[1]``
Request port 1    6      +102.0 ps  +13.1 ps   ``write_index`` to                  SLVT
                                               ``eng_req_ready``
Bank 2            29     +102.4 ps  +13.5 ps   walker ``entry_state_q`` to         Duplicated registers
                                               ``miss_head``, miss clock gate
Request port 0    4      +104.9 ps  +16.0 ps   ``gaddr_q`` to queue tail clock     SLVT
                                               gate enable
Bank 3            6      +115.5 ps  +26.6 ps   walker ``entry_state_q`` to miss    Duplicated registers
                                               clock gate, ``sd_ctx`` to
                                               ``snapshot_low``
Bank 1            7      +116.3 ps  +27.4 ps   walker ``entry_state_q`` to miss    Duplicated registers
                                               clock gate
Request port 3    3      +119.6 ps  +30.7 ps   ``gaddr_q`` to queue tail clock     SLVT
                                               gate enable
Request port 2    2      +120.1 ps  +31.2 ps   ``gaddr_q`` to queue tail clock     SLVT
                                               gate enable
Pass-through      1      +127.0 ps  +38.1 ps   ``pt_in_data[243]`` to              Placement
                                               ``stage_data[243]``
Response port 0   3      +129.1 ps  +40.2 ps   ``slot_ready`` to ``egress``        SLVT
Response port 3   1      +130.8 ps  +41.9 ps   ``eng3_rsp_ready`` to               Placement
                                               ``upper_mask``
================  =====  =========  =========  ==================================  =========================

The two pipelines hold 343 of the 872 endpoints and the worst one. Their
worst path already runs through SLVT cells (22 of its 26 cells), so the cell
choice alone cannot give back 49 ps there. The multiply spans stages 1 to 5,
and its partial products and correction are rebalanced first. Note that the
last two cells of that path are hold buffers in front of the D pin
(``hold19325``, ``hold21132``, 72.7 ps together), so the short path that
needs them is moved off the shared part of the cone as well. The
walker's paths start at a few registers of wide fanout (``walk_state_q``,
``rsp_id_q``, ``op_ctx_q``, ``entry_state_q``), and the same
``entry_state_q`` bits reach the miss clock gates and ``miss_head`` of banks
1 to 3, so duplicating them serves the walker and three banks. Paths from the
engine ports (``eng*_rsp_ready``, ``pt_in_data``, ``mem_req_ready``) keep the
port budget, so they have 420 ps inside at 800 ps, and their registers are
placed nearer the pins. The SLVT share is 5% of the 32% allowed, so the
swaps on the remaining cones are counted against that share. Four endpoints
lie on SRAM macros, the walker's root SRAM enables from ``op_ctx_q[7]``
(+78.5 ps to +101.0 ps). The macros have typical-only views, so their margins
are estimates.

4. Paths between clk_core and clk_csr
=====================================

The worst setup path of 109 endpoints runs between clk_core and clk_csr.
None of them is under the threshold. The worst two are listed below.

==============================================================  =========  =========
Path                                                            atc        800 ps
==============================================================  =========  =========
``scan_in[7]`` to ``u_csr_axi.cmd_wdata[9]/SI``                 +160.0 ps  +71.1 ps
``u_csr_axi.cmd_addr[4]`` to ``u_csr_regs.select[9]``           +219.2 ps  +130.3 ps
==============================================================  =========  =========

The tables hold one path for each endpoint, its worst. A crossing path
behind a worse path within one clock at the same endpoint is not seen, but
that endpoint is then judged by the worse path.

5. Checks of the list
=====================

``flow/slack_list.py`` fails on a missing file, a line it cannot parse, a
table without clk_core or setup slack, a register without a clock and an
empty list. Each of these was seen to fail once:

.. code-block:: text

    slack_list: cannot read build/signoff/atc-timing/timing/func/XX/sta.tsv: No such file or directory
    slack_list: /tmp/drift/bad/sta.tsv:2001: cannot parse 'slack\tmax\tsetup\t0\t0.04o097\t...'
    slack_list: /tmp/drift/bad/short.tsv:2: cannot parse 'slack\tmax\tsetup\t0\t0.050000\tu_walker.a$_DFF_P_/D'
    slack_list: /tmp/drift/bad/kind.tsv:1: unknown record 'timing'
    slack_list: no endpoint under the threshold in 1 endpoints

The first version stopped on ``no clock for
g_bank[0].u_bank.u_miss_skid_gate.u_icg/ENA``, because clock gates and SRAM
macros are not in the tables' sink lists. They now take the one clock of
their unit's registers, and the check still fails where a unit has two.

6. Not run
==========

The other sign-off groups of atc were not run. Hold was not projected, since
it does not depend on the period. The drift was measured on atc only, between
detailed placement and sign-off, and not per endpoint at the repair or
routing stages, whose logs give the worst slack only. The speed grade itself
was not timed, so none of the levers has been tried, and its placed timing at
SS within 5% of the period before routing is still to be shown. The sign-off
run reached 9.4 GiB of summed resident memory, above the 8 GB planned for a
run beside another level's sign-off.
