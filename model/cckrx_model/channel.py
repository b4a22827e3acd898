"""Four receive chains with chip-spaced multipath, noise and 8-bit samples."""

from dataclasses import dataclass

import numpy as np

from .lanes import PEAK_LAG

N_CHAINS = 4
MAX_PATHS = 8


@dataclass
class Channel:
    """paths[k][d] is the complex gain of chain k at a delay of d chips.

    amplitude scales every path, in sample LSBs, and snr_db is the ratio
    of each chain's received chip power to its complex noise power.
    """

    paths: np.ndarray
    amplitude: float = 32.0
    snr_db: float = None

    @classmethod
    def flat(cls, chain_phases_deg=(0, 0, 0, 0), **options):
        paths = np.zeros((N_CHAINS, 1), dtype=complex)
        paths[:, 0] = np.exp(1j * np.deg2rad(chain_phases_deg))
        return cls(paths, **options)

    @classmethod
    def multipath(cls, profile, chain_phases_deg=(0, 0, 0, 0), **options):
        profile = np.asarray(profile, dtype=complex)
        paths = np.exp(1j * np.deg2rad(np.asarray(chain_phases_deg)))[:, None] * profile[None, :]
        return cls(paths, **options)

    def strongest_delay(self):
        return int(np.argmax(np.sum(np.abs(self.paths) ** 2, axis=0)))


def receive(chips, channel, rng, idle=0, tail=0):
    """Samples of the four chains: int64 arrays (re, im) of shape (4, idle + len + tail)."""
    paths = np.asarray(channel.paths, dtype=complex)
    if paths.shape[0] != N_CHAINS or paths.shape[1] > MAX_PATHS:
        raise ValueError("paths must be 4 chains of at most 8 taps")
    total = idle + len(chips) + tail
    signal = np.zeros((N_CHAINS, total), dtype=complex)
    for delay in range(paths.shape[1]):
        stop = min(total, idle + delay + len(chips))
        count = stop - idle - delay
        signal[:, idle + delay:stop] += paths[:, delay, None] * chips[None, :count]
    signal *= channel.amplitude

    if channel.snr_db is not None:
        power = channel.amplitude ** 2 * np.sum(np.abs(paths) ** 2, axis=1)
        sigma = np.sqrt(power / 10 ** (channel.snr_db / 10) / 2)
        noise = rng.standard_normal((2, N_CHAINS, total)) * sigma[None, :, None]
        signal += noise[0] + 1j * noise[1]

    re = np.clip(np.rint(signal.real), -128, 127).astype(np.int64)
    im = np.clip(np.rint(signal.imag), -128, 127).astype(np.int64)
    return re, im


def idle_for_offset(channel, psdu_chip, offset, minimum, lag=PEAK_LAG):
    """Idle chips before a frame so that its PSDU starts at offset in a 64-chip half.

    The receiver places a symbol's first chip at the strongest path's
    arrival plus the filter's lag.
    """
    start = minimum + channel.strongest_delay() + lag + psdu_chip
    return minimum + (offset - start) % 64
