.. ===========================================================================
.. r10_release.rst  -  release 1.0, both revisions with the release bars
.. ===========================================================================

==========================================
R10 Release 1.0 of Both Revisions
==========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
785ddf9, with an empty home folder and 8 threads, beside the locked limits.
It rebuilt revision A from the RTL, ran ECO round 1 on a copy of its
database, proved the round's netlist equivalent, ran both sign-off
configurations with the release bars, ran the own scripts on both revisions
and wrote the views of both into ``build/views/``. It took 23 minutes. The
routed DEF is byte for byte that of R09, and the figures of both revisions
lie within the record's 2% (record passes, 21 items each). R10a is the
sign-off of revision A and R10b that of revision B.

Under the release bars the kit's DRC deck runs without its extra rules and
without density, as the command notes for a release of over 10,000 cells.
The extra rules ran and passed in R09a and R09b.

2 Verdicts
==========

The verdicts are listed in the following table.

======= ================================================================
Run     Verdict
======= ================================================================
R10a    ``SIGNOFF PASS icf: 31 passed; not applicable: frozen, levels,
        faults``
R10b    ``SIGNOFF FAIL icf_revb (not signed off): 30 passed; failed:
        frozen, goals; not applicable: levels, faults``
======= ================================================================

Both items of R10b that fail stand in ``signoff/pending`` as rows of the
command. Under the release bars an open row fails.

.. code-block:: text

   ERROR frozen  error run: frozen.start is the final layout itself
   ERROR goals   error cells_touched: this run measured no figure cells_added

Round 1 touched no cell, so revision B's DEF equals revision A's, and the
frozen check stops before it compares them. The goal on the cells touched
takes its figures from that check. The own checks that stand in passed:
``check-revb-unchanged`` (the DEFs are equal) and ``check-supply-frozen``
(26,736 pieces of ``VDD`` and 27,419 of ``VSS`` supply wiring unchanged).
Revision B is not signed off by the command. Every other check passed on it,
among them slack at 8.511 ns, power at the workload's 8.512 ns and the goal
``period_ns`` at most 8.511.

3 Figures
=========

The main figures of both revisions are listed in the following table.

================================= ================ ================
Figure                            R10a             R10b
================================= ================ ================
period                            8.850 ns         8.511 ns
setup slack, slow                 +1.550 ns        +1.211 ns
hold slack, fast                  +0.061 ns        +0.061 ns
clock latency, slow               2.317 ns         2.317 ns
port skew                         0.117 ns         0.117 ns
power on the workload             43.9 mW          45.6 mW
static drop                       0.047%           0.049%
DRC markers, LVS                  0, pass          0, pass
placed cells, utilization         59,844, 52.6%    59,844, 52.6%
die area                          3,303,478 um2    3,303,478 um2
cells touched by ECO rounds       --               0 of 1,196
================================= ================ ================

4 Own Scripts
=============

The own scripts of the run are listed in the following table. Each passed.

========================== ================================================================
Script                     Result
========================== ================================================================
check-routed, -revb        utilization 52.6%, 2:1 die, macros, keep-outs, pins, layers,
                           one buffer on every port, no two ports on one net
scan-shift-routed, -revb   all 8 chains shift on each routed netlist
xprop-routed, -revb        no unknown control output after resets of 100 ns
revb-equiv                 round 1's netlist EQUIVALENT to the RTL (exit 0)
check-supply-frozen        supply wiring of revision B equal to revision A's
check-revb-unchanged       revision B's DEF equal to revision A's
check-clocks               clk insertion 2.179, 1.348 and 0.892 ns at slow, typical and
                           fast, register spread at most 0.174 ns, SRAMs ahead of every
                           register by 0.18 ns or more, for both revisions
views                      GDS, LEF, netlists, SPEF and Liberty at three corners, and the
                           SDC of each mode, for both revisions
========================== ================================================================

The rtl check rests 861 of 19,668 compare points on 20,000 random cycles.
The crossings of the shift mode are not searched, and power leaves out
glitches, as the command notes.
