.. ===========================================================================
.. r26_f140_signoff.rst  -  recorded sign-off of the 140 MHz grade
.. ===========================================================================

=============================================
R26 Recorded Sign-off of the 140 MHz Grade
=============================================

1 Run
=====

``make f140-signoff-run SIGNOFF_FLAGS=--record`` ran in the project's
checkout on commit a147ed7, whose working tree held only documents not yet
committed (the committed feed file names its source without the build
folder from that commit on), on
the grade's database of R25, with 8 threads and the kit's extra DRC rules.
It took 28 minutes, for which DRC ran beside the other checks.
``runs/signoff.csv`` holds the 19 figures that it recorded.

.. code-block:: text

   SIGNOFF PASS icf_f140: 30 passed; not applicable: frozen, levels, faults, record

Every goal of the grade's limits passed: 8 taps, 191 update cycles at
8 taps (429.75 scaled to 12 taps, at most 450), latency 6 with spread 0,
acceptance 4, 35.5 mW on the workload at 7.142 ns (at most 38.0 mW) and a
die of 3,226,206 um2 (at most 3,304,000 um2). The feed points built from
the grade's layout equal ``signoff/icf.feeds.toml`` (``rebuilt``).

An earlier whole run of the same database, inside ``make f140-all-signoff``
(R25), passed the same 29 checks and failed ``rebuilt``, because the
committed feed file's first line named ``build/flow``, and ``record``, as
the grade had no row yet.

2 Figures
=========

The main figures are listed in the following table, beside revision A1's
of release 1.2 (R17c) at 8.850 ns.

================================= ================== ==================
Figure                            R17c, A1           R26, ``icf_f140``
================================= ================== ==================
Period                            8.850 ns           7.142 ns
Setup uncertainty                 0.2655 ns          0.2143 ns
Setup, slow, ``func``             +1.461 ns          +0.536 ns
Setup, typical and fast, ``func`` --                 +2.016 and +2.299 ns
Hold, fast, ``func``              +0.096 ns          +0.086 ns
Hold, fast, ``shift``             +0.069 ns          +0.073 ns
Port skew                         0.103 ns           0.093 ns
Static IR drop, worst rail        0.050%             0.056%
Power on the workload             28.4 mW            35.5 mW
Clock tree power                  --                 11.2 mW
Cells at synthesis (sign-off)     43,677             45,017
Standard-cell area, routed        853,594 um2        862,419 um2
Die                               3,226,206 um2      3,226,206 um2
DRC markers                       0                  0
================================= ================== ==================

The power is 35.5 mW against 35.2 mW expected from revision A1 by the
ratio of the periods, 0.9% over: the faster cells and the longer SRAM
branches cost little. The goal of 38.0 mW is met with 2.5 mW to spare.

The worst setup endpoint of each class of R23a, from the run's endpoint
slacks (``scripts/setup_classes.py``), is listed in the following table;
no endpoint is under +0.3 ns.

=============== ========= ========= =====================================================
Class           Endpoints Worst, ns Worst path
=============== ========= ========= =====================================================
512x32 reads    192       +0.536    ``u_probe.g_bank[2].u_sram.u_macro/A_DOUT[31]`` to its
                                    ``rdata[31]``
Stretch offset  22        +0.667    ``u_probe.newest_len[0]`` to
                                    ``u_rls.u_seq.stretch_offset[10]``
Products        1,848     +0.590    ``u_rls.u_lane.part_conj_b`` to
                                    ``u_rls.u_lane.product_im[42]``
Others          10,888    +0.630    ``u_rls.u_seq.bank_sel`` to ``u_rls.sc_x_re[24]``
=============== ========= ========= =====================================================

Against the base at 7.142 ns (R23a) the 512x32 reads moved from -0.036 to
+0.536 ns, 0.57 ns, of which the larger lead of R24 and R25 gives 0.12 to
0.21 ns; the rest, from the read data's wires and capture registers placed
and repaired at 7.142 ns, was not broken down path by path; the stretch offset from -0.196 to +0.667 ns, by synthesis
at the grade's period; the products from -0.145 to +0.590 ns and the others
from -0.120 to +0.630 ns, by synthesis and repair at 7.142 ns. The worst
path of the grade is a 512x32 read, as the plan foresaw, with 0.536 ns to
spare.

3 Checks Not Run or Weak
========================

* ``rtl``: 842 of 19,668 compare points rest on 20,000 random cycles, not
  on a proof, as in revisions A1 and B1.
* ``mutants``: the three survivors of the base (19, 27 and 92) survive on
  the grade's sources too, which are those of A1 and B1.
* ``drc``: the SRAMs are black boxes, and density was not checked.
* ``power``: activity from a run without cell delays, so glitch power is
  left out.
* ``crossings``: the shift mode was not searched.
