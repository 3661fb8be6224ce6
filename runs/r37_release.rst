.. ===========================================================================
.. r37_release.rst  -  release 1.6, every design with the release bars
.. ===========================================================================

======================================================
R37 Release 1.6: Every Design with the Release Bars
======================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
5b55f99, with an empty home folder and its build folder empty at the
start, at 8 threads. It rebuilt the base, revision B, revisions A1 and B1,
``icf_t12``, ``icf_f140`` and ``icf_m8`` from the sources by their scripts,
ran the nine sign-off configurations with the release bars and the
project's own scripts, wrote the views of every design and checked their
standalone SDC. It took 244 minutes, against 114 for R33 on another
machine, and about 30 of them shared this one with a CI run. The later
commits of release 1.6 change only documents.

The synthesized and routed netlists and the routed DEFs of every design
are byte for byte those of release 1.5, compared with a rebuild of release
1.5's commit 0ea737f on this machine, whose DEFs carry the MD5 sums of
R33. The MD5 sums of the DEFs are those of R33: revisions A and B
7d9d2843..., A1 and B1 65f6d0b0..., ``icf_t12`` 2a269e46..., ``icf_f140``
f97a6431... and ``icf_m8`` a5330872.... The GDS files differ only in the
dates of the library and structure headers, and with those records set to
zero they are equal. Under the release bars the kit's DRC deck runs
without its extra rules, as the command notes for a release of over
10,000 cells.

2 Verdicts
==========

The verdicts are listed in the following table. Each record check passed,
so every figure lies within 2% of ``runs/signoff.csv``.

======= ================================================================
Run     Verdict
======= ================================================================
R37a    ``SIGNOFF PASS icf: 31 passed; not applicable: frozen, levels,
        faults``
R37b    ``SIGNOFF FAIL icf_revb (not signed off): 30 passed; failed:
        frozen, goals; not applicable: levels, faults``
R37c    ``SIGNOFF PASS icf_a1: 32 passed; not applicable: levels,
        faults``
R37d    ``SIGNOFF PASS icf_b1: 32 passed; not applicable: levels,
        faults``
R37e    ``SIGNOFF PASS icf_t12: 31 passed; not applicable: frozen,
        levels, faults``
R37f    ``SIGNOFF PASS icf_t12_b: 31 passed; not applicable: frozen,
        levels, faults``
R37g    ``SIGNOFF PASS icf_f140: 31 passed; not applicable: frozen,
        levels, faults``
R37h    ``SIGNOFF PASS icf_m8: 31 passed; not applicable: frozen, levels,
        faults``
R37i    ``SIGNOFF PASS icf_m8_b: 31 passed; not applicable: frozen,
        levels, faults``
======= ================================================================

