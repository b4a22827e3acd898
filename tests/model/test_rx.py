import numpy as np
import pytest

from cckrx_model import lanes, plcp, trainer
from cckrx_model.channel import Channel, receive
from cckrx_model.checks import (ALTERNATE_PHASES, COMBINATIONS, ISI_PROFILE, PRECURSOR_PROFILE,
                                count_errors, send)
from cckrx_model.rx import Config, receive as decode
from cckrx_model.tx import build_frame

PSDU = bytes(range(7, 47))


def test_defaults_are_the_specified_settings():
    config = Config()
    assert config.detect_ratio == 2
    assert config.metric_shift == 2
    assert config.peak_lag == lanes.PEAK_LAG == 5
    assert config.sidelobe_correction
    assert trainer.WINDOW_LEAD == 7 and trainer.REFERENCE_LAG == 2
    taps_re, taps_im = lanes.default_taps()
    assert taps_re.tolist() == [[0] * 5 + [16384, 0, 0]] * 4
    assert not taps_im.any()


@pytest.mark.parametrize("rate, preamble", COMBINATIONS)
@pytest.mark.parametrize("offset", [0, 5, 37, 63])
def test_every_rate_and_psdu_offset(rate, preamble, offset):
    channel = Channel.flat(ALTERNATE_PHASES, snr_db=20)
    _, samples = send(PSDU, rate, preamble, channel, np.random.default_rng(offset), offset)
    found = decode(samples)
    assert [(frame.status, frame.data) for frame in found] == [("ok", PSDU)]
    assert found[0].psdu_chip % 64 == offset
    assert found[0].preamble == preamble
    assert found[0].rate == rate


@pytest.mark.parametrize("rate, preamble", COMBINATIONS)
def test_strongest_path_second_after_training(rate, preamble):
    channel = Channel.multipath(PRECURSOR_PROFILE, ALTERNATE_PHASES, snr_db=15)
    _, samples = send(PSDU, rate, preamble, channel, np.random.default_rng(rate))
    found = decode(samples)
    assert [(frame.status, frame.data) for frame in found] == [("ok", PSDU)]
    assert found[0].switch_chip < found[0].psdu_chip


@pytest.mark.parametrize("rate", [plcp.RATE_5M5, plcp.RATE_11M])
def test_early_path_is_collected_without_noise(rate):
    channel = Channel.multipath(PRECURSOR_PROFILE, ALTERNATE_PHASES)
    _, samples = send(PSDU, rate, "long", channel, np.random.default_rng(0))
    assert [(frame.status, frame.data) for frame in decode(samples)] == [("ok", PSDU)]


@pytest.mark.parametrize("preamble", ["long", "short"])
def test_quarter_min_metric_decodes_trained_11m(preamble):
    # After training the right codeword correlates onto an axis, and
    # max+min/2 overrates off-axis correlations of wrong codewords.
    channel = Channel.multipath(ISI_PROFILE, ALTERNATE_PHASES)
    _, samples = send(PSDU, plcp.RATE_11M, preamble, channel, np.random.default_rng(0))
    assert decode(samples, Config(metric_shift=2))[0].data == PSDU
    earlier = decode(samples, Config(metric_shift=1))[0]
    assert earlier.status == "ok" and earlier.data != PSDU


@pytest.mark.parametrize("options, failure", [(dict(corrupt_crc=True), "crc"),
                                              (dict(signal=0x1E), "signal"),
                                              (dict(service=plcp.SERVICE_PBCC), "pbcc")])
def test_bad_header_gives_no_bytes_and_the_next_frame_decodes(options, failure):
    rng = np.random.default_rng(4)
    channel = Channel.flat(ALTERNATE_PHASES, snr_db=20)
    bad = build_frame(PSDU, plcp.RATE_11M, "short", **options)
    good = build_frame(PSDU[::-1], plcp.RATE_2M, "long")
    gap = np.zeros(300, dtype=complex)
    samples = receive(np.concatenate([bad.chips, gap, good.chips]), channel, rng, 200, 200)
    found = decode(samples)
    assert [(frame.status, frame.data) for frame in found] == [("header_fail", b""),
                                                               ("ok", PSDU[::-1])]
    assert found[0].header.failure == failure


@pytest.mark.parametrize("cut, gap, shift", [(0, 200, 3), (60, 420, 1), (120, 600, 6)])
def test_a_preamble_cut_after_detection_releases_and_the_next_frame_decodes(cut, gap, shift):
    # the preamble's first combined chip opens half 1, so half 2 detects it
    channel = Channel.flat(amplitude=40)
    preamble = build_frame(b"\x01", plcp.RATE_1M, "long").chips[:128 + cut]
    gap += (shift - len(preamble) - gap) % 11
    chips = np.concatenate([preamble, np.zeros(gap, dtype=complex),
                            build_frame(PSDU[:30], plcp.RATE_11M, "short").chips])
    found = decode(receive(chips, channel, None, 64 - lanes.PEAK_LAG, 300))
    assert [(frame.status, frame.data) for frame in found] == [("grid_lost", b""),
                                                               ("ok", PSDU[:30])]
    assert found[0].detect_half == 2 and found[0].first_symbol == 196


