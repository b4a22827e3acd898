#!/usr/bin/env python3
"""Late-offset losses: the engine's codewords decided again in the model, and the fixes tried."""

import argparse
import os
import re
import sys
from collections import Counter
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cckrx_model import engine, lanes, plcp, rx, trainer, tx  # noqa: E402
from cckrx_model.channel import Channel  # noqa: E402
from cckrx_model.checks import ALTERNATE_PHASES, ISI_PROFILE, count_errors  # noqa: E402
from cckrx_model.fixed import BARKER, angle16, metric, quadrant  # noqa: E402

VARIANTS = ("engine", "true_next", "least_squares", "look_ahead")
VARIANT_NAMES = {
    "engine": "engine as built",
    "true_next": "true next codeword's ISI removed",
    "least_squares": "least-squares taps (attempt 2)",
    "look_ahead": "look-ahead cancellation (attempt 3)",
}

# the bench's severe channel: 0.29 and 0.5 a quarter turn ahead, 0.78 in phase
SEVERE_PROFILE = (1.0, 0.29j, 0.78, 0.5j)

# a late PSDU starts at chip 0 or 57 to 63 of its half
LATE_OFFSETS = {0, 57, 58, 59, 60, 61, 62, 63}


@dataclass
class Codeword:
    start: int
    r_re: np.ndarray
    r_im: np.ndarray
    pattern: int
    address: int
    quadrant_before: int
    codeword: int
    quadrant: int
    angle: int


@dataclass
class Frame:
    seed: int
    chan: int
    psdu: bytes
    taps: tuple
    lock: tuple
    codewords: list
    sent: list = field(default_factory=list)
    phase_offset: int = 0
    training_step: int = None

    @property
    def start(self):
        return self.codewords[0].start

    @property
    def offset(self):
        return self.start % 64


@dataclass
class Decoded:
    codewords: list
    quadrants: list
    margins: list


def tap_set(words):
    """(h_re, h_im) of four chains from their 256-bit tap words."""
    h_re = np.zeros((4, 8), dtype=np.int64)
    h_im = np.zeros((4, 8), dtype=np.int64)
    for chain, word in enumerate(words):
        for i in range(8):
            h_re[chain, i] = signed((word >> (32 * i)) & 0xFFFF, 16)
            h_im[chain, i] = signed((word >> (32 * i + 16)) & 0xFFFF, 16)
    return h_re, h_im


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def pattern_parts(entry):
    parts = [signed((entry >> (14 * i)) & 0x3FFF, 14) for i in range(6)]
    return np.array(parts[0::2], dtype=np.int64), np.array(parts[1::2], dtype=np.int64)


def read_seed(probe_path, log_path, seed):
    """Frames of one bench run, with the samples of each channel."""
    beats = {}
    taps = {}
    locks = {}
    runs = {}
    for number, line in enumerate(open(probe_path), 1):
        words = line.split()
        if words[0] == "BEAT":
            beats.setdefault(int(words[1]), {})[int(words[2])] = int(words[3], 16)
        elif words[0] == "TAPS":
            taps.setdefault(int(words[1]), [None] * 4)[int(words[2])] = int(words[3], 16)
        elif words[0] == "LOCK":
            locks[int(words[1])] = (int(words[2]), int(words[3]))
        elif words[0] == "CW" and len(words) == 26:
            chan = int(words[1])
            values = [int(word) for word in words[3:19]]
            codeword = Codeword(int(words[2]), np.array(values[0::2]), np.array(values[1::2]),
                                int(words[19], 16), int(words[20]), int(words[21]),
                                int(words[22]), int(words[23]), int(words[24]))
            frames = runs.setdefault(chan, [])
            if not frames or frames[-1].codewords[-1].start + 8 != codeword.start:
                if None in taps.get(chan, [None]):
                    raise ValueError(f"{probe_path}:{number}: no taps yet on channel {chan}")
                frames.append(Frame(seed, chan, b"", tap_set(taps[chan]), locks.get(chan), []))
            frames[-1].codewords.append(codeword)
        else:
            raise ValueError(f"{probe_path}:{number}: unexpected line: {line.strip()}")

    payloads = {}
    for line in open(log_path):
        match = re.match(r"FRAME (\d+) \d+ (\d+) 1 ([0-9a-f]+)$", line.strip())
        if match:
            if int(match.group(2)) != 3:
                raise ValueError(f"{log_path}: a frame that is not 11 Mb/s: {line.strip()}")
            payloads.setdefault(int(match.group(1)), []).append(bytes.fromhex(match.group(3)))

    frames = []
    samples = {}
    for chan, channel_frames in sorted(runs.items()):
        sent = payloads.get(chan, [])
        if len(sent) != len(channel_frames):
            raise ValueError(f"seed {seed} channel {chan}: {len(channel_frames)} frames decoded, "
                             f"{len(sent)} sent")
        for frame, psdu in zip(channel_frames, sent):
            frame.psdu = psdu
            frame.sent = sent_codewords(psdu)
            if len(frame.sent) != len(frame.codewords):
                raise ValueError(f"seed {seed} channel {chan}: {len(frame.codewords)} codewords "
                                 f"decided, {len(frame.sent)} sent")
            turns = Counter((c.quadrant - phase) & 3
                            for c, (_, phase) in zip(frame.codewords, frame.sent))
            frame.phase_offset = turns.most_common(1)[0][0]
            frames.append(frame)
        samples[chan] = beat_samples(beats[chan])
    return frames, samples


