.. ===========================================================================
.. r22_release.rst  -  release 1.3, every design with the release bars
.. ===========================================================================

====================================
R22 Release 1.3 of Every Design
====================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran on a clean clone of
commit 5a67512, with an empty home folder, beside the locked limits. It
rebuilt the base with its spare cells from the RTL, ran ECO round 1 on a
copy of its database, made revisions A1 and B1 by their scripts, built the
derivative ``icf_t12`` from the copy of the fixed sources at 12 taps, ran
the six sign-off configurations with the release bars, ran the project's
own scripts and wrote the views of all four revisions and of the
derivative. It took 76 minutes. The later commits of release 1.3 change
only the README files.

The routed DEFs of revisions A, B and A1 are byte for byte those that this
checkout built from release 1.2's scripts before any change of release 1.3
(MD5 7d9d2843... for A and B, 65f6d0b0... for A1), and B1's equals A1's as
in R18. The derivative's DEF is byte for byte that of R21. Under the
release bars the kit's DRC deck runs without its extra rules and without
density (590 rules), as the command notes for a release of over 10,000
cells. The extra rules ran and passed in R17 and R21.

2 Verdicts
==========

The verdicts are listed in the following table. Each record check passed,
so every figure lies within 2% of ``runs/signoff.csv``.

======= ================================================================
Run     Verdict
======= ================================================================
R22a    ``SIGNOFF PASS icf: 31 passed; not applicable: frozen, levels,
        faults``
R22b    ``SIGNOFF FAIL icf_revb (not signed off): 30 passed; failed:
        frozen, goals; not applicable: levels, faults``
R22c    ``SIGNOFF PASS icf_a1: 32 passed; not applicable: levels,
        faults``
R22d    ``SIGNOFF PASS icf_b1: 32 passed; not applicable: levels,
        faults``
R22e    ``SIGNOFF PASS icf_t12: 31 passed; not applicable: frozen,
        levels, faults``
R22f    ``SIGNOFF PASS icf_t12_b: 31 passed; not applicable: frozen,
        levels, faults``
======= ================================================================

Revision B fails only on the frozen check and the goal on the cells
touched, the two rows of the sign-off command in ``signoff/pending``, which
the release bars do not accept. Round 1 again touched none of its 1,049
cells, and sign-off 1.6d stops on the unchanged layout as the earlier
versions did. The own checks that stand in passed (``check-revb-unchanged``,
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
                                     round 1, A1, B1, derivative synthesized
                                     and routed
``check-routed``, base, B, A1        53.1%, 64 groups, 280 cluster cells, 260
                                     ties, 0 and 136 spares used
``t12-check-routed``                 52.9%, 70 groups, 280 cluster cells, 278
                                     ties, none used; outline, macros, pins,
                                     ports, layers and gates pass
``t12-check-spare-access``           0 of 832 spare outputs shut in
``check-spare-access-negative``      39 of 784 shut in on the base, failing as
                                     it must
Masks of A1 and B1                   only Metal1 to Metal5 and Via1 to Via4 differ
Scan shift                           A, B, A1: 8 chains; derivative: 8 chains,
                                     2,134 cycles at 40 ns
Four-state reset                     A, B, A1, derivative: pass, resets of 100 ns
Unit benches                         register block, register port on the base
                                     and on the fixed sources: pass
Supply and equality of revision B    pass
Clock check on the views             pass on all five (derivative: insertion
                                     1.847 ns, spread 0.215 ns at the slow corner)
==================================== ==============================================

4 Figures
=========

The derivative's figures are listed in the following table, beside those
of R21.

================================= ============= ============= ============= =============
Figure                            R21a          R22e          R21b          R22f
================================= ============= ============= ============= =============
Setup, slow, ``func``             +1.313 ns     +1.313 ns     +0.974 ns     +0.974 ns
Hold, fast, worst of both modes   +0.078 ns     +0.078 ns     +0.078 ns     +0.078 ns
Static IR drop, worst rail        0.071%        0.071%        0.074%        0.074%
Power on the workload             33.8 mW       33.8 mW       35.1 mW       35.1 mW
Record items                      written       20 pass       written       20 pass
================================= ============= ============= ============= =============
