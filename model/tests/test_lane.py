import cmath
import math
import random

import pytest

from csimodel import lane

# spectral efficiency LSBs (1/256 b/s/Hz) allowed against floating point
TOLERANCE = 2.5


def householder(pmi):
    u = [cmath.exp(1j * math.pi * power / 4) for power in lane.CODEBOOK_U[pmi]]
    norm = sum(abs(value) ** 2 for value in u)
    return [[(row == column) - 2 * u[row] * u[column].conjugate() / norm for column in range(4)] for row in range(4)]


def clip(value):
    return max(-32768, min(32767, int(round(value))))


def gaussian_channel(rng, amplitude):
    return [[(clip(rng.gauss(0, amplitude)), clip(rng.gauss(0, amplitude))) for antenna in range(4)] for port in range(4)]


def correlated_channel(rng, amplitude, spread):
    x = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for antenna in range(4)]
    y = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for port in range(4)]
    channel = []
    for port in range(4):
        column = []
        for antenna in range(4):
            value = amplitude * (x[antenna] * y[port] + spread * complex(rng.gauss(0, 1), rng.gauss(0, 1)))
            column.append((clip(value.real), clip(value.imag)))
        channel.append(column)
    return channel


def diagonal_channel(gain):
    return [[(gain if antenna == port else 0, 0) for antenna in range(4)] for port in range(4)]


@pytest.mark.parametrize("pmi", range(16))
def test_precoder_is_the_householder_matrix(pmi):
    expected = householder(pmi)
    actual = lane.precoder(pmi)
    for row in range(4):
        for column in range(4):
            assert abs(actual[row][column] - expected[row][column]) < 1e-12


@pytest.mark.parametrize("pmi", range(16))
def test_precoder_is_unitary_and_hermitian(pmi):
    w = lane.precoder(pmi)
    for row in range(4):
        for column in range(4):
            product = sum(w[k][row].conjugate() * w[k][column] for k in range(4))
            assert abs(product - (row == column)) < 1e-12
            assert abs(w[row][column] - w[column][row].conjugate()) < 1e-12


def test_rank1_columns_are_beams():
    # W_0 to W_7 give the eight beams [1, w^k, w^2k, w^3k] / 2 with w = exp(j pi/4),
    # k = 0, 2, 4, 6, 1, 3, 5, 7, and W_8 to W_15 only QPSK entries
    for pmi, k in enumerate([0, 2, 4, 6, 1, 3, 5, 7]):
        w = lane.precoder(pmi)
        for row in range(4):
            assert abs(2 * w[row][0] - cmath.exp(1j * math.pi * k * row / 4)) < 1e-12
    columns = set()
    for pmi in range(16):
        column = tuple(lane.phase(pmi, row, 0) for row in range(4))
        if pmi >= 8:
            assert all(value % 2 == 0 for value in column)
        columns.add(column)
    assert len(columns) == 16


def test_rank2_column_sets():
    sets = {pmi: lane.columns(16 + pmi)[1] + 1 for pmi in range(16)}
    assert [pmi for pmi in range(16) if sets[pmi] == 4] == [0, 4, 5, 9]
    assert [pmi for pmi in range(16) if sets[pmi] == 2] == [1, 2, 3, 8, 12, 15]
    assert [pmi for pmi in range(16) if sets[pmi] == 3] == [6, 7, 10, 11, 13, 14]


def test_identity_channel_rank1():
    # G = 2 I: A11 = 4 for every PMI, so C = log2(5)
    expected = round(256 * 0.85 * math.log2(5))
    for hyp in range(16):
        se0, se1 = lane.score(diagonal_channel(512), hyp)
        assert abs(se0 - expected) <= 1
        assert se1 == 0


def test_identity_channel_rank2():
    # G = 2 I: A = 2 I at rank 2, so each layer has C = log2(3)
    expected = round(256 * 0.85 * math.log2(3))
    for hyp in range(16, 32):
        se0, se1 = lane.score(diagonal_channel(512), hyp)
        assert abs(se0 - expected) <= 1
        assert abs(se1 - expected) <= 1


@pytest.mark.parametrize("amplitude", [4, 16, 64, 256, 1024, 4096, 8192])
def test_gaussian_channels_against_float(amplitude):
    rng = random.Random(amplitude)
    for trial in range(12):
        g = gaussian_channel(rng, amplitude)
        for hyp in range(32):
            fixed = lane.score(g, hyp)
            reference = lane.score_float(g, hyp)
            for layer in range(2):
                assert abs(fixed[layer] - 256 * reference[layer]) <= TOLERANCE, (trial, hyp, layer)


@pytest.mark.parametrize("spread", [0.0, 0.001, 0.01, 0.1])
def test_correlated_channels_against_float(spread):
    # nearly rank-1 G at high SNR, where det(I + A) cancels most
    rng = random.Random(int(spread * 1000) + 7)
    for trial in range(12):
        g = correlated_channel(rng, rng.choice([256, 1024, 4096, 8192]), spread)
        for hyp in range(16, 32):
            fixed = lane.score(g, hyp)
            reference = lane.score_float(g, hyp)
            for layer in range(2):
                assert abs(fixed[layer] - 256 * reference[layer]) <= TOLERANCE, (trial, hyp, layer)


def test_zero_channel():
    g = diagonal_channel(0)
    for hyp in range(32):
        assert lane.score(g, hyp) == (0, 0)


