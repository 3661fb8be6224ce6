.. ===========================================================================
.. r39_a2_b2_signoff.rst  -  sign-off runs of revisions A2 and B2
.. ===========================================================================

=====================================
R39 Sign-off Runs of Revisions A2 and B2
=====================================

1 Runs
======

Both configurations read the database of run R38 (``build/a2``) on commit
0993f00 and its successors, which change no input of the layout. This
machine ran other work beside them.

======= ==================================================== ================================================
Run     Command                                              Verdict
======= ==================================================== ================================================
R39a    ``make a2-signoff-run SIGNOFF_FLAGS="-j 6"``         SIGNOFF FAIL: 31 checks pass, DRC and LVS among
                                                             them; ``record`` fails, since ``runs/signoff.csv``
                                                             had no row for ``icf_a2``
R39b    ``signoff run signoff/icf_b2.toml --record --only``  SIGNOFF PARTIAL: 29 checks pass, all but DRC and
        every check but ``drc`` and ``lvs``                  LVS, and 21 figures written to the record
R39c    the same for ``signoff/icf_a2.toml``                 SIGNOFF PARTIAL: 29 checks pass, and 21 figures
                                                             written to the record
======= ==================================================== ================================================

B2's GDS is A2's, so R39a's DRC (4,699 s, 0 markers) and LVS (12 of 12)
hold for it. No whole run of B2 has been made yet, and neither
configuration has run under the release bars.

2 Figures
=========

The main figures of both revisions are listed in the following table, with
those of A1 and B1 from the record.

================================ ================ ================ ================ ================
Figure                           A2, 8.850 ns     B2, 8.511 ns     A1, 8.850 ns     B1, 8.511 ns
================================ ================ ================ ================ ================
Setup WNS, slow, ``func``        +1.310 ns        +0.971 ns        +1.461 ns        +1.122 ns
Hold WNS, fast, ``func``         +0.087 ns        +0.087 ns        --               --
Hold WNS, fast, ``shift``        +0.069 ns        +0.069 ns        +0.069 ns        +0.069 ns
Workload power                   28.70 mW (35.0)  29.85 mW (36.4)  28.38 mW         29.52 mW
Static IR drop                   0.050%           0.052%           --               --
Cells added and removed          597 + 102 = 699 (goal 1,049) in both
Cells moved and resized          0 (goal 0) in both
Nets rerouted (frozen check)     1,520 in both
Coverage, lines and branches     97.68% and 96.90% in both (1,261 of 1,291 and 562 of 580)
Mutants caught                   28 of 30 and 19 of 20 in both, survivors 19, 27 and 93
================================ ==================================================================

The worst setup path is new: ``u_regs.tap_sel[0]`` to
``u_reg_port.core_rdata[1]``, the round trip of a ``WEIGHT_I`` read from
the index register in the register block through the lanes' select and
back, which R38's placed trial did not single out. It leaves A2 0.151 ns
and B2 0.151 ns below A1 and B1, so the worst path of A1 is no longer the
worst of A2, as the plan expected. Both keep at least +0.97 ns. The new
flip-flops cost 0.32 mW at A2 and 0.33 mW at B2.

The frozen check passes with the removed cells, the new sinks and the five
leaf buffers as exceptions, and with the TopMetal1 grid. The rebuilt check
shows that the committed frozen tables equal the ones built from the patch.
Survivors 19, 27 and 93 are mutants 19, 27 and 92 of the fixed sources,
renumbered by the one drawn in the readback (``load_snapshot`` inverted),
which the bench caught.

3 Record
========

R39b and R39c wrote the rows of ``icf_b2`` and ``icf_a2`` into
``runs/signoff.csv``. Their figures equal R39a's where both have them
(setup +1.30979 ns, hold +0.069356 ns and 28.6971 mW for A2), so a whole
run of either configuration now has a record to compare with.

