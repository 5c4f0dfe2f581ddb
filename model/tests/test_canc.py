import math
import random

import pytest

from csimodel import canc
from csimodel.config import Config
from csimodel.fixedpoint import rnd

# worst cases derived in the canceller chapter
CRS_BOUND = 2
DATA_BOUND = 4


def half_up(x):
    return int(math.floor(x + 0.5))


def amplitude(pa):
    return 10 ** (-canc.PA_DB[pa] / 20)


def received(h, value):
    return [(half_up((hi * value[0] - hq * value[1])), half_up(hi * value[1] + hq * value[0])) for hi, hq in h]


def crs_value(pa, sgn):
    scale = amplitude(pa) / math.sqrt(2)
    return ((1 - 2 * (sgn & 1)) * scale, (1 - 2 * (sgn >> 1)) * scale)


def estimate(h, pa, rng):
    # sum of four despread CRS REs, as the estimator leaves it in ram_nest
    total = [[0, 0] for _ in h]
    for _ in range(4):
        sgn = rng.randrange(4)
        sign_i = 1 - 2 * (sgn & 1)
        sign_q = 1 - 2 * (sgn >> 1)
        for a, (yi, yq) in enumerate(received(h, crs_value(pa, sgn))):
            total[a][0] += sign_i * yi + sign_q * yq
            total[a][1] += sign_i * yq - sign_q * yi
    return [tuple(value) for value in total]


def random_channel(rng, low, high, spread=1.0):
    h = []
    for a in range(canc.ANTENNAS):
        radius = rng.uniform(low, high) * (1.0 if a == 0 else rng.uniform(spread, 1.0))
        angle = rng.uniform(0, 2 * math.pi)
        h.append((radius * math.cos(angle), radius * math.sin(angle)))
    return h


def constellation(mod):
    size = {0: 2, 1: 4, 2: 8}[mod]
    return [2 * k - size + 1 for k in range(size)]


def test_gain_table():
    assert canc.GAIN[4][0] == 2048
    assert canc.GAIN[7][0] == 2893
    assert canc.GAIN[0][2] == 896
    for pa in range(8):
        for mod in range(3):
            gain = canc.GAIN[pa][mod]
            assert 896 <= gain < 4096
            exact = 2 ** (canc.BASE_SHIFT[mod] + 2) / (math.sqrt(2) * amplitude(pa) * math.sqrt(canc.MOD_POWER[mod]))
            assert abs(gain - exact) <= 0.5


@pytest.mark.parametrize("pa", range(8))
@pytest.mark.parametrize("port", [0, 1])
def test_crs_cancels(pa, port):
    rng = random.Random(100 * pa + port)
    cfg = Config(pa=pa, two_ports=True, mod=2)
    worst = 0
    for _ in range(200):
        h0 = random_channel(rng, 10, 1000)
        h1 = random_channel(rng, 10, 1000)
        est = [estimate(h0, pa, rng), estimate(h1, pa, rng)]
        sgn = rng.randrange(4)
        y = received(h0 if port == 0 else h1, crs_value(pa, sgn))
        residual = canc.cancel_beat(cfg, est[0], est[1], y, 1 << port, sgn)
        worst = max(worst, max(abs(v) for pair in residual for v in pair))
    assert worst <= CRS_BOUND


def test_port1_position_is_data_with_one_port():
    cfg = Config(pa=4, two_ports=False, mod=0)
    est = [(4000, 0)] * 4
    y = [(900, -100)] * 4
    as_data = canc.cancel_beat(cfg, est, est, y, 2, 0)
    as_crs = canc.cancel_beat(Config(pa=4, two_ports=True), est, est, y, 2, 0)
    assert as_data != as_crs
    assert as_data == canc.cancel_beat(cfg, est, est, y, 0, 0)


def check_data_symbols(mod, pa, rng, low, high, spread):
    cfg = Config(pa=pa, mod=mod)
    norm = math.sqrt(canc.MOD_POWER[mod])
    worst = 0
    count = 0
    while count < 300:
        h = random_channel(rng, low, high, spread)
        est = estimate(h, pa, rng)
        level_i = rng.choice(constellation(mod))
        level_q = rng.choice(constellation(mod))
        y = received(h, (level_i / norm, level_q / norm))
        if max(abs(v) for pair in y for v in pair) > 2047:
            continue
        count += 1
        _, mantissa, threshold, _ = canc.half_params(cfg, est)
        z_i, z_q = canc.mrc(mantissa, y)
        assert canc.level(z_i, threshold, mod) == level_i
        assert canc.level(z_q, threshold, mod) == level_q
        residual = canc.cancel_beat(cfg, est, est, y, 0, 0)
        worst = max(worst, max(abs(v) for pair in residual for v in pair))
    return worst


@pytest.mark.parametrize("mod", [0, 1, 2])
@pytest.mark.parametrize("pa", range(8))
def test_data_symbols_slice_and_cancel(mod, pa):
    rng = random.Random(10 * mod + pa)
    assert check_data_symbols(mod, pa, rng, 300, 900, 1.0) <= DATA_BOUND


@pytest.mark.parametrize("mod", [0, 1, 2])
@pytest.mark.parametrize("pa", [0, 4, 7])
def test_data_symbols_at_full_scale(mod, pa):
    # outer points up to the 12-bit limit, one strong antenna
    rng = random.Random(100 + 10 * mod + pa)
    assert check_data_symbols(mod, pa, rng, 1200, 1850, 0.0) <= DATA_BOUND


