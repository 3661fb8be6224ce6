.. ===========================================================================
.. r25_f140_closure.rst  -  the 140 MHz grade: closure at 7.142 ns and the
..                          project's own scripts
.. ===========================================================================

=================================================================
R25 The 140 MHz Grade: Closure at 7.142 ns and Own Scripts
=================================================================

1 Run
=====

``make f140-final`` built the grade from its placed trial (R24f) through
repair, routing and the finish, in the working tree that commit a147ed7
took in, at 8 threads. Repair targets 7.142 ns with 0.2143 ns of
uncertainty and a setup margin of 0.05 ns (``flow/f140.mk``); there is no
revision B step. The flow's figures are its own timing at both corners
(placement estimates through repair, extracted wires after routing).

2 Figures by Stage
==================

========================================= ============ ============ ============ ============
Figure                                    Tree (R24f)  Repair       Route        Final
========================================= ============ ============ ============ ============
Setup WNS, slow, 7.142 ns                 -0.302       +0.496       +0.532       +0.532
Failing setup endpoints                   8            0            0            0
Hold WNS, fast                            +0.040       +0.051       +0.107       +0.107
Hold WNS at the SRAM pins, fast           --           +0.100       +0.147       +0.147
Standard cells                            53,287       53,741       54,249       54,249
Standard-cell area, um2                   852,358      858,812      862,419      862,419
Buffers and delay cells                   5,687        5,500        6,007        6,007
``clk`` at the port registers, slow       2.097 mean   2.097 mean   1.965 mean   1.965 mean
========================================= ============ ============ ============ ============

Global routing lowered its reserves as the base's does: an overflow of 3
at the full reserves, 1 at 0.8 and 0 at 0.6 (the base of release 1.2: 9, 1
and 0). The router left no violation and no antenna violation. The spare
outputs were kept clear on Metal2 as in the derivative (784 of them). The
last hold round on extracted wires ran once, as in the base.

The routed standard-cell area is 862,419 um2, under the plan's allowance of
about 883,000 um2 in the base's outline and 8,825 um2 more than the base's
853,594 um2. ``make f140-check-routed`` reads 53.3% utilization, within one
point of 53%, so the base's outline holds and the die was not derived again.

The worst setup path of each class of R23 is listed in R26 from the
sign-off run. In the flow's own timing on extracted wires, the stretch
offset's path has 33 cells and +0.585 ns (R23, section 2).

3 SRAM Leads on Extracted Wires
===============================

``make f140-sram-leads LEAD_STAGE=final`` with the views' slow and fast
SPEF (``LEAD_SPEF_slow``, ``LEAD_SPEF_fast``) gave each macro's lead, in ns,
beside the routed base of release 1.2 (timed at its own 8.850 ns, with its
views' SPEF, so its slacks are not comparable and only its leads are
listed).

=========================== ====== ====== ====== ====== ======= ======= =======
Macro                       Base   Grade  Base   Grade  Grade   Grade   Grade
                            lead   lead   lead   lead   read    capture input
                            slow   slow   fast   fast   setup   hold    hold
                                                        slow    fast    fast
=========================== ====== ====== ====== ====== ======= ======= =======
probe bank 0 (512x32)       0.630  0.763  0.259  0.325  +0.533  +1.843  +0.153
probe bank 1 (512x32)       0.669  0.803  0.272  0.344  +0.570  +1.841  +0.149
probe bank 2 (512x32)       0.655  0.773  0.266  0.325  +0.535  +1.843  +0.151
probe bank 3 (512x32)       0.599  0.806  0.247  0.341  +0.573  +1.830  +0.140
probe bank 4 (512x32)       0.816  0.961  0.327  0.405  +0.733  +1.773  +0.146
probe bank 5 (512x32)       0.665  0.786  0.266  0.336  +0.552  +1.831  +0.149
matrix bank 0 (256x48)      1.196  1.113  0.492  0.484  +1.565  +1.295  +0.155
matrix bank 1 (256x48)      1.205  1.178  0.499  0.526  +1.899  +1.296  +0.177
difference queue (2P)       1.321  1.258  0.553  0.554  +1.792  +1.212  +0.326
prefix buffer (2P)          1.320  1.249  0.549  0.553  +1.446  +1.222  +0.236
=========================== ====== ====== ====== ====== ======= ======= =======

Every 512x32 bank leads its capture registers by at least 0.763 ns at the
slow corner, 0.063 ns over the goal of 0.7 ns, and gained 0.12 to 0.21 ns
on the base. The other macros keep leads of 1.11 to 1.26 ns, 0.03 to
0.08 ns below the base's. The slowest input path of any macro keeps
+2.228 ns (the difference queue), and of a 512x32 bank +2.668 ns.

The views' clock table (``make check-clocks`` on ``build/views/f140``)
gives a ``clk`` insertion of 1.959 ns at the slow corner (release 1.2:
2.004 ns), a spread of 0.195 ns (limit 0.25 ns) and every SRAM clocked
0.748 ns ahead of the earliest register.

4 Own Scripts
=============

``make f140-all-signoff`` ran the sign-off command and every own script of
the grade, each after a miss too. The sign-off run in it failed only its
``rebuilt`` item, because the committed feed file named the base's build
folder in its first line, and its ``record`` item, since the grade had no
row yet; the feed file now names its source without the folder, and R26 is
the recorded run. The own scripts:

=================================== ==============================================================
Script                              Result
=================================== ==============================================================
``equiv-synth``                     EQUIVALENT, synthesized netlist against the fixed RTL at 8 taps
``equiv-routed``                    EQUIVALENT, routed netlist against the same
``equiv`` (CI, stitched)            EQUIVALENT
``check-routed``                    pass: outline (53.3%, fixed die height), macros, keep-outs,
                                    pins, ports with a buffer each, layers, 601 clock gates on
                                    ``scan_en``, spares (64 grid groups, 280 cluster cells, 260
                                    ties, none used)
``check-same-place``                pass: die 2,540.16 x 1,270.08 um, 138 pins, 10 macros and
                                    52,894 supply shapes equal the routed base's
``check-spare-access``              0 of 784 spare outputs shut in (392 probe nets)
``scan-shift-routed``               pass, 8 chains of 5,875 scan flip-flops, 1,730 cycles at 40 ns
``xprop-routed``                    pass, resets of 100 ns, 96 samples
``check-clocks`` (views)            pass, as in section 3
=================================== ==============================================================

The feed points built from the grade's layout equal those of the base
(297 ``VDD``, 264 ``VSS``), which sign-off's ``rebuilt`` item compares with
``signoff/icf.feeds.toml``.
