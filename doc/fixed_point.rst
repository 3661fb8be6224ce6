.. ===========================================================================
.. fixed_point.rst  -  number formats and engine arithmetic
.. ===========================================================================

Number Formats and Engine Arithmetic
====================================

This section fixes every number format and rounding of the predictor and the
RLS engine, so that the RTL and the reference model agree bit for bit. Every
complex value is a pair of two's complement integers. ``>>`` is an arithmetic
right shift, ``rnd(v, s)`` is ``(v + 2^(s-1)) >> s`` (round half up), and
``satB(v)`` clamps v to the B-bit signed range. Real and imaginary parts are
handled alike unless a step says otherwise.

Formats
-------

The formats are listed in the following table. A value's real meaning is its
integer times the stated scale.

=============== ====== =========================== =================================
Quantity        Bits   Scale                       Notes
=============== ====== =========================== =================================
Sample x, d     16     1 LSB                       Input samples, differences
Regressor u     18     1 LSB                       Source value sign-extended
Weight w        18     2^-16                       Range -2 to 2
P entry         24     2^-SP                       Upper triangle, diagonal real
pi, k           24     2^-(SP-SPI)                 Vectors of one update
lambda          16     2^-16                       ``LAMBDA`` register, unsigned
1/lambda        18     2^-16                       Unsigned, from the reciprocal unit
den             32     2^-16                       Unsigned
g               18     2^-16                       Unsigned
=============== ====== =========================== =================================

The constants are listed in the following table.

=========== ========= ==============================================================
Constant    Value     Meaning
=========== ========= ==============================================================
SP          40        Binary point of P
SPI         8         Shift from the step 1 sum to pi
DELTA       2^16      Seed on the diagonal of P, as an integer
FLOOR       2^4       A new diagonal below this reseeds
CEIL        2^23 - 1  A new diagonal at this value (saturated) reseeds
GROWTH      2^21      1/lambda is not applied while the largest diagonal read exceeds it
TOL         2^10      Abort when u^H pi, in den's scale, is below -TOL
=========== ========= ==============================================================

The values above are the starting point of the reference model, and the model
may move them. The final values are those in the model and in this table.

Update steps
------------

One update takes the regressor u = (u_1 .. u_N), where u_k is the source
sample k places before the desired sample d, and the forgetting factor
``LAMBDA`` sampled when the update starts.

1. 1/lambda: ``ilam = floor(2^32 / LAMBDA)``, by the reciprocal unit.
2. Step 1: for each i, ``s1_i = sum_j P_ij * u_j`` exactly, with
   P_ij = conj(P_ji) for j < i; ``pi_i = sat24(rnd(s1_i, SPI))``. With the
   identity flag set, P is DELTA times the identity and no entry is read.
3. Step 2: ``a = sum_i (ur_i*pir_i + ui_i*pii_i)`` exactly (the real part of
   u^H pi); ``den = LAMBDA + (a >> (SP - SPI - 16))``, saturated to the
   unsigned 32-bit range, with a negative result taken as 0.
4. Denominator test: the update is aborted when ``(a >> (SP - SPI - 16)) <
   -TOL``, when den is 0, or when ``TEST.FORCE_ABORT`` is set.
5. ``g = min(2^18 - 1, floor(2^32 / den))``.
6. Step 4: ``y = rnd(sum_k conj(w_k) * u_k, 16)`` exactly summed;
   ``xi = sat18(d - y)``.
7. Step 3: ``k_i = sat24(rnd(g * pi_i, 16))``.
8. Step 5: ``w_i = sat18(w_i + rnd(k_i * conj(xi), SP - SPI - 16))``.
9. Step 6: for each stored entry i <= j, with ``pt_j = rnd(pi_j, 6)`` (18
   bits), ``t = P_ij - rnd(k_i * conj(pt_j), SP - 2*SPI - 6)`` exactly,
   then ``P_ij(new) = sat24(rnd(t * ilam, 16))``, or ``sat24(t)`` while the
   largest diagonal entry read in step 1 exceeds GROWTH. A diagonal entry
   keeps only its real part. With the identity flag set, P_ij is DELTA on the
   diagonal and 0 elsewhere.
10. Reseed check: if any new diagonal entry is below FLOOR or at CEIL, or any
    part of a new entry saturated, the identity flag is set for the next
    update.
