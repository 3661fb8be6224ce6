.. ===========================================================================
.. r14_release.rst  -  release 1.1, both revisions with the release bars
.. ===========================================================================

======================================
R14 Release 1.1 of Both Revisions
======================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
cd4a2e0, with an empty home folder and 8 threads, beside the locked limits.
It rebuilt revision A from the RTL with the inferred clock gates, ran ECO
round 1 on a copy of its database, proved the synthesized, routed and round
netlists equivalent, ran both sign-off configurations with the release
bars, ran the own scripts and the gate enable checks on both revisions and
wrote the views of both into ``build/views/``. It took 25 minutes. The
routed DEF is byte for byte that of R13, and the figures of both revisions
lie within the record's 2% (record passes, 21 items each). R14a is the
sign-off of revision A and R14b that of revision B.

Under the release bars the kit's DRC deck runs without its extra rules and
without density, as the command notes for a release of over 10,000 cells.
The extra rules ran and passed in R13a and R13b.

2 Verdicts
==========

The verdicts are listed in the following table.

======= ================================================================
Run     Verdict
======= ================================================================
R14a    ``SIGNOFF PASS icf: 31 passed; not applicable: frozen, levels,
        faults``
R14b    ``SIGNOFF FAIL icf_revb (not signed off): 30 passed; failed:
        frozen, goals; not applicable: levels, faults``
======= ================================================================

Both items of R14b that fail stand in ``signoff/pending`` as rows of the
command, and under the release bars an open row fails, so ``make`` ended
with the error of ``revb-signoff-run`` alone.

.. code-block:: text

   error run: frozen.start is the final layout itself
   error cells_touched: this run measured no figure cells_added

Round 1 touched none of revision A's 1,022 cells, so revision B's DEF
equals revision A's, and the frozen check stops before it compares them.
The own checks that stand in passed: ``check-revb-unchanged`` and
``check-supply-frozen`` (26,245 pieces of ``VDD`` and 26,653 of ``VSS``
supply wiring unchanged). Every other check passed on revision B, among
them slack at 8.511 ns, the goal ``period_ns`` and the power goal of
36.4 mW.

3 Figures
=========

The main figures of both revisions are listed in the following table.

================================= ================ ================
Figure                            R14a             R14b
================================= ================ ================
period                            8.850 ns         8.511 ns
setup slack, slow                 +1.439 ns        +1.100 ns
hold slack, fast                  +0.029 ns        +0.029 ns
power on the workload             28.4 mW          29.6 mW
power goal                        35.0 mW          36.4 mW
static drop, VDD                  0.050%           0.052%
DRC markers, LVS                  0, pass          0, pass
placed cells, utilization         51,101, 52.7%    51,101, 52.7%
die area                          3,226,206 um2    3,226,206 um2
cells touched by ECO rounds       --               0 of 1,022
================================= ================ ================

4 Own Scripts
=============

The own scripts passed as in R13 (``runs/r13_signoff.rst``): the proofs of
the synthesized, routed and round netlists, check-routed on both revisions
with the 603 gate test enables on ``scan_en``, scan shift and four-state
reset on both routed netlists, the frozen supply wiring, the unchanged DEF,
the gate enable checks (setup +1.794 ns in func at the slow corner, hold
+0.253 ns at the fast corner), and the clock check of both revisions'
views (insertion 2.004 ns, spread 0.214 ns and SRAM lead 0.565 ns at the
slow corner).
