"""Receive path of one channel, from 8-bit samples to PSDU bytes.

The model decodes one channel at a time. It keeps the block structure only
where it changes a result: the search runs on whole 64-chip halves, and the
lock, switch and release events take effect at a chip index, as a lane job
takes the mode in force when it is dispatched. The latencies of those
events are parameters in chips.
"""

from dataclasses import dataclass, field

from . import plcp
from .backend import ACK_ABORT, ACK_MODE, ACK_PSDU, BackEnd
from .engine import (HALF, Search, barker_correlation, candidate, cck_bits, cck_decision,
                     dbpsk_bits, dqpsk_bits, grid_sums, next_isi, search_block, subtract_isi,
                     subtract_next_isi)
from .fixed import METRIC_SHIFT, angle16, quadrant
from .lanes import (MODE_LOCKED, MODE_SEARCH, MODE_TAPS, PEAK_LAG, FilterSchedule,
                    default_taps)
from .trainer import (SWITCH_REACH, TRAINING_SYMBOLS, WINDOW_LEAD, least_squares_taps, patterns,
                      train)

# the last Barker chips are codeword 2 (phi2 = pi) negated
BARKER_TAIL_CODEWORD = 2

# header symbols after a long and a short SFD
HEADER_SYMBOLS = {plcp.RATE_1M: 48, plcp.RATE_2M: 24}


@dataclass
class Config:
    detect_ratio: int = 2
    detect_min: int = 64
    train_enable: bool = True
    taps: tuple = None
    lock_latency: int = 1
    train_latency: int = 2
    take_chip: int = None
    release_latency: int = 1
    check_latency: int = 2
    rebuild_latency: int = 32
    isi_cancel: bool = True
    rate_mask: bool = True
    metric_shift: int = METRIC_SHIFT
    peak_lag: int = PEAK_LAG
    sidelobe_correction: bool = True
    tap_estimate: str = "barker"
    look_ahead: bool = False


@dataclass
class Decision:
    """One symbol; isi_codeword and isi_quadrant address and turn the pattern subtracted."""

    start: int
    angle: int
    bits: list
    codeword: int = None
    isi_codeword: int = None
    isi_quadrant: int = None


@dataclass
class Frame:
    status: str
    detect_half: int
    offset: int
    lock_chain: int
    first_symbol: int
    preamble: str = None
    long_sync_symbol: int = None
    training_symbol: int = None
    switch_chip: int = None
    switch_angle: int = None
    header: object = None
    psdu_chip: int = None
    last_chip: int = None
    data: bytes = b""
    decisions: list = field(default_factory=list)

    @property
    def rate(self):
        return self.header.rate if self.header else None


