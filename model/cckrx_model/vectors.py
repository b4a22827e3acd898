"""Sample beats in the smp_data format, and text files of them."""

import numpy as np

N_CHANNELS = 13


def pack_beat(re, im, index):
    """smp_data of one chip: chain k has I in bits 16k to 16k+7 and Q above it."""
    word = 0
    for chain in range(re.shape[0]):
        word |= (int(re[chain, index]) & 0xFF) << (16 * chain)
        word |= (int(im[chain, index]) & 0xFF) << (16 * chain + 8)
    return word


def unpack_beat(word):
    re = np.zeros(4, dtype=np.int64)
    im = np.zeros(4, dtype=np.int64)
    for chain in range(4):
        re[chain] = ((word >> (16 * chain)) & 0xFF) ^ 0x80
        im[chain] = ((word >> (16 * chain + 8)) & 0xFF) ^ 0x80
    return re - 0x80, im - 0x80


def interleave(channels):
    """Beats (channel, word) of several channels, chip by chip, lowest channel first."""
    beats = []
    longest = max(samples[0].shape[1] for samples in channels.values())
    for index in range(longest):
        for channel in sorted(channels):
            re, im = channels[channel]
            if index < re.shape[1]:
                beats.append((channel, pack_beat(re, im, index)))
    return beats


def split(beats):
    """Samples of each channel from beats, in arrival order; channels 13 to 15 are dropped."""
    columns = {}
    for channel, word in beats:
        if channel < N_CHANNELS:
            columns.setdefault(channel, []).append(unpack_beat(word))
    channels = {}
    for channel, values in columns.items():
        re = np.stack([value[0] for value in values], axis=1)
        im = np.stack([value[1] for value in values], axis=1)
        channels[channel] = (re, im)
    return channels


def write_beats(path, first_line, beats, notes=()):
    with open(path, "w") as handle:
        handle.write(f"# {first_line}\n")
        for note in notes:
            handle.write(f"# {note}\n")
        for channel, word in beats:
            handle.write(f"{channel:x} {word:016x}\n")


def read_beats(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            channel, word = line.split()
            beats.append((int(channel, 16), int(word, 16)))
    return beats
