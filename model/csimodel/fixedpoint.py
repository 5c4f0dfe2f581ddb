"""Rounding and saturation shared by every unit."""


def rnd(x, s):
    # round half up, arithmetic shift
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, w):
    low = -(1 << (w - 1))
    high = (1 << (w - 1)) - 1
    return min(max(x, low), high)


def usat(x, w):
    return min(max(x, 0), (1 << w) - 1)


def narrow(x, s, w):
    return sat(rnd(x, s), w)


def to_unsigned(x, w):
    return x & ((1 << w) - 1)


def to_signed(x, w):
    x &= (1 << w) - 1
    return x - (1 << w) if x >> (w - 1) else x
