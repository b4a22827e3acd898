"""802.11b transmitter at one sample per chip (IEEE Std 802.11b, clause 18)."""

from dataclasses import dataclass

import numpy as np

from . import plcp
from .fixed import BARKER

QUARTER = np.array([1, 1j, -1, -1j])


@dataclass
class TxFrame:
    chips: np.ndarray
    psdu: bytes
    rate: int
    preamble: str
    signal: int
    service: int
    length: int
    psdu_chip: int
    header_end_phase: int
    sent_bits: list


def build_frame(psdu, rate, preamble="long", service=None, signal=None, corrupt_crc=False,
                start_phase=0):
    """Chips of one PPDU, unit magnitude, first chip first.

    signal and corrupt_crc let a test send an unknown rate code or a bad
    CRC. The PSDU is still modulated at rate, so the length of the frame
    on air does not change.
    """
    if preamble not in ("long", "short"):
        raise ValueError("preamble must be long or short")
    if preamble == "short" and rate == plcp.RATE_1M:
        raise ValueError("the short preamble carries no 1 Mb/s PSDU")

    psdu = bytes(psdu)
    length, extension = plcp.length_field(rate, len(psdu))
    if service is None:
        service = plcp.SERVICE_LOCKED_CLOCKS
    service |= extension * plcp.SERVICE_LENGTH_EXTENSION
    if signal is None:
        signal = plcp.SIGNAL_BY_RATE[rate]

    # bits before scrambling
    if preamble == "long":
        sync = [1] * plcp.SYNC_BITS_LONG
        sfd = plcp.int_to_bits(plcp.SFD_LONG, 16)
        scrambler = plcp.Scrambler(plcp.SEED_LONG)
        header_rate = plcp.RATE_1M
    else:
        sync = [0] * plcp.SYNC_BITS_SHORT
        sfd = plcp.int_to_bits(plcp.SFD_SHORT, 16)
        scrambler = plcp.Scrambler(plcp.SEED_SHORT)
        header_rate = plcp.RATE_2M
    header = plcp.header_bits(signal, service, length, corrupt_crc)
    data = plcp.bytes_to_bits(psdu)

    preamble_bits = [scrambler.bit(bit) for bit in sync + sfd]
    header_bits = [scrambler.bit(bit) for bit in header]
    data_bits = [scrambler.bit(bit) for bit in data]

    # modulation
    phase = start_phase & 3
    chunks = []
    phase = _barker_symbols(preamble_bits, plcp.RATE_1M, phase, chunks)
    phase = _barker_symbols(header_bits, header_rate, phase, chunks)
    header_end_phase = phase
    psdu_chip = sum(len(chunk) for chunk in chunks)
    if rate in (plcp.RATE_1M, plcp.RATE_2M):
        _barker_symbols(data_bits, rate, phase, chunks)
    else:
        _cck_symbols(data_bits, rate, phase, chunks)

    return TxFrame(np.concatenate(chunks), psdu, rate, preamble, signal, service, length,
                   psdu_chip, header_end_phase, preamble_bits + header_bits + data_bits)


def _barker_symbols(bits, rate, phase, chunks):
    step = plcp.BITS_PER_SYMBOL[rate]
    for position in range(0, len(bits), step):
        if rate == plcp.RATE_1M:
            phase = (phase + 2 * bits[position]) & 3
        else:
            phase = (phase + plcp.DQPSK_TURNS[tuple(bits[position:position + 2])]) & 3
        chunks.append(BARKER * QUARTER[phase])
    return phase


def _cck_symbols(bits, rate, phase, chunks):
    step = plcp.BITS_PER_SYMBOL[rate]
    for symbol, position in enumerate(range(0, len(bits), step)):
        d = bits[position:position + step]

        # phi1 is differential, with an extra half turn on odd symbols
        phase = (phase + plcp.DQPSK_TURNS[(d[0], d[1])] + 2 * (symbol & 1)) & 3
        if rate == plcp.RATE_11M:
            phi2 = 2 * d[2] + d[3]
            phi3 = 2 * d[4] + d[5]
            phi4 = 2 * d[6] + d[7]
        else:
            phi2 = 2 * d[2] + 1
            phi3 = 0
            phi4 = 2 * d[3]
        chunks.append(QUARTER[plcp.cck_exponents(phase, phi2, phi3, phi4)])