def cut_preamble_then_frame(psdu, phases, gap):
    # The long preamble starts at beat 64, locks at chip 201 and stops at
    # chip 243. The 11 Mb/s frame follows after the gap.
    preamble = build_frame(b"\x01", plcp.RATE_2M, "long").chips[:243 - 64]
    chips = np.concatenate([preamble, np.zeros(gap, dtype=complex),
                            build_frame(psdu, plcp.RATE_11M, "short").chips])
    return receive(chips, Channel.flat(phases), None, 64, 300)


# Taken at chip 223, the trainer starts at chip 234, so its six symbols run
# across the cut into the second frame. Those taps can move the second
# frame's Barker peak onto the old grid and keep the lock there.
@pytest.mark.parametrize("train_latency", [2, 13])
@pytest.mark.parametrize("gap", [11, 13, 29, 34])
def test_a_frame_soon_after_a_cut_preamble_is_decoded_as_sent_or_not_at_all(gap, train_latency):
    for seed in range(3):
        rng = np.random.default_rng(seed)
        phases = rng.uniform(0, 360, 4)
        psdu = bytes(rng.integers(0, 256, 30, dtype=np.uint8))
        found = decode(cut_preamble_then_frame(psdu, phases, gap),
                       Config(take_chip=223, train_latency=train_latency))
        delivered = [frame.data for frame in found if frame.status == "ok"]
        assert delivered in ([], [psdu]), f"seed {seed}"


@pytest.mark.parametrize("train_latency, training_symbol, switch_chip, last_chip",
                         [(13, 234, 333, 319), (30, 333, 443, 383)])
def test_a_grid_miss_before_the_taps_keep_the_grid(train_latency, training_symbol, switch_chip,
                                                   last_chip):
    # The half 256 to 319 misses, with its verdict at chip 321. Posted at
    # chip 312, the switch is still pending and the channel is released at
    # once. Due at chip 329, the training is still in flight, so the channel
    # is trained again from chip 333. The next half misses too and releases
    # the channel before that training posts its switch at chip 428.
    rng = np.random.default_rng(0)
    phases = rng.uniform(0, 360, 4)
    found = decode(cut_preamble_then_frame(PSDU[:30], phases, 29),
                   Config(take_chip=223, train_latency=train_latency))
    assert [(frame.status, frame.data) for frame in found] == [("grid_lost", b""),
                                                               ("ok", PSDU[:30])]
    assert found[0].training_symbol == training_symbol
    assert found[0].switch_chip == switch_chip
    assert found[0].last_chip == last_chip


# The second frame starts at chip 317 on the first one's grid, so the half
# 256 to 319 holds only silence and misses while the training from chip 234
# is in flight. The channel is trained again from chip 333 on the second
# frame's SYNC. With a fade over chips 366 to 449 and the trainer slower,
# the half 384 to 447 misses during that training too, and the third one
# starts at chip 465.
@pytest.mark.parametrize("fade, train_latency, training_symbol, switch_chip",
                         [(False, 30, 333, 443), (True, 60, 465, 608)])
def test_a_frame_on_the_old_grid_is_decoded_on_taps_trained_after_each_miss(
        fade, train_latency, training_symbol, switch_chip):
    rng = np.random.default_rng(0)
    phases = rng.uniform(0, 360, 4)
    samples = cut_preamble_then_frame(PSDU[:30], phases, 74)
    if fade:
        for part in samples:
            part[:, 366:450] = 0
    found = decode(samples, Config(take_chip=223, train_latency=train_latency))
    assert [(frame.status, frame.data) for frame in found] == [("ok", PSDU[:30])]
    assert found[0].first_symbol == 201
    assert found[0].training_symbol == training_symbol
    assert found[0].switch_chip == switch_chip < found[0].psdu_chip


def test_a_lock_on_sidelobes_of_a_frame_start_is_searched_again():
    # The half before the second frame holds only the first frame's last
    # chips, the next one the first 9 chips of the second frame. Both pass
    # on offset 0, while the second frame's symbols start at 6 modulo 11.
    channel = Channel.flat(amplitude=40)
    first = build_frame(b"\x01\x00\x00", plcp.RATE_11M, "short").chips
    second = build_frame(b"\x02", plcp.RATE_11M, "short").chips
    chips = np.concatenate([first, np.zeros(121, dtype=complex), second])
    found = decode(receive(chips, channel, None, 65, 200), Config(train_enable=False))
    assert [(frame.status, frame.data) for frame in found] == [("ok", b"\x01\x00\x00"),
                                                               ("grid_lost", b""),
                                                               ("ok", b"\x02")]
    assert found[1].first_symbol == 1287 and found[2].first_symbol % 11 == 6


