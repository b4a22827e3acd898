"""Tap trainer and pattern builder."""

from dataclasses import dataclass

import numpy as np

from . import plcp
from .fixed import BARKER, angle16, divide_round, rotate, round_shift, saturate
from .lanes import N_CHAINS, N_TAPS, PEAK_LAG

TRAINING_SYMBOLS = 6
PATTERN_BITS = 14

# A channel's deadline counts from its detection chip, or from PSDU_LEAD
# chips before its PSDU once the SFD is found and that is earlier. A switch
# later than SWITCH_REACH chips after that chip is dropped, so a channel
# switches by the last header symbol or stays on its lock chain.
LONG_DEADLINE = 88
PSDU_LEAD = 11 * 100
SWITCH_REACH = 11 * (LONG_DEADLINE + 11)

# A training window starts WINDOW_LEAD samples before the symbol start, so
# the strongest path sits at lag WINDOW_LEAD - PEAK_LAG and up to two
# earlier paths still fall inside the eight taps.
WINDOW_LEAD = 7
REFERENCE_LAG = WINDOW_LEAD - PEAK_LAG


@dataclass
class Training:
    first_symbol: int
    z_re: np.ndarray
    z_im: np.ndarray
    decisions: list
    taps: tuple
    switch_angle: int


def barker_lags(samples, raw_start):
    """z_k[j] = sum_c b[c] * x_k[raw_start + c + j] for four chains and eight lags."""
    x_re, x_im = samples
    z_re = np.zeros((N_CHAINS, N_TAPS), dtype=np.int64)
    z_im = np.zeros((N_CHAINS, N_TAPS), dtype=np.int64)
    for j in range(N_TAPS):
        index = raw_start + j + np.arange(11)
        valid = (index >= 0) & (index < x_re.shape[1])
        weights = BARKER * valid
        index = np.where(valid, index, 0)
        z_re[:, j] = x_re[:, index] @ weights
        z_im[:, j] = x_im[:, index] @ weights
    return z_re, z_im


def train(samples, chain, first_symbol, reference_lag=REFERENCE_LAG, sidelobe_correction=True):
    """Taps from the six SYNC symbols starting at chip first_symbol.

    The lock chain's correlation of symbol 0 at the strongest path
    (reference_lag) is the phase reference, and each symbol's sign is
    decided against it. The signed sum A over the six symbols gives the
    channel in sample units.

    Each path also leaves -1/11 of itself at every even lag distance, from
    the Barker sidelobes. The sidelobe correction adds that back,
    g[j] = (10 A[j] + sum of A[e] over lags e of j's parity) / 726. Without
    it the estimate is the plain A / 66.
    """
    z_re = np.zeros((TRAINING_SYMBOLS, N_CHAINS, N_TAPS), dtype=np.int64)
    z_im = np.zeros((TRAINING_SYMBOLS, N_CHAINS, N_TAPS), dtype=np.int64)
    for m in range(TRAINING_SYMBOLS):
        z_re[m], z_im[m] = barker_lags(samples, first_symbol + 11 * m - WINDOW_LEAD)

    # reference decisions
    ref_re = z_re[0, chain, reference_lag]
    ref_im = z_im[0, chain, reference_lag]
    decisions = [1]
    for m in range(1, TRAINING_SYMBOLS):
        projection = (z_re[m, chain, reference_lag] * ref_re
                      + z_im[m, chain, reference_lag] * ref_im)
        decisions.append(1 if projection >= 0 else -1)

    # channel estimate and taps
    signs = np.array(decisions, dtype=np.int64)[:, None, None]
    a_re = np.sum(signs * z_re, axis=0)
    a_im = np.sum(signs * z_im, axis=0)
    if sidelobe_correction:
        parity = np.arange(N_TAPS) & 1
        same_re = np.stack([a_re[:, parity == p].sum(axis=1) for p in (0, 1)], axis=1)[:, parity]
        same_im = np.stack([a_im[:, parity == p].sum(axis=1) for p in (0, 1)], axis=1)[:, parity]
        g_re = divide_round(10 * a_re + same_re, 726)
        g_im = divide_round(10 * a_im + same_im, 726)
    else:
        g_re = divide_round(a_re, 11 * TRAINING_SYMBOLS)
        g_im = divide_round(a_im, 11 * TRAINING_SYMBOLS)
    h_re = saturate(256 * g_re[:, ::-1], 16)
    h_im = saturate(-256 * g_im[:, ::-1], 16)

    switch_angle = (16 - angle16(ref_re, ref_im)) % 16
    return Training(first_symbol, z_re, z_im, decisions, (h_re, h_im), switch_angle)


