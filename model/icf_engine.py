# ===========================================================================
# icf_engine.py  -  bit-exact RLS engine arithmetic
# ===========================================================================

import numpy as np

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

SP = 40
SPI = 8
DELTA = 1 << 16
FLOOR = 1 << 7
CEIL = (1 << 23) - 1
GROWTH = 1 << 22
TOL = 1 << 10
LAMBDA_MIN = 0xF000
LAMBDA_MAX = 0xFF00


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(value, -high - 1, high)


def saturates(value, bits):
    high = (1 << (bits - 1)) - 1
    return bool(np.any((value > high) | (value < -high - 1)))


# ---------------------------------------------------------------------------
# Engine
# ---------------------------------------------------------------------------

class Engine:

    def __init__(self, taps):
        self.taps = taps
        self.upper = np.triu(np.ones((taps, taps), dtype=bool))
        self.wr = np.zeros(taps, dtype=np.int64)
        self.wi = np.zeros(taps, dtype=np.int64)
        self.p_real = np.zeros((taps, taps), dtype=np.int64)
        self.p_imag = np.zeros((taps, taps), dtype=np.int64)
        self.identity = True
        self.force_abort = False
        self.reseed_pending = False
        self.updates = 0
        self.reseeds = 0
        self.aborts = 0

    def full_p(self):
        """Hermitian P from the stored upper triangle, or DELTA times the
        identity while the identity flag is set."""
        n = self.taps
        if self.identity:
            return (np.eye(n, dtype=np.int64) * DELTA, np.zeros((n, n), dtype=np.int64))
        real = np.where(self.upper, self.p_real, self.p_real.T)
        imag = np.where(self.upper, self.p_imag, -self.p_imag.T)
        return real, imag

    def written_diagonal(self):
        return np.diag(self.p_real).copy()

    def weights(self):
        return self.wr.copy(), self.wi.copy()

    def request_reseed(self):
        self.reseed_pending = True

    def update(self, ur, ui, dr, di, lam):
        """One update, with the abort and the rerun from the identity.
        Returns a record of the update."""
        record = {'aborted': False, 'forced': False, 'reseed_at_start': False}
        if self.reseed_pending:
            self.reseed_pending = False
            self.identity = True
            self.reseeds += 1
            record['reseed_at_start'] = True

        record['identity_at_start'] = self.identity
        done, detail = self.attempt(ur, ui, dr, di, lam)
        if not done:
            record['aborted'] = True
            record['forced'] = detail['forced']
            record['abort_a'] = detail['a_scaled']
            self.aborts += 1
            self.identity = True
            self.reseeds += 1
            record['identity_at_start'] = True
            done, detail = self.attempt(ur, ui, dr, di, lam)
        record.update(detail)
        self.updates += 1
        return record

    def attempt(self, ur, ui, dr, di, lam):
        ur = np.asarray(ur, dtype=np.int64)
        ui = np.asarray(ui, dtype=np.int64)
        ilam = (1 << 32) // lam

        # step 1, pi = P u
        p_real, p_imag = self.full_p()
        pir = sat(rnd(p_real @ ur - p_imag @ ui, SPI), 24)
        pii = sat(rnd(p_real @ ui + p_imag @ ur, SPI), 24)
        diag_max = int(np.max(np.diag(p_real)))

        # step 2, denominator and its test
        a_scaled = int(np.sum(ur * pir + ui * pii)) >> (SP - SPI - 16)
        den = min(max(lam + a_scaled, 0), (1 << 32) - 1)
        forced = self.force_abort
        if a_scaled < -TOL or den == 0 or forced:
            self.force_abort = False
            return False, {'forced': forced, 'a_scaled': a_scaled}
        g = min((1 << 18) - 1, (1 << 32) // den)

        # step 4, a priori error
        yr = rnd(int(np.sum(self.wr * ur + self.wi * ui)), 16)
        yi = rnd(int(np.sum(self.wr * ui - self.wi * ur)), 16)
        xir = int(sat(dr - yr, 18))
        xii = int(sat(di - yi, 18))

        # step 3, gain
        kr = sat(rnd(g * pir, 16), 24)
        ki = sat(rnd(g * pii, 16), 24)

        # step 5, weights
        shift = SP - SPI - 16
        self.wr = sat(self.wr + rnd(kr * xir + ki * xii, shift), 18)
        self.wi = sat(self.wi + rnd(ki * xir - kr * xii, shift), 18)

        # step 6, new upper triangle
        ptr = sat(rnd(pir, 6), 18)
        pti = sat(rnd(pii, 6), 18)
        shift = SP - 2 * SPI - 6
        t_real = p_real - rnd(np.outer(kr, ptr) + np.outer(ki, pti), shift)
        t_imag = p_imag - rnd(np.outer(ki, ptr) - np.outer(kr, pti), shift)
        grow_skip = diag_max > GROWTH
        if not grow_skip:
            t_real = rnd(t_real * ilam, 16)
            t_imag = rnd(t_imag * ilam, 16)
        t_real = np.where(self.upper, t_real, 0)
        t_imag = np.where(self.upper, t_imag, 0)
        np.fill_diagonal(t_imag, 0)
        saturated = saturates(t_real, 24) or saturates(t_imag, 24)
        self.p_real = sat(t_real, 24)
        self.p_imag = sat(t_imag, 24)
        self.identity = False

        # reseed check
        diagonal = np.diag(self.p_real)
        reseed = bool(np.any(diagonal < FLOOR) or np.any(diagonal >= CEIL) or saturated)
        if reseed:
            self.identity = True
            self.reseeds += 1
        return True, {'a_scaled': a_scaled, 'den': den, 'g': g, 'xi': (xir, xii),
                      'grow_skip': grow_skip, 'reseed_after': reseed}
