import math
import random

import numpy as np
import pytest

from csimodel.fixedpoint import rnd, sat
from csimodel.whiten import RSQRT_TABLE, block_exponent, rsqrt, whiten, whiten_float

PAIRS = [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)]


def stored_cov(residuals, shift):
    def store(value):
        value = max(min(value, (1 << 27) - 1), -(1 << 27))
        return sat(rnd(value, shift), 16)

    cov = []
    for a in range(4):
        cov.append(store(int(sum(r[a].real ** 2 + r[a].imag ** 2 for r in residuals))))
    for a, b in PAIRS:
        value = sum(r[a] * r[b].conjugate() for r in residuals)
        cov += [store(int(value.real)), store(int(value.imag))]
    return cov


def random_channel(rng):
    return [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)] for _ in range(4)]


def as_matrix(g):
    return np.array([[complex(*g[c][a]) for c in range(4)] for a in range(4)])


def check_range(g):
    for column in g:
        for i, q in column:
            assert -32768 <= i <= 32767
            assert -32768 <= q <= 32767


def cov_from_matrix(r):
    cov = [int(round(r[a, a].real)) for a in range(4)]
    for a, c in PAIRS:
        cov += [int(round(r[a, c].real)), int(round(r[a, c].imag))]
    return [sat(v, 16) for v in cov]


def well_conditioned_cov(rng, power):
    # R = power * B B^H with B = I + 0.3 X keeps the condition number small
    b = np.eye(4) + 0.3 * (np.array([[rng.gauss(0, 1) for _ in range(4)] for _ in range(4)])
                           + 1j * np.array([[rng.gauss(0, 1) for _ in range(4)] for _ in range(4)]))
    return cov_from_matrix(power * b @ b.conj().T)


def spread_cov(rng, power, spread):
    # eigenvalues from 1 down to 1/spread along a random unitary basis
    x = np.array([[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)] for _ in range(4)])
    q, _ = np.linalg.qr(x)
    values = np.geomspace(1, 1 / spread, 4)
    return cov_from_matrix(power * q @ np.diag(values) @ q.conj().T)


def condition(cov, load):
    a = np.zeros((4, 4), dtype=complex)
    for j in range(4):
        a[j, j] = cov[j] + load
    for i, (r, c) in enumerate(PAIRS):
        a[r, c] = complex(cov[4 + 2 * i], cov[5 + 2 * i])
        a[c, r] = a[r, c].conjugate()
    return np.linalg.cond(a)


def worst_error(rng, make_cov, cases, max_condition):
    """Worst error over the cases in units of the bound 3 LSB + 0.2% of the largest entry."""
    worst = 0.0
    compared = 0
    for _ in range(cases):
        shift = rng.randint(0, 15)
        load = rng.choice([0, 1, 16])
        cov = make_cov()
        h = random_channel(rng)
        if condition(cov, load) > max_condition:
            continue
        try:
            reference = whiten_float(cov, h, load, shift)
        except np.linalg.LinAlgError:
            # rounding to 16 bits left the matrix indefinite
            continue
        if np.abs(reference).max() > 30000:
            continue
        g, clamps = whiten(cov, h, load, shift)
        if clamps:
            continue
        error = np.abs(as_matrix(g) - reference).max()
        worst = max(worst, error / (3 + 0.002 * np.abs(reference).max()))
        compared += 1
    return worst, compared


def test_rsqrt_accuracy():
    worst = 0.0
    for d in range(1 << 16, 1 << 34, 9973 * 4099):
        y, e = rsqrt(d)
        value = y * 2.0 ** (-23 - e)
        worst = max(worst, abs(value * math.sqrt(d) - 1))
    assert worst < 3.5e-4


def test_table_widths():
    for seed3, cube in RSQRT_TABLE.values():
        assert 0 < seed3 < 1 << 18
        assert 0 < cube < 1 << 16