def beat_samples(beats):
    length = max(beats) + 1
    x_re = np.zeros((4, length), dtype=np.int64)
    x_im = np.zeros((4, length), dtype=np.int64)
    for index, data in beats.items():
        for chain in range(4):
            x_re[chain, index] = signed((data >> (16 * chain)) & 0xFF, 8)
            x_im[chain, index] = signed((data >> (16 * chain + 8)) & 0xFF, 8)
    return x_re, x_im


def sent_codewords(psdu):
    """(codeword, phi1) of each PSDU codeword, phi1 being the absolute phase of chip 7."""
    frame = tx.build_frame(psdu, plcp.RATE_11M, "short")
    chips = frame.chips[frame.psdu_chip:]
    exponents = np.rint(np.angle(chips) / (np.pi / 2)).astype(np.int64) & 3
    sent = []
    for first in range(0, len(chips), 8):
        e = exponents[first:first + 8]
        phi2 = (e[6] - e[7] + 2) & 3
        phi3 = (e[5] - e[7]) & 3
        phi4 = (e[3] - e[7] + 2) & 3
        index = phi2 | (phi3 << 2) | (phi4 << 4)
        sent.append((int(index), int(e[7])))
    return sent


def margin(r_re, r_im, index):
    """Lead of the sent codeword's metric over the best other one, as a share of its own."""
    c_re, c_im = engine.walsh_correlations(r_re, r_im)
    metrics = metric(c_re, c_im)
    own = int(metrics[index])
    other = int(np.max(np.delete(metrics, index)))
    return (own - other) / own if own else -1.0


def decide(r_re, r_im):
    codeword, c_re, c_im = engine.cck_decision(r_re, r_im, plcp.RATE_11M)
    angle = angle16(c_re, c_im)
    return codeword, quadrant(angle), angle


def truth(frame, n):
    index, phase = frame.sent[n]
    return index, (phase + frame.phase_offset) & 3


def replay_engine(frame, table, y_re, y_im, counts):
    """The engine's codewords decided again from its own chips, pattern entries and quadrants."""
    decided = Decoded([], [], [])
    for n, c in enumerate(frame.codewords):
        counts["chips"] += 8
        offset = c.start - frame.start
        counts["chips equal"] += int(np.sum((y_re[offset:offset + 8] == c.r_re)
                                            & (y_im[offset:offset + 8] == c.r_im)))
        counts["patterns"] += 1
        counts["patterns equal"] += c.pattern == trainer.pattern_entry(table[0][c.address],
                                                                       table[1][c.address])
        if n > 0:
            counts["previous"] += 1
            before = frame.codewords[n - 1]
            counts["previous equal"] += ((c.address, c.quadrant_before)
                                         == (before.codeword, before.quadrant))

        p_re, p_im = pattern_parts(c.pattern)
        r_re, r_im = engine.subtract_isi(c.r_re, c.r_im, p_re, p_im, c.quadrant_before)
        codeword, quadrant_after, angle = decide(r_re, r_im)
        counts["decisions"] += 1
        counts["decisions equal"] += ((codeword, quadrant_after, angle)
                                      == (c.codeword, c.quadrant, c.angle))
        decided.codewords.append(codeword)
        decided.quadrants.append(quadrant_after)
        decided.margins.append(margin(r_re, r_im, frame.sent[n][0]))
    return decided


