=====================================================
Speed grade atc1g25: lock-step and 56-cycle rate runs
=====================================================

1 Lock-step with revision 2
===========================

The speed grade's RTL (revision 2 with the speed grade's patch, in the copy
of ``make atc1g25-src``) was simulated beside revision 2's RTL, patched
separately from the repository's rtl/ and renamed with the prefix ``rev2_``.
Revision 2 is bound inside the block under test and takes its inputs. Its
43 output ports are compared at every rising and falling edge of clk_core.
The bench's descriptor bit flips are repeated in revision 2's macros in the
same time step. A run fails on any mismatch, a crash, a time-out, no
compared cycles, a flip not repeated, or a bench failure.

The runs were made on 2026-12-22 with ``make atc1g25-lockstep`` (seed 1,
0.8 ns, four jobs). Each run of the speed grade's bench gave the following
result.

============  ===============  ==========  =====  ======  ===============
Run           Cycles compared  Mismatches  Flips  Time s  Verdict
============  ===============  ==========  =====  ======  ===============
latency                 1,139           0      0    0.62  lock-step equal
workload               15,574           0      0    7.45  lock-step equal
faults                  8,921           0      0    4.41  lock-step equal
coldstart              12,582           0      0    5.03  lock-step equal
fillrace                9,443           0      0    4.63  lock-step equal
shootdown              24,704           0      0   12.27  lock-step equal
reset                   7,257           0      0    3.40  lock-step equal
csr                     2,730           0      0    1.07  lock-step equal
backpressure            5,767           0      0    2.44  lock-step equal
passthrough             1,494           0      0    0.74  lock-step equal
replacement            24,050           0      0    9.70  lock-step equal
parity                100,494           0    198   48.51  lock-step equal
workload56             15,574           0      0    6.45  lock-step equal
============  ===============  ==========  =====  ======  ===============

The whole target took 118 s, of which 59 s was the build. Today the speed
grade's patch changes only design.json, so the two RTL descriptions are the
same text, and this run shows the comparison's coverage rather than a
difference. Its value is for the later patches that move logic between
stages.

2 Bad input
===========

``make atc1g25-lockstep-bad`` runs the lock-step (runs latency and
workload) on a copy with tests/cases/atc1g25_late_laddr.patch applied, which
gives each engine's response address one cycle after the rest of its
response. The target passes only if every run fails on an ``eng*_rsp_laddr``
mismatch, and it passed in 50 s. The log gave these lines:

.. code-block:: text

   latency        FAIL       0.63  ...  LOCKSTEP FAIL eng0_rsp_laddr cycle 233 fall: atc1g25 0x0, revision 2 0x938ce8ac3fba
   workload       FAIL       0.62  ...  LOCKSTEP FAIL eng0_rsp_laddr cycle 105 fall: atc1g25 0x0, revision 2 0x8161b88d8e64
   2 lock-step run(s) failed; logs in build/atc1g25/lockstep_bad/runs

The first version of the verdict reported these runs as "no lock-step
summary", because the bench stops on its own check first and the summary is
never printed. The mismatch line is now read first.

3 Sustained rate with 56-cycle table reads
==========================================

Table reads take a fixed time, so the bench's 50 cycles at 1.125 GHz are 56
cycles at 1.25 GHz. The run workload56 is added to the speed grade's copy by
derivative/atc1g25_tb.patch. It runs the workload unchanged except that the
steady table reads take 56 cycles instead of 50. ``make atc1g25-rate56``
requires at least 1.8 lookups a cycle. The performance model was run by
``make atc1g25-perf56`` on its default workload (two pipelines, 16 slots,
queue 2, 16 miss entries, no linger registers) with its table-read latency
set to 56, over seeds 1 to 50, and fails on any seed under 1.8.

The following table gives the rates measured.

=========================================  ==========  ==============
Run                                        Table read  Lookups/cycle
=========================================  ==========  ==============
RTL, workload (bench, seed 1)              50 cycles   1.941
RTL, workload56 (bench, seed 1)            56 cycles   1.938
Performance model, seeds 1 to 50, minimum  56 cycles   1.973
Performance model, seeds 1 to 50, mean     56 cycles   1.976
=========================================  ==========  ==============

In the RTL run the window of 8,000 cycles answered 15,507 lookups at a hit
rate of 0.9788, with the walker holding 5.73 of its 8 walks on average
(71.6%). The model held 3.58 walks busy on average at 56 cycles (3.92 at the
worst seed). The rate check was seen to fail once with its limit raised to
1.95 (``RATE56 FAIL: 1.938 lookups a cycle with 56-cycle table reads, below
1.95``).

4 Not run
=========

The lock-step and workload56 ran on seed 1 only and in the two-state
simulator of the bench, in which an x reads as 0 on both sides, so an
unknown on one side alone is not seen. The four-state simulator was not
run. workload56 is not in the sign-off bench's list of runs in
design.json, because its figure has the name of the workload's figure.
The performance model was not run at 50 cycles beside it.