@pytest.mark.parametrize("dead", [0, 1, 2, 3])
def test_search_and_lock_survive_a_dead_chain(dead):
    gains = np.ones(4)
    gains[dead] = 0
    channel = Channel(np.array([gains]).T * np.exp(1j * np.deg2rad(ALTERNATE_PHASES))[:, None],
                      snr_db=15)
    rng = np.random.default_rng(dead)
    frame, samples = send(PSDU, plcp.RATE_2M, "long", channel, rng)
    found = decode(samples)
    assert found[0].data == PSDU
    assert found[0].lock_chain == found[0].detect_half & 3 != dead

    # every Barker decision after the first matches the bits sent
    for decision in found[0].decisions[1:]:
        symbol = (decision.start - 300 - lanes.PEAK_LAG) // 11
        if symbol < 192:
            assert decision.bits == frame.sent_bits[symbol:symbol + 1]


def test_noise_alone_is_not_detected():
    samples = receive(np.zeros(64 * 100), Channel.flat(amplitude=16, snr_db=0),
                      np.random.default_rng(5))
    assert decode(samples) == []


def test_rate_mask_helps_at_5m5():
    channel = Channel.flat(ALTERNATE_PHASES, snr_db=-2)
    masked = count_errors(plcp.RATE_5M5, "long", channel, 4, 7, Config())
    open_max = count_errors(plcp.RATE_5M5, "long", channel, 4, 7, Config(rate_mask=False))
    assert masked.lost == open_max.lost == 0
    assert 4 * masked.bit_errors < open_max.bit_errors


def test_isi_cancellation_helps_at_11m():
    channel = Channel.multipath(ISI_PROFILE, ALTERNATE_PHASES, snr_db=6)
    on = count_errors(plcp.RATE_11M, "long", channel, 5, 9, Config())
    off = count_errors(plcp.RATE_11M, "long", channel, 5, 9, Config(isi_cancel=False))
    assert on.lost == off.lost == 0
    assert on.bit_errors == 0 < off.bit_errors


def test_sidelobe_correction_helps_at_11m():
    channel = Channel.multipath(ISI_PROFILE, ALTERNATE_PHASES, snr_db=6)
    on = count_errors(plcp.RATE_11M, "long", channel, 5, 9, Config(sidelobe_correction=True))
    off = count_errors(plcp.RATE_11M, "long", channel, 5, 9, Config(sidelobe_correction=False))
    assert on.lost == off.lost == 0
    assert on.bit_errors == 0 < off.bit_errors


def test_training_disabled_uses_the_default_taps_on_four_chains():
    channel = Channel.flat((0, 0, 0, 0), amplitude=12, snr_db=3)
    _, samples = send(PSDU, plcp.RATE_11M, "long", channel, np.random.default_rng(6))
    found = decode(samples, Config(train_enable=False))
    assert found[0].data == PSDU
    assert found[0].switch_chip is None


@pytest.mark.parametrize("latencies", [(0, 0, 0, 0, 0), (4, 30, 5, 200, 20)])
def test_event_latencies_do_not_change_the_bytes(latencies):
    lock, train, release, rebuild, check = latencies
    channel = Channel.multipath(ISI_PROFILE, ALTERNATE_PHASES, snr_db=12)
    _, samples = send(PSDU, plcp.RATE_11M, "short", channel, np.random.default_rng(8))
    config = Config(lock_latency=lock, train_latency=train, release_latency=release,
                    rebuild_latency=rebuild, check_latency=check)
    frame = decode(samples, config)[0]
    assert frame.data == PSDU

    # symbol grid, training symbols and switch as specified
    half_end = 64 * frame.detect_half + 63
    assert frame.first_symbol % 11 == frame.offset
    assert half_end < frame.first_symbol <= half_end + 11
    assert (frame.training_symbol - frame.first_symbol) % 11 == 0
    assert half_end + lock + 11 <= frame.training_symbol < half_end + lock + 22
    last_beat = frame.training_symbol + 5 * 11 + 10 + train
    assert (frame.switch_chip - frame.first_symbol) % 11 == 0
    assert last_beat + 11 <= frame.switch_chip < last_beat + 22


SEVERE_PROFILE = (1.0, 0.29j, 0.78, 0.5j)


@pytest.mark.parametrize("options", [dict(look_ahead=True), dict(tap_estimate="least_squares")])
def test_fixes_of_the_late_offset_losses_decode_without_noise(options):
    channel = Channel.multipath(SEVERE_PROFILE, ALTERNATE_PHASES)
    _, samples = send(PSDU, plcp.RATE_11M, "short", channel, np.random.default_rng(4))
    found = decode(samples, Config(**options))
    assert [(frame.status, frame.data) for frame in found] == [("ok", PSDU)]


def test_look_ahead_helps_over_the_severe_channel():
    channel = Channel.multipath(SEVERE_PROFILE, ALTERNATE_PHASES, snr_db=6)
    plain = count_errors(plcp.RATE_11M, "long", channel, 5, 9, Config())
    ahead = count_errors(plcp.RATE_11M, "long", channel, 5, 9, Config(look_ahead=True))
    assert plain.lost == ahead.lost == 0
    assert 4 * ahead.bit_errors < plain.bit_errors
