import numpy as np
import pytest

from cckrx_model import plcp, tx
from cckrx_model.fixed import BARKER


def test_preamble_and_header_lengths():
    long_frame = tx.build_frame(b"\x00" * 10, plcp.RATE_11M, "long")
    short_frame = tx.build_frame(b"\x00" * 10, plcp.RATE_11M, "short")
    assert long_frame.psdu_chip == 192 * 11
    assert short_frame.psdu_chip == 96 * 11
    assert len(long_frame.chips) == 192 * 11 + 10 * 8


@pytest.mark.parametrize("rate, chips", [(plcp.RATE_1M, 88), (plcp.RATE_2M, 44),
                                         (plcp.RATE_5M5, 16), (plcp.RATE_11M, 8)])
def test_chips_per_byte(rate, chips):
    frame = tx.build_frame(b"\x00" * 3, rate, "long")
    assert len(frame.chips) - frame.psdu_chip == 3 * chips


def test_short_preamble_refuses_1m():
    with pytest.raises(ValueError):
        tx.build_frame(b"\x00", plcp.RATE_1M, "short")


def test_first_symbol_is_barker():
    frame = tx.build_frame(b"\x00", plcp.RATE_2M, "long")
    assert np.allclose(frame.chips[:11], BARKER * frame.chips[0] / BARKER[0])


def test_odd_cck_symbols_turn_half_a_turn():
    chunks = []
    tx._cck_symbols([0] * 16, plcp.RATE_11M, 0, chunks)
    assert np.allclose(chunks[1], -chunks[0])
    assert np.allclose(chunks[0], np.ones(8) * [1, 1, 1, -1, 1, 1, -1, 1])


def test_5m5_mapping():
    chunks = []
    tx._cck_symbols([0, 0, 0, 0], plcp.RATE_5M5, 0, chunks)
    expected = np.array([1, 1j, -1, -1j])[plcp.cck_exponents(0, 1, 0, 0)]
    assert np.allclose(chunks[0], expected)


def test_dqpsk_turns_counter_clockwise():
    chunks = []
    tx._barker_symbols([0, 1, 1, 1, 1, 0], plcp.RATE_2M, 0, chunks)
    assert [round(np.angle(chunk[0] / BARKER[0], deg=True)) for chunk in chunks] == [90, -90, 180]


def test_ideal_receiver_recovers_header():
    frame = tx.build_frame(b"abc", plcp.RATE_5M5, "long")
    phases = [np.angle(np.dot(frame.chips[11 * m:11 * m + 11], BARKER)) for m in range(192)]
    steps = np.round(np.diff(phases) / np.pi) % 2
    descrambler = plcp.Descrambler()
    bits = [descrambler.bit(int(step)) for step in steps]
    assert bits[128 - 1:144 - 1] == plcp.int_to_bits(plcp.SFD_LONG, 16)
    header = bits[143:191]
    assert plcp.bits_to_int(header[0:8]) == 0x37
    assert plcp.bits_to_int(header[16:32]) == frame.length
    assert plcp.crc16(header[:32]) == header[32:]
