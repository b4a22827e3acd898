"""Decision engine arithmetic: Barker search and decisions, ISI subtraction, CCK correlation."""

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

from . import plcp
from .fixed import BARKER, METRIC_SHIFT, metric, quadrant, rotate

HALF = 64


def search_block(schedule, half, metric_shift=METRIC_SHIFT):
    """Magnitude sums M[o] over the windows whose last chip lies in this half.

    Window j covers chips j to j + 10 and adds its magnitude to M[j mod 11].
    A window that would start before chip 0 is skipped, because the other
    half of the chip buffer holds nothing yet.
    """
    first = HALF * half - 10
    y_re, y_im = schedule.chips(first, HALF * half + HALF)
    corr_re = sliding_window_view(y_re, 11) @ BARKER
    corr_im = sliding_window_view(y_im, 11) @ BARKER
    starts = first + np.arange(HALF)
    keep = starts >= 0
    sums = np.zeros(11, dtype=np.int64)
    np.add.at(sums, starts[keep] % 11, metric(corr_re[keep], corr_im[keep], metric_shift))
    return sums


def grid_sums(schedule, first, symbols, metric_shift=METRIC_SHIFT):
    """Magnitude sums of a locked block, offset 0 at its first symbol start.

    The block holds the given number of Barker symbols from chip first, and
    its windows start at every chip from first to the last symbol's start.
    """
    stop = first + 11 * symbols
    y_re, y_im = schedule.chips(first, stop)
    corr_re = sliding_window_view(y_re, 11) @ BARKER
    corr_im = sliding_window_view(y_im, 11) @ BARKER
    sums = np.zeros(11, dtype=np.int64)
    np.add.at(sums, np.arange(len(corr_re)) % 11, metric(corr_re, corr_im, metric_shift))
    return sums


def candidate(sums, detect_ratio, detect_min):
    """Offset o* of a block's sums and whether it passes the detection test."""
    offset = int(np.argmax(sums))
    passed = (11 * int(sums[offset]) >= detect_ratio * int(np.sum(sums))
              and int(sums[offset]) >= detect_min)
    return offset, passed


class Search:
    """Search statistics of one channel between two releases."""

    def __init__(self, detect_ratio, detect_min):
        self.detect_ratio = detect_ratio
        self.detect_min = detect_min
        self.previous = None

    def block(self, sums):
        """Offset o* if this block detects, else None.

        A block is a candidate when its largest sum passes the ratio and
        minimum tests. Detection needs two candidates in a row with the
        same offset.
        """
        offset, passed = candidate(sums, self.detect_ratio, self.detect_min)
        found = passed and self.previous == offset
        self.previous = offset if passed else None
        return offset if found else None


def barker_correlation(schedule, start):
    y_re, y_im = schedule.chips(start, start + 11)
    return int(BARKER @ y_re), int(BARKER @ y_im)


def dbpsk_bits(difference):
    return [1 if 5 <= difference <= 11 else 0]


def dqpsk_bits(difference):
    return list(plcp.DQPSK_BITS[quadrant(difference)])


def subtract_isi(r_re, r_im, pattern_re, pattern_im, previous_quadrant):
    """Remove the previous codeword's ISI from chips 0 to 2, without saturation."""
    r_re = r_re.copy()
    r_im = r_im.copy()
    for t in range(3):
        isi_re, isi_im = rotate(int(pattern_re[t]), int(pattern_im[t]), previous_quadrant)
        r_re[t] -= isi_re
        r_im[t] -= isi_im
    return r_re, r_im


def mirror_codeword(index):
    """Codeword m and turns k with conj(c_(7-i)(index)) = j**k c_i(m) for every chip i.

    Reversed in time and conjugated, a codeword is another codeword turned
    by a power of j, with half a turn more on phi2 and phi4 and
    k = -(phi2 + phi3 + phi4).
    """
    phi2, phi3, phi4 = plcp.codeword_phases(index)
    mirror = ((phi2 + 2) & 3) | (phi3 << 2) | (((phi4 + 2) & 3) << 4)
    return mirror, -(phi2 + phi3 + phi4) & 3


