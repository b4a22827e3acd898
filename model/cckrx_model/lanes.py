"""Matched filter of the MAC lanes and the per-channel choice of taps."""

import numpy as np

from .fixed import round_shift, saturate

N_CHAINS = 4
N_TAPS = 8
DEFAULT_TAP = 16384
PEAK_LAG = 5

MODE_SEARCH = "search"
MODE_LOCKED = "locked"
MODE_TAPS = "taps"


def default_taps(chains=(0, 1, 2, 3), lag=PEAK_LAG):
    """Unit tap at position lag on the given chains, zero elsewhere."""
    re = np.zeros((N_CHAINS, N_TAPS), dtype=np.int64)
    im = np.zeros((N_CHAINS, N_TAPS), dtype=np.int64)
    for chain in chains:
        re[chain, lag] = DEFAULT_TAP
    return re, im


def matched_filter(samples, taps, first, stop):
    """Chips y[first:stop] for one set of taps.

    y[n] = sat16((sum_k sum_i h_k[i] * x_k[n - i] + 2^9) >>> 10), with
    x_k[m] = 0 before the first beat (m < 0).
    """
    x_re, x_im = samples
    h_re, h_im = taps
    count = stop - first
    acc_re = np.zeros(count, dtype=np.int64)
    acc_im = np.zeros(count, dtype=np.int64)
    for i in range(N_TAPS):
        low = first - i
        begin = max(0, -low)
        end = min(count, x_re.shape[1] - low)
        if end <= begin:
            continue
        for k in range(N_CHAINS):
            if h_re[k, i] == 0 and h_im[k, i] == 0:
                continue
            w_re = x_re[k, low + begin:low + end]
            w_im = x_im[k, low + begin:low + end]
            acc_re[begin:end] += h_re[k, i] * w_re - h_im[k, i] * w_im
            acc_im[begin:end] += h_re[k, i] * w_im + h_im[k, i] * w_re
    return saturate(round_shift(acc_re, 10), 16), saturate(round_shift(acc_im, 10), 16)


class FilterSchedule:
    """Taps in force for every chip of one channel.

    A lane job takes the channel's mode when it is dispatched, so an event
    changes the taps from a chip index on. Chips are filtered ahead in
    chunks and filtered again after a change, but no event may change a
    chip that the engine has already read.
    """

    CHUNK = 1024

    def __init__(self, samples, mode=MODE_SEARCH, setting=None, lag=PEAK_LAG):
        self.samples = samples
        self.lag = lag
        length = samples[0].shape[1]
        self.y_re = np.zeros(length, dtype=np.int64)
        self.y_im = np.zeros(length, dtype=np.int64)
        self.computed = 0
        self.read = 0
        self.segments = [(0, mode, setting)]

    def set_mode(self, chip, mode, setting=None):
        """setting is the chain in MODE_LOCKED and the taps in MODE_TAPS."""
        if chip < self.read:
            raise RuntimeError(f"mode change at chip {chip} after chip {self.read - 1} was read")
        self.segments = [segment for segment in self.segments if segment[0] < chip]
        self.segments.append((chip, mode, setting))
        self.computed = min(self.computed, chip)

    def chips(self, first, stop):
        length = self.y_re.shape[0]
        if stop > length:
            raise IndexError("past the last sample")
        if stop > self.computed:
            end = min(length, max(stop, self.computed + self.CHUNK))
            self._compute(self.computed, end)
            self.computed = end
        self.read = max(self.read, stop)
        begin = max(first, 0)
        re = np.zeros(stop - first, dtype=np.int64)
        im = np.zeros(stop - first, dtype=np.int64)
        re[begin - first:] = self.y_re[begin:stop]
        im[begin - first:] = self.y_im[begin:stop]
        return re, im

    def _compute(self, first, stop):
        bounds = sorted({first, stop}
                        | {segment[0] for segment in self.segments if first < segment[0] < stop}
                        | set(range((first // 64 + 1) * 64, stop, 64)))
        for low, high in zip(bounds[:-1], bounds[1:]):
            taps = self._taps_at(low)
            y_re, y_im = matched_filter(self.samples, taps, low, high)
            self.y_re[low:high] = y_re
            self.y_im[low:high] = y_im

    def _taps_at(self, chip):
        start, mode, setting = [segment for segment in self.segments if segment[0] <= chip][-1]
        if mode == MODE_SEARCH:
            return default_taps([(chip >> 6) & 3], self.lag)
        if mode == MODE_LOCKED:
            return default_taps([setting], self.lag)
        return setting