def least_squares_taps(samples, first_symbol, decisions):
    """Taps solved by least squares from the six SYNC symbols, in place of the Barker sums.

    With the trainer's symbol signs the SYNC chips are known, and the 59
    samples of each chain whose eight lags all fall inside the six symbols
    give the channel g[0..7] in sample units. The taps are rounded to whole
    sample units like the trainer's, so only the estimate changes.
    """
    x_re, x_im = samples
    sent = np.concatenate([sign * BARKER for sign in decisions]).astype(float)
    rows = np.arange(N_TAPS - 1, 11 * TRAINING_SYMBOLS)
    known = np.stack([sent[rows - j] for j in range(N_TAPS)], axis=1)
    index = first_symbol - WINDOW_LEAD + rows
    observed = x_re[:, index] + 1j * x_im[:, index]
    solution = np.linalg.lstsq(known, observed.T.astype(complex), rcond=None)[0].T
    g_re = np.floor(solution.real + 0.5).astype(np.int64)
    g_im = np.floor(solution.imag + 0.5).astype(np.int64)
    h_re = saturate(256 * g_re[:, ::-1], 16)
    h_im = saturate(-256 * g_im[:, ::-1], 16)
    return h_re, h_im


def post_cursors(taps):
    """Composite response c[1..7] of the trained filter, c[0] left at zero.

    c[d] = (sum_k sum_{i=d..7} h_k[i] * conj(h_k[i - d]) + 2^17) >>> 18
    """
    h_re, h_im = taps
    c_re = np.zeros(N_TAPS, dtype=np.int64)
    c_im = np.zeros(N_TAPS, dtype=np.int64)
    for d in range(1, N_TAPS):
        a_re = h_re[:, d:]
        a_im = h_im[:, d:]
        b_re = h_re[:, :N_TAPS - d]
        b_im = h_im[:, :N_TAPS - d]
        c_re[d] = round_shift(int(np.sum(a_re * b_re + a_im * b_im)), 18)
        c_im[d] = round_shift(int(np.sum(a_im * b_re - a_re * b_im)), 18)
    return c_re, c_im


def patterns(taps, bits=PATTERN_BITS):
    """ISI of each previous codeword on chips 0, 1 and 2, shape (64, 3).

    P_t(cw) = sum_{i=t+1..7} p_i(cw) * c[8 + t - i], p_i the codeword's
    chips for phi1 = 0, each component saturated to bits (none if None).
    """
    c_re, c_im = post_cursors(taps)
    p_re = np.zeros((64, 3), dtype=np.int64)
    p_im = np.zeros((64, 3), dtype=np.int64)
    for t in range(3):
        for i in range(t + 1, 8):
            d = 8 + t - i
            turned = [rotate(int(c_re[d]), int(c_im[d]), turns) for turns in range(4)]
            turned_re = np.array([value[0] for value in turned], dtype=np.int64)
            turned_im = np.array([value[1] for value in turned], dtype=np.int64)
            p_re[:, t] += turned_re[plcp.CODEWORD_EXPONENTS[:, i]]
            p_im[:, t] += turned_im[plcp.CODEWORD_EXPONENTS[:, i]]
    if bits is None:
        return p_re, p_im
    return saturate(p_re, bits), saturate(p_im, bits)


def pattern_entry(p_re, p_im):
    """84-bit entry {P2.Q, P2.I, P1.Q, P1.I, P0.Q, P0.I}, P0.I in the low bits."""
    mask = (1 << PATTERN_BITS) - 1
    entry = 0
    for t in range(3):
        entry |= (int(p_re[t]) & mask) << (28 * t)
        entry |= (int(p_im[t]) & mask) << (28 * t + 14)
    return entry


def pattern_word(entries):
    """256-bit pattern-table word from the entries of slots 0, 1 and 2."""
    word = 0
    for slot, entry in enumerate(entries):
        word |= entry << (84 * slot)
    return word

