.. ===========================================================================
.. fixed_point.rst  -  number formats and engine arithmetic
.. ===========================================================================

====================================
Number Formats and Engine Arithmetic
====================================

1 Conventions
=============

This document fixes every number format and rounding of the predictor and the
RLS engine, so that the RTL and the reference model in ``model/`` agree bit
for bit. Every complex value is a pair of two's complement integers,
and real and imaginary parts are handled alike unless a step says otherwise.
``>>`` is an arithmetic right shift, ``rnd(v, s)`` is ``(v + 2^(s-1)) >> s``
(round half up), and ``satB(v)`` clamps v to the B-bit signed range. A sum
written as exact is formed at a width that cannot overflow.

2 Formats and Constants
=======================

2.1 Formats
-----------

The formats are listed in the following table. The real value of a quantity
is its integer times the stated scale.

=============== ====== =========================== =================================
Quantity        Bits   Scale                       Notes
=============== ====== =========================== =================================
Sample x, d     16     1 LSB                       Input samples, differences
Regressor u     18     1 LSB                       Source value sign-extended
Weight w        18     2^-16                       Range -2 to 2
P entry         24     2^-SP                       Upper triangle, diagonal real
pi, k           24     2^-(SP-SPI)                 Vectors of one update
pt              18     2^-(SP-SPI-6)               pi rounded for step 6
lambda          16     2^-16                       ``LAMBDA`` register, unsigned
1/lambda        18     2^-16                       Unsigned, from the reciprocal unit
den             32     2^-16                       Unsigned
g               18     2^-16                       Unsigned
=============== ====== =========================== =================================

2.2 Constants
-------------

The constants are listed in the following table. This table is the only place
where their values are given.

=========== =============== ==========================================================
Constant    Value           Meaning
=========== =============== ==========================================================
SP          40              Binary point of P
SPI         8               Shift from the step 1 sum to pi
DELTA       2^16            Seed on the diagonal of P, as an integer
FLOOR       2^7             A new diagonal entry below this reseeds
CEIL        2^23 - 1        A new diagonal entry at this value (saturated) reseeds
GROWTH      2^22            1/lambda is not applied while the largest diagonal read exceeds it
TOL         2^10            Abort when u^H pi, in the scale of den, is below -TOL
LAMBDA      0xF000..0xFF00  Legal range of the ``LAMBDA`` register (0.9375 to 0.99609)
=========== =============== ==========================================================

DELTA and SPI are chosen together. With the identity flag set, pi is
``DELTA * u >> SPI``, which stays inside 24 bits for every 16-bit source value,
so the first update after a reseed never saturates pi. GROWTH lies one bit
below CEIL, which leaves room for one scaling by 1/lambda at the smallest
legal lambda (1.067 times) without saturation.

FLOOR and the largest lambda are also chosen together. A diagonal entry v
grows under 1/lambda only while ``v * (ilam - 2^16)`` is at least 2^15,
because the rounding of step 6 otherwise returns v unchanged. An entry below
that bound can never regrow once the input that drove it down goes away. At
0xFF00 the bound is 128, which is FLOOR, so every diagonal entry that is not
reseeded can still grow. A larger LAMBDA would raise the bound to 2,048 at
0xFFF0, and a FLOOR that high would reseed P every few tens of updates on
broadband training data above about 2,300 LSB rms at the reset value of
``LAMBDA``.

3 Update Steps
==============

One update takes the regressor u = (u_1 .. u_N), where u_k is the source
sample k places before the desired sample d, and the forgetting factor
``LAMBDA`` sampled when the update starts. The steps run in the order below.

1. 1/lambda: ``ilam = floor(2^32 / LAMBDA)``, by the reciprocal unit.
2. Step 1: for each i, ``s1_i = sum_j P_ij * u_j`` exactly, over every j
   from 1 to N, with P_ij = conj(P_ji) for j < i;
   ``pi_i = sat24(rnd(s1_i, SPI))``. Every stored entry is read once. With
   the identity flag set, P is DELTA times the identity and no entry is read.
