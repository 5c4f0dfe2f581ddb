"""Neighbor channel estimate per half RB and CRS port."""

from .fixedpoint import to_signed, to_unsigned
from .regen import N_HALVES, NEIGHBOR_BEATS, tag_beats

ANTENNAS = 4
FIELD_BITS = 16


def despread(sample, sgn):
    # multiply by the conjugate of the unscaled QPSK symbol (a + jb)
    y_i, y_q = sample
    a = 1 - 2 * (sgn & 1)
    b = 1 - 2 * (sgn >> 1)
    return a * y_i + b * y_q, a * y_q - b * y_i


def neighbor_estimates(cfg, re_beats):
    """Sum of the four despread CRS REs of each half RB, per port.

    re_beats holds the 4800 neighbor-phase beats, each four (I, Q) tuples.
    Returns (est0, est1), each 200 entries of four (I, Q) tuples. est1 is
    None in a one-port report, because ram_nest1 is not written then.
    """
    tags = tag_beats(cfg, NEIGHBOR_BEATS)
    sums = [[[[0, 0] for _ in range(ANTENNAS)] for _ in range(N_HALVES)] for _ in range(2)]
    for tag, beat in zip(tags, re_beats):
        for port in range(2):
            if not (tag.crs >> port) & 1:
                continue
            for antenna in range(ANTENNAS):
                d_i, d_q = despread(beat[antenna], tag.sgn)
                field = sums[port][tag.half][antenna]
                field[0] += d_i
                field[1] += d_q
    est = [[[tuple(field) for field in half] for half in port] for port in sums]
    return est[0], est[1] if cfg.two_ports else None


def pack_word(entry):
    word = 0
    for antenna, (value_i, value_q) in enumerate(entry):
        word |= to_unsigned(value_i, FIELD_BITS) << (32 * antenna)
        word |= to_unsigned(value_q, FIELD_BITS) << (32 * antenna + 16)
    return word


def unpack_word(word):
    entry = []
    for antenna in range(ANTENNAS):
        value_i = to_signed(word >> (32 * antenna), FIELD_BITS)
        value_q = to_signed(word >> (32 * antenna + 16), FIELD_BITS)
        entry.append((value_i, value_q))
    return tuple(entry)
