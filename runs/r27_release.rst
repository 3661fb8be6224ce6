.. ===========================================================================
.. r27_release.rst  -  release 1.4, every design with the release bars
.. ===========================================================================

====================================
R27 Release 1.4 of Every Design
====================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran on a clean clone of
commit 03b268d, with an empty home folder, beside the locked limits. It
rebuilt the base with its spare cells from the RTL, ran ECO round 1 on a
copy of its database, made revisions A1 and B1 by their scripts, built the
derivative ``icf_t12`` and the grade ``icf_f140`` from the fixed sources,
ran the seven sign-off configurations with the release bars, ran the
project's own scripts and wrote the views of all four revisions, the
derivative and the grade. It took 83 minutes. The later commits of release
1.4 change only documents.

The routed DEFs of revisions A and B are byte for byte those of release 1.2
(MD5 7d9d2843...), and A1's and B1's too (65f6d0b0...), although the
functional constraints now take the setup uncertainty from a variable and
the feed file names its source without the build folder. The grade's DEF
is byte for byte that of R25 and R26 (MD5 f97a6431...). Under the release
bars the kit's DRC deck runs without its extra rules and without density,
as the command notes for a release of over 10,000 cells; the extra rules
ran and passed in R17, R21 and R26.

2 Verdicts
==========

The verdicts are listed in the following table. Each record check passed,
so every figure lies within 2% of ``runs/signoff.csv``.

======= ================================================================
Run     Verdict
======= ================================================================
R27a    ``SIGNOFF PASS icf: 31 passed; not applicable: frozen, levels,
        faults``
R27b    ``SIGNOFF FAIL icf_revb (not signed off): 30 passed; failed:
        frozen, goals; not applicable: levels, faults``
R27c    ``SIGNOFF PASS icf_a1: 32 passed; not applicable: levels,
        faults``
R27d    ``SIGNOFF PASS icf_b1: 32 passed; not applicable: levels,
        faults``
R27e    ``SIGNOFF PASS icf_t12: 31 passed; not applicable: frozen,
        levels, faults``
R27f    ``SIGNOFF PASS icf_t12_b: 31 passed; not applicable: frozen,
        levels, faults``
R27g    ``SIGNOFF PASS icf_f140: 31 passed; not applicable: frozen,
        levels, faults``
======= ================================================================

Revision B fails only on the frozen check and the goal on the cells
touched, the two rows of the sign-off command in ``signoff/pending``, which
the release bars do not accept. Both were tried again in this run, with
sign-off 1.6d: round 1 again touched none of its cells, and the frozen
check stops with "frozen.start is the final layout itself" as before. The
own checks that stand in passed (``check-revb-unchanged``,
``check-supply-frozen``), and ``make signoff`` ended with exit 2 on
``revb-signoff-run`` alone.

3 Own Scripts
=============

Every own script of ``make signoff`` passed. They are listed in the
following table.

==================================== ==============================================
Script                               Result
==================================== ==============================================
Proofs (eqcheck)                     EQUIVALENT: base synthesized and routed,
                                     round 1, A1, B1, derivative and grade
                                     synthesized and routed
``check-routed``, base, B, A1        53.1%, 64 groups, 280 cluster cells, 260
                                     ties, 0 and 136 spares used
``t12-check-routed``                 52.9%, none of its spares used
``f140-check-routed``                53.3%, fixed die height, 64 groups, 280
                                     cluster cells, 260 ties, none used;
                                     outline, macros, pins, ports, layers and
                                     gates pass
``f140-check-same-place``            die, 138 pins, 10 macros and 52,894 supply
                                     shapes equal the base's
Spare access                         derivative 0 of 832, grade 0 of 784 shut in;
                                     the base 39 of 784, failing as it must
Masks of A1 and B1                   only Metal1 to Metal5 and Via1 to Via4 differ
Scan shift                           A, B, A1, grade: 8 chains, 1,730 cycles;
                                     derivative: 8 chains, 2,134 cycles, at 40 ns
Four-state reset                     A, B, A1, derivative, grade: pass, resets of
                                     100 ns
Unit benches                         register block, register port on the base
                                     and on the fixed sources: pass
Supply and equality of revision B    pass
Clock check on the views             pass on all six (grade: insertion 1.959 ns,
                                     spread 0.195 ns, SRAMs 0.748 ns ahead at the
                                     slow corner)
==================================== ==============================================

4 Figures
=========

The grade's figures are listed in the following table, beside those of
R26.

================================= ============= =============
Figure                            R26           R27g
================================= ============= =============
Setup, slow, ``func``             +0.536 ns     +0.536 ns
Hold, fast, ``func``              +0.086 ns     +0.086 ns
Hold, fast, worst of both modes   +0.073 ns     +0.073 ns
Static IR drop, worst rail        0.056%        0.056%
Power on the workload             35.5 mW       35.5 mW
DRC violations                    0             0
Record items                      written       21 pass
================================= ============= =============

5 CI
====

``.ci/run`` on a clean clone of commit 03b268d, with an empty home folder,
passed in 11 minutes 16 seconds, beside this run; it runs the grade's
lock, design and bench checks, its flow through global placement with the
proof of the placed netlist, its early check and the outline comparison
with its failing inputs.
