"""Subband sums, RI/PMI/CQI selection and the report beats."""

from .config import N_RB, N_SUBBANDS, SUBBAND_RBS
from .fixedpoint import usat

N_HYP = 32
N_VALUES = 48
WORDS_PER_SUBBAND = 12
SCORE_WORDS = N_SUBBANDS * WORDS_PER_SUBBAND

# TS 36.213, section 7.2.3, Table 7.2.3-1, efficiency of CQI 1 to 15 in units of 1e-4
CQI_EFFICIENCY = [1523, 2344, 3770, 6016, 8770, 11758, 14766, 19141,
                  24063, 27305, 33223, 39023, 45234, 51152, 55547]

# SE carries 8 fractional bits, so the thresholds are the efficiencies times 256
CQI_THRESHOLD = [(256 * e + 5000) // 10000 for e in CQI_EFFICIENCY]


def subband_rbs(s):
    return range(s * SUBBAND_RBS, min((s + 1) * SUBBAND_RBS, N_RB))


def value_index(hyp, layer):
    # rank 1 PMI h is value h, rank 2 PMI p layer l is value 16 + 2p + l
    if hyp < 16:
        return hyp
    return 16 + 2 * (hyp - 16) + layer


def hyp_values(hyp):
    if hyp < 16:
        return [hyp]
    return [value_index(hyp, 0), value_index(hyp, 1)]


def cqi(total, rbs):
    best = 0
    for c, threshold in enumerate(CQI_THRESHOLD, start=1):
        if total >= rbs * threshold:
            best = c
    return best


def subband_sums(results):
    sums = []
    for s in range(N_SUBBANDS):
        values = [0] * N_VALUES
        for rb in subband_rbs(s):
            for hyp in range(N_HYP):
                se0, se1 = results[rb][hyp]
                values[value_index(hyp, 0)] += se0
                if hyp >= 16:
                    values[value_index(hyp, 1)] += se1
        sums.append([usat(v, 16) for v in values])
    return sums


def score_words(sums):
    words = []
    for values in sums:
        for i in range(WORDS_PER_SUBBAND):
            word = 0
            for q in range(4):
                word |= values[4 * i + q] << (16 * q)
            words.append(word)
    return words


def select(sums):
    wide = [usat(sum(sums[s][v] for s in range(N_SUBBANDS)), 20) for v in range(N_VALUES)]

    best_hyp = 0
    best_total = -1
    for hyp in range(N_HYP):
        total = usat(sum(wide[v] for v in hyp_values(hyp)), 20)
        if total > best_total:
            best_hyp = hyp
            best_total = total
    return best_hyp, best_total, wide


def report(results, report_id, clamp_count, drop_count, discard_count):
    sums = subband_sums(results)
    words = score_words(sums)
    hyp, total, wide = select(sums)

    values = hyp_values(hyp)
    rank = len(values)
    layers = [wide[v] for v in values] + [0] * (2 - rank)
    wide_cqi = [cqi(layers[0], N_RB), cqi(layers[1], N_RB) if rank == 2 else 0]

    sub_cqi = [[], []]
    for s in range(N_SUBBANDS):
        rbs = len(subband_rbs(s))
        for layer in range(2):
            if layer < rank:
                sub_cqi[layer].append(cqi(sums[s][values[layer]], rbs))
            else:
                sub_cqi[layer].append(0)

    beat0 = report_id & 0xF
    beat0 |= rank << 4
    beat0 |= (hyp & 0xF) << 8
    beat0 |= wide_cqi[0] << 12
    beat0 |= wide_cqi[1] << 16
    beat0 |= total << 20
    beat0 |= (clamp_count & 0xFFFF) << 40

    beat1 = 0
    beat2 = 0
    for s in range(N_SUBBANDS):
        beat1 |= sub_cqi[0][s] << (4 * s)
        beat2 |= sub_cqi[1][s] << (4 * s)

    beat3 = (drop_count & 0xFFFF) | (discard_count & 0xFFFF) << 16
    return [beat0, beat1, beat2, beat3], words


def decode(beats):
    """Fields of a report, for test messages and the case list."""
    beat0, beat1, beat2, beat3 = beats
    return {
        "id": beat0 & 0xF,
        "ri": (beat0 >> 4) & 0x3,
        "pmi": (beat0 >> 8) & 0xF,
        "cqi": ((beat0 >> 12) & 0xF, (beat0 >> 16) & 0xF),
        "se_sum": (beat0 >> 20) & 0xFFFFF,
        "clamps": (beat0 >> 40) & 0xFFFF,
        "sub_cqi": ([(beat1 >> (4 * s)) & 0xF for s in range(N_SUBBANDS)],
                    [(beat2 >> (4 * s)) & 0xF for s in range(N_SUBBANDS)]),
        "dropped": beat3 & 0xFFFF,
        "discarded": (beat3 >> 16) & 0xFFFF,
    }
