from model.package import K
from model.tests.builder import TraceBuilder

READY = 10
QUIET_END = READY + K["LIFETIME_CYCLES"]
TTW = K["RESET_TTW"]


def basic(grant_wait=30, replay_offsets=range(6, 10), ack_offsets=range(6), chunk_numbers=(0, 1),
          second_slot=4, second_generation=0, third_wait=838, early=0):
    """A short message, a reserved message of two chunks with speculation and replay, and three granted reservations."""
    trace = TraceBuilder()
    trace.reset(0, READY)

    # short message, no reservation
    trace.descriptor(20, 5, 0, 2, 0x100)
    trace.decision(25, 0x100, 5, 0, 0, 2)
    trace.decision(26, 0x100, 5, 0, 1, 2)

    # first chunk: 16 of 20 packets, ten of them speculative
    base = QUIET_END + 94
    handle = 0x200
    trace.descriptor(base, 9, 1, 20, handle)
    trace.reserve_out(base + 5, 9, 1, 16, chunk_numbers[0])
    for offset in range(10):
        trace.decision(base + 6 + offset, handle, 9, 1, offset, 20, "speculative", 3, offset, 0, TTW)
    trace.grant_in(base + 12, 9, 1, chunk_numbers[0], grant_wait)
    for offset in ack_offsets:
        trace.ack_in(base + 14 + offset, 9, 3, offset, 0)
    start = base + 12 + grant_wait
    cycle = max(start, base + 42) - early
    for offset in replay_offsets:
        trace.decision(cycle, handle, 9, 1, offset, 20, "replay", 3, offset, 0)
        cycle += 1
    for index in range(10, 16):
        trace.decision(cycle, handle, 9, 1, index, 20)
        cycle += 1

    # second chunk: the last four packets, all speculative and all acknowledged
    cycle += 1
    trace.reserve_out(cycle, 9, 1, 4, chunk_numbers[1])
    for offset in range(4):
        trace.decision(cycle + 1 + offset, handle, 9, 1, 16 + offset, 20, "speculative", second_slot, offset,
                       second_generation, TTW)
    trace.grant_in(cycle + 6, 9, 1, chunk_numbers[1], 0)
    for offset in range(4):
        trace.ack_in(cycle + 7 + offset, 9, second_slot, offset, second_generation)

    # reservations from other nodes, one class
    granted = base + 100
    trace.reserve_in(granted, 7, 2, 10, 0)
    trace.reserve_in(granted + 1, 8, 2, 1, 0)
    trace.grant_out(granted + 6, 7, 2, 0, 0, 0)
    trace.grant_out(granted + 7, 8, 2, 0, 0, 770)
    trace.reserve_in(granted + 10, 7, 2, 1, 1)
    trace.grant_out(granted + 16, 7, 2, 1, 1, third_wait)

    # another short message to the first destination
    trace.descriptor(base + 200, 5, 0, 1, 0x101)
    trace.decision(base + 205, 0x101, 5, 0, 0, 1)
    return trace