class ChannelReceiver:
    def __init__(self, samples, config=None):
        self.samples = samples
        self.config = config or Config()
        self.length = samples[0].shape[1]
        lag = self.config.peak_lag
        if self.config.train_enable:
            self.schedule = FilterSchedule(samples, MODE_SEARCH, lag=lag)
        else:
            self.fixed_taps = self.config.taps or default_taps(lag=lag)
            self.schedule = FilterSchedule(samples, MODE_TAPS, self.fixed_taps, lag)

    def run(self):
        frames = []
        half = 0
        while True:
            found = self._search(half)
            if found is None:
                return frames
            half, offset = found
            frame = self._receive(half, offset)
            frames.append(frame)
            if frame.status == "incomplete":
                return frames
            half = (frame.last_chip >> 6) + 1

    def _search(self, half):
        search = Search(self.config.detect_ratio, self.config.detect_min)
        while HALF * half + HALF <= self.length:
            sums = search_block(self.schedule, half, self.config.metric_shift)
            offset = search.block(sums)
            if offset is not None:
                return half, offset
            half += 1
        return None

    def _receive(self, half, offset):
        config = self.config
        latest_beat = HALF * half + HALF - 1 + config.lock_latency
        lock_chain = half & 3
        start = HALF * half + HALF
        start += (offset - start) % 11
        frame = Frame("incomplete", half, offset, lock_chain, start)

        # lock and training
        switch = None
        pattern_table = None
        pattern_chip = 0
        taps_in_use = False
        switch_limit = start + SWITCH_REACH
        take_beat = post_beat = None
        posting = False
        if config.train_enable:
            self.schedule.set_mode(latest_beat + 1, MODE_LOCKED, lock_chain)
            if config.take_chip is not None:
                latest_beat = max(latest_beat, config.take_chip)
            take_beat, post_beat, switch = self._train(frame, lock_chain, latest_beat,
                                                       switch_limit)
            posting = switch is not None
        else:
            pattern_table = patterns(self.fixed_taps)
            taps_in_use = True

        backend = BackEnd()
        rate = plcp.RATE_1M
        last_angle = 0
        last_quadrant = 0
        count = None
        position = start
        sfd_found = False
        block_first = start
        grid_missed = False
        taps_proven = False

        # preamble and header, one Barker symbol at a time
        while count is None:
            if position + 11 > self.length:
                return frame

            # Until the SFD, each block that ends checks that offset 0 of its
            # own windows is still a candidate. A second miss in a row
            # releases the channel at the end of that block. A miss while the
            # training is in flight trains the channel again on symbols after
            # the miss. Once the switch is posted, one miss releases until a
            # block that ends on the trained taps keeps the grid, because taps
            # trained across a cut can hold the next frame on the old grid.
            if (position + 10) // HALF != (block_first + 10) // HALF:
                if not sfd_found:
                    half_end = (block_first + 10) // HALF * HALF + HALF - 1
                    verdict = half_end + config.check_latency
                    sums = grid_sums(self.schedule, block_first, (position - block_first) // 11,
                                     config.metric_shift)
                    offset, passed = candidate(sums, config.detect_ratio, config.detect_min)
                    kept = passed and offset == 0
                    posted = posting and verdict >= post_beat
                    if kept and taps_in_use:
                        taps_proven = True
                    if not kept and (grid_missed or (posted and not taps_proven)):
                        frame.status = "grid_lost"
                        return self._release(frame, half_end)
                    if not kept and take_beat is not None and take_beat <= verdict < post_beat:
                        if switch:
                            self.schedule.set_mode(switch[0], MODE_LOCKED, lock_chain)
                        frame.training_symbol = None
                        frame.switch_chip = None
                        frame.switch_angle = None
                        take_beat, post_beat, switch = self._train(frame, lock_chain, verdict,
                                                                   switch_limit)
                        posting = switch is not None
                    grid_missed = not kept
                block_first = position
            if switch and position >= switch[0]:
                last_angle = (last_angle + switch[1]) & 15
                pattern_table = switch[2]
                pattern_chip = switch[0] + config.rebuild_latency
                taps_in_use = True
                switch = None
            angle, bits = self._barker_symbol(position, rate, last_angle)
            frame.decisions.append(Decision(position, angle, bits))
            last_angle = angle
            last_quadrant = quadrant(angle)
            ack = backend.symbol(bits)
            position += 11
            if ack.action == ACK_ABORT:
                frame.status = "header_fail" if backend.header else "no_sfd"
                frame.header = backend.header
                frame.preamble = backend.preamble
                frame.long_sync_symbol = backend.long_sync_symbol
                return self._release(frame, position - 1)
            if ack.action == ACK_MODE:
                rate = ack.rate
                sfd_found = True

                # a switch that would land in the PSDU is dropped
                switch_limit = min(switch_limit, position + 11 * HEADER_SYMBOLS[rate] - 11)
                if switch and switch[0] > switch_limit:
                    self.schedule.set_mode(switch[0], MODE_LOCKED, lock_chain)
                    switch = None
                    frame.switch_chip = None
                    frame.switch_angle = None
            if ack.action == ACK_PSDU:
                rate = ack.rate
                count = ack.count
        frame.preamble = backend.preamble
        frame.long_sync_symbol = backend.long_sync_symbol
        frame.header = backend.header
        frame.psdu_chip = position

        # PSDU
        previous_codeword = BARKER_TAIL_CODEWORD
        previous_quadrant = (last_quadrant + 2) & 3
        tentative = None
        symbol_chips = 11 if rate in (plcp.RATE_1M, plcp.RATE_2M) else 8
        for symbol in range(count):
            if position + symbol_chips > self.length:
                return frame
            if switch and position >= switch[0]:
                last_angle = (last_angle + switch[1]) & 15
                pattern_table = switch[2]
                pattern_chip = switch[0] + config.rebuild_latency
                taps_in_use = True
                switch = None
            if symbol_chips == 11:
                angle, bits = self._barker_symbol(position, rate, last_angle)
                codeword = None
                isi = (None, None)
            else:
                r_re, r_im = self.schedule.chips(position, position + 8)
                isi = (None, None)
                if taps_in_use and config.isi_cancel and position >= pattern_chip:
                    isi = (previous_codeword, previous_quadrant)
                    pattern_re = pattern_table[0][previous_codeword]
                    pattern_im = pattern_table[1][previous_codeword]
                    r_re, r_im = subtract_isi(r_re, r_im, pattern_re, pattern_im, previous_quadrant)
                    if config.look_ahead and symbol + 1 < count and position + 16 <= self.length:
                        tentative, following = self._look_ahead(position, rate, pattern_table,
                                                                tentative or isi)
                        isi_re, isi_im = next_isi(*pattern_table, *following)
                        r_re, r_im = subtract_next_isi(r_re, r_im, isi_re, isi_im)
                codeword, c_re, c_im = cck_decision(r_re, r_im, rate, config.rate_mask,
                                                    config.metric_shift)
                angle = angle16(c_re, c_im)
                turns = quadrant((angle - last_angle) & 15)
                if symbol & 1:
                    turns = (turns + 2) & 3
                bits = cck_bits(turns, codeword, rate)
                previous_codeword = codeword
                previous_quadrant = quadrant(angle)
            frame.decisions.append(Decision(position, angle, bits, codeword, *isi))
            last_angle = angle
            backend.psdu_symbol(bits)
            position += symbol_chips

        frame.status = "ok"
        frame.data = backend.data()
        return self._release(frame, position - 1)

    def _train(self, frame, lock_chain, latest_beat, switch_limit):
        """Training of a channel taken at latest_beat and the switch it posts.

        Returns the beat of the take, the beat at which the trainer posts
        the switch or drops it, and the switch (chip, angle and pattern
        table), none when it would come after switch_limit. All are none
        when the samples end before the training does.
        """
        config = self.config
        start = frame.first_symbol
        symbol = start + 11 * -(-max(0, latest_beat + 11 - start) // 11)
        if symbol + 11 * TRAINING_SYMBOLS + 10 >= self.length:
            return None, None, None
        training = train(self.samples, lock_chain, symbol, WINDOW_LEAD - config.peak_lag,
                         config.sidelobe_correction)
        taps = training.taps
        if config.tap_estimate == "least_squares":
            taps = least_squares_taps(self.samples, symbol, training.decisions)
        post_beat = symbol + 11 * (TRAINING_SYMBOLS - 1) + 10 + config.train_latency
        switch_chip = start + 11 * -(-(post_beat + 11 - start) // 11)
        frame.training_symbol = symbol
        if switch_chip > switch_limit:
            return latest_beat, post_beat, None
        self.schedule.set_mode(switch_chip, MODE_TAPS, taps)
        frame.switch_chip = switch_chip
        frame.switch_angle = training.switch_angle
        return latest_beat, post_beat, (switch_chip, training.switch_angle, patterns(taps))

    def _look_ahead(self, position, rate, pattern_table, previous):
        """Tentative decisions of this codeword and the next one.

        The tentative chain is the plain decision chain running one codeword
        ahead of the final one, so each tentative codeword removes the ISI
        of the tentative one before it.
        """
        config = self.config
        chain = [previous]
        for first in (position, position + 8):
            r_re, r_im = self.schedule.chips(first, first + 8)
            codeword, quadrant_before = chain[-1]
            r_re, r_im = subtract_isi(r_re, r_im, pattern_table[0][codeword],
                                      pattern_table[1][codeword], quadrant_before)
            codeword, c_re, c_im = cck_decision(r_re, r_im, rate, config.rate_mask,
                                                config.metric_shift)
            chain.append((codeword, quadrant(angle16(c_re, c_im))))
        return chain[1], chain[2]

    def _barker_symbol(self, position, rate, last_angle):
        corr = barker_correlation(self.schedule, position)
        angle = angle16(*corr)
        difference = (angle - last_angle) & 15
        if rate == plcp.RATE_1M:
            return angle, dbpsk_bits(difference)
        return angle, dqpsk_bits(difference)

    def _release(self, frame, last_chip):
        frame.last_chip = last_chip
        if self.config.train_enable:
            self.schedule.set_mode(last_chip + 1 + self.config.release_latency, MODE_SEARCH)
        return frame


def receive(samples, config=None):
    """Frames found in one channel's samples, (re, im) int arrays of shape (4, N)."""
    return ChannelReceiver(samples, config).run()
