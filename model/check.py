import argparse
import bisect
import sys
from collections import deque
from dataclasses import dataclass, field

from model.engine import (GRANT_DELAY, GRANT_SEND_DELAY, RESET_EDGES, WAIT_TAKE_DELAY, Config, Lead, Sender,
                          Undecidable, Violation)
from model.fields import Decision, Descriptor, Flit
from model.package import K

# order of the events of one cycle: outputs before inputs, since an input at an edge cannot change an output
# at that edge
ORDER = {"RESET": 0, "READY": 2, "CREDIT_IN": 3, "TX": 4, "OUT": 5, "CREDIT_OUT": 6, "IN": 7, "DESC": 8}

LEAD_STATES = 512


@dataclass
class Event:
    line: int
    cycle: int
    kind: str
    value: object
    text: str


def parse_line(number, text):
    words = text.split()
    if len(words) < 3 or words[0] != "TRACE":
        return None
    try:
        cycle = int(words[1])
    except ValueError:
        raise Violation(f"line {number}: cycle '{words[1]}' is not a number") from None
    kind = words[2]
    arguments = words[3:]
    if kind not in ORDER:
        raise Violation(f"line {number}: unknown trace event '{kind}'")
    if kind == "READY":
        value = None
    elif len(arguments) != 1:
        raise Violation(f"line {number}: {kind} takes one argument")
    elif kind == "RESET":
        value = arguments[0]
        if value not in ("core", "rx"):
            raise Violation(f"line {number}: reset domain '{value}' is neither core nor rx")
    elif kind in ("CREDIT_IN", "CREDIT_OUT"):
        value = int(arguments[0])
        if value not in (0, 1):
            raise Violation(f"line {number}: virtual channel {value} does not exist")
    else:
        # a decision may be printed with up to 21 digits, zero-filled above its width
        digits = {"DESC": [16], "TX": range(-(-K["TX_W"] // 4), 22), "IN": [16], "OUT": [16]}[kind]
        if len(arguments[0]) not in digits:
            raise Violation(f"line {number}: {kind} takes {max(digits)} hex digits, got '{arguments[0]}'")
        value = int(arguments[0], 16)
        if kind == "TX" and value >> K["TX_W"]:
            raise Violation(f"line {number}: transmit decision has bits set above bit {K['TX_W'] - 1}")
    return Event(number, cycle, kind, value, text.strip())


def read_events(lines):
    events = []
    for number, text in enumerate(lines, 1):
        event = parse_line(number, text)
        if event is not None:
            events.append(event)
    # the pass-through reset is printed from its own clock domain, so only core lines must be in order
    core = [event for event in events if event.value != "rx"]
    for earlier, later in zip(core, core[1:]):
        if later.cycle < earlier.cycle:
            raise Violation(f"line {later.line}: cycle {later.cycle} goes back from cycle {earlier.cycle}")
    events.sort(key=lambda event: (event.cycle, rank(event), event.line))
    return events


def rank(event):
    # a speculative decision may leave in the same cycle as its chunk's reserve flit
    if event.kind == "TX" and Decision.decode(event.value).speculative:
        return ORDER["OUT"] + 0.5
    return ORDER[event.kind]


@dataclass
class Reservation:
    accepted: int
    source: int
    traffic_class: int
    packets: int
    chunk: int


@dataclass
class Epoch:
    """Everything that a core reset discards."""

    reset: int
    ready: object = None
    config: Config = field(default_factory=Config)
    sender: object = None
    leads: list = field(default_factory=lambda: [{Lead(0, 0)} for _ in range(K["CLASSES"])])
    pending: list = field(default_factory=lambda: [deque() for _ in range(K["CLASSES"])])
    sequence: list = field(default_factory=lambda: [0] * K["NODES"])
    engine_credits: list = field(default_factory=lambda: [0, 0])
    returned: list = field(default_factory=lambda: [0, 0])
    received: list = field(default_factory=lambda: [0, 0])
    credit_points: list = field(default_factory=list)
    out_cycles: set = field(default_factory=set)


class Checker:
    def __init__(self, drained=False, early_speculation=True):
        self.drained = drained
        self.early_speculation = early_speculation
        self.epoch = None
        self.old = None
        self.cycle_ports = {}
        self.counts = {"DESC": 0, "TX": 0, "IN": 0, "OUT": 0}

    # epochs and resets
    def current(self, event):
        if self.epoch is None:
            raise Violation(f"{event.kind} before the first core reset; the trace must begin with one")
        return self.epoch

    def in_reset(self, cycle):
        epoch = self.epoch
        return epoch is not None and epoch.ready is None and cycle > epoch.reset + RESET_EDGES

    def in_reset_edges(self, cycle):
        epoch = self.epoch
        return epoch is not None and epoch.reset <= cycle <= epoch.reset + RESET_EDGES

    def output_epoch(self, event):
        """Outputs at the reset edge and the two after it still belong to the state before the reset."""
        if self.in_reset_edges(event.cycle):
            if self.old is None or self.old.ready is None:
                return None
            return self.old
        if self.in_reset(event.cycle):
            raise Violation(f"{event.kind} at cycle {event.cycle}, while the core is in reset or initialising "
                            f"(reset at cycle {self.epoch.reset})")
        return self.current(event)

    def reset(self, event):
        if event.value == "rx":
            return
        if self.epoch is not None and self.epoch.ready is None:
            return
        self.old = self.epoch
        self.epoch = Epoch(event.cycle)

    def ready(self, event):
        epoch = self.epoch
        if epoch is None or epoch.ready is not None:
            raise Violation(f"READY at cycle {event.cycle} without a core reset before it")
        if event.cycle <= epoch.reset + RESET_EDGES:
            raise Violation(f"READY at cycle {event.cycle}, within {RESET_EDGES} edges of the reset "
                            f"at cycle {epoch.reset}")
        epoch.ready = event.cycle
        epoch.sender = Sender(epoch.config, event.cycle, self.early_speculation)
        epoch.leads = [{Lead(event.cycle, 0)} for _ in range(K["CLASSES"])]
        self.old = None

    # one transfer a port a cycle
    def once(self, event, port):
        key = (event.cycle, port)
        if key in self.cycle_ports:
            raise Violation(f"two {port} transfers in cycle {event.cycle} "
                            f"(lines {self.cycle_ports[key]} and {event.line})")
        self.cycle_ports[key] = event.line

    # node identifier
    def node_ids(self, epoch, low, high):
        return epoch.config.allowed("node_id", low, high)

    def addressed(self, epoch, flit, cycle):
        ids = self.node_ids(epoch, cycle, cycle)
        if flit.destination in ids and len(ids) > 1:
            raise Undecidable(f"flit to node {flit.destination} at cycle {cycle} arrives while the node identifier "
                              f"changes between {sorted(ids)}; the checker cannot tell whether it is dropped")
        return flit.destination in ids

    # credits
    def credit_point(self, epoch, cycle):
        # a credit that arrives, or one spent, at an edge counts for the flits of the next cycle
        epoch.credit_points.append((cycle + 1, epoch.engine_credits[1]))

    def channel1_blocked(self, epoch, low, high):
        """Running count of the cycles from `low` to `high` in which the engine held no channel 1 credit
        or sent another flit."""
        cycles = [point[0] for point in epoch.credit_points]
        running = [0]
        for cycle in range(low, high + 1):
            index = bisect.bisect_right(cycles, cycle) - 1
            credits = epoch.credit_points[index][1] if index >= 0 else 0
            running.append(running[-1] + (credits == 0 or cycle in epoch.out_cycles))
        return running

    def credit_in(self, event):
        self.once(event, f"ctl_in_credit[{event.value}]")
        epoch = self.output_epoch(event)
        if epoch is None or epoch is self.old:
            return
        channel = event.value
        epoch.returned[channel] += 1
        if epoch.returned[channel] > K["VC_DEPTH"] + epoch.received[channel]:
            raise Violation(f"engine returned credit {epoch.returned[channel]} on channel {channel} with only "
                            f"{epoch.received[channel]} flits received since initialisation")

    def credit_out(self, event):
        self.once(event, f"ctl_out_credit[{event.value}]")
        if self.in_reset_edges(event.cycle):
            return
        epoch = self.current(event)
        epoch.engine_credits[event.value] += 1
        self.credit_point(epoch, event.cycle)

    # transmit decisions
    def transmit(self, event):
        self.once(event, "tx")
        self.counts["TX"] += 1
        epoch = self.output_epoch(event)
        if epoch is None:
            return
        epoch.sender.decision(event.cycle, Decision.decode(event.value))

    # flits from the engine
    def flit_out(self, event):
        self.once(event, "ctl_out")
        self.counts["OUT"] += 1
        epoch = self.output_epoch(event)
        if epoch is None:
            return
        flit = Flit.decode(event.value)
        if flit.kind not in (K["FLIT_RESERVE"], K["FLIT_GRANT"]):
            raise Violation(f"engine sent a flit of type {flit.kind}; it sends only reserve and grant flits")
        if flit.unnamed_bits():
            raise Violation(f"engine sent a flit with unnamed payload bits set ({flit.unnamed_bits():#x})")
        channel = flit.channel
        if epoch.engine_credits[channel] == 0:
            raise Violation(f"engine sent a flit on channel {channel} without a credit")
        epoch.engine_credits[channel] -= 1
        epoch.out_cycles.add(event.cycle)
        self.credit_point(epoch, event.cycle)
        ids = self.node_ids(epoch, epoch.ready, event.cycle)
        if flit.source not in ids:
            raise Violation(f"engine sent a flit with source {flit.source}; the node identifier is {sorted(ids)}")
        if flit.kind == K["FLIT_RESERVE"]:
            epoch.sender.reserve(event.cycle, flit)
        else:
            self.grant_out(epoch, event.cycle, flit)

    def grant_out(self, epoch, cycle, flit):
        traffic_class, chunk, sequence, wait = flit.grant_fields()
        if not epoch.pending[traffic_class]:
            raise Violation(f"grant of class {traffic_class} to node {flit.destination} answers no reservation")
        reservation = epoch.pending[traffic_class].popleft()
        if flit.destination != reservation.source:
            raise Violation(f"grant of class {traffic_class} goes to node {flit.destination}; the oldest reservation "
                            f"of that class came from node {reservation.source} at cycle {reservation.accepted}")
        if chunk != reservation.chunk:
            raise Violation(f"grant to node {flit.destination} carries chunk number {chunk}, "
                            f"the reservation carried {reservation.chunk}")
        expected = epoch.sequence[reservation.source]
        if sequence != expected:
            raise Violation(f"grant to node {flit.destination} carries grant sequence {sequence}, expected {expected}")
        epoch.sequence[reservation.source] = (expected + 1) % 256
        # the cycle in which the wait was taken is not seen: try each one possible
        low = reservation.accepted + WAIT_TAKE_DELAY
        blocked = self.channel1_blocked(epoch, low, cycle)
        states = set()
        nearest = None
        for state in epoch.leads[traffic_class]:
            for leave in range(max(low, state.cycle), cycle - GRANT_SEND_DELAY + 1):
                stalled = blocked[cycle - low] - blocked[leave + 1 - low]
                if cycle - leave - stalled > GRANT_DELAY:
                    continue
                for packet_time in epoch.config.allowed("packet_time", leave, leave):
                    granted, after = state.grant(leave, reservation.packets, packet_time)
                    if nearest is None or abs(granted - wait) < abs(nearest - wait):
                        nearest = granted
                    if granted == wait:
                        states.add(after)
        if not states:
            raise Violation(f"grant to node {flit.destination} of class {traffic_class} at cycle {cycle} carries wait "
                            f"{wait}; no cycle between the reservation (cycle {reservation.accepted}) and the grant "
                            f"gives that wait from the lead counter within {GRANT_DELAY} cycles "
                            f"(nearest wait {nearest})")
        kept = {}
        for state in states:
            key = state.value + 16 * state.cycle
            if key not in kept or state.cycle < kept[key].cycle:
                kept[key] = state
        epoch.leads[traffic_class] = set(sorted(kept.values(), key=lambda state: state.cycle)[:LEAD_STATES])

    # flits into the engine
    def flit_in(self, event):
        self.once(event, "ctl_in")
        self.counts["IN"] += 1
        if self.in_reset_edges(event.cycle):
            return
        if self.in_reset(event.cycle):
            raise Violation(f"the bench sent a flit at cycle {event.cycle} while the core is in reset; "
                            f"the router's end holds no credit then")
        epoch = self.current(event)
        flit = Flit.decode(event.value)
        channel = flit.channel
        epoch.received[channel] += 1
        if epoch.received[channel] > epoch.returned[channel]:
            raise Violation(f"the bench sent flit {epoch.received[channel]} on channel {channel} with only "
                            f"{epoch.returned[channel]} credits returned by the engine")
        listed = flit.kind in (K["FLIT_RESERVE"], K["FLIT_CONFIG"], K["FLIT_GRANT"], K["FLIT_ACK"], K["FLIT_NACK"])
        if listed and self.addressed(epoch, flit, event.cycle):
            if flit.kind == K["FLIT_RESERVE"]:
                traffic_class, packets, chunk = flit.reserve_fields()
                reservation = Reservation(event.cycle, flit.source, traffic_class, packets, chunk)
                epoch.pending[traffic_class].append(reservation)
            elif flit.kind == K["FLIT_CONFIG"]:
                register, value = flit.config_fields()
                epoch.config.write(event.cycle, register, value)
            elif flit.kind == K["FLIT_GRANT"]:
                epoch.sender.grant(event.cycle, flit)
            else:
                epoch.sender.response(event.cycle, flit, flit.kind == K["FLIT_NACK"])

    # descriptors
    def descriptor(self, event):
        self.once(event, "desc")
        self.counts["DESC"] += 1
        if self.in_reset_edges(event.cycle):
            return
        if self.in_reset(event.cycle):
            raise Violation(f"descriptor accepted at cycle {event.cycle}, while the core is in reset or initialising")
        epoch = self.current(event)
        epoch.sender.descriptor(event.cycle, Descriptor.decode(event.value))

    def end(self, last_cycle):
        epoch = self.epoch
        if epoch is None or epoch.sender is None:
            return []
        for destination in epoch.sender.destinations:
            if destination.chunk is not None:
                try:
                    epoch.sender.close_chunk(destination, last_cycle, "end of trace")
                except Violation:
                    if self.drained:
                        raise
        open_messages = [message for destination in epoch.sender.destinations for message in destination.queue]
        waiting = sum(len(queue) for queue in epoch.pending)
        if self.drained and (open_messages or waiting):
            first = open_messages[0] if open_messages else None
            detail = f"; first is handle {first.handle:#x} to {first.destination}" if first else ""
            raise Violation(f"trace ends with {len(open_messages)} messages unsent and {waiting} reservations "
                            f"ungranted{detail}")
        return open_messages

    def run(self, events):
        handlers = {"RESET": self.reset, "READY": self.ready,
                    "CREDIT_IN": self.credit_in, "TX": self.transmit, "OUT": self.flit_out,
                    "CREDIT_OUT": self.credit_out, "IN": self.flit_in, "DESC": self.descriptor}
        for event in events:
            try:
                handlers[event.kind](event)
            except (Violation, Undecidable) as error:
                error.event = event
                raise
        return self.end(events[-1].cycle if events else 0)


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.check",
                                     description="Check a Karaj-CCE bench trace against the interface rules.")
    parser.add_argument("trace", help="trace file, or - for standard input; lines not starting with TRACE are skipped")
    parser.add_argument("--drained", action="store_true",
                        help="also require every message sent and every reservation granted")
    parser.add_argument("--reserve-first", action="store_true",
                        help="reject speculative decisions that leave before their chunk's reserve flit")
    options = parser.parse_args(arguments)
    stream = sys.stdin if options.trace == "-" else open(options.trace)
    with stream:
        lines = stream.readlines()
    checker = Checker(drained=options.drained, early_speculation=not options.reserve_first)
    try:
        events = read_events(lines)
        open_messages = checker.run(events)
    except Violation as error:
        event = getattr(error, "event", None)
        where = f"line {event.line}, cycle {event.cycle}: " if event else ""
        print(f"trace check FAILED at {where}{error}")
        if event:
            print(f"  {event.text}")
        return 1
    except Undecidable as error:
        event = error.event
        print(f"trace check UNDECIDED at line {event.line}, cycle {event.cycle}: {error}")
        return 2
    counts = checker.counts
    print(f"trace check passed: {counts['DESC']} descriptors, {counts['TX']} decisions, {counts['IN']} flits in, "
          f"{counts['OUT']} flits out, {len(open_messages)} messages still queued at the end")
    return 0


if __name__ == "__main__":
    sys.exit(main())
