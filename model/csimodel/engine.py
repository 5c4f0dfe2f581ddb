"""The whole engine as a chain of the unit models."""

from . import canc, lane, nest, regen, report, whiten
from .config import N_RB
from .fixedpoint import to_unsigned, usat

ANTENNAS = 4
TX_PORTS = 4
HYPOTHESES = 32
SAMPLES_PER_RB = 4


def pack_beat(beat, bits, stride):
    """Four (I, Q) pairs into one word, antenna a at [stride a + bits - 1 : stride a]."""
    word = 0
    for antenna, (value_i, value_q) in enumerate(beat):
        word |= to_unsigned(value_i, bits) << (stride * antenna)
        word |= to_unsigned(value_q, bits) << (stride * antenna + bits)
    return word


def stream_word(beat):
    return pack_beat(beat, 12, 24)


def sram_word(beat):
    return pack_beat(beat, 16, 32)


def sample_tags(tags):
    return [(tag.half, tag.crs, tag.sgn) for tag in tags[regen.NEIGHBOR_BEATS:]]


def sample_words(residuals, parity):
    # ram_smp0 holds the even RBs, ram_smp1 the odd ones, four words per RB
    return [sram_word(residuals[rb][j]) for rb in range(parity, N_RB, 2) for j in range(SAMPLES_PER_RB)]


def covariance_words(cov):
    words = [[], [], [], []]
    for values in cov:
        for sram in range(4):
            word = 0
            for slot in range(4):
                word |= to_unsigned(values[4 * sram + slot], 16) << (16 * slot)
            words[sram].append(word)
    return words


def run(cfg, re_beats, ch_beats, drop_count=0, discard_count=0):
    """Report beats, lane traffic and the expected SRAM contents of one report.

    re_beats: 5200 beats in stream order, ch_beats: 400 beats, each four
    (I, Q) pairs of 12 bits.
    """
    tags = regen.tag_beats(cfg)

    est0, est1 = nest.neighbor_estimates(cfg, re_beats[:regen.NEIGHBOR_BEATS])
    zero_half = tuple((0, 0) for _ in range(ANTENNAS))
    est1_used = est1 if est1 is not None else [zero_half] * regen.N_HALVES

    residuals = canc.cancel(cfg, est0, est1_used, re_beats[regen.NEIGHBOR_BEATS:], sample_tags(tags))
    cov = canc.covariance(cfg, residuals)

    g_all = []
    results = []
    clamps = 0
    for rb in range(N_RB):
        h = [ch_beats[TX_PORTS * rb + port] for port in range(TX_PORTS)]
        g, rb_clamps = whiten.whiten(cov[rb], h, cfg.diag_load, cfg.cov_shift)
        clamps += rb_clamps
        g_all.append(g)
        results.append([lane.score(g, hyp) for hyp in range(HYPOTHESES)])

    clamp_count = usat(clamps, 16)
    beats, score = report.report(results, cfg.report_id, clamp_count, drop_count, discard_count)

    cov_words = covariance_words(cov)
    return {
        "report": beats,
        "fields": report.decode(beats),
        "results": results,
        "g": g_all,
        "clamps": clamp_count,
        "nest0": [sram_word(entry) for entry in est0],
        # ram_nest1 is not written in a one-port report
        "nest1": [sram_word(entry) for entry in est1] if est1 is not None else None,
        "smp0": sample_words(residuals, 0),
        "smp1": sample_words(residuals, 1),
        "cov0": cov_words[0],
        "cov1": cov_words[1],
        "cov2": cov_words[2],
        "cov3": cov_words[3],
        "score": score,
    }
