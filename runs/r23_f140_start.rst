.. ===========================================================================
.. r23_f140_start.rst  -  the 140 MHz grade: the base timed at 7.142 ns, and
..                        synthesis at 7.142 ns
.. ===========================================================================

=================================================================
R23 The 140 MHz Grade: the Base Timed at 7.142 ns, and Synthesis
=================================================================

1 The Routed Base at 7.142 ns (R23a)
====================================

The routed base of release 1.2 (revision A, ``build/flow/final``, whose DEF
equals release 1.2's byte for byte, MD5 ``7d9d2843...``) was timed by the
sign-off command at the grade's period, with the grade's configuration
pointed at the base's folder:

.. code-block:: text

   env -u CLK_PERIOD -u CLK_SETUP_UNCERTAINTY signoff run signoff/icf_f140.toml \
       -D flow=build/flow --only timing --out build/signoff/base_at_7142

It ran in the working tree that commit baf3b11 took in, with ``clk`` at
7.142 ns and 0.2143 ns of setup uncertainty, extracted parasitics and
every corner. Only the timing checks ran; the base is the unfixed RTL, so
no other check of the grade's configuration applies to it.

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 68 s
         fail setup/func/slow_1p08V_125C: -0.19552 ns (at least 0), u_probe.newest_len[2]$_DFFE_PP0P_/Q
         to u_rls.u_seq.stretch_offset[10]$_DFFE_PP0P_/D; 136 of 12835 endpoints miss, by 6.851 ns in all

Hold, the clocks and the electrical limits passed. ``scripts/setup_classes.py``
read the run's endpoint slacks (``timing/func/slow_1p08V_125C/sta.tsv``)
and counted the failing endpoints by class. A class is taken in the order
of the table: a path from a 512x32 bank's read data, a path into the
engine's stretch offset, a path into a product or partial product register
(``prod_*``, ``product_*``, ``rr``/``ri``/``ir``/``ii`` high and low,
``sp_*`` high and low, ``sq_*``), and every other path.

=============== ========= ========= ========= =====================================================
Class           Endpoints Worst, ns Total, ns Worst path
=============== ========= ========= ========= =====================================================
512x32 reads    1         -0.036    -0.036    ``u_probe.g_bank[2].u_sram.u_macro/A_DOUT[24]`` to its
                                              ``rdata[24]``
Stretch offset  2         -0.196    -0.251    ``u_probe.newest_len[2]`` to
                                              ``u_rls.u_seq.stretch_offset[10]``
Products        54        -0.145    -3.138    ``u_rls.u_lane.op_b_re[6]`` to ``u_rls.u_lane.ir_high[27]``
Others          79        -0.120    -3.426    ``u_rls.u_lane.acc_im[15]`` to ``u_rls.xi[29]``
=============== ========= ========= ========= =====================================================

The plan expected about -0.24 ns on the stretch offset and -0.07 ns on the
512x32 reads; sign-off reads -0.196 ns and -0.036 ns. Among the others,
the engine's accumulators into ``xi`` (30 endpoints), the reciprocal's
``remainder`` (19) and the engine's ``weight`` (11) are the most. Of the
136, 32 end in the predictor, 103 in the engine and 1 in the probe.

The stretch offset's path in the routed base has 42 cells between the
launching and the capturing register (the flow's own timing of the same
database on extracted wires, which reads -0.321 ns there), and 6.64 ns
from the clock pin of ``newest_len`` to the data pin of the offset. It is
the probe length's compare and select in the probe, then the offset's
subtract and clamp in the sequencer, mapped at 8.850 ns.

2 Synthesis at 7.142 ns (R23b)
==============================

``make f140-synth`` synthesized the fixed sources of revisions A1 and B1
(``make fix-src``) at 8 taps with the functional constraints at 7.142 ns
and 0.2143 ns, with the base's synthesis script and settings, in the
working tree that commit baf3b11 took in. It is set against the synthesis
of the same sources at 8.850 ns (``build/fix/synth``, the netlist that
revisions A1 and B1 are proved against), built from the same checkout.

=================================== ================= ================= ==========
Item                                8.850 ns          7.142 ns          Change
=================================== ================= ================= ==========
Cells (synthesis summary)           43,687            45,027            +3.1%
Cells (sign-off's count)            43,677            45,017            +3.1%
Registers                           5,875             5,875             0
Clock gate cells                    601               601               0
Area with the macros                1,476,584 um2     1,486,261 um2     +0.7%
Standard cells                      664,032 um2       673,709 um2       +1.5%
Estimate of synthesis               met, 0.18 ns      met, 0.06 ns
                                    to spare          to spare
Latest path of the estimate         lane 0's          a 512x32 bank's
                                    ``op_sample`` to  read data to its
                                    ``prod_rr_low``   ``rdata``
=================================== ================= ================= ==========

Sign-off's count of 43,677 is the figure of revisions A1 and B1 in
``runs/signoff.csv``; the synthesis summary counts 10 cells more in both.
At 7.142 ns synthesis spent 1,340 cells and 9,677 um2 on faster logic, and
its own estimate no longer names a logic path as the latest. In the grade's
placed trial (R24f) the stretch offset's path has 36 cells and +0.460 ns
on placement estimates before any repair, and 33 cells routed (R25): the
probe's compare and select into an ``a21o_2``, then the offset's subtract
and clamp, of ``a221oi``, ``a21oi``, ``nand2`` and ``nor2b`` cells.
Synthesis at the grade's period thus built the path 9 cells shorter than
the base's, with 5.36 ns from clock pin to data pin routed against 6.64 ns,
and repair had no need to size it.

The floorplan took the base's die height (``FIXED_DIE_HEIGHT`` 1,270.08 um
in ``flow/f140.mk``) and gave the base's die and core:

.. code-block:: text

   floorplan: cells 759199 um2 (after scan), macros 812552 um2
   floorplan: die 2540.16 x 1270.08 um, core 2517.12 x 1247.40 um
   floorplan: fixed die, utilization at the trial's cell growth 53.1%
