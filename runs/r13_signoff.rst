.. ===========================================================================
.. r13_signoff.rst  -  recorded sign-off of release 1.1, both revisions
.. ===========================================================================

====================================
R13 Recorded Sign-off of Release 1.1
====================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
817ee31, the commit that made the inferred clock gates the default, with
an empty home folder and 8 threads, beside the locked limits. It rebuilt
revision A from the RTL with the gates, ran ECO round 1 on a copy of its
database at 8.511 ns, ran both sign-off configurations with the kit's extra
DRC rules, the project's own scripts and the gate enable checks, and wrote
the views of both revisions. It took 55 minutes. The routed DEF is byte
for byte that of trial R12. ``runs/signoff.csv`` holds the figures that the
run recorded for both configurations. R13a is the sign-off of revision A
and R13b that of revision B.

2 Verdicts
==========

The verdicts are listed in the following table.

======= ================================================================
Run     Verdict
======= ================================================================
R13a    ``SIGNOFF PASS icf: 30 passed; not applicable: frozen, levels,
        faults, record``
R13b    ``SIGNOFF OPEN icf_revb (not signed off): 29 passed; open:
        frozen, goals; not applicable: levels, faults, record``
======= ================================================================

Revision A meets its new goal of 35.0 mW with 28.4 mW, and revision B its
goal of 36.4 mW with 29.6 mW. Revision A of release 1.1 meets 8.511 ns with
+1.100 ns, so round 1 again found nothing to repair and touched none of
its 1,022 cells. The frozen check of R13b therefore stopped as in release
1.0, and the goal on the cells touched had no figures:

.. code-block:: text

   OPEN  frozen  error run: frozen.start is the final layout itself
   goals         error cells_touched: this run measured no figure cells_added

Both stand in ``signoff/pending`` as rows of the command, so the verdict
is OPEN. The own checks that stand in passed: ``check-revb-unchanged`` and
``check-supply-frozen`` (26,245 pieces of ``VDD`` and 26,653 of ``VSS``
supply wiring unchanged). Every other check passed on revision B.

3 Figures
=========

The main figures of both revisions are listed in the following table,
beside those of release 1.0 (R10).

================================= ================ ================ ================
Figure                            R10a (1.0)       R13a             R13b
================================= ================ ================ ================
period                            8.850 ns         8.850 ns         8.511 ns
setup slack, slow                 +1.550 ns        +1.439 ns        +1.100 ns
hold slack, fast                  +0.061 ns        +0.029 ns        +0.029 ns
port skew from the mean, slow     0.117 ns         0.090 ns         0.090 ns
power on the workload             43.9 mW          28.4 mW          29.6 mW
static drop, VDD                  0.047%           0.050%           0.052%
DRC markers, LVS                  0, pass          0, pass          0, pass
cells at synthesis                51,876           43,523           43,523
placed cells, utilization         59,844, 52.6%    51,101, 52.7%    51,101, 52.7%
die area                          3,303,478 um2    3,226,206 um2    3,226,206 um2
cells touched by ECO rounds       --               --               0 of 1,022
================================= ================ ================ ================

The hold slack fell from +0.061 to +0.029 ns. The worst path is a scan
path at the fast corner, from ``u_rls.u_seq.e_pipe_last[3]`` to the scan
input of the write-enable register of probe bank 4, in both modes. The
flow's hold margin was left as it was, so the margin is thinner than in
release 1.0 but positive.

4 Own Scripts
=============

The own scripts of the run are listed in the following table. Each passed.

========================== ================================================================
Script                     Result
========================== ================================================================
equiv-synth, equiv-routed  synthesized and routed netlists EQUIVALENT to the RTL with the
                           synthesis hints (exit 0)
check-routed, -revb        utilization 52.7%, 2:1 die, macros, keep-outs, pins, layers,
                           603 gate test enables on ``scan_en``, one buffer on every port
scan-shift-routed, -revb   all 8 chains shift on each routed netlist
xprop-routed, -revb        no unknown control output after resets of 100 ns
revb-equiv                 round 1's netlist EQUIVALENT to the RTL (exit 0)
check-supply-frozen        supply wiring of revision B equal to revision A's
check-revb-unchanged       revision B's DEF equal to revision A's
gate-checks                603 enables, setup +1.794 ns (A) and +1.455 ns (B) in func at
                           the slow corner, hold +0.253 ns at the fast corner, no miss
check-clocks               clk insertion 2.004, 1.256 and 0.840 ns at slow, typical and
                           fast, register spread at most 0.214 ns, SRAMs ahead by 0.228 ns
                           or more, for both revisions
views                      GDS, LEF, netlists, SPEF and Liberty at three corners, and the
                           SDC of each mode, for both revisions
========================== ================================================================

The rtl check rests 844 of 19,668 compare points on 20,000 random cycles.
The crossings of the shift mode are not searched, and power leaves out
glitches, as the command notes. No clock net was left without a tree, so
the flow's grouping of bare nets was not exercised.
