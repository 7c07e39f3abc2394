========================
Release 1.0 sign-off run
========================

The release was built once from a fresh clone of commit 94df569, with an
empty build folder, by ``make signoff SIGNOFF_FLAGS=--record``: every stage
from synthesis to GDS at four threads, the project's own checks, and the
sign-off command with four cores. The release run of the sign-off command,
``signoff run signoff/atc.toml --release``, then judged the same build.

1. Time
=======

The stage times of the build are listed below. The whole ``make signoff``
took 1 h 37 min of wall time, 84 min of it in the sign-off command, and at
most 17 GB of memory.

======================  ========
Stage                   Time (s)
======================  ========
Synthesis               19
Floorplan and pins      3
Taps                    1
Power grid              7
Scan flop swap          1
Global placement        22
Scan chains             2
Detailed placement      8
Clock trees             122
Timing repair           39
Global routing          34
Detailed routing        35
Fill                    10
GDS stream              242
Project checks          about 160
Sign-off                5,022
======================  ========

2. Project checks
=================

The floorplan and scan check of the routed layout passed all 29 of its
rules, among them the fixed pin order on every edge. The other checks ended
as follows.

.. code-block:: text

    FOURSTATE PASS   (RTL, synthesized and routed netlists)
    PASS slvt: SLVT share 5.13%, limit 32%
    PASS clock: tree on clk_core
    PASS clock: tree on clk_csr
    SCAN PASS        (16 chains, 1,597 to 1,598 flops, traced and shifted)

3. Sign-off
===========

The check lines of the report are listed below.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  crossings    2 of 2 items passed, 294 s
    PASS  equiv        6 of 6 items passed, 416 s
    PASS  grid         7 of 7 items passed, 741 s
    PASS  bench        15 of 15 items passed, 802 s
    PASS  rtl          6 of 6 items passed, 960 s
    PASS  coverage     3 of 3 items passed, 985 s
    PASS  electrical   13 of 13 items passed, 1426 s
    PASS  parasitics   3 of 3 items passed, 1433 s
    PASS  placement    4 of 4 items passed, 1452 s
    PASS  slack        36 of 36 items passed, 1454 s
    PASS  corners      11 of 11 items passed, 1458 s
    PASS  power        4 of 4 items passed, 1477 s
    PASS  lvs          7 of 7 items passed, 1566 s
    PASS  ir           2 of 2 items passed, 2250 s
    PASS  macros       15 of 15 items passed, 2385 s
    PASS  gatesim      22 of 22 items passed, 2538 s
    PASS  exceptions   3 of 3 items passed, 3517 s
    PASS  constrained  19 of 19 items passed, 3518 s
    PASS  clocks       16 of 16 items passed, 3518 s
    PASS  sdc          21 of 21 items passed, 3520 s
    PASS  routing      6 of 6 items passed, 4329 s
    PASS  drc          3 of 3 items passed, 4746 s
    PASS  mutants      2 of 2 items passed, 5022 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS atc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are listed below. ``runs/signoff.csv`` holds those that the
command recorded.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup, func, SS                 +40.1 ps (a distribution pipeline's
                                quotient into its base register)
Hold, func and shift, FF        +5.0 ps (mem_rsp_data[92] into the
                                walker's response register)
Setup, shift, SS                +2,035 ps
Static drop                     2.89% VDD (20.2 mV, bank 1 tag macro),
                                2.64% VSS (18.5 mV)
Power on the workload           138.4 mW
Cells                           86,111 synthesized, 101,983 placed,
                                2,769 of them hold buffers
Cell area, utilization          16,030 um2, 52.6%
Clock latency, skew             234 ps at SS, 24.7 ps
Wire                            1,029,557 um on M2 to M7
==============================  ==========================================

4. Release run
==============

The release run took 1 h 11 min at four cores and at most 17 GB of memory.
Its check lines are listed below. Its record check compared the run's 20
figures with those that the first run wrote to ``runs/signoff.csv``, and all
agreed.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 64 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  structure    7 of 7 items passed, 72 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    2 of 2 items passed, 189 s
    PASS  placement    4 of 4 items passed, 230 s
    PASS  bench        15 of 15 items passed, 430 s
    PASS  equiv        6 of 6 items passed, 444 s
    PASS  coverage     3 of 3 items passed, 488 s
    PASS  rtl          6 of 6 items passed, 662 s
    PASS  lvs          7 of 7 items passed, 710 s
    PASS  power        4 of 4 items passed, 856 s
    PASS  grid         7 of 7 items passed, 943 s
    PASS  parasitics   3 of 3 items passed, 1446 s
    PASS  electrical   13 of 13 items passed, 1446 s
    PASS  slack        36 of 36 items passed, 1453 s
    PASS  corners      11 of 11 items passed, 1453 s
    PASS  ir           2 of 2 items passed, 1561 s
    PASS  macros       15 of 15 items passed, 1699 s
    PASS  gatesim      22 of 22 items passed, 1861 s
    PASS  exceptions   3 of 3 items passed, 3176 s
    PASS  constrained  19 of 19 items passed, 3178 s
    PASS  clocks       16 of 16 items passed, 3178 s
    PASS  sdc          21 of 21 items passed, 3180 s
    PASS  routing      6 of 6 items passed, 3861 s
    PASS  drc          3 of 3 items passed, 3867 s
    PASS  mutants      2 of 2 items passed, 4212 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS atc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

5. Not checked
==============

- The sign-off's DRC ran on 132 of the die's 660 windows, and 112,882
  markers lie in 17 rule classes that stock blocks break too, which it does
  not judge. ASAP7 has no LVS deck, so LVS traced the metal and vias to the
  cells' pins and extracted no device.
- The SRAMs have typical views only, so their paths, their power and the
  drop at them are estimates.
- The parity run is not part of the sign-off's bench. It passed in both
  simulators in the landing checks.
