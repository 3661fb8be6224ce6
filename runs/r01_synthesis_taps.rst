.. ===========================================================================
.. r01_synthesis_taps.rst  -  cell counts and the choice of TAPS
.. ===========================================================================

=======================================
R01 Cell Counts and the Choice of TAPS
=======================================

1 Runs
======

The full RTL was synthesized at each tap count with registers kept and the
slow Liberty of the cells and macros (``make taps``). The first synthesis ran
on the working tree before the constraints commit (76d8a4a), the second at
commit 95c8e78. The counts are listed in the following table. Area includes
the ten macros (812,552 um2), and slack is the synthesis estimate with ideal
clocks and no repair.

=========== ====== ======== ========== ===================== ===========
RTL         Taps   Cells    Registers  Area with macros, um2 Slack, ns
=========== ====== ======== ========== ===================== ===========
first       8      52,789   6,304      1,557,026             -1.12
first       12     67,055   7,996      1,758,751             -1.37
first       16     80,261   9,688      1,947,834             -1.51
95c8e78     8      51,751   5,875      1,535,962             -1.50
95c8e78     12     64,779   7,287      1,716,340             -1.19
95c8e78     16     77,238   8,699      1,888,961             -1.24
=========== ====== ======== ========== ===================== ===========

2 Decision
==========

No tap count comes near the plan's estimate of 32,000 cells. Eight taps is
the nearest, 62% above it, so ``TAPS`` is 8 (commit 8841032). At 12 taps the
count is about twice the estimate and close to the specification's planned
64,000 cells.

The first synthesis spent 10,409 cells on ``a22oi`` gates, most of them the
enable and read multiplexers of register vectors in the engine and the
lanes, and the flip-flops take about 40% of the standard-cell area
(``sg13g2_dfrbpq_1`` is 49 um2). The engine alone is about 32,800 cells at 12
taps. The estimate did not count the engine's vector registers (u, pi, k and
w of N complex entries each) nor the registers at the ten macros' pins.

At 8 taps the update bound scales to 200 cycles. The engine's unit bench
measures 147 cycles within a source and 184 in the worst case, an abort on a
source's first update, so the bound holds with 16 cycles to spare.

3 Left Open
===========

Clock gates inferred by synthesis were estimated to bring the engine from
32,800 to 27,400 cells at 12 taps, but were not tried, because their test
enables would have to be tied to ``scan_en`` by the flow.
