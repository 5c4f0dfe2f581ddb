"""Estimator model: despreading and the sum of four CRS symbols."""

import random

import pytest

from csimodel import nest, regen
from csimodel.config import Config


def crs_symbol(sgn):
    # unscaled QPSK symbol a + jb
    return complex(1 - 2 * (sgn & 1), 1 - 2 * (sgn >> 1))


def pure_crs_beats(cfg, gains, rng):
    """Port p CRS REs carry h * (a + jb), every other RE random data."""
    beats = []
    for tag in regen.tag_beats(cfg, regen.NEIGHBOR_BEATS):
        beat = []
        for antenna in range(4):
            if tag.crs:
                port = 0 if tag.crs & 1 else 1
                y = gains[port][tag.half][antenna] * crs_symbol(tag.sgn)
                beat.append((int(y.real), int(y.imag)))
            else:
                beat.append((rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)))
        beats.append(beat)
    return beats


@pytest.mark.parametrize("cell_id", [0, 7, 20, 99, 256, 503])
def test_pure_crs_gives_eight_times_channel(cell_id):
    # four symbols, each despread to h |a + jb|^2 = 2h, so the sum is 8h
    rng = random.Random(cell_id)
    cfg = Config(cell_id=cell_id, two_ports=True, subframe=cell_id % 10)
    gains = [[[complex(rng.randrange(-1000, 1000), rng.randrange(-1000, 1000)) for _ in range(4)]
              for _ in range(200)] for _ in range(2)]
    est0, est1 = nest.neighbor_estimates(cfg, pure_crs_beats(cfg, gains, rng))
    for port, est in enumerate((est0, est1)):
        for half in range(200):
            for antenna in range(4):
                h = gains[port][half][antenna]
                assert est[half][antenna] == (8 * int(h.real), 8 * int(h.imag))


def test_one_port_report_leaves_port_one():
    cfg = Config(cell_id=11, two_ports=False)
    rng = random.Random(1)
    beats = [[(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(4)]
             for _ in range(regen.NEIGHBOR_BEATS)]
    est0, est1 = nest.neighbor_estimates(cfg, beats)
    assert est1 is None
    assert len(est0) == 200


def test_despread_is_conjugate_product():
    rng = random.Random(2)
    for _ in range(200):
        sample = (rng.randrange(-2048, 2048), rng.randrange(-2048, 2048))
        sgn = rng.randrange(4)
        product = crs_symbol(sgn).conjugate() * complex(*sample)
        assert nest.despread(sample, sgn) == (int(product.real), int(product.imag))


def test_full_scale_fits_16_bits():
    # -2048 on both rails despreads to +4096 with both signs negative
    assert nest.despread((-2048, -2048), 3) == (4096, 0)
    for corner in (-2048, 2047):
        cfg = Config(cell_id=3, two_ports=True)
        beats = [[(corner, corner)] * 4 for _ in range(regen.NEIGHBOR_BEATS)]
        for est in nest.neighbor_estimates(cfg, beats):
            for entry in est:
                assert nest.unpack_word(nest.pack_word(entry)) == tuple(entry)
                for value_i, value_q in entry:
                    assert -16384 <= value_i <= 16384
                    assert -16384 <= value_q <= 16384


def test_word_layout():
    entry = ((1, -1), (2, -2), (-32768, 32767), (0, 5))
    word = nest.pack_word(entry)
    assert word & 0xFFFF == 1
    assert (word >> 16) & 0xFFFF == 0xFFFF
    assert (word >> 96) & 0xFFFF == 0
    assert (word >> 112) & 0xFFFF == 5
    assert nest.unpack_word(word) == entry