@pytest.mark.parametrize("mod", [1, 2])
def test_data_symbols_weak_neighbor(mod):
    rng = random.Random(200 + mod)
    assert check_data_symbols(mod, 4, rng, 30, 100, 1.0) <= DATA_BOUND


def test_block_shift_and_mantissa():
    cfg = Config(pa=4, mod=0)
    cases = [
        ([(31, -32)] + [(0, 0)] * 3, 0, (31, -32)),
        ([(32, 0)] + [(0, 0)] * 3, 1, (16, 0)),
        ([(63, -63)] + [(0, 0)] * 3, 1, (31, -31)),
        ([(16384, 0)] + [(0, 0)] * 3, 10, (16, 0)),
        ([(-32768, 32767)] + [(0, 0)] * 3, 10, (-32, 31)),
    ]
    for est, shift, first in cases:
        got_shift, mantissa, _, _ = canc.half_params(cfg, est)
        assert got_shift == shift
        assert mantissa[0] == first


def test_threshold_sits_between_levels():
    # a noise-free 16QAM symbol at level 1 or 3 lands halfway to the threshold
    cfg = Config(pa=4, mod=1)
    rng = random.Random(3)
    norm = math.sqrt(canc.MOD_POWER[1])
    for _ in range(50):
        h = random_channel(rng, 300, 900)
        est = estimate(h, 4, rng)
        _, mantissa, threshold, _ = canc.half_params(cfg, est)
        for value in (1, 3):
            z_i, _ = canc.mrc(mantissa, received(h, (value / norm, 0)))
            ratio = z_i / threshold
            assert abs(ratio - value / 2) < 0.1 * value


def test_level_boundaries():
    # exactly on a boundary a value goes to the upper point
    assert canc.level(100, 100, 1) == 3
    assert canc.level(99, 100, 1) == 1
    assert canc.level(-100, 100, 1) == -1
    assert canc.level(-101, 100, 1) == -3
    assert canc.level(300, 100, 2) == 7
    assert canc.level(299, 100, 2) == 5
    assert canc.level(32768, 65535, 2) == 1
    assert canc.level(10 ** 6, 100, 0) == 1


def test_threshold_clamps():
    # a large power and gain would pass 16 bits, and every |z| stays below it
    cfg = Config(pa=7, mod=1)
    est = [(-32768, -32768)] * 4
    shift, mantissa, threshold, _ = canc.half_params(cfg, est)
    assert shift == 10
    assert mantissa[0] == (-32, -32)
    assert threshold == 65535


def test_residual_saturates():
    # reachable only with estimates beyond four full-scale CRS values
    cfg = Config(pa=7, mod=0)
    est = [(2000, 2000), (-32768, 32767), (0, -32768), (0, 2000)]
    y = [(2047, 0), (0, -2048), (2047, 2047), (0, 2047)]
    residual = canc.cancel_beat(cfg, est, est, y, 0, 0)
    assert residual[1] == (0, 8191)
    assert residual[2] == (-3739, -3739)
    assert residual[3] == (353, 2400)


def saturating_samples():
    r = [(6000, 0), (4243, 4243), (0, 6000), (-4243, 4243)]
    return [r] * 4


def test_covariance_saturates():
    samples = saturating_samples()
    sums = canc.accumulate(samples)
    limit = (1 << 27) - 1
    assert sums[0:4] == [limit] * 4
    assert sums[4] == 4 * 4243 * 6000
    assert sums[5] == 4 * 4243 * 6000
    assert sums[7] == limit
    stored = canc.covariance(Config(cov_shift=15), [samples])[0]
    assert stored[0] == rnd(limit, 15) == 4096
    assert stored[4] == rnd(4 * 4243 * 6000, 15) == 3108
    assert canc.covariance(Config(cov_shift=8), [samples])[0][0] == 32767


def test_covariance_saturates_negative():
    samples = [[(8191, -8192), (-8192, 8191), (0, 0), (0, 0)]] * 4
    sums = canc.accumulate(samples)
    assert sums[4] == -(1 << 27)
    assert canc.covariance(Config(cov_shift=0), [samples])[0][4] == -32768


def test_covariance_rounds_half_up():
    samples = [[(1, 1), (1, 0), (0, 0), (0, 0)]] * 4
    sums = canc.accumulate(samples)
    assert sums[0] == 8
    assert sums[5] == -4
    stored = canc.covariance(Config(cov_shift=4), [samples])[0]
    assert stored[0] == 1
    stored = canc.covariance(Config(cov_shift=3), [samples])[0]
    assert stored[5] == 0
    assert stored[4] == 1


def test_cancel_orders_beats():
    rng = random.Random(7)
    cfg = Config(pa=4, mod=1, two_ports=True)
    est0 = [[(rng.randrange(-9000, 9000), rng.randrange(-9000, 9000)) for _ in range(4)] for _ in range(200)]
    est1 = [[(rng.randrange(-9000, 9000), rng.randrange(-9000, 9000)) for _ in range(4)] for _ in range(200)]
    beats = [[(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(4)] for _ in range(400)]
    tags = [(2 * (index // 4) + (index % 2), rng.randrange(3), rng.randrange(4)) for index in range(400)]
    residuals = canc.cancel(cfg, est0, est1, beats, tags)
    half, crs, sgn = tags[37]
    assert residuals[9][1] == canc.cancel_beat(cfg, est0[half], est1[half], beats[37], crs, sgn)
