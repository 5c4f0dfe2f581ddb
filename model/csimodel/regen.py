"""Neighbor CRS regeneration and RE stream tagging."""

import math
from collections import namedtuple

from .config import N_RB

NC = 1600
N_HALVES = 2 * N_RB
RB_SUBCARRIERS = 12
NEIGHBOR_BEATS = 4 * RB_SUBCARRIERS * N_RB
SAMPLE_BEATS = 4 * N_RB
REPORT_BEATS = NEIGHBOR_BEATS + SAMPLE_BEATS

# subframe symbols that carry CRS, in stream order
CRS_SYMBOLS = (0, 4, 7, 11)

# m' = m + N_RB_max - N_RB, so the first pair of sequence bits is c(20)
M_OFFSET = 110 - N_RB
SEQUENCE_START = 2 * M_OFFSET

PA_DB = (-6.0, -4.77, -3.0, -1.77, 0.0, 1.0, 2.0, 3.0)
AMP_SCALE = 4096


def crs_amplitude(pa_db):
    ratio = 10.0 ** (-pa_db / 20.0)
    return math.floor(AMP_SCALE * ratio / math.sqrt(2.0) + 0.5)


CRS_AMP = tuple(crs_amplitude(pa) for pa in PA_DB)

MASK31 = (1 << 31) - 1


# Gold state: bit i holds x(n + i)
def x1_step(state):
    feedback = (state ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 30)


def x2_step(state):
    feedback = (state ^ (state >> 1) ^ (state >> 2) ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 30)


def advance(state, steps, step):
    for _ in range(steps):
        state = step(state)
    return state


def x2_columns(steps):
    return [advance(1 << i, steps, x2_step) for i in range(31)]


X1_START = advance(1, NC + SEQUENCE_START, x1_step)
X2_COLUMNS = x2_columns(NC + SEQUENCE_START)


def x2_start(c_init):
    # the x2 fast-forward is linear over GF(2)
    state = 0
    for i in range(31):
        if (c_init >> i) & 1:
            state ^= X2_COLUMNS[i]
    return state


def c_init(cell_id, subframe, symbol):
    # symbol is the index within the subframe, 0 to 13
    ns = 2 * subframe + symbol // 7
    l = symbol % 7
    n_cp = 1
    return ((7 * (ns + 1) + l + 1) * (2 * cell_id + 1) << 10) + 2 * cell_id + n_cp


def gold_sequence(c_init_value, length, offset=0):
    """c(offset) to c(offset + length - 1) by the stepped registers."""
    x1 = advance(1, NC + offset, x1_step)
    x2 = advance(c_init_value & MASK31, NC + offset, x2_step)
    bits = []
    for _ in range(length):
        bits.append((x1 ^ x2) & 1)
        x1 = x1_step(x1)
        x2 = x2_step(x2)
    return bits


def symbol_sequence(cell_id, subframe, symbol):
    """c(20) onwards for one symbol, as the RTL produces it from the fast-forward."""
    x1 = X1_START
    x2 = x2_start(c_init(cell_id, subframe, symbol))
    bits = []
    for _ in range(2 * N_HALVES):
        bits.append((x1 ^ x2) & 1)
        x1 = x1_step(x1)
        x2 = x2_step(x2)
    return bits


def port_offset(cell_id, symbol, port):
    # v is 0 for port 0 in the first symbol of a slot and 3 in symbol 4
    v = 0 if symbol % 7 == 0 else 3
    if port == 1:
        v = 3 - v
    return (v + cell_id % 6) % 6


def crs_flags(cfg, symbol, subcarrier):
    if symbol not in CRS_SYMBOLS:
        return 0
    flags = 0
    ports = 2 if cfg.two_ports else 1
    for port in range(ports):
        if subcarrier % 6 == port_offset(cfg.cell_id, symbol, port):
            flags |= 1 << port
    return flags


Tag = namedtuple("Tag", "sample sym half rb j crs sgn crs_i crs_q last")


def _tag(cfg, sequences, sample, sym, symbol, subcarrier, rb, j, last):
    half = subcarrier // 6
    crs = crs_flags(cfg, symbol, subcarrier)
    if crs == 0:
        return Tag(sample, sym, half, rb, j, 0, 0, 0, 0, last)
    bits = sequences[symbol]
    c_i = bits[2 * half]
    c_q = bits[2 * half + 1]
    amp = CRS_AMP[cfg.pa]
    return Tag(sample, sym, half, rb, j, crs, c_i | (c_q << 1),
               (1 - 2 * c_i) * amp, (1 - 2 * c_q) * amp, last)


def tag_beats(cfg, n_beats=REPORT_BEATS):
    symbols = set(CRS_SYMBOLS) | {symbol for symbol, _ in cfg.samples}
    sequences = {s: symbol_sequence(cfg.cell_id, cfg.subframe, s) for s in symbols}
    tags = []
    for beat in range(min(n_beats, REPORT_BEATS)):
        last = beat == REPORT_BEATS - 1
        if beat < NEIGHBOR_BEATS:
            sym = beat // (RB_SUBCARRIERS * N_RB)
            subcarrier = beat % (RB_SUBCARRIERS * N_RB)
            tag = _tag(cfg, sequences, 0, sym, CRS_SYMBOLS[sym], subcarrier,
                       subcarrier // RB_SUBCARRIERS, 0, last)
        else:
            rb, j = divmod(beat - NEIGHBOR_BEATS, 4)
            symbol, k = cfg.samples[j]
            tag = _tag(cfg, sequences, 1, 0, symbol, RB_SUBCARRIERS * rb + k, rb, j, last)
        tags.append(tag)
    return tags
