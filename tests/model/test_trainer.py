import itertools

import numpy as np
import pytest

from cckrx_model import backend, lanes, plcp, rx, trainer, tx
from cckrx_model.channel import Channel, receive
from cckrx_model.checks import ALTERNATE_PHASES, send
from cckrx_model.fixed import BARKER, quadrant, rotate

# even integer gains keep every product a multiple of 4, so the filter and
# the pattern builder round nothing away
EXACT_PATHS = np.array([[20, 10j, -6], [-12, 8, 4j], [16j, 0, -10], [8, -6j, 0]])

# taps index of the strongest path, as the trainer places it
MAIN_TAP = lanes.N_TAPS - 1 - trainer.REFERENCE_LAG


def exact_samples(chips, idle):
    total = idle + len(chips) + 16
    signal = np.zeros((4, total), dtype=complex)
    for delay in range(EXACT_PATHS.shape[1]):
        signal[:, idle + delay:idle + delay + len(chips)] += EXACT_PATHS[:, delay, None] * chips
    return np.rint(signal.real).astype(np.int64), np.rint(signal.imag).astype(np.int64)


def exact_taps():
    g = np.zeros((4, 8), dtype=complex)
    g[:, trainer.REFERENCE_LAG:trainer.REFERENCE_LAG + EXACT_PATHS.shape[1]] = EXACT_PATHS
    h = 256 * np.conj(g[:, ::-1])
    return np.rint(h.real).astype(np.int64), np.rint(h.imag).astype(np.int64)


def test_trained_taps_estimate_the_channel():
    frame = tx.build_frame(b"\x00", plcp.RATE_1M, "long")
    channel = Channel.multipath([1.0, 0.5j], [0, 180, 0, 180], amplitude=40)
    samples = receive(frame.chips, channel, np.random.default_rng(0), 100, 0)
    training = trainer.train(samples, 0, 100 + lanes.PEAK_LAG + 11 * 30)
    h_re, h_im = training.taps
    sign = training.decisions[0] * np.sign(h_re[0, MAIN_TAP])
    assert abs(sign * h_re[0, MAIN_TAP] / 256 - 40) <= 4
    assert abs(-sign * h_im[0, MAIN_TAP - 1] / 256 - 20) <= 4
    assert np.array_equal(h_re[1], -h_re[0])
    assert (training.switch_angle + (0 if sign > 0 else 8)) % 16 == 0


def test_switch_angle_turns_the_lock_chain_to_real():
    frame = tx.build_frame(b"\x00", plcp.RATE_1M, "long")
    channel = Channel.multipath([1.0], [45, 0, 0, 0], amplitude=40)
    samples = receive(frame.chips, channel, np.random.default_rng(0), 100, 0)
    training = trainer.train(samples, 0, 100 + lanes.PEAK_LAG + 11 * 30)
    assert training.switch_angle in (14, 6)


def test_trained_filter_keeps_the_peak_lag():
    frame = tx.build_frame(b"\x00", plcp.RATE_1M, "long")
    channel = Channel.multipath([0.4, 1.0, 0.3], [0, 90, 180, 270], amplitude=30)
    samples = receive(frame.chips, channel, np.random.default_rng(0), 100, 0)
    start = 100 + 1 + lanes.PEAK_LAG + 11 * 30
    training = trainer.train(samples, 2, start)
    y_re, y_im = lanes.matched_filter(samples, training.taps, start - 5, start + 16)
    corr_re = np.convolve(y_re, BARKER[::-1], "valid")
    corr_im = np.convolve(y_im, BARKER[::-1], "valid")
    assert int(np.argmax(corr_re ** 2 + corr_im ** 2)) == 5


def test_sidelobe_correction_removes_the_even_lag_bias():
    frame = tx.build_frame(b"\x00", plcp.RATE_1M, "long")
    channel = Channel.multipath([1.0], amplitude=44)
    samples = receive(frame.chips, channel, np.random.default_rng(0), 100, 0)
    start = 100 + lanes.PEAK_LAG + 11 * 30
    plain = trainer.train(samples, 0, start, sidelobe_correction=False).taps[0][0, ::-1] // 256
    corrected = trainer.train(samples, 0, start, sidelobe_correction=True).taps[0][0, ::-1] // 256
    even = [lag for lag in range(0, 8, 2) if lag != trainer.REFERENCE_LAG]
    assert min(abs(plain[even])) >= 3
    assert max(abs(corrected[even])) <= 1


def test_post_cursors_and_patterns_match_their_formulas():
    rng = np.random.default_rng(3)
    taps = tuple(rng.integers(-30000, 30000, (2, 4, 8)))
    c_re, c_im = trainer.post_cursors(taps)
    h = taps[0] + 1j * taps[1]
    for d in range(1, 8):
        exact = np.sum(h[:, d:] * np.conj(h[:, :8 - d]))
        assert c_re[d] == int(np.floor(exact.real / 2 ** 18 + 0.5))
        assert c_im[d] == int(np.floor(exact.imag / 2 ** 18 + 0.5))
    p_re, p_im = trainer.patterns(taps)
    c = c_re + 1j * c_im
    assert np.abs(p_re).max() == 8192 or p_re.max() == 8191
    for index in range(64):
        chips = np.array([1, 1j, -1, -1j])[plcp.CODEWORD_EXPONENTS[index]]
        for t in range(3):
            value = sum(chips[i] * c[8 + t - i] for i in range(t + 1, 8))
            assert p_re[index, t] == max(-8192, min(8191, round(value.real)))
            assert p_im[index, t] == max(-8192, min(8191, round(value.imag)))