def test_block_exponent_bounds_every_entry():
    rng = random.Random(4)
    for _ in range(2000):
        cov = [rng.randint(-32768, 32767) >> rng.randint(0, 15) for _ in range(16)]
        load = rng.choice([0, 1, rng.randint(0, 65535)])
        parity = rng.randint(0, 1)
        b = block_exponent(cov, load, parity)
        assert 1 <= b <= 9
        limit = 1 << (2 * b)
        for j in range(4):
            assert abs((cov[j] + load) << parity) < limit
        for word in cov[4:]:
            assert abs(word << parity) < limit
        assert max(load, 1) << parity < limit


def test_matches_float_when_well_conditioned():
    # diagonal of 256 or more and a condition number of 20 or less
    rng = random.Random(11)
    worst, compared = worst_error(rng, lambda: well_conditioned_cov(rng, 2 ** rng.uniform(8, 13)), 600, 20)
    assert compared > 300
    assert worst <= 1


def test_matches_float_with_small_diagonal():
    # a diagonal between 16 and 256 keeps the same bound
    rng = random.Random(12)
    worst, compared = worst_error(rng, lambda: well_conditioned_cov(rng, 2 ** rng.uniform(4, 8)), 600, 20)
    assert compared > 200
    assert worst <= 1


@pytest.mark.parametrize("spread, limit", [(100, 4), (1000, 20)])
def test_poorly_conditioned(spread, limit):
    rng = random.Random(13 + spread)
    worst, compared = worst_error(rng, lambda: spread_cov(rng, 2 ** rng.uniform(5, 15), spread), 600, 1000)
    assert compared > 150
    assert worst <= limit


def test_rank_one_without_load_is_clamped():
    rng = random.Random(5)
    total = 0
    for _ in range(50):
        shift = rng.randint(0, 6)
        v = [complex(rng.randint(-2000, 2000), rng.randint(-2000, 2000)) for _ in range(4)]
        residuals = [[x * s for x in v] for s in (1, 1, -1, 1)]
        cov = stored_cov(residuals, shift)
        g, clamps = whiten(cov, random_channel(rng), 0, shift)
        check_range(g)
        assert 1 <= clamps <= 4
        total += clamps
    assert total >= 100


def test_saturated_diagonal_is_clamped():
    # four residuals of 6,000 and 4,243(1+j) saturate the diagonal sums
    residuals = [[complex(6000, 0), complex(4243, 4243), complex(6000, 0), complex(4243, 4243)]] * 4
    cov = stored_cov(residuals, 8)
    assert cov[0] == 32767
    g, clamps = whiten(cov, random_channel(random.Random(3)), 16, 8)
    check_range(g)
    assert clamps >= 1


def test_arbitrary_words_stay_in_range():
    rng = random.Random(9)
    for _ in range(300):
        cov = [rng.randint(-32768, 32767) for _ in range(16)]
        load = rng.choice([0, rng.randint(0, 65535)])
        g, clamps = whiten(cov, random_channel(rng), load, rng.randint(0, 15))
        check_range(g)
        assert 0 <= clamps <= 4


def test_identity_scaling():
    # R = 0 and a load of 1 with cov_shift 2 is unit noise per RE, so G = 256 H
    h = [[(10 * c + a, -5 * a) for a in range(4)] for c in range(4)]
    g, clamps = whiten([0] * 16, h, 1, 2)
    assert clamps == 0
    for c in range(4):
        for a in range(4):
            assert g[c][a] == pytest.approx((256 * h[c][a][0], 256 * h[c][a][1]), abs=8)


def test_every_cov_shift():
    # odd shifts take the factor of the doubled covariance
    rng = random.Random(21)
    h = random_channel(rng)
    cov = well_conditioned_cov(rng, 3000)
    for shift in range(16):
        g, _ = whiten(cov, h, 16, shift)
        reference = whiten_float(cov, h, 16, shift)
        if np.abs(reference).max() <= 30000:
            assert np.abs(as_matrix(g) - reference).max() <= 3 + 0.002 * np.abs(reference).max()
