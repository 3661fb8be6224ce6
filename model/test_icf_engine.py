#!/usr/bin/env python3
# ===========================================================================
# test_icf_engine.py  -  scalar re-derivation of the engine steps
# ===========================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import icf_engine as k
from icf_engine import Engine


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


class Scalar:
    """The update steps of the fixed-point document, one entry at a time,
    with Python integers and the stored upper triangle only."""

    def __init__(self, taps):
        self.n = taps
        self.w = [(0, 0)] * taps
        self.p = {}
        self.identity = True

    def entry(self, i, j):
        if self.identity:
            return (k.DELTA, 0) if i == j else (0, 0)
        if i <= j:
            return self.p[(i, j)]
        real, imag = self.p[(j, i)]
        return (real, -imag)

    def update(self, u, d, lam, force=False):
        done = self.attempt(u, d, lam, force)
        if not done:
            self.identity = True
            self.attempt(u, d, lam, False)

    def attempt(self, u, d, lam, force):
        n = self.n
        ilam = (1 << 32) // lam
        pi = []
        for i in range(n):
            sr = si = 0
            for j in range(n):
                pr, pm = self.entry(i, j)
                sr += pr * u[j][0] - pm * u[j][1]
                si += pr * u[j][1] + pm * u[j][0]
            pi.append((sat(rnd(sr, k.SPI), 24), sat(rnd(si, k.SPI), 24)))
        diag_max = max(self.entry(i, i)[0] for i in range(n))

        a = sum(u[i][0] * pi[i][0] + u[i][1] * pi[i][1] for i in range(n))
        a_scaled = a >> (k.SP - k.SPI - 16)
        den = max(0, lam + a_scaled)
        if a_scaled < -k.TOL or den == 0 or force:
            return False
        g = min((1 << 18) - 1, (1 << 32) // den)

        yr = sum(w[0] * x[0] + w[1] * x[1] for w, x in zip(self.w, u))
        yi = sum(w[0] * x[1] - w[1] * x[0] for w, x in zip(self.w, u))
        xi = (sat(d[0] - rnd(yr, 16), 18), sat(d[1] - rnd(yi, 16), 18))

        gain = [(sat(rnd(g * p[0], 16), 24), sat(rnd(g * p[1], 16), 24)) for p in pi]
        shift = k.SP - k.SPI - 16
        self.w = [(sat(w[0] + rnd(c[0] * xi[0] + c[1] * xi[1], shift), 18),
                   sat(w[1] + rnd(c[1] * xi[0] - c[0] * xi[1], shift), 18))
                  for w, c in zip(self.w, gain)]

        pt = [(sat(rnd(p[0], 6), 18), sat(rnd(p[1], 6), 18)) for p in pi]
        shift = k.SP - 2 * k.SPI - 6
        new = {}
        saturated = False
        for i in range(n):
            for j in range(i, n):
                pr, pm = self.entry(i, j)
                tr = pr - rnd(gain[i][0] * pt[j][0] + gain[i][1] * pt[j][1], shift)
                tm = pm - rnd(gain[i][1] * pt[j][0] - gain[i][0] * pt[j][1], shift)
                if diag_max <= k.GROWTH:
                    tr = rnd(tr * ilam, 16)
                    tm = rnd(tm * ilam, 16)
                if i == j:
                    tm = 0
                saturated |= sat(tr, 24) != tr or sat(tm, 24) != tm
                new[(i, j)] = (sat(tr, 24), sat(tm, 24))
        self.p = new
        self.identity = False
        diagonal = [new[(i, i)][0] for i in range(n)]
        if saturated or min(diagonal) < k.FLOOR or max(diagonal) >= k.CEIL:
            self.identity = True
        return True


def stimulus(rng, length):
    """A quiet tone that lets P grow to GROWTH, full-scale noise that drives the
    diagonal below FLOOR, then a strong tone that aborts now and then."""
    t = np.arange(length)
    third = length // 3
    x = 8000 * np.exp(2j * np.pi * 0.041 * t) + 0.5 * rng.standard_normal(length)
    x[third:2 * third] = 20000 * (rng.standard_normal(third) + 1j * rng.standard_normal(third))
    x[2 * third:] = (20000 * np.exp(2j * np.pi * 0.041 * t[2 * third:]) +
                     40 * rng.standard_normal(length - 2 * third))
    real = np.clip(np.round(x.real), -32768, 32767).astype(np.int64)
    imag = np.clip(np.round(x.imag), -32768, 32767).astype(np.int64)
    return real, imag


def test_engine_matches_scalar_steps():
    rng = np.random.default_rng(3)
    grow_skips = after_checks = aborts = 0
    for taps in (8, 12, 16):
        length = 480
        real, imag = stimulus(rng, length)
        engine = Engine(taps)
        scalar = Scalar(taps)
        for n in range(taps, length):
            lam = (0xF000, 0xFF00, 0xFD71)[min(2, 3 * n // length)]
            force = n in (60, 61, 400)
            engine.force_abort = force
            record = engine.update(real[n - 1::-1][:taps], imag[n - 1::-1][:taps],
                                   int(real[n]), int(imag[n]), lam)
            grow_skips += record['grow_skip']
            after_checks += record['reseed_after']
            u = [(int(real[n - 1 - m]), int(imag[n - 1 - m])) for m in range(taps)]
            scalar.update(u, (int(real[n]), int(imag[n])), lam, force)
            assert [tuple(map(int, w)) for w in zip(*engine.weights())] == scalar.w
            assert engine.identity == scalar.identity
            if not engine.identity:
                for (i, j), value in scalar.p.items():
                    assert (int(engine.p_real[i, j]), int(engine.p_imag[i, j])) == value
        aborts += engine.aborts

    # every path of the steps was taken
    assert grow_skips > 0
    assert after_checks > 0
    assert aborts > 9


if __name__ == '__main__':
    test_engine_matches_scalar_steps()
    print('1 passed, 0 failed')