Every verdict is that of release 1.5's run R33. Revision B fails only on
the frozen check and the goal on the cells touched, the two rows of the
sign-off command in ``signoff/pending``. Both were tried again in this
run with sign-off 1.6d and stop as before ("frozen.start is the final
layout itself"). The own checks that stand in passed
(``check-revb-unchanged``, ``check-supply-frozen``).

3 Testbench, Coverage and Mutants
=================================

The bench, coverage, mutant and gate simulation checks of every
configuration ran on the testbench of release 1.6. Every check
passed. The survivors are those of release 1.5 in every configuration: 19,
27 and 92 on the base, revision B and the fixed sources, 19, 20, 28 and 92
at 12 taps, and 20 and 92 on ``icf_m8``. The figures are listed in the
following table.

=============== ============== ============== ========== ===========
Configuration   Lines, %       Branches, %    Update     Bench
                                              cycles     time, s
=============== ============== ============== ========== ===========
``icf``         98.09          97.30          191        5.7
``icf_revb``    98.09          97.30          191        6.8
``icf_a1``      97.63          96.81          191        6.5
``icf_b1``      97.63          96.81          191        5.3
``icf_t12``     97.48          96.64          331        13.5
``icf_t12_b``   97.48          96.64          331        10.2
``icf_f140``    97.63          96.81          191        6.8
``icf_m8``      97.70          96.91          191        6.4
``icf_m8_b``    97.70          96.91          191        5.3
=============== ============== ============== ========== ===========

The coverage of ``icf_m8`` is up from 97.2% of lines and 96.6% of
branches in R33, as the bench now fills the queue hold. ``icf_m8`` keeps
+1.313 ns of setup at 8.850 ns and +0.974 ns at 8.511 ns, and +0.084 ns of
hold in ``func`` and +0.069 ns in ``shift`` at the fast corner. The power
of the workload is that of R33, as its port trace is unchanged:
28.4 mW for revisions A and A1, 29.5 mW for B and B1, 33.8 and 35.1 mW for
``icf_t12``, 35.5 mW for ``icf_f140``, and 28.4 and 29.6 mW for ``icf_m8``.

4 Own Scripts
=============

Every own script of ``make signoff`` passed. They are summarized in the
following table.

==================================== ==============================================
Script                               Result
==================================== ==============================================
Proofs (eqcheck)                     EQUIVALENT, 11 proofs: the base synthesized
                                     and routed, round 1, A1, B1, and each
                                     derivative and the grade synthesized and
                                     routed
Spare access                         ``icf_t12``, ``icf_f140`` and ``icf_m8``:
                                     0 shut in; the base 39 of 784, failing as
                                     it must
Scan shift                           every routed netlist, 8 chains at 40 ns
Four-state reset                     A, B, A1, ``icf_t12``, ``icf_f140``,
                                     ``icf_m8``: pass
Unit benches, supply, masks,         pass, as in R33
same place
``m8-lockstep``                      0 of 12 entries failed; ``core_reset``
                                     holds 14 writes, three at most
``m8-queue-unit``                    seeds 1 to 3 pass, the hold reaching three
                                     entries 6,869 to 7,213 times
``m8-queue-proof``                   proved
``macro-use``                        every instance of the base, the fixed
                                     sources, ``icf_t12`` and ``icf_m8`` written
                                     and read
Clock check on the views             pass on all eight (``icf_m8``: insertion
                                     2.029 ns, spread 0.227 ns, SRAMs 0.742 ns
                                     ahead at the slow corner)
Standalone SDC                       48 cases of view, mode and corner, 136
                                     ports each, largest difference 0.0000 ns;
                                     every written pin is the helper's; the
                                     failing case fails at both corners
==================================== ==============================================

5 Base Stages Redone
====================

The six-way make of the standalone SDC's sessions, a make of its own,
found the base's stage stamps from the floorplan to the spares stale and
ran those six stages again, about 8 minutes, before the sessions. The
stage after them had the same stamp, so nothing later was redone, and the
routed DEF, netlists and views stayed those written at the start of the
run. On a clean build, the stamp of each stage is written before the
stage that feeds it has run, so that it hashes a missing file, and a
later make of its own sees a new hash once. The rebuild of release 1.5
for R35 showed the same when its views were made by a second make. The
repeated stages wrote the same databases, as their successor's stamp
shows. The later stages already order their stamp after their input. The
same order for the six early stages would avoid the repeat, and it is left
for the next release, as it changes the rules of the base's build.

6 CI
====

``.ci/run`` on a clean clone of commit fe52648, whose later commits change
only documents, with an empty home folder and no other environment than
``PATH``, passed in 31 minutes 10 seconds while this run used 8 threads
beside it (14 minutes 15 seconds alone for release 1.5). It adds the
coverage of ``icf_m8``, the queue proof and its failing case, the macro
use harness and the workload trace with their failing cases, and the
standalone SDC's comparers.

7 Not Checked
=============

* The kit's extra DRC rules did not run under the release bars. They last
  ran in R32 on the derivative and in R17 and R21 on the other designs,
  whose layouts are unchanged.
* Revision B stays without SIGNOFF PASS, for the two rows of the sign-off
  command above.