3. Step 2: ``a = sum_i (ur_i*pir_i + ui_i*pii_i)`` exactly (the real part of
   u^H pi); ``den = LAMBDA + (a >> (SP - SPI - 16))``, saturated to the
   unsigned 32-bit range, with a negative result taken as 0.
4. Denominator test: the update is aborted when ``(a >> (SP - SPI - 16)) <
   -TOL``, when den is 0, or when ``TEST.FORCE_ABORT`` is set. A value of
   ``a >> 16`` between -TOL and -1 is accepted as rounding.
5. ``g = min(2^18 - 1, floor(2^32 / den))``.
6. Step 4: ``y = rnd(sum_k conj(w_k) * u_k, 16)`` exactly summed, with
   conj(w) u = (wr*ur + wi*ui) + j(wr*ui - wi*ur);
   ``xi = sat18(d - y)``. The weights are those before this update.
7. Step 3: ``k_i = sat24(rnd(g * pi_i, 16))``.
8. Step 5: ``w_i = sat18(w_i + rnd(k_i * conj(xi), SP - SPI - 16))``.
9. Step 6: for each stored entry i <= j, with ``pt_j = sat18(rnd(pi_j, 6))``,
   ``t = P_ij - rnd(k_i * conj(pt_j), SP - 2*SPI - 6)`` exactly,
   then ``P_ij(new) = sat24(rnd(t * ilam, 16))``, or ``sat24(t)`` while the
   largest diagonal entry read in step 1 exceeds GROWTH. P_ij here is the
   value read in step 1 (the same bank). A diagonal entry keeps only its real
   part, and its imaginary part is written as 0. With the identity flag set,
   P_ij is DELTA on the diagonal and 0 elsewhere, and the largest diagonal
   entry is DELTA.
10. Reseed check: if any new diagonal entry is below FLOOR or at CEIL, or any
    part of a new entry other than a diagonal imaginary part saturated in
    step 6, the identity flag is set for the next update.

An aborted update changes nothing but the identity flag: no weight is written
and P is not written. The rerun repeats steps 1 to 10 from the identity with
the same u, d and ilam, and ``TEST.FORCE_ABORT`` is then clear. Because a
rerun starts from the identity, its denominator is at least LAMBDA and it
cannot abort.

Step 6 uses the products ``k_i * conj(pt_j)`` for the stored entries only, so
the new P is Hermitian by construction. In steady state the step 1 sum of an
entry along a strong tone is close to the rounding of the entries, and ``a``
can be slightly negative. TOL accepts that rounding. A value beyond it means
that P is no longer positive along u, and the update is aborted.

4 Predictor and Differences
===========================

The forecast and the differences are specified in the interface datasheet
(sections 3.3 and 4.1). The forecast uses the same complex product and
rounding as step 4, with the active weights and the N accepted samples before
x[n] in place of u.

5 Convergence
=============

The figures below were produced by the reference model with the following
command, which trains the engine alone on one probe of 1,024 samples
(1,024 - N updates) with a tone at 0.0123 of the sample rate and
``LAMBDA`` = 0xFD71 unless stated. The figures vary with the tone's frequency
and are not bounds.

.. code-block:: text

   python3 model/icf_model.py --report

On a clean tone, where only the rounding of the samples to 16 bits excites
the other directions, the diagonal of P in those directions grows to GROWTH
and stays there, and no entry reaches CEIL. The mean error falls by 35 to
60 dB from the first 64 updates to the last 512 and holds for the whole
probe. A reseed in the table is an abort of the kind described below for
strong tones. The results are listed in the following table.

====== ========== ================= ================== ========
Taps   Tone (LSB) Error, last 512   Tone suppression   Reseeds
====== ========== ================= ================== ========
8      1,000      7.6 dB            52.4 dB            0
8      8,000      7.9 dB            70.2 dB            0
8      16,000     6.4 dB            77.7 dB            1
12     1,000      8.1 dB            51.9 dB            0
12     8,000      19.7 dB           58.4 dB            0
12     16,000     9.5 dB            74.6 dB            1
16     1,000      8.6 dB            51.4 dB            0
16     8,000      15.0 dB           63.1 dB            1
16     16,000     17.7 dB           66.3 dB            1
====== ========== ================= ================== ========

