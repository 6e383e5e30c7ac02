from pathlib import Path

import pytest

from model.check import Checker, main, read_events
from model.engine import Violation
from model.fields import K
from model.tests.builder import TraceBuilder
from model.tests.scenarios import QUIET_END, READY, TTW, basic

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"


def check(trace, drained=False):
    return Checker(drained=drained).run(read_events(trace.text().splitlines()))


def rejects(trace, words):
    with pytest.raises(Violation) as error:
        check(trace)
    assert words in str(error.value)


def test_basic_trace_passes():
    assert check(basic(), drained=True) == []


def test_replay_before_start_time():
    rejects(basic(early=5), "before its start time")


def test_wrong_chunk_number():
    rejects(basic(chunk_numbers=(0, 2)), "carries chunk number 2, expected 1")


def test_unacknowledged_packet_not_replayed():
    rejects(basic(replay_offsets=range(7, 10)), "skips unacknowledged offsets [6]")


def test_acknowledged_packet_replayed():
    rejects(basic(replay_offsets=range(5, 10)), "was accepted well before the start time")


def test_slot_rests_after_its_replay():
    rejects(basic(second_slot=3, second_generation=1), "less than 512 cycles after it was freed")


def test_slot_reused_with_same_generation():
    trace = started()
    base = QUIET_END + 10
    for step, generation in enumerate((2, 2)):
        cycle = base + 1000 * step
        trace.descriptor(cycle, 4, 0, 4, 0x7 + step)
        trace.reserve_out(cycle + 2, 4, 0, 4, step)
        trace.decision(cycle + 3, 0x7 + step, 4, 0, 0, 4, "speculative", 6, 0, generation, TTW)
        trace.grant_in(cycle + 5, 4, 0, step, 10)
        trace.decision(cycle + 20, 0x7 + step, 4, 0, 0, 4, "replay", 6, 0, generation)
        for index in range(1, 4):
            trace.decision(cycle + 20 + index, 0x7 + step, 4, 0, index, 4)
    rejects(trace, "reused with generation 2")


def test_reserve_flit_sent_again():
    trace = started()
    base = QUIET_END + 10
    trace.descriptor(base, 4, 0, 4, 0x7)
    trace.reserve_out(base + 2, 4, 0, 4, 0)
    trace.reserve_out(base + 2 + 8192, 4, 0, 4, 0)
    trace.grant_in(base + 8200, 4, 0, 0, 0)
    trace.grant_in(base + 8210, 4, 0, 0, 0)
    for index in range(4):
        trace.decision(base + 8220 + index, 0x7, 4, 0, index, 4)
    assert check(trace, drained=True) == []
    trace = started()
    trace.descriptor(base, 4, 0, 4, 0x7)
    trace.reserve_out(base + 2, 4, 0, 4, 0)
    trace.reserve_out(base + 2 + 8000, 4, 0, 4, 0)
    rejects(trace, "sent again at cycle")


def test_grant_wait_off_the_lead_counter():
    rejects(basic(third_wait=700), "carries wait 700")


def test_late_ack_allows_either_outcome():
    assert check(basic(ack_offsets=range(10), replay_offsets=range(6, 10), grant_wait=12)) == []
    assert check(basic(ack_offsets=range(10), replay_offsets=range(6, 6), grant_wait=12)) == []


def started(ready=READY):
    trace = TraceBuilder()
    trace.reset(0, ready)
    return trace


def test_reserve_inside_lifetime_window():
    trace = started()
    trace.descriptor(100, 4, 0, 8, 0x7)
    trace.reserve_out(110, 4, 0, 8, 0)
    rejects(trace, "lifetime window")


def test_message_order_per_destination():
    trace = started()
    trace.descriptor(100, 4, 0, 1, 0x1)
    trace.descriptor(101, 4, 0, 1, 0x2)
    trace.decision(105, 0x2, 4, 0, 0, 1)
    rejects(trace, "the next message in order has handle 0x1")


def test_messages_to_different_destinations_in_any_order():
    trace = started()
    trace.descriptor(100, 4, 0, 1, 0x1)
    trace.descriptor(101, 6, 0, 1, 0x2)
    trace.decision(105, 0x2, 6, 0, 0, 1)
    trace.decision(106, 0x1, 4, 0, 0, 1)
    assert check(trace, drained=True) == []


def test_flit_without_credit():
    trace = TraceBuilder()
    trace.add(0, "RESET core")
    trace.add(10, "READY")
    trace.descriptor(QUIET_END + 10, 4, 0, 8, 0x7)
    trace.reserve_out(QUIET_END + 20, 4, 0, 8, 0)
    rejects(trace, "without a credit")


def test_configured_chunk_size():
    trace = started()
    trace.configure(100, K["REG_NMAX"], 8)
    trace.descriptor(QUIET_END + 10, 4, 0, 12, 0x7)
    trace.reserve_out(QUIET_END + 20, 4, 0, 8, 0)
    assert check(trace) is not None
    trace = started()
    trace.configure(100, K["REG_NMAX"], 8)
    trace.descriptor(QUIET_END + 10, 4, 0, 12, 0x7)
    trace.reserve_out(QUIET_END + 20, 4, 0, 12, 0)
    rejects(trace, "chunk size must be one of [8]")


