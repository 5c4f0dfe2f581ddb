"""Whitening of the serving channel by the Cholesky factor of each RB's covariance."""

import math

from .fixedpoint import narrow, rnd, usat

ACC_BITS = 40
L_BITS = 18
G_BITS = 16
Y_BITS = 16

# numerators are narrowed by NUMERATOR_SHIFT + e ahead of the scale multiply
NUMERATOR_SHIFT = 8
SCALE_SHIFT = 15

# A is held with 34 fractional bits once its block exponent is removed
A_POINT = 34
H_POINT = 26

TABLE_FIRST = 16
TABLE_LAST = 63

LOWER = [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)]


def table_entry(index):
    # segment [index/16, (index+1)/16) of the mantissa, y0 balanced over it
    low = math.sqrt(index / 16)
    high = math.sqrt((index + 1) / 16)
    y0 = round(65536 * 2 / (low + high))
    return 3 * y0, round(y0 ** 3 / 2 ** 32)


RSQRT_TABLE = {index: table_entry(index) for index in range(TABLE_FIRST, TABLE_LAST + 1)}


def lower_index(row, col):
    return row * (row - 1) // 2 + col


def magnitude(value):
    # ones' complement of a negative word, so the OR of magnitudes needs no adder
    return value if value >= 0 else -value - 1


def block_exponent(cov16, diag_load, parity):
    """Smallest b that the RTL derives from the OR of every word, so that |A| < 2^(2b)."""
    bits = 1 | diag_load
    for word in cov16:
        bits |= magnitude(word)
    return (bits.bit_length() + 2 + parity) // 2


def pivot_exponent(d):
    # smallest e >= 1 with d < 2^(16 + 2e)
    e = 1
    while d >= 1 << (16 + 2 * e):
        e += 1
    return e


def rsqrt(d):
    """Mantissa y (16 fractional bits) and exponent e with 1/sqrt(d) = y 2^(-23-e)."""
    e = pivot_exponent(d)
    quotient = d >> (2 * e)
    u = usat(quotient + ((d >> (2 * e - 1)) & 1), 16)
    w, c = RSQRT_TABLE[quotient >> 10]
    y = usat(rnd((w << 14) - u * c, 15), Y_BITS)
    return y, e


def cmul(x, c, conj):
    # x * conj(c) for A rows, x * c for H rows
    xr, xi = x
    cr, ci = c
    if conj:
        return xr * cr + xi * ci, xi * cr - xr * ci
    return xr * cr - xi * ci, xi * cr + xr * ci


def check_acc(value):
    assert -(1 << (ACC_BITS - 1)) <= value < 1 << (ACC_BITS - 1)


def scale(value, y, shift, bits):
    return tuple(narrow(part * y, shift, bits) for part in value)


def whiten(cov16, h, diag_load, cov_shift):
    """Return (g, clamps), g[c][a] = (I, Q) of the whitened column c."""
    parity = cov_shift & 1
    half = cov_shift >> 1
    b = block_exponent(cov16, diag_load, parity)
    threshold = max(diag_load, 1) << parity << (18 - 2 * b)
    diag = cov16[0:4]
    raw = [(cov16[4 + 2 * i] << parity, cov16[5 + 2 * i] << parity) for i in range(6)]

    # Cholesky factor of A 2^(-2b), 17 fractional bits
    lower = [None] * 6
    ys = [None] * 4
    clamps = 0
    for j in range(4):
        d = ((diag[j] + diag_load) << parity) << (A_POINT - 2 * b)
        for k in range(j):
            d -= cmul(lower[lower_index(j, k)], lower[lower_index(j, k)], True)[0]
        check_acc(d)
        if d >> 16 < threshold:
            d = threshold << 16
            clamps += 1
        ys[j] = rsqrt(d)
        y, e = ys[j]
        for r in range(j + 1, 4):
            index = lower_index(r, j)
            if j == 0:
                lower[index] = scale(raw[index], y, 2 * b + e - 11, L_BITS)
                continue
            acc_re = raw[index][0] << (A_POINT - 2 * b)
            acc_im = raw[index][1] << (A_POINT - 2 * b)
            for k in range(j):
                pr, pi = cmul(lower[lower_index(r, k)], lower[lower_index(j, k)], True)
                acc_re -= pr
                acc_im -= pi
            check_acc(acc_re)
            check_acc(acc_im)
            operand = (narrow(acc_re, NUMERATOR_SHIFT + e, L_BITS), narrow(acc_im, NUMERATOR_SHIFT + e, L_BITS))
            lower[index] = scale(operand, y, SCALE_SHIFT, L_BITS)

    # forward substitution, one TX port at a time
    g = []
    for column in h:
        z = []
        for j in range(4):
            y, e = ys[j]
            if j == 0:
                z.append(scale(column[0], y, half + b + e - 3, G_BITS))
                continue
            acc_re = column[j][0] << (H_POINT - half - b)
            acc_im = column[j][1] << (H_POINT - half - b)
            for k in range(j):
                pr, pi = cmul(z[k], lower[lower_index(j, k)], False)
                acc_re -= pr
                acc_im -= pi
            check_acc(acc_re)
            check_acc(acc_im)
            operand = (narrow(acc_re, NUMERATOR_SHIFT + e, G_BITS), narrow(acc_im, NUMERATOR_SHIFT + e, G_BITS))
            z.append(scale(operand, y, SCALE_SHIFT, G_BITS))
        g.append(z)
    return g, clamps


def whiten_float(cov16, h, diag_load, cov_shift):
    """Floating-point reference, G = 256 * chol(C)^-1 H with C the per-RE noise covariance."""
    import numpy as np

    a = np.zeros((4, 4), dtype=complex)
    for j in range(4):
        a[j, j] = cov16[j] + diag_load
    for i, (r, j) in enumerate(LOWER):
        a[r, j] = complex(cov16[4 + 2 * i], cov16[5 + 2 * i])
        a[j, r] = a[r, j].conjugate()
    noise = a * 2.0 ** cov_shift / 4
    chol = np.linalg.cholesky(noise)
    hm = np.array([[complex(i, q) for (i, q) in column] for column in h]).T
    return 256 * np.linalg.solve(chol, hm)