The error is the mean a priori error power in LSB squared, in dB. It stays
above the rounding noise of the samples (-7.8 dB) because a weight update
smaller than half an LSB of the 18-bit weight is rounded away once the error
is a few LSB, so the weights stop moving. With any noise of a few LSB in the
data this floor disappears.

With the tone 50 dB above the noise, the error over the last 512 updates is
0.5 to 0.85 dB above the noise floor at every tap count for tones of 1,000,
8,000 and 16,000 LSB.

The supported ingress-to-noise range is 0 to 60 dB. Over that range, at
``LAMBDA`` = 0xFD71 and 12 taps, the error after one probe is within 1.7 dB of
the noise floor for tones of 1,000 to 23,000 LSB, provided that the samples
do not clip. At 70 dB the error rises 1 to 11 dB above the floor, the most for
weak tones whose noise is below 2 LSB rms. A tone above about 16,000 LSB puts
the eigenvalue of P along the tone within a few LSB of zero, so u^H pi turns
negative beyond TOL a few times in a thousand updates. Each such update is
aborted and rerun from the identity, and the error stays within 1 dB of the
floor. The sweep is listed in the following table, as the error above the
floor in dB and the reseeds in one probe.

========== ========== ========== ========== ========== ========== ========== ==========
``LAMBDA`` Tone (LSB) 0 dB       20 dB      40 dB      50 dB      60 dB      70 dB
========== ========== ========== ========== ========== ========== ========== ==========
0xFD71     1,000      0.8 / 0    0.9 / 0    0.6 / 0    0.7 / 0    1.7 / 0    11.0 / 0
0xFD71     4,000      1.2 / 1    0.9 / 0    0.8 / 0    0.6 / 0    0.8 / 0    2.3 / 0
0xFD71     8,000      1.0 / 0    1.0 / 1    0.8 / 0    0.7 / 0    0.8 / 1    2.6 / 0
0xFD71     16,000     clips      1.3 / 3    0.8 / 2    0.7 / 3    0.8 / 1    1.9 / 3
0xFD71     23,000     clips      1.5 / 3    0.9 / 4    1.0 / 3    0.8 / 4    1.1 / 3
0xF000     8,000      2.4 / 0    2.5 / 0    1.3 / 0    0.7 / 0    2.8 / 0    8.3 / 0
0xFF00     8,000      1.8 / 4    0.9 / 1    0.7 / 0    0.6 / 0    0.7 / 0    2.2 / 0
========== ========== ========== ========== ========== ========== ========== ==========

A tone that lies exactly on a subcarrier cancels in the prefix differences,
so prefix windows alone carry only noise. In the model (same command, 12
taps, tone 30 dB above the noise, windows of 64 samples), the gain of the
filter at the tone is -60 dB after the probe. Without stretches of the
retained probe it rises to -19 dB after 20 windows and to +1 dB after 40,
about 12 ms at one window in seven symbols. With the stretches it stays
between -56 and -71 dB over the same 40 windows.

6 Reference Model
=================

The reference model is Python 3 with NumPy. Its commands are listed in the
following table, and each ends in under a minute.

================================================= ======================================================
Command                                           Result
================================================= ======================================================
``python3 model/gen_cases.py``                    Writes every vector under ``tests/cases`` (4 processes)
``python3 model/gen_cases.py --update-cycles N``  Same, with the symbols at the end of the windows run
                                                  two update intervals long, for N cycles at 12 taps
``python3 model/gen_cases.py --trace RUN``        Prints the engine's decisions in one run at 12 taps
``python3 model/icf_model.py --report``           Prints the figures of section 5
``python3 model/test_icf_engine.py``              Checks the engine against a scalar form of section 3
================================================= ======================================================

The files that the generator writes are described in
``tests/cases/CASES.rst`` and ``tests/cases/ENGINE_FORMAT.rst``, which it
also writes.
