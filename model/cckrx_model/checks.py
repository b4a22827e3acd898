"""Algorithm checks: frames through the channel model and the receiver, with error counts."""

from dataclasses import dataclass, replace

import numpy as np

from . import engine, lanes, plcp, trainer, tx
from .channel import Channel, idle_for_offset, receive
from .rx import Config, receive as decode

PRECURSOR_PROFILE = (0.45, 1.0, 0.5j, -0.3, 0.15)
ISI_PROFILE = (1.0, 0.5j, -0.3)
ALTERNATE_PHASES = (0, 180, 0, 180)
COMBINATIONS = ((plcp.RATE_1M, "long"), (plcp.RATE_2M, "long"), (plcp.RATE_2M, "short"),
                (plcp.RATE_5M5, "long"), (plcp.RATE_5M5, "short"), (plcp.RATE_11M, "long"),
                (plcp.RATE_11M, "short"))

# one setting at a time back at its earlier value
EARLIER = (("detect_ratio 4", dict(detect_ratio=4)),
           ("max+min/2", dict(metric_shift=1)),
           ("peak lag 7", dict(peak_lag=7)),
           ("no sidelobe correction", dict(sidelobe_correction=False)))


@dataclass
class Counts:
    frames: int = 0
    lost: int = 0
    frame_errors: int = 0
    bit_errors: int = 0
    bits: int = 0

    def __str__(self):
        return (f"{self.frames} frames, {self.lost} lost, {self.frame_errors} with errors, "
                f"{self.bit_errors} of {self.bits} bits wrong")


def send(psdu, rate, preamble, channel, rng, offset=None, lag=lanes.PEAK_LAG, **options):
    frame = tx.build_frame(psdu, rate, preamble, **options)
    idle = 300
    if offset is not None:
        idle = idle_for_offset(channel, frame.psdu_chip, offset, idle, lag)
    return frame, receive(frame.chips, channel, rng, idle, 200)


def count_errors(rate, preamble, channel, frames, seed, config, length=100):
    rng = np.random.default_rng(seed)
    counts = Counts()
    for _ in range(frames):
        psdu = bytes(rng.integers(0, 256, length, dtype=np.uint8))
        _, samples = send(psdu, rate, preamble, channel, rng)
        good = [frame for frame in decode(samples, config) if frame.status == "ok"]
        counts.frames += 1
        counts.bits += 8 * length
        if not good or len(good[0].data) != length:
            counts.lost += 1
            continue
        wrong = sum(bin(a ^ b).count("1") for a, b in zip(good[0].data, psdu))
        counts.bit_errors += wrong
        counts.frame_errors += wrong > 0
    return counts


def check_offsets(frames=1, seed=1):
    """Every rate and preamble with the PSDU at chips 0, 5, 37 and 63 of a half."""
    rng = np.random.default_rng(seed)
    channel = Channel.flat(ALTERNATE_PHASES, snr_db=20)
    lines = []
    failures = 0
    for rate, preamble in COMBINATIONS:
        for offset in (0, 5, 37, 63):
            for _ in range(frames):
                psdu = bytes(rng.integers(0, 256, 40, dtype=np.uint8))
                _, samples = send(psdu, rate, preamble, channel, rng, offset)
                found = decode(samples)
                good = [frame for frame in found if frame.status == "ok" and frame.data == psdu]
                place = good[0].psdu_chip % 64 if good else None
                failures += not good or place != offset
                lines.append(f"{plcp.RATE_NAMES[rate]:>4} Mb/s {preamble:5} offset {offset:2}: "
                             f"{'decoded' if good else 'FAILED'}, PSDU at chip {place} of its half")
    return failures, lines


def check_multipath(frames=3, seed=2):
    """Strongest path second, chains at 0/180/0/180 degrees, against earlier settings."""
    setups = [("specified", Config())]
    setups += [(name, Config(**options)) for name, options in EARLIER]
    lines = []
    for snr in (None, 10):
        channel = Channel.multipath(PRECURSOR_PROFILE, ALTERNATE_PHASES, snr_db=snr)
        for rate, preamble in COMBINATIONS:
            for name, config in setups:
                counts = count_errors(rate, preamble, channel, frames, seed, config)
                lines.append(f"SNR {snr} dB, {plcp.RATE_NAMES[rate]:>4} Mb/s {preamble:5} "
                             f"{name:22}: {counts}")
    return lines


def check_mask(frames=10, seed=7):
    """5.5 Mb/s in noise with the rate mask on and off."""
    lines = []
    for snr in (-5, -3, -1):
        channel = Channel.flat(ALTERNATE_PHASES, snr_db=snr)
        for mask in (True, False):
            counts = count_errors(plcp.RATE_5M5, "long", channel, frames, seed,
                                  Config(rate_mask=mask))
            lines.append(f"SNR {snr} dB mask {'on ' if mask else 'off'}: {counts}")
    return lines


