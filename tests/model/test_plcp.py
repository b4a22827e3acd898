import numpy as np

from cckrx_model import plcp
from cckrx_model.fixed import BARKER


def test_crc16_matches_the_standard_example():
    # IEEE Std 802.11b, clause 18.2.3.6: 1 Mb/s, LENGTH 192 us
    bits = plcp.header_bits(0x0A, 0x00, 192)
    text = "".join(str(bit) for bit in bits)
    assert text[:32] == "01010000" + "00000000" + "0000001100000000"
    assert text[32:] == "0101101101010111"


def test_corrupt_crc_changes_one_bit():
    good = plcp.header_bits(0x6E, 0x04, 100)
    bad = plcp.header_bits(0x6E, 0x04, 100, corrupt_crc=True)
    assert sum(a != b for a, b in zip(good, bad)) == 1


def test_descrambler_inverts_scrambler_from_any_state():
    rng = np.random.default_rng(0)
    data = list(rng.integers(0, 2, 200))
    scrambler = plcp.Scrambler(plcp.SEED_LONG)
    sent = [scrambler.bit(int(bit)) for bit in data]
    descrambler = plcp.Descrambler()
    received = [descrambler.bit(bit) for bit in sent]
    assert received[7:] == [int(bit) for bit in data[7:]]


def test_length_and_bytes_agree_at_every_rate():
    for rate in (plcp.RATE_1M, plcp.RATE_2M, plcp.RATE_5M5, plcp.RATE_11M):
        for count in range(1, 400):
            length, extension = plcp.length_field(rate, count)
            service = plcp.SERVICE_LOCKED_CLOCKS | extension * plcp.SERVICE_LENGTH_EXTENSION
            assert plcp.psdu_bytes(rate, length, service) == count


def test_length_extension_examples():
    assert plcp.length_field(plcp.RATE_11M, 7) == (6, 1)
    assert plcp.length_field(plcp.RATE_11M, 100) == (73, 0)
    assert plcp.length_field(plcp.RATE_5M5, 100) == (146, 0)


def test_barker_tail_is_codeword_2_negated():
    tail = np.array([1, 1j, -1, -1j])[plcp.CODEWORD_EXPONENTS[2]]
    assert np.array_equal(tail, -BARKER[3:])


def test_codewords_are_distinct_and_5m5_set():
    assert len({tuple(row) for row in plcp.CODEWORD_EXPONENTS}) == 64
    sent = {16 * (2 * d3) + (2 * d2 + 1) for d2 in (0, 1) for d3 in (0, 1)}
    assert sent == set(plcp.CODEWORDS_5M5)
