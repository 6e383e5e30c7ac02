from model.fields import Decision, Descriptor, Flit, Tag, grant_flit, nmax_packets, reserve_flit
from model.package import K, parse_value


def test_package_constants():
    assert K["TX_W"] == 76
    assert K["RESET_PACKET_TIME"] == 77 * 16
    assert parse_value("12'h4D0") == 0x4D0
    assert parse_value("1'b1") == 1


def test_descriptor_round_trip():
    descriptor = Descriptor(destination=200, traffic_class=3, size=4096, handle=(1 << 20) - 1)
    assert Descriptor.decode(descriptor.encode()) == descriptor
    assert Descriptor.decode(descriptor.encode() | (0x3FFFFF << 42)) == descriptor


def test_decision_fields():
    decision = Decision(0xABCDE, 255, 17, 2, 4095, True, True, False, Tag(31, 15, 7), 2047)
    word = decision.encode()
    assert word >> K["TX_W"] == 0
    assert (word >> 20) & 0xFF == 255
    assert (word >> 53) & 0xFFF == Tag(31, 15, 7).encode()
    assert (word >> 60) & 0x1F == 31
    assert (word >> 56) & 0xF == 15
    assert (word >> 53) & 0x7 == 7
    assert Decision.decode(word) == decision


def test_flit_channels_and_payloads():
    reserve = reserve_flit(3, 4, 1, 64, 2)
    assert reserve.channel == 0
    assert Flit.decode(reserve.encode()).reserve_fields() == (1, 64, 2)
    grant = grant_flit(4, 3, 1, 2, 255, 0xFFFFFFFF)
    assert grant.channel == 1
    assert Flit.decode(grant.encode()).grant_fields() == (1, 2, 255, 0xFFFFFFFF)
    assert grant.unnamed_bits() == 0
    assert Flit(K["FLIT_RESERVE"], 0, 0, 1).unnamed_bits() == 1


def test_nmax_zero_reads_as_64():
    assert nmax_packets(0) == 64
    assert nmax_packets(16) == 16