def decode_chain(frame, table, chips, first_previous, ahead=None):
    """Final decisions of a frame. With ahead, each codeword also loses the ISI of the
    codeword after it, given as (codeword, quadrant) for every codeword, or None where
    nothing is removed."""
    decided = Decoded([], [], [])
    previous = first_previous
    for n, (r_re, r_im) in enumerate(chips):
        r_re, r_im = engine.subtract_isi(r_re, r_im, table[0][previous[0]], table[1][previous[0]],
                                         previous[1])
        if ahead and ahead[n] is not None:
            isi_re, isi_im = engine.next_isi(*table, *ahead[n])
            r_re, r_im = engine.subtract_next_isi(r_re, r_im, isi_re, isi_im)
        codeword, quadrant_after, _ = decide(r_re, r_im)
        decided.codewords.append(codeword)
        decided.quadrants.append(quadrant_after)
        decided.margins.append(margin(r_re, r_im, frame.sent[n][0]))
        previous = (codeword, quadrant_after)
    return decided


def training_symbol(frame, samples):
    """The SYNC symbol from which the model's trainer gives exactly the engine's taps."""
    if frame.lock is None:
        return None, None
    chain, detected = frame.lock
    for step in range(16):
        symbol = detected + 11 * step
        training = trainer.train(samples, chain, symbol)
        if all(np.array_equal(a, b) for a, b in zip(training.taps, frame.taps)):
            return step, training
    return None, None


def replay_frame(frame, samples, counts):
    table = trainer.patterns(frame.taps)
    last = frame.codewords[-1].start + 8
    y_re, y_im = lanes.matched_filter(samples, frame.taps, frame.start, last)
    results = {"engine": replay_engine(frame, table, y_re, y_im, counts)}
    chips = [(c.r_re, c.r_im) for c in frame.codewords]
    first_previous = (frame.codewords[0].address, frame.codewords[0].quadrant_before)
    counts["first preset"] += first_previous == (2, barker_tail(samples, frame.taps, frame.start))

    sent_next = [truth(frame, n + 1) for n in range(len(chips) - 1)] + [None]
    results["true_next"] = decode_chain(frame, table, chips, first_previous, sent_next)

    engine_run = results["engine"]
    tentative = list(zip(engine_run.codewords[1:], engine_run.quadrants[1:])) + [None]
    results["look_ahead"] = decode_chain(frame, table, chips, first_previous, tentative)

    step, training = training_symbol(frame, samples)
    frame.training_step = step
    counts[f"training step {step}"] += 1
    if training is not None:
        counts["taps equal"] += 1
        taps = trainer.least_squares_taps(samples, training.first_symbol, training.decisions)
        table = trainer.patterns(taps)
        y_re, y_im = lanes.matched_filter(samples, taps, frame.start, last)
        chips = [(y_re[k:k + 8], y_im[k:k + 8]) for k in range(0, last - frame.start, 8)]
        first_previous = (2, barker_tail(samples, taps, frame.start))
        results["least_squares"] = decode_chain(frame, table, chips, first_previous)
    return results


def barker_tail(samples, taps, psdu_start):
    """Quadrant that turns the first codeword's ISI, half a turn on from the last header symbol."""
    y_re, y_im = lanes.matched_filter(samples, taps, psdu_start - 11, psdu_start)
    return (quadrant(angle16(int(BARKER @ y_re), int(BARKER @ y_im))) + 2) & 3


