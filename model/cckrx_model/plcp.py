"""IEEE Std 802.11b clause 18 framing: rates, SFD, scrambler, CRC-16 and codewords."""

import numpy as np

RATE_1M = 0
RATE_2M = 1
RATE_5M5 = 2
RATE_11M = 3

RATE_NAMES = {RATE_1M: "1", RATE_2M: "2", RATE_5M5: "5.5", RATE_11M: "11"}
RATE_BY_NAME = {name: rate for rate, name in RATE_NAMES.items()}
SIGNAL_BY_RATE = {RATE_1M: 0x0A, RATE_2M: 0x14, RATE_5M5: 0x37, RATE_11M: 0x6E}
RATE_BY_SIGNAL = {signal: rate for rate, signal in SIGNAL_BY_RATE.items()}
BITS_PER_SYMBOL = {RATE_1M: 1, RATE_2M: 2, RATE_5M5: 4, RATE_11M: 8}

SFD_LONG = 0xF3A0
SFD_SHORT = 0x05CF
SYNC_BITS_LONG = 128
SYNC_BITS_SHORT = 56
SEED_LONG = (1, 1, 0, 1, 1, 0, 0)
SEED_SHORT = (0, 0, 1, 1, 0, 1, 1)
HEADER_BITS = 48
MAX_PSDU_BYTES = 4095

SERVICE_LOCKED_CLOCKS = 0x04
SERVICE_PBCC = 0x08
SERVICE_LENGTH_EXTENSION = 0x80

# DQPSK phase change in quarter turns for (d0, d1), and its inverse
DQPSK_TURNS = {(0, 0): 0, (0, 1): 1, (1, 1): 2, (1, 0): 3}
DQPSK_BITS = {turns: bits for bits, turns in DQPSK_TURNS.items()}


def int_to_bits(value, width):
    return [(value >> i) & 1 for i in range(width)]


def bits_to_int(bits):
    return sum(bit << i for i, bit in enumerate(bits))


def bytes_to_bits(data):
    bits = []
    for byte in data:
        bits.extend(int_to_bits(byte, 8))
    return bits


def bits_to_bytes(bits):
    return bytes(bits_to_int(bits[i:i + 8]) for i in range(0, len(bits) - 7, 8))


class Scrambler:
    """x^7 + x^4 + 1 scrambler; the register holds the last seven scrambled bits."""

    def __init__(self, seed):
        self.state = list(seed)

    def bit(self, data):
        out = data ^ self.state[3] ^ self.state[6]
        self.state = [out] + self.state[:6]
        return out


class Descrambler:
    """Self-synchronizing inverse; the register holds the last seven received bits."""

    def __init__(self):
        self.state = [0] * 7

    def bit(self, received):
        out = received ^ self.state[3] ^ self.state[6]
        self.state = [received] + self.state[:6]
        return out


def crc16(bits):
    """Header CRC bits in transmit order (x^15 first), ones' complement of the remainder."""
    register = 0xFFFF
    for bit in bits:
        feedback = bit ^ (register >> 15)
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= 0x1021
    register ^= 0xFFFF
    return [(register >> (15 - i)) & 1 for i in range(16)]


def header_bits(signal, service, length, corrupt_crc=False):
    protected = int_to_bits(signal, 8) + int_to_bits(service, 8) + int_to_bits(length, 16)
    crc = crc16(protected)
    if corrupt_crc:
        crc[15] ^= 1
    return protected + crc


def length_field(rate, psdu_bytes):
    """LENGTH in microseconds and the SERVICE length-extension bit."""
    if rate == RATE_1M:
        return 8 * psdu_bytes, 0
    if rate == RATE_2M:
        return 4 * psdu_bytes, 0
    if rate == RATE_5M5:
        return -(-16 * psdu_bytes // 11), 0
    length = -(-8 * psdu_bytes // 11)
    extension = 1 if 11 * length - 8 * psdu_bytes >= 8 else 0
    return length, extension


def psdu_bytes(rate, length, service):
    if rate == RATE_1M:
        return length // 8
    if rate == RATE_2M:
        return length // 4
    if rate == RATE_5M5:
        return length * 11 // 16
    return length * 11 // 8 - ((service >> 7) & 1)


def psdu_symbols(rate, count):
    return count * 8 // BITS_PER_SYMBOL[rate]


def cck_exponents(phi1, phi2, phi3, phi4):
    """Chips c0..c7 of a CCK codeword as powers of j, c0 sent first."""
    return np.array([
        phi1 + phi2 + phi3 + phi4,
        phi1 + phi3 + phi4,
        phi1 + phi2 + phi4,
        phi1 + phi4 + 2,
        phi1 + phi2 + phi3,
        phi1 + phi3,
        phi1 + phi2 + 2,
        phi1,
    ], dtype=np.int64) & 3


def codeword_phases(index):
    """(phi2, phi3, phi4) in quarter turns of codeword index {phi4, phi3, phi2}."""
    return index & 3, (index >> 2) & 3, (index >> 4) & 3


# 64 x 8 exponents of the codeword chips for phi1 = 0
CODEWORD_EXPONENTS = np.array([cck_exponents(0, *codeword_phases(index)) for index in range(64)])

# codewords sent at 5.5 Mb/s: phi3 = 0, phi2 in {1, 3}, phi4 in {0, 2}
CODEWORDS_5M5 = (1, 3, 33, 35)
