import random

from csimodel import report

EFFICIENCY = [0.1523, 0.2344, 0.3770, 0.6016, 0.8770, 1.1758, 1.4766, 1.9141,
              2.4063, 2.7305, 3.3223, 3.9023, 4.5234, 5.1152, 5.5547]


def flat_results(se0, se1=0):
    return [[(se0, se1 if hyp >= 16 else 0) for hyp in range(32)] for _ in range(100)]


def random_results(seed):
    rng = random.Random(seed)
    return [[(rng.randrange(1423), rng.randrange(1423) if hyp >= 16 else 0)
             for hyp in range(32)] for _ in range(100)]


def test_thresholds_follow_the_cqi_table():
    assert report.CQI_THRESHOLD == [int(256 * e + 0.5) for e in EFFICIENCY]
    assert report.CQI_THRESHOLD[0] == 39
    assert report.CQI_THRESHOLD[14] == 1422


def test_cqi_steps_exactly_at_the_threshold():
    for rbs in (4, 8, 100):
        for c, threshold in enumerate(report.CQI_THRESHOLD, start=1):
            assert report.cqi(rbs * threshold, rbs) == c
            assert report.cqi(rbs * threshold - 1, rbs) == c - 1
    assert report.cqi(0, 100) == 0
    assert report.cqi(1 << 20, 100) == 15


def test_subbands_are_eight_rbs_and_the_last_four():
    sizes = [len(report.subband_rbs(s)) for s in range(13)]
    assert sizes == [8] * 12 + [4]
    assert report.subband_rbs(12) == range(96, 100)


def test_score_words_place_every_value():
    results = [[(hyp, 100 + hyp if hyp >= 16 else 0) for hyp in range(32)] for _ in range(100)]
    _, words = report.report(results, 0, 0, 0, 0)
    assert len(words) == 156
    for s in range(13):
        rbs = len(report.subband_rbs(s))
        for hyp in range(32):
            for layer, v in enumerate(report.hyp_values(hyp)):
                word = words[12 * s + v // 4]
                value = (word >> (16 * (v % 4))) & 0xFFFF
                expected = rbs * (hyp if layer == 0 else 100 + hyp)
                assert value == expected, (s, hyp, layer)


def test_rank1_ignores_se1():
    plain = flat_results(500)
    noisy = [[(se0, 999 if hyp < 16 else se1) for hyp, (se0, se1) in enumerate(row)] for row in plain]
    assert report.report(plain, 3, 1, 2, 3) == report.report(noisy, 3, 1, 2, 3)


def test_ties_go_to_the_lower_hypothesis():
    # rank 2 layers of 250 each tie with rank 1 at 500, so rank 1 PMI 0 wins
    results = [[(500, 0) if hyp < 16 else (250, 250) for hyp in range(32)] for _ in range(100)]
    fields = report.decode(report.report(results, 0, 0, 0, 0)[0])
    assert (fields["ri"], fields["pmi"]) == (1, 0)

    # one more LSB on rank 2 PMI 5 in one RB wins
    results[37][21] = (250, 251)
    fields = report.decode(report.report(results, 0, 0, 0, 0)[0])
    assert (fields["ri"], fields["pmi"]) == (2, 5)
    assert fields["se_sum"] == 50001


def test_rank2_report_fields():
    results = flat_results(100)
    for row in results:
        row[16 + 9] = (700, 400)
    beats, _ = report.report(results, 0xA, 0x1234, 0x55, 0x66)
    fields = report.decode(beats)
    assert fields["id"] == 0xA
    assert fields["ri"] == 2
    assert fields["pmi"] == 9
    assert fields["se_sum"] == 110000
    # 700 / 256 = 2.73 b/s/Hz is CQI 10, 400 / 256 = 1.56 is CQI 7
    assert fields["cqi"] == (10, 7)
    assert fields["sub_cqi"] == ([10] * 13, [7] * 13)
    assert fields["clamps"] == 0x1234
    assert (fields["dropped"], fields["discarded"]) == (0x55, 0x66)
    assert beats[0] >> 56 == 0
    assert beats[1] >> 52 == 0


def test_rank1_leaves_codeword1_empty():
    results = flat_results(300)
    results[10][4] = (1000, 0)
    fields = report.decode(report.report(results, 0, 0, 0, 0)[0])
    assert (fields["ri"], fields["pmi"]) == (1, 4)
    assert fields["cqi"][1] == 0
    assert fields["sub_cqi"][1] == [0] * 13
    # subband 1 holds RB 10: (7 * 300 + 1000) / 8 = 387.5 is CQI 7, the others 300 is CQI 5
    assert fields["sub_cqi"][0] == [5, 7] + [5] * 11


def test_full_scale_sums_fit():
    results = flat_results(4095, 4095)
    beats, words = report.report(results, 0, 0, 0, 0)
    assert max(words) == (8 * 4095) * 0x0001000100010001
    fields = report.decode(beats)
    assert fields["se_sum"] == 2 * 100 * 4095
    assert fields["cqi"] == (15, 15)


def test_selection_matches_a_direct_search():
    for seed in range(5):
        results = random_results(seed)
        fields = report.decode(report.report(results, 0, 0, 0, 0)[0])
        totals = []
        for hyp in range(32):
            layers = [sum(results[rb][hyp][layer] for rb in range(100)) for layer in range(2 if hyp >= 16 else 1)]
            totals.append(sum(layers))
        best = max(range(32), key=lambda hyp: (totals[hyp], -hyp))
        assert fields["ri"] == (2 if best >= 16 else 1)
        assert fields["pmi"] == best % 16
        assert fields["se_sum"] == totals[best]
