from cckrx_model import plcp
from cckrx_model.backend import ACK_ABORT, ACK_MODE, ACK_PSDU, BackEnd, check_header


def scrambled(bits, seed=plcp.SEED_LONG):
    scrambler = plcp.Scrambler(seed)
    return [scrambler.bit(bit) for bit in bits]


def test_long_preamble_header_and_psdu():
    header = plcp.header_bits(0x14, 0x04, 8)
    sent = scrambled([1] * 40 + plcp.int_to_bits(plcp.SFD_LONG, 16) + header
                     + plcp.bytes_to_bits(b"\x5a\xc3"))
    backend = BackEnd()
    acks = [backend.symbol([bit]) for bit in sent[:40 + 16 + 48]]
    assert acks[55].action == ACK_MODE
    assert acks[-1].action == ACK_PSDU
    assert (acks[-1].rate, acks[-1].count) == (plcp.RATE_2M, 8)
    for position in range(104, 120, 2):
        backend.psdu_symbol(sent[position:position + 2])
    assert backend.data() == b"\x5a\xc3"


def test_sfd_is_not_taken_from_the_first_bits():
    backend = BackEnd()
    acks = [backend.symbol([bit]) for bit in plcp.int_to_bits(plcp.SFD_LONG, 16)[4:]]
    assert all(ack.action != ACK_MODE for ack in acks)


def test_no_sfd_aborts_after_256_symbols():
    backend = BackEnd()
    acks = [backend.symbol([0]) for _ in range(256)]
    assert acks[254].action != ACK_ABORT
    assert acks[255].action == ACK_ABORT


def test_header_failures():
    assert check_header(plcp.header_bits(0x6E, 0, 100, corrupt_crc=True)).failure == "crc"
    assert check_header(plcp.header_bits(0x1E, 0, 100)).failure == "signal"
    assert check_header(plcp.header_bits(0x0A, 0, 7)).failure == "length"
    assert check_header(plcp.header_bits(0x0A, 0, 8 * 4096)).failure == "length"
    assert check_header(plcp.header_bits(0x6E, 0x84, 6)).psdu_bytes == 7


def test_pbcc_header_fails_at_5m5_and_11m_only():
    pbcc = plcp.SERVICE_LOCKED_CLOCKS | plcp.SERVICE_PBCC
    for signal, length in ((0x37, 146), (0x6E, 73)):
        assert check_header(plcp.header_bits(signal, pbcc, length)).failure == "pbcc"
        header = check_header(plcp.header_bits(signal, plcp.SERVICE_LOCKED_CLOCKS, length))
        assert (header.failure, header.psdu_bytes) == (None, 100)
    for signal, length in ((0x0A, 800), (0x14, 400)):
        header = check_header(plcp.header_bits(signal, pbcc, length))
        assert (header.failure, header.psdu_bytes) == (None, 100)
