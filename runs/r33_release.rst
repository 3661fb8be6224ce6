.. ===========================================================================
.. r33_release.rst  -  release 1.5, every design with the release bars
.. ===========================================================================

======================================================
R33 Release 1.5: Every Design with the Release Bars
======================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
1f0d6fa, with an empty home folder and its build folder empty at the
start, at 8 threads. It rebuilt the base, revision B, revisions A1 and B1,
``icf_t12``, ``icf_f140`` and ``icf_m8`` from the sources by their scripts,
ran the nine sign-off configurations with the release bars, ran the
project's own scripts, and wrote the views of every design. It took 114
minutes. The later commits of release 1.5 change only documents.

The routed DEFs and netlists of the earlier designs are byte for byte those
of release 1.4's release run R27: revisions A and B (MD5 7d9d2843...), A1
and B1 (65f6d0b0...), ``icf_t12`` (2a269e46...) and ``icf_f140``
(f97a6431...), as are the synthesized netlists. Their GDS files differ
only in the dates of the library and structure headers, and with those
records set to zero they are equal. The derivative's DEF is byte for byte
that of R31 and R32 (MD5 a5330872...). Under the release bars the kit's
DRC deck runs without its extra rules, as the command notes for a release
of over 10,000 cells. The extra rules ran and passed in R32.

2 Verdicts
==========

The verdicts are listed in the following table. Each record check passed,
so every figure lies within 2% of ``runs/signoff.csv``.

======= ================================================================
Run     Verdict
======= ================================================================
R33a    ``SIGNOFF PASS icf: 31 passed; not applicable: frozen, levels,
        faults``
R33b    ``SIGNOFF FAIL icf_revb (not signed off): 30 passed; failed:
        frozen, goals; not applicable: levels, faults``
R33c    ``SIGNOFF PASS icf_a1: 32 passed; not applicable: levels,
        faults``
R33d    ``SIGNOFF PASS icf_b1: 32 passed; not applicable: levels,
        faults``
R33e    ``SIGNOFF PASS icf_t12: 31 passed; not applicable: frozen,
        levels, faults``
R33f    ``SIGNOFF PASS icf_t12_b: 31 passed; not applicable: frozen,
        levels, faults``
R33g    ``SIGNOFF PASS icf_f140: 31 passed; not applicable: frozen,
        levels, faults``
R33h    ``SIGNOFF PASS icf_m8: 31 passed; not applicable: frozen,
        levels, faults``
R33i    ``SIGNOFF PASS icf_m8_b: 31 passed; not applicable: frozen,
        levels, faults``
======= ================================================================

Revision B fails only on the frozen check and the goal on the cells
touched, the two rows of the sign-off command in ``signoff/pending``, as
in R27. The own checks that stand in passed (``check-revb-unchanged``,
``check-supply-frozen``), and ``make signoff`` ended with exit 2 on
``revb-signoff-run`` alone.

3 Own Scripts
=============

Every own script of ``make signoff`` passed. Those that concern the
derivative, and a summary of the others, are listed in the following
table.

==================================== ==============================================
Script                               Result
==================================== ==============================================
Proofs (eqcheck)                     EQUIVALENT, 11 proofs: the base synthesized
                                     and routed, round 1, A1, B1, and each
                                     derivative and the grade synthesized and
                                     routed
``m8-check-routed``                  52.9%, 56 groups, 280 cluster cells, 236
                                     ties, none used; every group passes
Spare access                         ``icf_t12``, ``icf_f140`` and ``icf_m8``:
                                     0 shut in; the base 39 of 784, failing as
                                     it must
Scan shift                           every routed netlist, 8 chains at 40 ns
                                     (``icf_m8``: 1,720 cycles)
Four-state reset                     A, B, A1, ``icf_t12``, ``icf_f140``,
                                     ``icf_m8``: pass
``m8-lockstep``                      0 of 12 entries failed
``m8-queue-unit``                    seeds 1 to 3 pass, the hold reaching three
                                     entries 6,869 to 7,213 times
Unit benches, supply, masks,         pass, as in R27
same place
Clock check on the views             pass on all eight (``icf_m8``: insertion
                                     2.029 ns, spread 0.227 ns, SRAMs 0.742 ns
                                     ahead at the slow corner)
==================================== ==============================================

4 Figures
=========

The derivative's figures are listed in the following table, beside those
of R32.

================================= ============= ============= ============= =============
Figure                            R32a          R33h          R32b          R33i
================================= ============= ============= ============= =============
Period                            8.850 ns      8.850 ns      8.511 ns      8.511 ns
Setup, slow, ``func``             +1.313 ns     +1.313 ns     +0.974 ns     +0.974 ns
Hold, fast, ``func``              +0.084 ns     +0.084 ns     +0.084 ns     +0.084 ns
Hold, fast, worst of both modes   +0.069 ns     +0.069 ns     +0.069 ns     +0.069 ns
Static IR drop, worst rail        0.043%        0.043%        0.045%        0.045%
Power on the workload             28.4 mW       28.4 mW       29.6 mW       29.6 mW
DRC violations                    0             0             0             0
================================= ============= ============= ============= =============

5 CI
====

``.ci/run`` on a clean clone of commit 1f0d6fa, with an empty home folder,
passed in 14 minutes 15 seconds, beside this run. For ``icf_m8`` it runs
the lock, design and bench checks, the lockstep comparison and the queue
unit testbench with their failing cases, the flow through global placement
with the proof of the placed netlist, and the early check.