@pytest.mark.parametrize("corner", [-32768, 32767])
def test_full_scale_channel(corner):
    # E saturates here, results must still be legal
    g = [[(corner, corner) for antenna in range(4)] for port in range(4)]
    for hyp in range(32):
        se0, se1 = lane.score(g, hyp)
        assert 0 <= se0 <= lane.SE_CAP
        assert 0 <= se1 <= lane.SE_CAP


def test_effective_saturates():
    # PMI 4 puts ports 1 and 3 on odd phases. Lining all four ports up on
    # antenna 0 gives about 79,000, beyond the 17-bit range of E.
    ports = [(32767, 0), (32767, -32768), (0, -32768), (-32768, -32768)]
    g = [[ports[port]] + [(0, 0)] * 3 for port in range(4)]
    column = lane.effective_column(g, 4, 0)
    assert column[0][0] == 65535


def test_strong_channel_reaches_cap():
    for hyp in range(16):
        assert lane.score(diagonal_channel(8192), hyp)[0] == lane.SE_CAP


def test_log2_exact_at_powers_of_two():
    for position in range(56):
        assert lane.log2_fixed(1 << position) == position << lane.LOG_FRACTION


def test_log2_accuracy():
    rng = random.Random(3)
    values = list(range(256, 20000)) + [rng.randrange(1, 1 << 56) for trial in range(20000)]
    for x in values:
        assert abs(lane.log2_fixed(x) - 4096 * math.log2(x)) < 0.7


def test_log2_mantissa_rounds_up_to_next_octave():
    # 27 ones round to a mantissa of 2.0, which reads entry 64 of the table
    assert lane.log2_fixed((1 << 27) - 1) == 27 << lane.LOG_FRACTION


def test_efficiency_table():
    assert lane.efficiency(-5000) == 0
    assert lane.efficiency(0) == 0
    assert lane.efficiency(4096) == round(0.85 * 256)
    assert lane.efficiency(1 << 20) == lane.SE_CAP
    previous = 0
    for capacity in range(0, 1 << 15, 7):
        value = lane.efficiency(capacity)
        assert previous <= value <= lane.SE_CAP
        previous = value
    assert lane.SE_CAP == round(256 * 5.5547)


def test_determinant_stays_positive():
    # rounding of A must never let |A12|^2 overtake the diagonal product
    rng = random.Random(11)
    for trial in range(200):
        g = correlated_channel(rng, rng.choice([4096, 16384, 32768]), 0.0)
        for hyp in range(16, 32):
            b0, b1, det = lane.rank2_terms(g, hyp)
            assert det >= 511 * (b0 + b1 - 1024)
            assert det < 1 << 56


def test_words_layout():
    g = [[(port * 16 + antenna, -(port * 16 + antenna)) for antenna in range(4)] for port in range(4)]
    words = lane.to_words(g)
    assert (words[2] >> 64) & 0xFFFF == 34
    assert (words[2] >> 80) & 0xFFFF == (-34) & 0xFFFF


def random_effective(rng):
    return [(rng.randint(-65536, 65535), rng.randint(-65536, 65535)) for antenna in range(4)]


def test_gram_from_squares():
    # the lane's square sums against the direct products, corners included
    rng = random.Random(13)
    corners = [[(-65536, -65536)] * 4, [(65535, 65535)] * 4, [(-65536, 65535)] * 4, [(0, 0)] * 4]
    pairs = [(random_effective(rng), random_effective(rng)) for trial in range(2000)]
    pairs += [(a, b) for a in corners for b in corners]
    for e0, e1 in pairs:
        a00, a11, real, imag = lane.gram(e0, e1)
        plain0, plain1, real_sum, imag_sum = lane.gram_from_squares(e0, e1)
        assert (plain0, plain1) == (a00, a11)
        assert real_sum - plain0 - plain1 == 2 * real
        assert imag_sum - plain0 - plain1 == 2 * imag
        assert max(plain0, plain1) < 1 << 36
        assert max(real_sum, imag_sum) < 1 << 38


def test_determinant_steps():
    # every running sum of 4 det lies in [4 det, (b0 + b1)^2] and fits 58 bits
    rng = random.Random(17)
    limit = (1 << 28) - 1
    cases = [(limit, limit, -(1 << 27), -(1 << 27)), (512, 512, 0, 0), (limit, 512, 0, 0)]
    for trial in range(3000):
        b0 = rng.randint(512, limit)
        b1 = rng.randint(512, limit)
        bound = math.isqrt(b0 * b1)
        real = rng.randint(-bound, bound)
        imag = rng.randint(-1, 1) * math.isqrt(max(b0 * b1 - real * real, 0))
        cases.append((b0, b1, max(-(1 << 27), min(real, limit >> 1)), max(-(1 << 27), min(imag, limit >> 1))))
    for b0, b1, real, imag in cases:
        det = b0 * b1 - real * real - imag * imag
        if det <= 0:
            continue
        steps = lane.determinant_steps(b0, b1, real, imag)
        assert steps[-1] == 4 * det
        assert all(4 * det <= step <= steps[0] < 1 << 58 for step in steps)


def test_shift_and_add_constants():
    # 1/sqrt(2) and the efficiency gain as the lane's shifts
    assert sum(1 << shift for shift in (1, 7, 9, 11, 12, 14)) == lane.INV_SQRT2
    assert sum(1 << shift for shift in (0, 2, 3, 6, 7, 9, 10)) == lane.SE_GAIN
