"""Back end of one channel: descrambler, SFD, header check and PSDU bytes."""

from dataclasses import dataclass

from . import plcp

ACK_CONTINUE = "continue"
ACK_MODE = "mode"
ACK_PSDU = "psdu"
ACK_ABORT = "abort"

SFD_LIMIT = 256

# The descrambler starts from zeros and the first bit after lock has no
# phase reference, so descrambled bits 0 to 7 are garbage. The SFD compare
# waits until the window holds bits 8 to 23, because a window that starts
# from zeros can complete a long SFD from that garbage.
SFD_FIRST_COMPARE = 24

# A long SYNC descrambles to ones and a short one to zeros. The trainer gives
# a channel its long deadline once LONG_RUN ones in a row have come from bit 8
# on. LONG_FIRST_BIT counts the bits taken when that can first happen.
LONG_RUN = 12
LONG_FIRST_BIT = 8 + LONG_RUN


@dataclass
class Ack:
    action: str
    rate: int = plcp.RATE_1M
    count: int = 0


@dataclass
class Header:
    signal: int
    service: int
    length: int
    crc_ok: bool
    rate: int = None
    psdu_bytes: int = 0
    failure: str = None


class BackEnd:
    def __init__(self):
        self.descrambler = plcp.Descrambler()
        self.state = "sfd"
        self.window = 0
        self.bits_taken = 0
        self.symbols = 0
        self.preamble = None
        self.header_bits = []
        self.header = None
        self.data_bits = []
        self.long_sync_symbol = None

    def symbol(self, bits):
        """Take one Barker symbol's bits before the PSDU and answer the engine."""
        self.symbols += 1
        ack = Ack(ACK_CONTINUE)
        for received in bits:
            bit = self.descrambler.bit(received)
            self.bits_taken += 1
            if self.state == "sfd":
                self.window = (self.window >> 1) | (bit << 15)
                run = self.window >> (16 - LONG_RUN)
                if (self.long_sync_symbol is None and self.bits_taken >= LONG_FIRST_BIT
                        and run == (1 << LONG_RUN) - 1):
                    self.long_sync_symbol = self.symbols - 1
                if self.bits_taken < SFD_FIRST_COMPARE:
                    continue
                if self.window == plcp.SFD_LONG:
                    self.preamble = "long"
                    self.state = "header"
                    ack = Ack(ACK_MODE, plcp.RATE_1M)
                elif self.window == plcp.SFD_SHORT:
                    self.preamble = "short"
                    self.state = "header"
                    ack = Ack(ACK_MODE, plcp.RATE_2M)
            else:
                self.header_bits.append(bit)

        if self.state == "sfd" and self.symbols >= SFD_LIMIT:
            return Ack(ACK_ABORT)
        if self.state == "header" and len(self.header_bits) == plcp.HEADER_BITS:
            self.header = check_header(self.header_bits)
            if self.header.failure:
                self.state = "failed"
                return Ack(ACK_ABORT)
            self.state = "psdu"
            count = plcp.psdu_symbols(self.header.rate, self.header.psdu_bytes)
            return Ack(ACK_PSDU, self.header.rate, count)
        return ack

    def psdu_symbol(self, bits):
        for received in bits:
            self.data_bits.append(self.descrambler.bit(received))

    def data(self):
        return plcp.bits_to_bytes(self.data_bits)


def check_header(bits):
    signal = plcp.bits_to_int(bits[0:8])
    service = plcp.bits_to_int(bits[8:16])
    length = plcp.bits_to_int(bits[16:32])
    crc_ok = plcp.crc16(bits[0:32]) == list(bits[32:48])
    header = Header(signal, service, length, crc_ok)
    if not crc_ok:
        header.failure = "crc"
        return header
    if signal not in plcp.RATE_BY_SIGNAL:
        header.failure = "signal"
        return header
    header.rate = plcp.RATE_BY_SIGNAL[signal]
    # PBCC is not decoded. At 1 and 2 Mb/s the bit is reserved and ignored.
    if header.rate in (plcp.RATE_5M5, plcp.RATE_11M) and service & plcp.SERVICE_PBCC:
        header.failure = "pbcc"
        return header
    header.psdu_bytes = plcp.psdu_bytes(header.rate, length, service)
    if not 1 <= header.psdu_bytes <= plcp.MAX_PSDU_BYTES:
        header.failure = "length"
    return header