def next_isi(pattern_re, pattern_im, codeword, next_quadrant):
    """ISI of the next codeword on chips 5, 6 and 7, from the stored pattern table.

    The pre-cursors are the conjugate post-cursors, so the ISI that codeword
    n + 1 leaves on chip 7 - t of codeword n is j**(q - k) conj(P_t(m)), with
    (m, k) its mirror codeword and q its absolute quadrant.
    """
    mirror, turns = mirror_codeword(codeword)
    isi_re = np.zeros(3, dtype=np.int64)
    isi_im = np.zeros(3, dtype=np.int64)
    for t in range(3):
        entry = (int(pattern_re[mirror][t]), -int(pattern_im[mirror][t]))
        isi_re[2 - t], isi_im[2 - t] = rotate(*entry, next_quadrant - turns)
    return isi_re, isi_im


def subtract_next_isi(r_re, r_im, isi_re, isi_im):
    r_re = r_re.copy()
    r_im = r_im.copy()
    r_re[5:] -= isi_re
    r_im[5:] -= isi_im
    return r_re, r_im


def _turn_back(re, im, turns):
    return rotate(re, im, -turns)


def _turned_back(re, im):
    """Stack of x * j**-k for k = 0 to 3 along a new first axis."""
    return np.stack([re, im, -re, -im]), np.stack([im, -re, -im, re])


def walsh_correlations(r_re, r_im):
    """C[cw] = sum_i r_i * conj(c_i(cw)) for all 64 codewords, by the fast Walsh butterflies.

    Stage one folds chip pairs by phi2, stage two by phi3 and stage three
    by phi4. Codewords 16s to 16s + 15 share phi4 = s, so each slice of the
    correlator is one value of phi4.
    """
    r_re = np.asarray(r_re, dtype=np.int64)
    r_im = np.asarray(r_im, dtype=np.int64)
    t_re, t_im = _turned_back(r_re, r_im)

    # stage one, index [phi2]
    a1_re = t_re[:, 0] + r_re[1]
    a1_im = t_im[:, 0] + r_im[1]
    a2_re = t_re[:, 2] - r_re[3]
    a2_im = t_im[:, 2] - r_im[3]
    b1_re = t_re[:, 4] + r_re[5]
    b1_im = t_im[:, 4] + r_im[5]
    b2_re = r_re[7] - t_re[:, 6]
    b2_im = r_im[7] - t_im[:, 6]

    # stage two, index [phi3, phi2]
    a1t_re, a1t_im = _turned_back(a1_re, a1_im)
    b1t_re, b1t_im = _turned_back(b1_re, b1_im)
    a_re = a1t_re + a2_re
    a_im = a1t_im + a2_im
    b_re = b1t_re + b2_re
    b_im = b1t_im + b2_im

    # stage three, index [phi4, phi3, phi2]
    at_re, at_im = _turned_back(a_re, a_im)
    return (at_re + b_re).reshape(64), (at_im + b_im).reshape(64)


def direct_correlations(r_re, r_im):
    """The same 64 correlations as plain sums, for checking the butterflies."""
    c_re = np.zeros(64, dtype=np.int64)
    c_im = np.zeros(64, dtype=np.int64)
    for index in range(64):
        for i in range(8):
            term = _turn_back(int(r_re[i]), int(r_im[i]), int(plcp.CODEWORD_EXPONENTS[index, i]))
            c_re[index] += term[0]
            c_im[index] += term[1]
    return c_re, c_im


def cck_decision(r_re, r_im, rate, rate_mask=True, metric_shift=METRIC_SHIFT):
    """Codeword index with the largest metric, lowest index on ties, and its correlation."""
    c_re, c_im = walsh_correlations(r_re, r_im)
    metrics = metric(c_re, c_im, metric_shift)
    if rate == plcp.RATE_5M5 and rate_mask:
        candidates = np.array(plcp.CODEWORDS_5M5)
    else:
        candidates = np.arange(64)
    index = int(candidates[np.argmax(metrics[candidates])])
    return index, int(c_re[index]), int(c_im[index])


def cck_bits(phi1_turns, index, rate):
    phi2, phi3, phi4 = plcp.codeword_phases(index)
    bits = list(plcp.DQPSK_BITS[phi1_turns])
    if rate == plcp.RATE_11M:
        for phase in (phi2, phi3, phi4):
            bits += [(phase >> 1) & 1, phase & 1]
    else:
        bits += [(phi2 >> 1) & 1, (phi4 >> 1) & 1]
    return bits

