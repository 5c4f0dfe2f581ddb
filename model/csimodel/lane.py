"""Scoring of one codebook hypothesis on the whitened channel of one RB."""

import math

from .fixedpoint import narrow, rnd, usat

# u_n of the 4-port codebook as powers of w = exp(j pi / 4)
CODEBOOK_U = [
    (0, 4, 4, 4),
    (0, 6, 0, 2),
    (0, 0, 4, 0),
    (0, 2, 0, 6),
    (0, 5, 6, 7),
    (0, 7, 2, 5),
    (0, 1, 6, 3),
    (0, 3, 2, 1),
    (0, 4, 0, 0),
    (0, 6, 4, 6),
    (0, 0, 0, 4),
    (0, 2, 4, 2),
    (0, 4, 4, 0),
    (0, 4, 0, 4),
    (0, 0, 4, 4),
    (0, 0, 0, 0),
]

# second column of the rank-2 precoder, counted from 0
RANK2_COLUMN = [3, 1, 1, 1, 3, 3, 2, 2, 1, 3, 2, 2, 1, 2, 2, 1]

INV_SQRT2 = 23170
E_BITS = 17
A_BITS = 28
LOG_FRACTION = 12
C_BITS = 15
SE_GAIN = 1741
SE_CAP = 1422

TABLE_BITS = 6
REMAINDER_BITS = 10


def hypothesis(hyp):
    """Rank and PMI of hypothesis 0 to 31."""
    return (2, hyp - 16) if hyp >= 16 else (1, hyp)


def columns(hyp):
    rank, pmi = hypothesis(hyp)
    return [0, RANK2_COLUMN[pmi]] if rank == 2 else [0]


def phase(pmi, row, column):
    """W_n[row][column] = w^phase / 2 before the rank scaling."""
    if row == column:
        return 0
    u = CODEBOOK_U[pmi]
    return (4 + u[row] - u[column]) % 8


def precoder(pmi):
    """W_n as complex floats, for checks against the standard's definition."""
    w = complex(math.cos(math.pi / 4), math.sin(math.pi / 4))
    return [[w ** phase(pmi, row, column) / 2 for column in range(4)] for row in range(4)]


def rotate(value, quarter):
    i, q = value
    if quarter == 0:
        return i, q
    if quarter == 1:
        return -q, i
    if quarter == 2:
        return -i, -q
    return q, -i


def effective_column(g, pmi, column):
    """Column of E = G W for every antenna, 17 bits with 8 fractional bits.

    W entries are w^k / 2. Even k are sign and swap operations on G. The odd
    terms are summed first and turned by w once, with 1/sqrt(2) as 23170 / 2^15.
    """
    result = []
    for antenna in range(4):
        even_i = even_q = odd_i = odd_q = 0
        for port in range(4):
            k = phase(pmi, port, column)
            i, q = rotate(g[port][antenna], k >> 1)
            if k & 1:
                odd_i += i
                odd_q += q
            else:
                even_i += i
                even_q += q
        full_i = (even_i << 15) + INV_SQRT2 * (odd_i - odd_q)
        full_q = (even_q << 15) + INV_SQRT2 * (odd_i + odd_q)
        result.append((narrow(full_i, 16, E_BITS), narrow(full_q, 16, E_BITS)))
    return result


def gram(e0, e1):
    """Exact sums in Q.16: |e0|^2, |e1|^2 and e0^H e1."""
    a00 = sum(i * i + q * q for i, q in e0)
    a11 = sum(i * i + q * q for i, q in e1)
    real = sum(i0 * i1 + q0 * q1 for (i0, q0), (i1, q1) in zip(e0, e1))
    imag = sum(i0 * q1 - q0 * i1 for (i0, q0), (i1, q1) in zip(e0, e1))
    return a00, a11, real, imag


def gram_from_squares(e0, e1):
    """Gram sums as the lane forms them, from squares only.

    Per antenna, |e0|^2, |e1|^2, |e0 + e1|^2 and |(i0 + q1) + j(q0 - i1)|^2
    are summed. The last two exceed |e0|^2 + |e1|^2 by 2 Re and 2 Im of
    conj(e0) e1. Returns the four sums.
    """
    plain0 = sum(i * i + q * q for i, q in e0)
    plain1 = sum(i * i + q * q for i, q in e1)
    real = sum((i0 + i1) ** 2 + (q0 + q1) ** 2 for (i0, q0), (i1, q1) in zip(e0, e1))
    imag = sum((i0 + q1) ** 2 + (q0 - i1) ** 2 for (i0, q0), (i1, q1) in zip(e0, e1))
    return plain0, plain1, real, imag