def test_speculation_must_stop_after_grant():
    trace = started()
    base = QUIET_END + 10
    trace.descriptor(base, 4, 0, 30, 0x7)
    trace.reserve_out(base + 2, 4, 0, 16, 0)
    trace.grant_in(base + 3, 4, 0, 0, 100)
    for offset in range(16):
        trace.decision(base + 4 + offset, 0x7, 4, 0, offset, 30, "speculative", 0, offset, 0, TTW)
    rejects(trace, "speculation had to stop")


def test_no_output_during_reset():
    trace = started()
    trace.descriptor(100, 4, 0, 1, 0x1)
    trace.add(200, "RESET core")
    trace.add(260, "READY")
    trace.decision(230, 0x1, 4, 0, 0, 1)
    rejects(trace, "while the core is in reset")


def test_descriptor_at_reset_edge_is_discarded():
    trace = started()
    trace.descriptor(201, 4, 0, 1, 0x1)
    trace.add(200, "RESET core")
    trace.add(260, "READY")
    trace.decision(270, 0x1, 4, 0, 0, 1)
    rejects(trace, "no queued message")


def test_case_files():
    good = sorted(CASES.glob("trace_good_*.trace"))
    bad = sorted(CASES.glob("trace_bad_*.trace"))
    assert good and bad
    for path in good:
        assert main([str(path), "--drained"]) == 0, path.name
    for path in bad:
        assert main([str(path)]) == 1, path.name


def test_speculative_decision_with_its_reserve_flit():
    trace = started()
    base = QUIET_END + 10
    trace.descriptor(base, 4, 0, 4, 0x7)
    trace.reserve_out(base + 2, 4, 0, 4, 0)
    trace.decision(base + 2, 0x7, 4, 0, 0, 4, "speculative", 0, 0, 0, TTW)
    trace.grant_in(base + 3, 4, 0, 0, 20)
    for index in range(4):
        trace.decision(base + 23 + index, 0x7, 4, 0, index, 4, "replay" if index == 0 else "plain", 0, index, 0)
    assert check(trace, drained=True) == []


def drained_after_grant(late):
    trace = started()
    base = QUIET_END + 10
    trace.descriptor(base, 4, 0, 16, 0x7)
    trace.reserve_out(base + 2, 4, 0, 16, 0)
    trace.grant_in(base + 3, 4, 0, 0, 100)
    for offset in range(8 + late):
        trace.decision(base + 4 + offset, 0x7, 4, 0, offset, 16, "speculative", 0, offset, 0, TTW)
    return trace


def test_five_speculative_decisions_may_drain():
    assert check(drained_after_grant(5)) is not None
    rejects(drained_after_grant(6), "speculation had to stop")


def early_speculation(acknowledged=False):
    trace = started()
    base = QUIET_END + 10
    trace.descriptor(base, 4, 0, 20, 0x7)
    for offset in range(3):
        trace.decision(base + 2 + offset, 0x7, 4, 0, offset, 20, "speculative", 5, offset, 0, TTW)
        if acknowledged:
            trace.ack_in(base + 3 + offset, 4, 5, offset, 0)
    trace.reserve_out(base + 6, 4, 0, 16, 0)
    trace.grant_in(base + 9, 4, 0, 0, 10)
    for index in range(3, 16):
        trace.decision(base + 20 + index, 0x7, 4, 0, index, 20)
    return trace


def test_speculation_before_reserve_flit():
    events = read_events(early_speculation().text().splitlines())
    with pytest.raises(Violation) as error:
        Checker(early_speculation=False).run(events)
    assert "has no chunk in flight" in str(error.value)
    with pytest.raises(Violation) as error:
        Checker(early_speculation=True).run(events)
    assert "before the replay of unacknowledged offsets [0, 1, 2]" in str(error.value)
    events = read_events(early_speculation(acknowledged=True).text().splitlines())
    assert Checker(early_speculation=True).run(events) is not None


def test_legal_next_predicts_reservation():
    from model.engine import Config, Sender
    from model.fields import Descriptor
    sender = Sender(Config(), ready=0)
    sender.descriptor(10, Descriptor(4, 1, 40, 0x9))
    sender.descriptor(11, Descriptor(5, 1, 2, 0xA))
    assert sender.legal_next(4, 100) == []
    assert sender.legal_next(4, QUIET_END + 10) == [("reserve", (0, 16))]
    assert sender.legal_next(5, 100) == [("plain", 0)]


def test_engine_credit_before_initialisation_ends():
    trace = TraceBuilder()
    trace.add(0, "RESET core")
    trace.add(5, "CREDIT_IN 0")
    trace.add(20, "READY")
    rejects(trace, "while the core is in reset")
