==============================
Release 1.2 sign-off run
==============================

Release 1.2 adds the derivative ``atc4p`` to the releases. It was built once
from a fresh clone of commit 88d1f41, with an empty build folder, the locked
limits beside the clone and nothing else running on the machine, by one
command::

  make signoff SIGNOFF_FLAGS=--release

That command builds the three layouts (revision 1, the ECO of revision 2 on
it, and the derivative), runs the project's checks on each, and runs the
sign-off command on each with the release bars: ``atc`` and ``atc-eco1`` side
by side at four cores each, then ``atc4p`` alone at eight. Each release run
compared its figures with the rows of ``signoff.csv``: those of ``atc`` and
``atc-eco1`` from release 1.1, those of ``atc4p`` from the whole sign-off of
the closing layout (``atc4p_closing.rst``). The release bars fail any open
item, and ``signoff/pending`` was empty.

Commit 88d1f41 differs from the closing sign-off's tree (9eaa484) in the
derivative's testbench copy, whose race run now also counts the reads on
moved ids (case 7), in the equivalence proof of the derivative, which takes
an x of the RTL as don't-care (``atc4p_closing.rst``, section 5), in the
records and documents, and in CI. The derivative's RTL, constraints and
layout scripts are those of commit f75290d.

1. Verdicts
===========

.. code-block:: text

    SIGNOFF PASS atc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS atc-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS atc4p: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record checks passed at every level (20 of 20 figures at ``atc`` and at
``atc-eco1``, 19 of 19 at ``atc4p``), and so did the goals (9, 12 and 9).
``make signoff`` ended with exit 0.

2. Layouts
==========

The derivative's routed layout (DEF) came out byte-identical to that of the
closing layout's build. Its GDS has the same size and the same 29,681,885
records; 427 of them differ, all BGNLIB and BGNSTR records, whose fields are
the dates. The figures of ``atc`` and ``atc-eco1`` equal those of release 1.1
(setup at SS +40.1 ps in both, hold at FF +4.97 and +4.77 ps, drop on VDD
2.885%). Stage times of the build, in seconds:

======================  ============  ============  ============
Stage                   atc           atc-eco1      atc4p
======================  ============  ============  ============
Synthesis               27            28            37
Floorplan to placement  66            --            77
Clock trees, repair     212           --            181
Routing, fill           69            --            113
ECO edit, route, fill   --            84            --
GDS                     280           308           377
======================  ============  ============  ============

atc's layout was built first; the ECO and the derivative followed side by
side. All three were done 24 minutes after the start.

3. Project checks
=================

All passed on the three layouts. On each: the floorplan and scan check with
the pin order (the derivative's 16 chains of 1,946 to 1,947 flops), the
four-state runs of the RTL, the synthesized and the routed netlist, the SLVT
share (5.13% at ``atc``, 6.17% at ``atc4p``), the clock trees of both clocks
and the scan shift through all 16 chains. The equivalence proofs of the ECO
netlist with revision 2's RTL and of the derivative's final netlist with its
RTL ended EQUIVALENT (the derivative's with an x of the RTL taken as
don't-care, ``atc4p_closing.rst``, section 5).

``make signoff`` at commit 88d1f41 did not run the proof of revision 1's
final netlist: ``signoff-atc`` left it out. It was run on the same build
right after (``make equiv-final``): EQUIVALENT in 40 s, with x held free.
``signoff-atc`` runs it since commit fedf08a.

4. Time and memory
==================

``make signoff`` took 4 h 42 min (282 min) of wall time. The layouts were
done after 24 minutes; ``atc`` and ``atc-eco1`` then ran side by side with
their checks (100 and 103 minutes), and ``atc4p`` alone at eight cores (154
minutes, of which about 6 in the project's checks). The derivative's
sign-off command ended at 8,882 s, its last groups being the timing audits
(exceptions, constraints, clocks, SDC at 7,275 s) and routing; the closing
run, with other work beside it, had taken 9,735 s.

The peak memory of each, summed over the processes of the run every 5 s
(``tests/peak_memory.sh``; shared pages count once for each process, so the
figure is an upper bound):

=============  ==============  ======  ==========
Level          Peak (GiB)      Cores   Wall (min)
=============  ==============  ======  ==========
atc            21.9            4       100
atc-eco1       27.7            4       103
atc4p          26.2            8       154
=============  ==============  ======  ==========

The two revisions side by side sum to 49.6 GiB by this bound, above the
machine's 48 GiB; the machine's own count of used memory, read at two
moments while both ran, was 36 and 37 GiB, and the swap stayed unused (2
MiB) when read after them. Their true joint peak was not sampled. While
the derivative ran alone, the machine's used memory peaked at 26.0 GiB (one
reading every 10 s).

5. Figures of the derivative
============================

From the release run at ``atc4p``: setup at SS +42.8 ps, hold at FF
+8.7 ps, shift setup at SS +1,970 ps; drop 15.5 mV on VDD (2.21%) and 18.2 mV
on VSS (2.59%); 117,715 cells in the sign-off's count of the synthesized
netlist (117,733 in synthesis's own report) and 138,961 placed; 150.8 mW on
the workload at TT; port skew 11.6 ps; hit latency 15 cycles with no spread;
3.065 lookups a cycle on the bench's default seed; coverage 99.2% of lines
and 98.7% of branches (98.5% and 97.3% in the closing run, before the race
run); mutants 29 of 30 and 19 of 20 in control logic, the survivors 18 and
111 as in atc.

6. Not checked
==============

- The joint memory peak of the two revisions side by side was not sampled
  (see section 4); the summed bound of each was.
- The sign-off command's DRC ran on its sample of windows, and LVS traced
  the metal to the cells' pins (no LVS deck in the kit), as in releases 1.0
  and 1.1.
- The derivative's equivalence holds with an x of the RTL as don't-care.
- The rate over seeds 1 to 8 and the performance model over 50 seeds were
  not run again in this build; they come from ``atc4p_walker.rst`` (same
  RTL).
