import numpy as np

from cckrx_model import engine, lanes, plcp, trainer
from cckrx_model.fixed import BARKER, angle16, quadrant

QUARTER = np.array([1, 1j, -1, -1j])


def test_butterflies_equal_direct_sums():
    rng = np.random.default_rng(0)
    for _ in range(100):
        r_re, r_im = rng.integers(-65536, 65536, (2, 8))
        fast = engine.walsh_correlations(r_re, r_im)
        direct = engine.direct_correlations(r_re, r_im)
        assert np.array_equal(fast[0], direct[0])
        assert np.array_equal(fast[1], direct[1])


def test_every_clean_codeword_and_phase_is_found():
    for phi1 in range(4):
        for index in range(64):
            chips = 100 * QUARTER[plcp.cck_exponents(phi1, *plcp.codeword_phases(index))]
            found, c_re, c_im = engine.cck_decision(chips.real.astype(np.int64),
                                                    chips.imag.astype(np.int64), plcp.RATE_11M)
            assert found == index
            assert (c_re, c_im) == tuple(int(800 * value) for value in (QUARTER[phi1].real,
                                                                          QUARTER[phi1].imag))
            assert quadrant(angle16(c_re, c_im)) == phi1


def test_ties_go_to_the_lowest_index_and_the_mask_holds():
    zero = np.zeros(8, dtype=np.int64)
    assert engine.cck_decision(zero, zero, plcp.RATE_11M)[0] == 0
    assert engine.cck_decision(zero, zero, plcp.RATE_5M5)[0] == 1
    chips = 100 * QUARTER[plcp.cck_exponents(0, 0, 0, 0)]
    re = chips.real.astype(np.int64)
    im = chips.imag.astype(np.int64)
    assert engine.cck_decision(re, im, plcp.RATE_5M5)[0] in plcp.CODEWORDS_5M5
    assert engine.cck_decision(re, im, plcp.RATE_5M5, rate_mask=False)[0] == 0


def test_cck_bits_follow_the_transmit_maps():
    assert engine.cck_bits(1, 16 * 3 + 4 * 2 + 1, plcp.RATE_11M) == [0, 1, 0, 1, 1, 0, 1, 1]
    assert engine.cck_bits(2, 16 * 2 + 3, plcp.RATE_5M5) == [1, 1, 1, 1]


def test_barker_decisions():
    assert [engine.dbpsk_bits(d)[0] for d in range(16)] == [0] * 5 + [1] * 7 + [0] * 4
    assert engine.dqpsk_bits(4) == [0, 1]
    assert engine.dqpsk_bits(8) == [1, 1]
    assert engine.dqpsk_bits(12) == [1, 0]


def test_isi_subtraction_rotates_by_the_previous_quadrant():
    r_re = np.array([10, 20, 30, 0, 0, 0, 0, 0])
    r_im = np.zeros(8, dtype=np.int64)
    out_re, out_im = engine.subtract_isi(r_re, r_im, [1, 2, 3], [0, 0, 0], 1)
    assert list(out_re[:3]) == [10, 20, 30]
    assert list(out_im[:3]) == [-1, -2, -3]


def test_search_finds_the_symbol_phase_and_needs_two_blocks():
    x = np.zeros((4, 640), dtype=np.int64)
    signs = np.random.default_rng(1).choice([-1, 1], 60)
    x[1, 4:] = (np.repeat(signs, 11) * np.tile(BARKER, 60) * 20)[:636]
    schedule = lanes.FilterSchedule((x, np.zeros_like(x)), lanes.MODE_LOCKED, 1)
    search = engine.Search(2, 64)
    sums = engine.search_block(schedule, 2)
    assert int(np.argmax(sums)) == (4 + lanes.PEAK_LAG) % 11
    assert search.block(sums) is None
    assert search.block(engine.search_block(schedule, 3)) == (4 + lanes.PEAK_LAG) % 11


def test_search_skips_windows_before_chip_zero():
    x = np.zeros((4, 128), dtype=np.int64)
    x[0, :6] = [30, -20, 10, 40, -10, 20]
    schedule = lanes.FilterSchedule((x, np.zeros_like(x)))
    y_re = 16 * np.concatenate([np.zeros(lanes.PEAK_LAG, dtype=np.int64), x[0]])[:128]
    expected = np.zeros(11, dtype=np.int64)
    for start in range(54):
        expected[start % 11] += abs(int(BARKER @ y_re[start:start + 11]))
    assert np.array_equal(engine.search_block(schedule, 0), expected)


def test_next_isi_is_a_conjugate_pattern_entry():
    rng = np.random.default_rng(3)
    for _ in range(16):
        taps = tuple(rng.integers(-40, 41, (2, 4, 8)) * 256)
        c_re, c_im = trainer.post_cursors(taps)
        p_re, p_im = trainer.patterns(taps, bits=None)
        for index in range(64):
            exponents = plcp.CODEWORD_EXPONENTS[index]
            for next_quadrant in range(4):
                isi_re, isi_im = engine.next_isi(p_re, p_im, index, next_quadrant)
                for t in range(5, 8):
                    want = sum(QUARTER[(next_quadrant + exponents[i]) & 3]
                               * complex(c_re[8 + i - t], -c_im[8 + i - t]) for i in range(t))
                    assert (isi_re[t - 5], isi_im[t - 5]) == (round(want.real), round(want.imag))


def test_mirror_codeword_reverses_and_conjugates():
    for index in range(64):
        mirror, turns = engine.mirror_codeword(index)
        reversed_conjugate = -plcp.CODEWORD_EXPONENTS[index][::-1] & 3
        assert list(reversed_conjugate) == list((plcp.CODEWORD_EXPONENTS[mirror] + turns) & 3)
