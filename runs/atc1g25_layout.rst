=======================================================
Speed grade atc1g25: first layout and whole sign-off
=======================================================

1 Run
=====

The speed grade's layout was built by ``make atc1g25-gds`` from the sources
of commit 29aedc4 (revision 2 with the speed grade's patch, synthesized for
800 ps), on eight threads, and signed off on 2026-12-22 by ``signoff run
signoff/atc1g25.toml`` (signoff 1.6d, eight jobs), once without and once with
``--record``. The project's checks ran by ``make atc1g25-checks`` on the same
layout. The only file of the layout's inputs changed since is the speed
grade's settings file, which gained the floorplan check's reason for the
held outline and nothing that a stage reads.

2 Result
========

Both sign-off runs passed every check at level ``atc1g25``. The first ended
in SIGNOFF FAIL only because runs/signoff.csv had no row for the level yet,
and the second, with ``--record``, wrote that row and ended in SIGNOFF PASS
(29 checks passed; antenna, rebuilt, levels, faults and record not
applicable). Each took about 50 minutes beside lighter runs.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS atc1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures at each stage are listed below. Slack is at SS in functional
mode; hold is at SS before the clock trees and at FF at sign-off.

======================================  =========  =========  ========  ==========================
Stage                                   WNS (ps)   TNS (ps)   Hold      Remark
                                                              (ps)
======================================  =========  =========  ========  ==========================
Placed, ideal clocks, before repair     -157.7     -1,525.9   0.0       scan_out[0], 41 endpoints
Clock trees (4_1_cts)                   +13.2      0.0        +10.0
Repair (4_2_repair)                     +11.0      0.0        -4.2
Global route (5_1_grt)                  +27.5      0.0        +11.1     0 gcell edges short
Detailed route and repair (5_2_eco)     +27.4      0.0        +8.4      nothing to repair
Sign-off, SS and FF                     +36.4      0.0        +7.7      0 DRC markers
======================================  =========  =========  ========  ==========================

Against atc's sign-off the speed grade is listed below.

========================  ============  ============
Figure                    atc           atc1g25
========================  ============  ============
Period                    888.9 ps      800.0 ps
Setup at SS               +40.1 ps      +36.4 ps
Hold at FF                +5.0 ps       +7.7 ps
Drop, VDD and VSS         2.89%, 2.64%  2.61%, 2.16%
Power on the workload     138.4 mW      153.5 mW
Cells at synthesis        86,111        85,927
Cell area                 16,030 um2    16,026 um2
Utilization at sign-off   --            52.6%
SLVT share                5.1%          10.1%
========================  ============  ============

The worst setup path at sign-off is mem_req_ready into the walker's state
register (an input with 331 ps inside the block); the worst hold path at FF
is pt_in_data[123] into the first pass-through stage. Port skew at the port
registers is 14.1 ps on clk_core and 1.8 ps on clk_csr at SS. Mutants are 28
of 30 caught and 18 of 20 in control logic, with the four survivors of
revision 2 (ATC design specification, section 6). Line and branch coverage
are 99.2% and 98.4%.

The project's checks passed on the layout: floorplan and scan (25,584 scan
flops in 16 chains, 18 of them spare flops), four-state runs, SLVT share
10.08%, clock trees on both clocks, scan shift through every chain, and the
final netlist proved equivalent to the speed grade's RTL with the RTL's x
free.

3 Diagnosis
===========

Synthesis for 800 ps alone closed the clock: no logic was moved and the
patch carries the clocks and constraints only. The placed report before
repair misses by 157.7 ps, on the output paths to scan_out (a chain's last
flop drives a wire across the core with no buffer before repair) and on the
descriptor macros' reads into each bank's record registers (-121.6 ps in
bank 0). Repair after the clock trees buffers the scan outputs and sizes the
bank paths, and the stage before routing held +11.0 ps. The limit of 5% of
the period was therefore met before routing only after the clock trees and
repair, and not at the unrepaired placement. The global routes had 38
tracks over the router's reduced capacity on 38 gcell edges and no edge
short of real tracks (atc had 95 and routed clean).

4 Not run or open
=================

- ``signoff run signoff/atc1g25.toml --release`` on this layout was started
  after the recorded run; its verdict is given in the README.
- The LEF of the speed grade was not compared with a LEF built from atc's
  layout; the sign-off's frozen check compared ports, pins, pin order and
  outline with atc's routed DEF.
- ``make signoff`` of all four levels on a fresh clone, and CI's runs of the
  speed grade, were not run.
