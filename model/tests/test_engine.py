from model.engine import Config, Lead, Receiver
from model.fields import REGISTER_RESET


def test_lead_counter_falls_and_stops():
    lead = Lead(100, 40)
    assert lead.at(100) == 40
    assert lead.at(102) == 8
    assert lead.at(200) == 0


def test_first_grant_after_idle_waits_nothing():
    receiver = Receiver()
    grant = receiver.grant(1000, source=7, traffic_class=2, packets=10, chunk=0, packet_time=1232)
    assert grant == {"class": 2, "chunk": 0, "sequence": 0, "wait": 0}
    assert receiver.lead[2].at(1001) == 12320


def test_grants_of_one_class_never_overlap():
    receiver = Receiver()
    packet_time = 1232
    previous = None
    for step, (leave, packets, source) in enumerate([(10, 10, 7), (11, 1, 8), (19, 3, 9), (2000, 2, 7), (2001, 5, 8)]):
        grant = receiver.grant(leave, source, 0, packets, 0, packet_time)
        start = 16 * (leave + grant["wait"])
        if previous is not None:
            assert start >= previous[0] + previous[1] - 15, step
        previous = (start, packets * packet_time)


def test_grant_sequence_counts_per_source():
    receiver = Receiver()
    sequences = [receiver.grant(cycle, cycle % 2, 0, 1, 0, 16)["sequence"] for cycle in range(10, 20)]
    assert sequences == [0, 0, 1, 1, 2, 2, 3, 3, 4, 4]


def test_config_write_windows():
    config = Config()
    config.write(100, 1, 8)
    assert config.allowed("nmax", 50, 100) == {REGISTER_RESET["nmax"]}
    assert config.allowed("nmax", 101, 101) == {REGISTER_RESET["nmax"], 8}
    assert config.allowed("nmax", 104, 200) == {8}
    assert config.value("nmax", 103) == REGISTER_RESET["nmax"]


def test_config_truncates_and_drops():
    config = Config()
    assert config.write(10, 9, 5) is None
    config.write(10, 4, 0x1FF)
    assert config.allowed("node_id", 20, 20) == {0xFF}


def test_expected_plain_decisions():
    from model.engine import expected_plain
    from model.fields import Descriptor
    decisions = expected_plain(Descriptor(3, 1, 2, 0x55), 0)
    assert [decision.index for decision in decisions] == [0, 1]
    assert [decision.last for decision in decisions] == [False, True]
    assert not any(decision.speculative or decision.replay for decision in decisions)