def loss_details(frame, n, channel_frames, samples, margins_of):
    """What the replay tells about one lost codeword beyond its margins."""
    lines = []
    if n > 0:
        before = frame.codewords[n - 1]
        right = (before.codeword, before.quadrant) == truth(frame, n - 1)
        lines.append(f"previous codeword and quadrant {'right' if right else 'wrong'}")
    for twin in channel_frames:
        if twin.psdu == frame.psdu and twin.start != frame.start:
            value = margins_of[(twin.seed, twin.chan, twin.start, n)]["engine"]
            lines.append(f"the same payload at offset {twin.offset}: engine {percent(value)}")
    main = [abs(int(tap)) // 256 for tap in frame.taps[0][:, lanes.N_TAPS - 1 - trainer.REFERENCE_LAG]]
    lines.append(f"main path of chains 0 to 3 in the trained taps: {main} sample units")
    steps = [other.training_step for other in channel_frames]
    lines.append(f"training symbols of the channel's frames after the detected one: {steps}")
    own = [found for found in rx.receive(samples) if found.psdu_chip == frame.start]
    if own:
        wrong = [i for i, (a, b) in enumerate(zip(own[0].data, frame.psdu)) if a != b]
        lost_bytes = f"bytes {wrong} wrong" if wrong else "no byte wrong"
        lines.append(f"the model's own decode of the channel: {own[0].status}, {lost_bytes}")
    else:
        lines.append("the model's own decode of the channel does not find the frame")
    return lines


def percent(value):
    return f"{100 * value:+.2f}%"


def bench_figures(log_path):
    """Late and fitting frames lost, and frames sent of each kind, from the bench's log."""
    figures = {}
    for line in open(log_path):
        match = re.match(r"FIGURE (late|fitting)_frames_lost (\d+) of (\d+)", line)
        if match:
            figures[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if len(figures) != 2:
        raise ValueError(f"{log_path}: the bench's lost-frame figures are missing")
    return figures


def command_replay(arguments):
    counts = Counter()
    lost = {variant: [] for variant in VARIANTS}
    smallest = {variant: [1.0, 1.0] for variant in VARIANTS}
    margins_of = {}
    frames_of = {}
    details = {}
    seeds = []
    frames_total = 0

    for probe_path in arguments.probes:
        stem = os.path.splitext(probe_path)[0]
        seed = int(re.search(r"(\d+)$", stem).group(1))
        seeds.append(seed)
        for kind, (frames_lost, frames_sent) in bench_figures(stem + ".log").items():
            counts[f"bench {kind} lost"] += frames_lost
            counts[f"bench {kind}"] += frames_sent
        frames, samples = read_seed(probe_path, stem + ".log", seed)
        for frame in frames:
            frames_total += 1
            frames_of.setdefault((seed, frame.chan), []).append(frame)
            results = replay_frame(frame, samples[frame.chan], counts)
            for variant, decoded in results.items():
                for n, value in enumerate(decoded.margins):
                    place = (frame.seed, frame.chan, frame.start, n)
                    margins_of.setdefault(place, {})[variant] = value
                    smallest[variant][1] = min(smallest[variant][1], value)
                    if seed <= 32:
                        smallest[variant][0] = min(smallest[variant][0], value)
                    if (decoded.codewords[n], decoded.quadrants[n]) != truth(frame, n):
                        lost[variant].append((frame, n, decoded.codewords[n]))
        for frame, n, _ in lost["engine"]:
            if frame.seed == seed:
                details[(seed, frame.chan, frame.start, n)] = loss_details(
                    frame, n, frames_of[(seed, frame.chan)], samples[frame.chan], margins_of)
    if frames_total == 0:
        print("no frames in the probe files")
        return 1

    print(f"late-offset replay of seed{'s' if len(seeds) > 1 else ''} {describe_seeds(seeds)}: "
          f"{frames_total} frames, {counts['decisions']} codewords")
    print(f"bench: {counts['bench late lost']} of {counts['bench late']} late frames and "
          f"{counts['bench fitting lost']} of {counts['bench fitting']} fitting frames "
          "lost a codeword")
    for name, key in (("decisions", "decisions"), ("pattern entries", "patterns"),
                      ("chips", "chips"), ("previous codewords and quadrants", "previous")):
        print(f"engine against the model: {counts[key + ' equal']} of {counts[key]} {name} equal")
    print(f"first codewords turned by the last header symbol's quadrant: "
          f"{counts['first preset']} of {frames_total}")
    print(f"tap sets equal to the model trainer's: {counts['taps equal']} of {frames_total}")
    steps = sorted(key for key in counts if key.startswith("training step"))
    print("training symbol after the detected one (the model takes symbol 1): "
          + ", ".join(f"{key.split()[-1]}: {counts[key]} frames" for key in steps))

    print()
    print("codewords lost by the engine, with the margin of the sent codeword in each variant:")
    for frame, n, decided in lost["engine"]:
        values = margins_of[(frame.seed, frame.chan, frame.start, n)]
        kind = "late" if frame.offset in LATE_OFFSETS else "fitting"
        print(f"  seed {frame.seed} channel {frame.chan} {kind} offset {frame.offset} "
              f"codeword {n}: sent {frame.sent[n][0]}, decided {decided}; "
              + ", ".join(f"{variant} {percent(values[variant])}" for variant in VARIANTS
                          if variant in values))
        for line in details[(frame.seed, frame.chan, frame.start, n)]:
            print(f"    {line}")

    print()
    print(f"{'variant':38} {'lost codewords':>15} {'frames':>7} "
          f"{'smallest margin, seeds 1 to 32':>31} {'all seeds':>10}")
    for variant in VARIANTS:
        frames_lost = len({(frame.seed, frame.chan, frame.start) for frame, _, _ in lost[variant]})
        low_32 = percent(smallest[variant][0]) if min(seeds) <= 32 else "none"
        print(f"{VARIANT_NAMES[variant]:38} {len(lost[variant]):>15} {frames_lost:>7} {low_32:>31} "
              f"{percent(smallest[variant][1]):>10}")

    print()
    sets, entries, equal = conjugate_identity(arguments.tap_sets)
    print(f"next-codeword ISI from the conjugate pattern entry: {equal} of {entries} entries of "
          f"{sets} random tap sets equal the direct sum")

    failures = sum(counts[key] - counts[key + " equal"]
                   for key in ("decisions", "patterns", "chips", "previous"))
    failures += 2 * frames_total - counts["taps equal"] - counts["first preset"] + entries - equal
    print(f"late-offset replay: {'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


def describe_seeds(seeds):
    seeds = sorted(seeds)
    if len(seeds) == 1:
        return str(seeds[0])
    if seeds == list(range(seeds[0], seeds[-1] + 1)):
        return f"{seeds[0]} to {seeds[-1]}"
    return ", ".join(str(seed) for seed in seeds)


def conjugate_identity(sets, seed=11):
    """Next-codeword ISI by the conjugate entry against the direct sum over the pre-cursors,
    for every codeword and quadrant of random tap sets, without saturation."""
    rng = np.random.default_rng(seed)
    quarter = np.array([1, 1j, -1, -1j])
    entries = 0
    equal = 0
    for _ in range(sets):
        taps = tuple(rng.integers(-64, 65, (2, 4, 8)) * 256)
        c_re, c_im = trainer.post_cursors(taps)
        p_re, p_im = trainer.patterns(taps, bits=None)
        for index in range(64):
            exponents = plcp.CODEWORD_EXPONENTS[index]
            for next_quadrant in range(4):
                isi_re, isi_im = engine.next_isi(p_re, p_im, index, next_quadrant)
                want = [sum(quarter[(next_quadrant + exponents[i]) & 3]
                            * complex(c_re[8 + i - t], -c_im[8 + i - t]) for i in range(t))
                        for t in range(5, 8)]
                entries += 1
                equal += all((isi_re[t], isi_im[t]) == (round(want[t].real), round(want[t].imag))
                             for t in range(3))
    return sets, entries, equal


def command_errors(arguments):
    """Bit errors of the model alone at 11 Mb/s, for the engine and the two fixes."""
    setups = (("engine as built", rx.Config()),
              ("least-squares taps (attempt 2)", rx.Config(tap_estimate="least_squares")),
              ("look-ahead cancellation (attempt 3)", rx.Config(look_ahead=True)))
    channels = (("severe", SEVERE_PROFILE), ("three-path", ISI_PROFILE))
    for name, profile in channels:
        channel = Channel.multipath(profile, ALTERNATE_PHASES, snr_db=arguments.snr)
        for setup, config in setups:
            counts = count_errors(plcp.RATE_11M, "long", channel, arguments.frames, arguments.seed,
                                  config, arguments.length)
            print(f"{name:10} SNR {arguments.snr} dB {setup:36}: {counts}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    replay = commands.add_parser("replay", help="replay the probe files of the bench runs")
    replay.add_argument("probes", nargs="+",
                        help="probe files seed_N.txt, each beside its bench log seed_N.log")
    replay.add_argument("--tap-sets", type=int, default=512,
                        help="random tap sets for the check of the next codeword's ISI")
    replay.set_defaults(run=command_replay)
    errors = commands.add_parser("errors",
                                 help="bit errors of the model alone, severe and three-path channels")
    errors.add_argument("--snr", type=float, default=6)
    errors.add_argument("--frames", type=int, default=40)
    errors.add_argument("--length", type=int, default=100)
    errors.add_argument("--seed", type=int, default=9)
    errors.set_defaults(run=command_errors)
    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
