=======================================
Derivative atc4p, walker margin
=======================================

The first full pass of the derivative met 3.0 lookups a cycle in the
testbench's one window but not with margin (review finding D4-3). This record
gives the cause, the walker with linger registers that followed
(specification, section 9.5) and the rate over seeds before and after it, on
the performance model and on the RTL in both simulators.

1. Cause
========

On the testbench's workload every miss is a new key, so every miss walks, and
at 3.0 lookups a cycle the walker must start 0.060 walks a cycle. A walk held
its memory-read id about 124 cycles in the model, 16 of them linger that no
miss of this workload uses, so eight walks gave 0.0645 walks a cycle. ``make
perf`` on the testbench's window of 8,000 cycles gave 2.881 (seed 1) and
2.933 (seed 4) with the walker holding 7.59 to 8.00 of its 8 walks, and over
50 seeds seven fell below 3.0. The same eight seeds of the testbench's
workload run in the team's simulator, with the walker monitor bound in (``make
atc4p-seeds`` on the derivative's sources before commit f75290d), gave the
figures below: seed 7 missed, and the walker was full in most cycles.

====  ===============  ========  ===========
Seed  Lookups a cycle  Hit rate  Walks busy
====  ===============  ========  ===========
1     3.170            0.9808    7.62 / 8
2     3.013            0.9792    7.94 / 8
3     3.117            0.9802    7.78 / 8
4     3.270            0.9814    7.66 / 8
5     3.072            0.9797    7.89 / 8
6     3.028            0.9797    7.83 / 8
7     **2.875**        0.9787    7.90 / 8
8     3.051            0.9796    7.78 / 8
====  ===============  ========  ===========

2. Fix
======

The derivative's walker moves the linger off the memory-read id (commit
f75290d). A walk whose fill the bank has taken, with no entry parked on it,
hands its key, descriptor and the rest of its 16 linger cycles to one of four
linger registers and frees its id at the same edge. A miss that matches a
register parks on it and is sent to the pool by the walker's drain, as a miss
parked on a walk is. The rules, their timing against the fill and the
shootdown, and the capacity that follows are in the specification, section
9.5. Before the RTL, the protocol models were brought to the rule and passed,
with a switch for each of its parts whose removal gives a failing case
(``make model``, ATC lookup protocol models).

Synthesis grew from 114,800 to 117,733 cells, the walker from 15,387 to
17,869 (the four registers hold 168 bits each, and each miss entry names one
of twelve sources in four bits). The synthesis estimate of the clock went from
0 ps to 6 ps to spare.

3. Rate after the fix
=====================

The rate over seeds before and after is listed below. The model runs the
testbench's workload over 8,000 cycles (``make perf``), and the RTL runs the
testbench's workload run at its own ``+seed`` argument.

===================================  ==================  ==================
Run                                  Walker of atc       Linger registers
===================================  ==================  ==================
Model, seeds 1 to 50                 2.881 to 3.272,     3.102 to 3.343,
                                     7 seeds below 3.0   mean 3.270
Model, seeds 1 to 8                  2.881 to 3.227,     3.102 to 3.329,
                                     mean 3.096          mean 3.257
RTL, team's simulator, seeds 1 to 8  2.875 to 3.270      3.115 to 3.285,
                                                         mean 3.236
RTL, Verilator, seeds 1 to 8         2.989 to 3.195      3.065 to 3.292
Walks busy (RTL, simulator)          7.62 to 7.94        7.02 to 7.45
Walk id held (model)                 124.0 cycles        109.0 to 109.2
Linger registers busy (RTL)          --                  0.93 to 0.99,
                                                         4 at most
Credits held (RTL, simulator)        17.18 to 17.42      17.10 to 17.27
===================================  ==================  ==================

The RTL's mean over seeds 1 to 8 lies 0.6% below the model's. The model
holds the walk's id 109 cycles where the specification counts 112, because
its bank takes a fill in the cycle after the walk ends, while the RTL drains
one finished walk at a time; with its fills delayed by 3 and 5 cycles the
model still gives at least 3.082 and 3.072 on every seed (ATC lookup-path
performance model, section 5.7). The model counts about 1.6 more credits held
a port than the RTL's monitor, because it holds a credit until two cycles
after the response leaves its slot.

The lowest seed of each run is set by the walker and the credit loop
together: at the model's seed 1 the walker holds 7.52 of 8 ids and a port is
out of credit in 9.3% of cycles.

4. Racing cases
===============

The workload run never repeats a missed key, so it does not use the linger
registers at all (three parks on a register in 50 model seeds). The racing
cases are covered by the race run of the derivative's testbench and by the
walker's assertions (specification, section 9.9). With the walker of atc the
race run fails on one check that only the new rule meets: in its case 2 the
next walk's descriptor read comes 79 cycles after the racing key's first
answer, against at most 71 with the linger registers (65 measured).

5. Not done
===========

The model leaves out faults, shootdowns and resets, so rules 6 to 8 of the
specification's section 9.5 are checked by the protocol models and the race
run only. The RTL's credits held and out-of-credit share are measured from the
ports and differ from the model's by definition, so only the rate and the
walks busy are compared.