def test_patterns_equal_the_real_isi():
    psdu = bytes(range(40))
    frame = tx.build_frame(psdu, plcp.RATE_11M, "short")
    samples = exact_samples(frame.chips, 200)
    taps = exact_taps()
    found = rx.receive(samples, rx.Config(train_enable=False, taps=taps))
    assert found[0].data == psdu

    p_re, p_im = trainer.patterns(taps)
    decisions = found[0].decisions
    first = next(m for m, decision in enumerate(decisions) if decision.codeword is not None)
    assert decisions[first].isi_codeword == 2
    assert decisions[first].isi_quadrant == (quadrant(decisions[first - 1].angle) + 2) & 3
    for decision in decisions[first:]:
        start = decision.start
        cut = frame.chips.copy()
        cut[:start - 200 - lanes.PEAK_LAG] = 0
        full = lanes.matched_filter(samples, taps, start, start + 3)
        alone = lanes.matched_filter(exact_samples(cut, 200), taps, start, start + 3)
        for t in range(3):
            isi = rotate(int(p_re[decision.isi_codeword, t]), int(p_im[decision.isi_codeword, t]),
                         decision.isi_quadrant)
            assert (full[0][t] - alone[0][t], full[1][t] - alone[1][t]) == isi


def test_pattern_word_layout():
    entry = trainer.pattern_entry([1, -1, 2], [3, 4, -8192])
    assert entry & 0x3FFF == 1
    assert (entry >> 14) & 0x3FFF == 3
    assert (entry >> 28) & 0x3FFF == 0x3FFF
    assert (entry >> 70) & 0x3FFF == 0x2000
    word = trainer.pattern_word([0, entry, 0])
    assert word >> 84 == entry
    assert word < 1 << 252


def descrambled_run_from_errors(errors):
    """Ones from bit 8 on that raw bit errors alone leave in a short SYNC."""
    descrambler = plcp.Descrambler()
    bits = [descrambler.bit(error) for error in errors]
    return all(bits[backend.LONG_FIRST_BIT - backend.LONG_RUN:backend.LONG_FIRST_BIT])


def test_a_short_sync_needs_five_raw_errors_to_look_long():
    # descrambled bits 8 to 19 depend on raw bits 1 to 19 only
    positions = range(1, backend.LONG_FIRST_BIT)
    fewest = None
    for count in range(1, 6):
        for chosen in itertools.combinations(positions, count):
            errors = [1 if n in chosen else 0 for n in range(backend.LONG_FIRST_BIT)]
            if descrambled_run_from_errors(errors):
                fewest = count
                break
        if fewest:
            break
    assert fewest == 5


@pytest.mark.parametrize("seed", [1, 5])
def test_long_sync_seen_on_long_preambles_only(seed):
    channel = Channel.flat(ALTERNATE_PHASES, snr_db=-4)
    for preamble in ("long", "short"):
        _, samples = send(bytes(8), plcp.RATE_2M, preamble, channel, np.random.default_rng(seed), 0)
        found = rx.receive(samples)
        assert found
        for frame in found:
            if preamble == "long":
                assert frame.long_sync_symbol == backend.LONG_FIRST_BIT - 1
            else:
                assert frame.long_sync_symbol is None


def test_least_squares_taps_are_exact_without_noise():
    frame = tx.build_frame(b"\x00", plcp.RATE_1M, "long")
    samples = exact_samples(frame.chips, 100)
    training = trainer.train(samples, 0, 100 + lanes.PEAK_LAG + 11 * 30)
    h_re, h_im = trainer.least_squares_taps(samples, training.first_symbol, training.decisions)
    want_re, want_im = exact_taps()
    sign = 1 if h_re[0, MAIN_TAP] * want_re[0, MAIN_TAP] > 0 else -1
    assert np.array_equal(h_re, sign * want_re)
    assert np.array_equal(h_im, sign * want_im)


@pytest.mark.parametrize("rate, preamble", [(plcp.RATE_11M, "long"), (plcp.RATE_2M, "short")])
def test_a_switch_never_lands_in_the_psdu(rate, preamble):
    psdu = bytes(range(40))
    frame = tx.build_frame(psdu, rate, preamble)
    joined = 93 * 11 if preamble == "long" else 21 * 11
    channel = Channel.flat(ALTERNATE_PHASES, snr_db=20)
    samples = receive(frame.chips[joined:], channel, np.random.default_rng(2), 100, 100)
    psdu_chip = rx.receive(samples)[0].psdu_chip

    # taken 12 symbols before the PSDU, the channel switches in its header
    found = rx.receive(samples, rx.Config(take_chip=psdu_chip - 12 * 11))
    assert found[0].data == psdu
    assert found[0].switch_chip <= psdu_chip - 11

    # taken 5 symbols before it, the channel stays on its lock chain
    found = rx.receive(samples, rx.Config(take_chip=psdu_chip - 5 * 11))
    assert found[0].data == psdu
    assert found[0].switch_chip is None
    assert found[0].training_symbol + 11 * trainer.TRAINING_SYMBOLS > psdu_chip - 11