def determinant_steps(b0, b1, real, imag):
    """Running sums of 4 det = (b0 + b1)^2 - (b0 - b1)^2 - 4 real^2 - 4 imag^2."""
    steps = [(b0 + b1) ** 2]
    steps.append(steps[-1] - (b0 - b1) ** 2)
    steps.append(steps[-1] - 4 * real * real)
    steps.append(steps[-1] - 4 * imag * imag)
    return steps


def diagonal(accumulator, rank):
    """1 + A_kk in Q.8 for rank 1, and 2 + 2 A_kk for rank 2."""
    offset = 256 if rank == 1 else 512
    return usat(rnd(accumulator + (offset << 8), 8), A_BITS)


def log_table():
    return [round(2 ** 15 * math.log2(1 + index / 2 ** TABLE_BITS)) for index in range(2 ** TABLE_BITS + 1)]


LOG_TABLE = log_table()
LOG_SLOPE = [LOG_TABLE[index + 1] - LOG_TABLE[index] for index in range(2 ** TABLE_BITS)] + [0]


def log2_fixed(x):
    """log2 of a positive integer in Q.12."""
    assert x > 0
    position = x.bit_length() - 1
    if position >= 16:
        mantissa = rnd(x, position - 16)
    else:
        mantissa = x << (16 - position)
    fraction = mantissa - (1 << 16)
    index = fraction >> REMAINDER_BITS
    remainder = fraction & ((1 << REMAINDER_BITS) - 1)
    y = LOG_TABLE[index] + rnd(LOG_SLOPE[index] * remainder, REMAINDER_BITS)
    return (position << LOG_FRACTION) + rnd(y, 15 - LOG_FRACTION)


def efficiency(capacity):
    """Spectral efficiency in Q.8 from log2(1 + SINR) in Q.12."""
    capacity = usat(capacity, C_BITS)
    return min(rnd(capacity * SE_GAIN, 15), SE_CAP)


def rank2_terms(g, hyp):
    """b0, b1 and det = b0 b1 - re^2 - im^2 of a rank-2 hypothesis."""
    layers = [effective_column(g, hyp - 16, column) for column in columns(hyp)]
    a00, a11, real, imag = gram(layers[0], layers[1])
    b0 = diagonal(a00, 2)
    b1 = diagonal(a11, 2)
    real = narrow(real, 8, A_BITS)
    imag = narrow(imag, 8, A_BITS)
    return b0, b1, b0 * b1 - real * real - imag * imag


def capacities(g, hyp):
    """log2(1 + SINR) per layer in Q.12, before clamping."""
    rank, pmi = hypothesis(hyp)
    if rank == 1:
        layer = effective_column(g, pmi, 0)
        a00 = gram(layer, layer)[0]
        return [log2_fixed(diagonal(a00, 1)) - (8 << LOG_FRACTION)]
    b0, b1, det = rank2_terms(g, hyp)
    log_det = log2_fixed(det)
    nine = 9 << LOG_FRACTION
    return [log_det - log2_fixed(b1) - nine, log_det - log2_fixed(b0) - nine]


def score(g, hyp):
    """(se0, se1) of hypothesis hyp. g[c][a] = (I, Q) of TX port c at antenna a."""
    values = [efficiency(capacity) for capacity in capacities(g, hyp)]
    return values[0], values[1] if len(values) > 1 else 0


def score_float(g, hyp):
    """Floating-point reference: 0.85 log2(1 + SINR) per layer, capped."""
    rank, pmi = hypothesis(hyp)
    w = precoder(pmi)
    cols = columns(hyp)
    scale = 1 / math.sqrt(rank) / 256
    e = [[sum(complex(*g[port][antenna]) * w[port][column] for port in range(4)) * scale
          for antenna in range(4)] for column in cols]
    a = [[sum(x.conjugate() * y for x, y in zip(e[k], e[l])) for l in range(rank)] for k in range(rank)]
    if rank == 1:
        sinr = [a[0][0].real]
    else:
        det = ((1 + a[0][0]) * (1 + a[1][1]) - a[0][1] * a[1][0]).real
        sinr = [det / (1 + a[1][1].real) - 1, det / (1 + a[0][0].real) - 1]
    result = [min(0.85 * math.log2(1 + max(s, 0)), SE_CAP / 256) for s in sinr]
    return result + [0.0] * (2 - rank)


def to_words(g):
    """The four g_data words of G, column c first."""
    words = []
    for column in g:
        word = 0
        for antenna, (i, q) in enumerate(column):
            word |= (i & 0xFFFF) << (32 * antenna)
            word |= (q & 0xFFFF) << (32 * antenna + 16)
        words.append(word)
    return words