def check_isi(frames=10, seed=9):
    """11 Mb/s over a trained three-path channel with the cancellation on and off."""
    lines = []
    setups = [("specified", Config())]
    setups += [(name, Config(**options)) for name, options in EARLIER[1:]]
    for snr in (None, 10, 6, 3):
        channel = Channel.multipath(ISI_PROFILE, ALTERNATE_PHASES, snr_db=snr)
        for name, config in setups:
            for cancel in (True, False):
                counts = count_errors(plcp.RATE_11M, "long", channel, frames, seed,
                                      replace(config, isi_cancel=cancel))
                state = "on " if cancel else "off"
                lines.append(f"SNR {snr} dB {name:22} cancel {state}: {counts}")
    return lines


def check_header(seed=3):
    """Headers with a bad CRC, an unknown SIGNAL or PBCC at 11 Mb/s give no bytes."""
    rng = np.random.default_rng(seed)
    channel = Channel.flat(ALTERNATE_PHASES, snr_db=20)
    lines = []
    for name, options in (("bad CRC", dict(corrupt_crc=True)), ("SIGNAL 0x1E", dict(signal=0x1E)),
                          ("PBCC", dict(service=plcp.SERVICE_PBCC))):
        for preamble in ("long", "short"):
            _, samples = send(b"header check", plcp.RATE_11M, preamble, channel, rng, **options)
            found = decode(samples)
            statuses = [(frame.status, frame.header.failure if frame.header else None,
                         len(frame.data)) for frame in found]
            lines.append(f"{name:11} {preamble:5}: {statuses}")
    return lines


def check_detection(halves=400, seed=5):
    """Search statistic 11 M[o*] / sum M for noise alone and for frames."""
    rng = np.random.default_rng(seed)
    lines = []
    noise = Channel.flat(amplitude=16, snr_db=0)
    samples = receive(np.zeros(64 * halves), noise, rng)
    schedule = lanes.FilterSchedule(samples)
    ratios = []
    for half in range(1, halves):
        sums = engine.search_block(schedule, half)
        ratios.append(11 * sums.max() / sums.sum())
    lines.append(f"noise only, {halves - 1} blocks: largest {max(ratios):.2f}, "
                 f"99th percentile {np.percentile(ratios, 99):.2f}")
    lines.append(f"noise only: {len(decode(samples))} false detections")
    for profile in ((1.0,), ISI_PROFILE, PRECURSOR_PROFILE):
        for snr in (None, 0):
            channel = Channel.multipath(profile, ALTERNATE_PHASES, snr_db=snr)
            ratios = []
            for _ in range(4):
                _, samples = send(b"x" * 10, plcp.RATE_1M, "long", channel, rng)
                schedule = lanes.FilterSchedule(samples)
                for half in range(6, 24):
                    sums = engine.search_block(schedule, half)
                    ratios.append(11 * sums.max() / sums.sum())
            lines.append(f"paths {profile} SNR {snr} dB: smallest {min(ratios):.2f}, "
                         f"median {np.median(ratios):.2f}")
    return lines


def check_headroom():
    """Largest trained chip and pattern against the sample amplitude, three-path channel."""
    lines = []
    for amplitude in (16, 32, 64, 80, 96):
        channel = Channel.multipath(ISI_PROFILE, amplitude=amplitude)
        frame, samples = send(b"\x55" * 20, plcp.RATE_11M, "long", channel,
                              np.random.default_rng(0))
        training = trainer.train(samples, 0, 300 + lanes.PEAK_LAG + 11 * 20)
        y_re, y_im = lanes.matched_filter(samples, training.taps, 0, samples[0].shape[1])
        p_re, p_im = trainer.patterns(training.taps, bits=None)
        unclipped = max(abs(p_re).max(), abs(p_im).max())
        largest = max(abs(y_re).max(), abs(y_im).max())
        lines.append(f"amplitude {amplitude:3}: largest |y| {largest:6} of 32767, "
                     f"largest pattern component {unclipped:6} of 8191")
    return lines


def crc_example(signal=0x0A, service=0x00, length=192):
    """Header bits of one PLCP header in transmit order, first bit on the left."""
    protected = (plcp.int_to_bits(signal, 8) + plcp.int_to_bits(service, 8)
                 + plcp.int_to_bits(length, 16))
    crc = plcp.crc16(protected)

    def text(bits):
        return " ".join("".join(str(bit) for bit in bits[i:i + 4]) for i in range(0, len(bits), 4))

    return [
        f"SIGNAL   0x{signal:02X}    {text(protected[0:8])}",
        f"SERVICE  0x{service:02X}    {text(protected[8:16])}",
        f"LENGTH   {length:<6}  {text(protected[16:32])}",
        f"CRC-16           {text(crc)}",
    ]


CHECKS = {
    "offsets": check_offsets,
    "header": check_header,
    "detection": check_detection,
    "multipath": check_multipath,
    "mask": check_mask,
    "isi": check_isi,
    "headroom": check_headroom,
}
