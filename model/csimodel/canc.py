"""Canceller and covariance accumulator."""

import math

from .fixedpoint import rnd, sat, usat

N_RB = 100
SAMPLES_PER_RB = 4
ANTENNAS = 4

PA_DB = (-6.0, -4.77, -3.0, -1.77, 0.0, 1.0, 2.0, 3.0)
MOD_POWER = (2, 10, 42)

RESIDUAL_BITS = 14
ACC_BITS = 28
COV_BITS = 16

MANTISSA_BITS = 6
SLICE_RE_BITS = 8
THRESHOLD_BITS = 16

# hc = rnd(e * GAIN, BASE_SHIFT), one shift per modulation
BASE_SHIFT = (10, 11, 12)


def _half_up(x):
    return int(math.floor(x + 0.5))


def _gain(pa, mod):
    amplitude = 10 ** (-PA_DB[pa] / 20)
    return _half_up(2 ** (BASE_SHIFT[mod] + 2) / (math.sqrt(2) * amplitude * math.sqrt(MOD_POWER[mod])))


# GAIN[pa][mod] = 2^(BASE_SHIFT + 2) / (sqrt(2) p sqrt(K)), 12 bits unsigned
GAIN = tuple(tuple(_gain(pa, mod) for mod in range(3)) for pa in range(8))

# SRAM order of the 16 stored values, as (a, b, part)
COV_ORDER = (
    (0, 0, "re"), (1, 1, "re"), (2, 2, "re"), (3, 3, "re"),
    (1, 0, "re"), (1, 0, "im"), (2, 0, "re"), (2, 0, "im"),
    (2, 1, "re"), (2, 1, "im"), (3, 0, "re"), (3, 0, "im"),
    (3, 1, "re"), (3, 1, "im"), (3, 2, "re"), (3, 2, "im"),
)


def _mod_index(mod):
    # MOD 3 is reserved and behaves as QPSK
    return mod if mod in (0, 1, 2) else 0


def block_shift(est0):
    """Smallest right shift that brings every component of a half into 6 bits."""
    bits = max((v if v >= 0 else ~v).bit_length() for pair in est0 for v in pair)
    return max(0, bits - (MANTISSA_BITS - 1))


def half_params(cfg, est0):
    """Per half RB: block shift, mantissas, threshold and base hc (1/16 LSB)."""
    mod = _mod_index(cfg.mod)
    gain = GAIN[cfg.pa][mod]
    shift = block_shift(est0)
    mantissa = [(sat(rnd(i, shift), MANTISSA_BITS), sat(rnd(q, shift), MANTISSA_BITS)) for i, q in est0]
    power = sum(i * i + q * q for i, q in mantissa)
    threshold = usat(rnd(power * gain, BASE_SHIFT[mod] + 7 - shift), THRESHOLD_BITS)
    base = [(rnd(i * gain, BASE_SHIFT[mod]), rnd(q * gain, BASE_SHIFT[mod])) for i, q in est0]
    return shift, mantissa, threshold, base


def slice_re(y):
    """The RE as the slicer sees it, 8 bits per component."""
    return [(sat(rnd(i, 4), SLICE_RE_BITS), sat(rnd(q, 4), SLICE_RE_BITS)) for i, q in y]


def level(z, threshold, mod):
    """Signed odd constellation level (1, 3, 5 or 7) of one MRC component."""
    magnitude = z if z >= 0 else -z - 1
    steps = 0
    mod = _mod_index(mod)
    if mod >= 1 and magnitude >= threshold:
        steps += 1
    if mod == 2 and magnitude >= 2 * threshold:
        steps += 1
    if mod == 2 and magnitude >= 3 * threshold:
        steps += 1
    value = 2 * steps + 1
    return -value if z < 0 else value


def mrc(mantissa, y):
    y8 = slice_re(y)
    z_i = sum(ei * yi + eq * yq for (ei, eq), (yi, yq) in zip(mantissa, y8))
    z_q = sum(ei * yq - eq * yi for (ei, eq), (yi, yq) in zip(mantissa, y8))
    return z_i, z_q


def crs_removed(est, sgn, y):
    """y minus the regenerated CRS est * c / 8, with c = (1 - 2 c0) + j (1 - 2 c1)."""
    sign_i = 1 - 2 * (sgn & 1)
    sign_q = 1 - 2 * ((sgn >> 1) & 1)
    out = []
    for (ei, eq), (yi, yq) in zip(est, y):
        out.append((yi - rnd(sign_i * ei - sign_q * eq, 3), yq - rnd(sign_q * ei + sign_i * eq, 3)))
    return out


def data_removed(base, level_i, level_q, y):
    out = []
    for (hi, hq), (yi, yq) in zip(base, y):
        v_i = level_i * hi - level_q * hq
        v_q = level_q * hi + level_i * hq
        out.append((yi - rnd(v_i, 4), yq - rnd(v_q, 4)))
    return out


def cancel_beat(cfg, est0, est1, y, crs, sgn):
    """Residual of one sample RE, with est0/est1 the estimates of its half RB."""
    if crs & 1:
        raw = crs_removed(est0, sgn, y)
    elif crs & 2 and cfg.two_ports:
        raw = crs_removed(est1, sgn, y)
    else:
        _, mantissa, threshold, base = half_params(cfg, est0)
        z_i, z_q = mrc(mantissa, y)
        level_i = level(z_i, threshold, cfg.mod)
        level_q = level(z_q, threshold, cfg.mod)
        raw = data_removed(base, level_i, level_q, y)
    return [(sat(i, RESIDUAL_BITS), sat(q, RESIDUAL_BITS)) for i, q in raw]


def cancel(cfg, est0, est1, sample_beats, tags):
    """Residuals of the 400 sample REs.

    est0, est1: 200 half-RB words, each four (I, Q) pairs of the 16-bit sums.
    sample_beats: 400 REs in stream order, each four (I, Q) pairs of 12 bits.
    tags: per beat (half, crs, sgn) as the regenerator sends them on x_half,
    x_crs and x_sgn. Beat i belongs to RB i // 4, sample i % 4.
    Returns residuals[rb][sample][antenna] = (I, Q).
    """
    residuals = [[None] * SAMPLES_PER_RB for _ in range(N_RB)]
    for index, (y, (half, crs, sgn)) in enumerate(zip(sample_beats, tags)):
        rb, j = divmod(index, SAMPLES_PER_RB)
        residuals[rb][j] = cancel_beat(cfg, est0[half], est1[half], y, crs, sgn)
    return residuals


def cov_term(r, a, b, part):
    ia, qa = r[a]
    ib, qb = r[b]
    if part == "re":
        return ia * ib + qa * qb
    return qa * ib - ia * qb


def accumulate(samples):
    """The 16 saturated 28-bit sums of one RB, in SRAM order."""
    sums = [0] * len(COV_ORDER)
    for r in samples:
        for index, (a, b, part) in enumerate(COV_ORDER):
            sums[index] = sat(sums[index] + cov_term(r, a, b, part), ACC_BITS)
    return sums


def covariance(cfg, residuals):
    """Stored covariance words: per RB 16 values of 16 bits in SRAM order."""
    words = []
    for samples in residuals:
        sums = accumulate(samples)
        words.append([sat(rnd(value, cfg.cov_shift), COV_BITS) for value in sums])
    return words
