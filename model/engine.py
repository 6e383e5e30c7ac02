from collections import deque
from dataclasses import dataclass, field

from model.fields import (REGISTERS, REGISTER_RESET, REGISTER_WIDTH, Decision, Tag, nmax_packets)
from model.package import K

# timing of the specification, in core cycles
CONFIG_DELAY = 4
STOP_DELAY = 8
RESPONSE_DELAY = 8
GRANT_DELAY = 8

# the grant issuer takes the wait at the earliest four cycles after the reserve flit is sampled,
# and its grant flit leaves at the earliest two cycles after that
WAIT_TAKE_DELAY = 4
GRANT_SEND_DELAY = 2

RESET_EDGES = 2
LIFETIME = K["LIFETIME_CYCLES"]
RESERVE_TIMEOUT = K["RESERVE_TIMEOUT"]
SLOT_REST = K["SLOT_REST_CYCLES"]

# speculative decisions chosen before the stop that wait in the candidate buffer, the skid and the
# output register while tx_ready is low
DRAIN = 5

LEAD_W = 36
WAIT_MAX = (1 << K["WAIT_W"]) - 1
SIXTEENTHS = 16


class Violation(Exception):
    pass


class Undecidable(Exception):
    pass


@dataclass
class Write:
    name: str
    value: int
    first: int
    sure: float


class Config:
    """Registers of one reset epoch, with the cycles from which each write may and must apply."""

    def __init__(self):
        self.writes = []

    def write(self, accepted, register, value):
        name = REGISTERS.get(register)
        if name is None:
            return None
        value &= (1 << REGISTER_WIDTH[name]) - 1
        entry = Write(name, value, accepted + 1, accepted + CONFIG_DELAY)
        self.writes.append(entry)
        return entry

    def allowed(self, name, low, high):
        certain = REGISTER_RESET[name]
        for entry in self.writes:
            if entry.name == name and entry.sure <= low:
                certain = entry.value
        values = {certain}
        for entry in self.writes:
            if entry.name == name and entry.first <= high and entry.sure > low:
                values.add(entry.value)
        return values

    def value(self, name, cycle):
        current = REGISTER_RESET[name]
        for entry in self.writes:
            if entry.name == name and entry.sure <= cycle:
                current = entry.value
        return current


@dataclass(frozen=True)
class Lead:
    """A lead counter in sixteenths of a cycle: `value` holds at cycle `cycle` and falls by 16 a cycle to zero."""

    cycle: int = 0
    value: int = 0

    def at(self, cycle):
        if cycle < self.cycle:
            raise ValueError("lead counter read before its last update")
        return max(0, self.value - SIXTEENTHS * (cycle - self.cycle))

    def grant(self, cycle, packets, packet_time):
        lead = self.at(cycle)
        wait = min(-(-lead // SIXTEENTHS), WAIT_MAX)
        after = max(lead - SIXTEENTHS, 0) + packets * packet_time
        after = min(after, (1 << LEAD_W) - 1)
        return wait, Lead(cycle + 1, after)


class Receiver:
    """Grant side: one lead counter a class and one grant sequence a source node."""

    def __init__(self):
        self.lead = [Lead() for _ in range(K["CLASSES"])]
        self.sequence = [0] * K["NODES"]

    def grant(self, taken, source, traffic_class, packets, chunk, packet_time):
        wait, self.lead[traffic_class] = self.lead[traffic_class].grant(taken, packets, packet_time)
        sequence = self.sequence[source]
        self.sequence[source] = (sequence + 1) % 256
        return {"class": traffic_class, "chunk": chunk, "sequence": sequence, "wait": wait}


@dataclass
class Message:
    handle: int
    sequence: int
    destination: int
    traffic_class: int
    size: int
    accepted: int
    reserved: object = None
    next_first: int = 0
    next_plain: int = 0
    done: bool = False


@dataclass
class Chunk:
    message: Message
    number: int
    first: int
    size: int
    reserve_cycle: int
    ttw: set
    speculation: set
    slot: object = None
    generation: object = None
    spec_cycles: list = field(default_factory=list)
    stop_cycle: object = None
    late_spec: int = 0
    grant_cycle: object = None
    start: object = None
    acks: dict = field(default_factory=dict)
    nacks: dict = field(default_factory=dict)
    replayed: list = field(default_factory=list)
    replay_cycles: list = field(default_factory=list)
    first_after: object = None
    plain_next: object = None
    last_cycle: object = None
    closed: bool = False
    released: bool = False
    window_low: int = 0
    last_reserve: object = None

    @property
    def destination(self):
        return self.message.destination

    @property
    def end(self):
        return self.first + self.size

    def label(self):
        if self.size is None:
            return f"unreserved chunk of destination {self.destination} (handle {self.message.handle:#x})"
        return (f"chunk {self.number} of destination {self.destination} "
                f"(handle {self.message.handle:#x}, packets {self.first} to {self.end - 1})")

    def stop(self, cycle):
        if self.stop_cycle is None or cycle < self.stop_cycle:
            self.stop_cycle = cycle

    def replay_need(self, offset, now):
        """'must', 'either' or 'never' for a speculative packet, judged as of the first decision after the grant."""
        began = self.first_after if self.first_after is not None else now
        acked = [cycle for cycle in self.acks.get(offset, []) if cycle < began]
        if not acked:
            return "must"
        if min(acked) + RESPONSE_DELAY <= self.start:
            later_nack = [cycle for cycle in self.nacks.get(offset, []) if min(acked) < cycle < began]
            return "either" if later_nack else "never"
        return "either"

    def missing_replays(self, before_offset, now):
        return [offset for offset in range(min(before_offset, len(self.spec_cycles)))
                if offset not in self.replayed and self.replay_need(offset, now) == "must"]

    def free_bound(self):
        """Earliest cycle at which the slot can have been freed: its start, or the last replay taken."""
        bound = self.start
        if self.replayed:
            bound = max(bound, self.replay_cycles[-1] - 1)
        return bound

    def done_cycle(self):
        if self.last_cycle is not None and self.plain_next == self.end:
            return self.last_cycle
        if self.start is None:
            return None
        return max(self.start, self.last_cycle or self.start)


class Destination:
    def __init__(self, node):
        self.node = node
        self.queue = deque()
        self.chunk = None
        self.plain_message = None
        self.chunk_counter = 0
        self.message_counter = 0
        self.free_from = 0

    def head(self):
        return self.queue[0] if self.queue else None


class Sender:
    """Send side of one reset epoch: destination queues, chunks and speculation slots.

    Every method checks that the event is legal and raises Violation if it is not.
    """

    def __init__(self, config, ready, early_speculation=True):
        self.config = config
        self.early_speculation = early_speculation
        self.ready = ready
        self.quiet_end = ready + LIFETIME
        self.destinations = [Destination(node) for node in range(K["NODES"])]
        self.slot_holder = {}
        self.slot_generation = {}
        self.slot_freed = {}

    # descriptors
    def descriptor(self, cycle, descriptor):
        destination = self.destinations[descriptor.destination]
        message = Message(descriptor.handle, destination.message_counter, descriptor.destination,
                          descriptor.traffic_class, descriptor.size, cycle)
        destination.message_counter = (destination.message_counter + 1) % (1 << K["SEQUENCE_W"])
        destination.queue.append(message)
        return message

    # chunk completion
    def close_chunk(self, destination, cycle, reason):
        chunk = destination.chunk
        if chunk is None or chunk.closed:
            return
        if chunk.reserve_cycle is None:
            raise Violation(f"{reason} while the {chunk.label()} has sent no reserve flit")
        if chunk.grant_cycle is None:
            raise Violation(f"{reason} while {chunk.label()} still waits for its grant")
        if cycle < chunk.start:
            raise Violation(f"{reason} at cycle {cycle}, before the start time {chunk.start} of {chunk.label()}")
        if chunk.first_after is None and chunk.spec_cycles:
            chunk.first_after = cycle
        sent = chunk.plain_next if chunk.plain_next is not None else chunk.first + len(chunk.spec_cycles)
        remaining = chunk.end - sent
        if remaining > 0:
            raise Violation(f"{reason} while {remaining} packets of {chunk.label()} are unsent")
        missing = chunk.missing_replays(K["SPEC_TAGS"], cycle)
        if missing:
            raise Violation(f"{reason}, but speculative packets at offsets {missing} of {chunk.label()} "
                            f"were never acknowledged and were not replayed")
        chunk.closed = True
        destination.free_from = chunk.done_cycle()
        if self.slot_holder.get(chunk.slot) is chunk:
            del self.slot_holder[chunk.slot]
            self.slot_freed[chunk.slot] = chunk.free_bound()
        message = chunk.message
        if chunk.end == message.size:
            message.done = True
            destination.queue.popleft()
        destination.chunk = None

    def settle(self, destination, cycle, reason):
        if destination.chunk is not None:
            self.close_chunk(destination, cycle, reason)

    # chunk starts
    def begin_chunk(self, cycle, destination, what):
        if cycle < self.quiet_end:
            raise Violation(f"{what} at cycle {cycle}, inside the {LIFETIME}-cycle lifetime window after "
                            f"initialisation (ends at cycle {self.quiet_end})")
        if destination.plain_message is not None:
            raise Violation(f"{what} while message {destination.plain_message.handle:#x} "
                            f"is being sent without a reservation")
        self.settle(destination, cycle, what)
        message = destination.head()
        if message is None:
            raise Violation(f"{what} at cycle {cycle}, but no message is queued for destination {destination.node}")
        if message.accepted >= cycle:
            raise Violation(f"{what} at cycle {cycle} for a message accepted at cycle {message.accepted}")
        low = max(destination.free_from, message.accepted + 1, self.ready)
        if message.reserved is None:
            nmins = self.config.allowed("nmin", low, cycle)
            if not any(message.size >= nmin for nmin in nmins):
                raise Violation(f"message {message.handle:#x} of {message.size} packets is reserved, "
                                f"but nmin is {sorted(nmins)}")
            message.reserved = True
        return message, low

    def provisional(self, cycle, destination):
        """A chunk whose speculative decisions leave before its reserve flit."""
        message, low = self.begin_chunk(cycle, destination, f"speculative decision to {destination.node}")
        chunk = Chunk(message, None, message.next_first, None, None,
                      self.config.allowed("ttw", low, cycle), self.config.allowed("spec_enable", low, cycle))
        chunk.window_low = low
        destination.chunk = chunk
        return chunk

    # reserve flits sent by the engine
    def reserve(self, cycle, flit):
        traffic_class, packets, number = flit.reserve_fields()
        destination = self.destinations[flit.destination]
        chunk = destination.chunk
        what = f"reserve flit to {flit.destination}"
        if chunk is not None and not chunk.closed and chunk.reserve_cycle is not None and chunk.grant_cycle is None:
            return self.reserve_again(cycle, chunk, traffic_class, packets, number)
        if chunk is not None and not chunk.closed and chunk.reserve_cycle is None:
            message = chunk.message
            low = chunk.window_low
        else:
            message, low = self.begin_chunk(cycle, destination, what)
            chunk = None
        if traffic_class != message.traffic_class:
            raise Violation(f"reserve flit carries class {traffic_class}, "
                            f"the message has class {message.traffic_class}")
        remaining = message.size - message.next_first
        sizes = {min(remaining, nmax_packets(nmax)) for nmax in self.config.allowed("nmax", low, cycle)}
        if packets not in sizes:
            raise Violation(f"reserve flit for {packets} packets; message {message.handle:#x} has {remaining} "
                            f"left and the chunk size must be one of {sorted(sizes)}")
        if number != destination.chunk_counter:
            raise Violation(f"reserve flit to {flit.destination} carries chunk number {number}, "
                            f"expected {destination.chunk_counter}")
        destination.chunk_counter = (destination.chunk_counter + 1) % 4
        if chunk is None:
            chunk = Chunk(message, number, message.next_first, packets, cycle,
                          self.config.allowed("ttw", low, cycle), self.config.allowed("spec_enable", low, cycle))
            chunk.last_reserve = cycle
            destination.chunk = chunk
        else:
            if len(chunk.spec_cycles) > packets:
                raise Violation(f"reserve flit for {packets} packets after {len(chunk.spec_cycles)} speculative "
                                f"decisions of the chunk")
            chunk.number = number
            chunk.size = packets
            chunk.reserve_cycle = cycle
            chunk.last_reserve = cycle
            chunk.ttw &= self.config.allowed("ttw", low, cycle)
        message.next_first += packets
        return chunk

    def reserve_again(self, cycle, chunk, traffic_class, packets, number):
        if (traffic_class, packets, number) != (chunk.message.traffic_class, chunk.size, chunk.number):
            raise Violation(f"reserve flit to {chunk.destination} while {chunk.label()} waits for its grant")
        if cycle - chunk.last_reserve < RESERVE_TIMEOUT:
            raise Violation(f"reserve flit of {chunk.label()} sent again at cycle {cycle}, only "
                            f"{cycle - chunk.last_reserve} cycles after the last one")
        chunk.last_reserve = cycle
        return chunk

    # responses accepted by the engine
    def grant(self, cycle, flit):
        _, number, _, wait = flit.grant_fields()
        if cycle < self.quiet_end:
            return None
        chunk = self.destinations[flit.source].chunk
        if chunk is None or chunk.closed or chunk.grant_cycle is not None:
            return None
        if chunk.number != number or cycle <= chunk.reserve_cycle:
            return None
        chunk.grant_cycle = cycle
        chunk.start = cycle + wait
        chunk.stop(cycle)
        return chunk

    def response(self, cycle, flit, negative):
        if cycle < self.quiet_end:
            return None
        tag = flit.tag()
        chunk = self.slot_holder.get(tag.slot)
        if chunk is None or chunk.closed or chunk.destination != flit.source or chunk.generation != tag.generation:
            return None
        record = chunk.nacks if negative else chunk.acks
        record.setdefault(tag.offset, []).append(cycle)
        if negative:
            chunk.stop(cycle)
        return chunk

    # transmit decisions
    def decision(self, cycle, decision):
        destination = self.destinations[decision.destination]
        kind = decision.kind()
        if decision.speculative and decision.replay:
            raise Violation("decision has both the speculative and the replay bit set")
        if kind != "speculative" and decision.ttw != 0:
            raise Violation(f"{kind} decision carries time-to-wait {decision.ttw}; it must be zero")
        if kind == "plain" and decision.tag != Tag(0, 0, 0):
            raise Violation("plain decision carries a nonzero tag")
        if destination.plain_message is not None:
            return self.plain_unreserved(cycle, destination, decision)
        chunk = destination.chunk
        if chunk is not None and not chunk.closed and chunk.message.handle == decision.handle:
            if kind == "speculative":
                return self.speculative(cycle, chunk, decision)
            if kind == "replay":
                return self.replay(cycle, chunk, decision)
            next_plain = chunk.plain_next if chunk.plain_next is not None else chunk.first + len(chunk.spec_cycles)
            if next_plain < chunk.end:
                return self.plain_reserved(cycle, chunk, decision)
        if kind == "speculative" and self.early_speculation:
            return self.speculative(cycle, self.provisional(cycle, destination), decision)
        if kind != "plain":
            raise Violation(f"{kind} decision for destination {decision.destination}, which has no chunk in flight "
                            f"for handle {decision.handle:#x}")
        self.settle(destination, cycle, f"decision for handle {decision.handle:#x}")
        message = destination.head()
        if message is None:
            raise Violation(f"decision for destination {decision.destination}, which has no queued message")
        if message.reserved:
            raise Violation(f"plain decision for handle {decision.handle:#x} before its next chunk was reserved")
        if message.accepted >= cycle:
            raise Violation(f"decision at cycle {cycle} for a message accepted at cycle {message.accepted}")
        low = max(destination.free_from, message.accepted + 1, self.ready)
        nmins = self.config.allowed("nmin", low, cycle)
        if not any(message.size < nmin for nmin in nmins):
            raise Violation(f"message {message.handle:#x} of {message.size} packets is sent without a reservation, "
                            f"but nmin is {sorted(nmins)}")
        message.reserved = False
        destination.plain_message = message
        return self.plain_unreserved(cycle, destination, decision)

    def identify(self, message, decision):
        if decision.handle != message.handle:
            raise Violation(f"decision for destination {decision.destination} carries handle {decision.handle:#x}; "
                            f"the next message in order has handle {message.handle:#x}")
        if decision.sequence != message.sequence:
            raise Violation(f"decision for handle {message.handle:#x} carries sequence {decision.sequence}; "
                            f"the message is number {message.sequence} to destination {message.destination}")
        if decision.traffic_class != message.traffic_class:
            raise Violation(f"decision for handle {message.handle:#x} carries class {decision.traffic_class}; "
                            f"the message has class {message.traffic_class}")
        if decision.last != (decision.index == message.size - 1):
            raise Violation(f"decision for handle {message.handle:#x} packet {decision.index} of {message.size} "
                            f"has last={int(decision.last)}")

    def plain_unreserved(self, cycle, destination, decision):
        message = destination.plain_message
        self.identify(message, decision)
        if decision.index != message.next_plain:
            raise Violation(f"decision for handle {message.handle:#x} sends packet {decision.index}; "
                            f"packet {message.next_plain} is next")
        message.next_plain += 1
        if message.next_plain == message.size:
            message.done = True
            destination.queue.popleft()
            destination.plain_message = None
            destination.free_from = cycle
        return message

    def speculative(self, cycle, chunk, decision):
        message = chunk.message
        self.identify(message, decision)
        offset = len(chunk.spec_cycles)
        if chunk.first_after is not None:
            raise Violation(f"speculative decision of {chunk.label()} after its replay or plain packets began")
        if 1 not in chunk.speculation:
            raise Violation(f"speculative decision of {chunk.label()}, started while spec_enable was clear")
        limit = chunk.size if chunk.size is not None else min(message.size - chunk.first, 64)
        if offset >= K["SPEC_TAGS"] or offset >= limit:
            raise Violation(f"speculative decision of {chunk.label()} beyond its {min(limit, K['SPEC_TAGS'])} tags")
        if decision.tag.offset != offset or decision.index != chunk.first + offset:
            raise Violation(f"speculative decision of {chunk.label()} for packet {decision.index} at offset "
                            f"{decision.tag.offset}; packet {chunk.first + offset} at offset {offset} is next")
        if decision.ttw not in chunk.ttw:
            raise Violation(f"speculative decision carries time-to-wait {decision.ttw}, "
                            f"expected one of {sorted(chunk.ttw)}")
        if offset == 0:
            self.take_slot(cycle, chunk, decision.tag)
        elif (decision.tag.slot, decision.tag.generation) != (chunk.slot, chunk.generation):
            raise Violation(f"speculative decision of {chunk.label()} changes slot or generation within the chunk")
        if chunk.stop_cycle is not None and cycle > chunk.stop_cycle + STOP_DELAY:
            chunk.late_spec += 1
            if chunk.late_spec > DRAIN:
                raise Violation(f"speculative decision of {chunk.label()} at cycle {cycle}; speculation had to stop "
                                f"by cycle {chunk.stop_cycle + STOP_DELAY} (grant or nack at cycle {chunk.stop_cycle}) "
                                f"and at most {DRAIN} decisions may still drain")
        chunk.spec_cycles.append(cycle)
        chunk.last_cycle = cycle
        return chunk

    def take_slot(self, cycle, chunk, tag):
        holder = self.slot_holder.get(tag.slot)

        # a slot is free again once its replay is over, while the plain packets of its chunk still leave
        if holder is not None and holder is not chunk and not holder.closed and holder.start is not None \
                and cycle >= holder.start:
            if holder.first_after is None:
                holder.first_after = cycle
            missing = holder.missing_replays(K["SPEC_TAGS"], cycle)
            if missing:
                raise Violation(f"slot {tag.slot} reused by {chunk.label()} before {holder.label()} replayed "
                                f"unacknowledged offsets {missing}")
            holder.released = True
            self.slot_freed[tag.slot] = holder.free_bound()
            holder = None
        if holder is not None and holder is not chunk and not holder.closed:
            destination = self.destinations[holder.destination]
            try:
                self.close_chunk(destination, cycle, f"slot {tag.slot} taken by {chunk.label()}")
            except Violation as error:
                raise Violation(f"slot {tag.slot} reused while {holder.label()} holds it: {error}") from None
        freed = self.slot_freed.get(tag.slot)
        if freed is not None and cycle - freed < SLOT_REST:
            raise Violation(f"slot {tag.slot} taken again by {chunk.label()} at cycle {cycle}, "
                            f"less than {SLOT_REST} cycles after it was freed (at cycle {freed} or later)")
        previous = self.slot_generation.get(tag.slot)
        if previous is not None and previous == tag.generation:
            raise Violation(f"slot {tag.slot} reused with generation {tag.generation}, the same as its previous use")
        chunk.slot = tag.slot
        chunk.generation = tag.generation
        self.slot_holder[tag.slot] = chunk
        self.slot_generation[tag.slot] = tag.generation

    def after_start(self, cycle, chunk, kind):
        if chunk.grant_cycle is None:
            raise Violation(f"{kind} decision of {chunk.label()} before its grant")
        if cycle < chunk.start:
            raise Violation(f"{kind} decision of {chunk.label()} at cycle {cycle}, before its start time {chunk.start} "
                            f"(grant at cycle {chunk.grant_cycle})")
        if chunk.first_after is None:
            chunk.first_after = cycle

    def replay(self, cycle, chunk, decision):
        message = chunk.message
        self.identify(message, decision)
        self.after_start(cycle, chunk, "replay")
        offset = decision.tag.offset
        if chunk.plain_next is not None:
            raise Violation(f"replay of {chunk.label()} after its plain packets began")
        if chunk.released:
            raise Violation(f"replay of {chunk.label()} after its slot was taken by another chunk")
        if offset >= len(chunk.spec_cycles) or decision.tag != Tag(chunk.slot, offset, chunk.generation):
            raise Violation(f"replay of {chunk.label()} with tag {decision.tag}, "
                            f"which no speculative packet of the chunk carried")
        if decision.index != chunk.first + offset:
            raise Violation(f"replay at offset {offset} names packet {decision.index}, expected {chunk.first + offset}")
        if chunk.replayed and offset <= chunk.replayed[-1]:
            raise Violation(f"replay of {chunk.label()} at offset {offset} after offset {chunk.replayed[-1]}; "
                            f"replays leave in offset order, each once")
        if chunk.replay_need(offset, cycle) == "never":
            raise Violation(f"replay of {chunk.label()} at offset {offset}, whose ack at cycle "
                            f"{min(chunk.acks[offset])} was accepted well before the start time {chunk.start}")
        missing = chunk.missing_replays(offset, cycle)
        if missing:
            raise Violation(f"replay of {chunk.label()} at offset {offset} skips unacknowledged offsets {missing}")
        chunk.replayed.append(offset)
        chunk.replay_cycles.append(cycle)
        chunk.last_cycle = cycle
        return chunk

    def plain_reserved(self, cycle, chunk, decision):
        message = chunk.message
        self.identify(message, decision)
        self.after_start(cycle, chunk, "plain")
        if chunk.plain_next is None:
            missing = chunk.missing_replays(K["SPEC_TAGS"], cycle)
            if missing:
                raise Violation(f"plain decision of {chunk.label()} before the replay of "
                                f"unacknowledged offsets {missing}")
            chunk.plain_next = chunk.first + len(chunk.spec_cycles)
        if decision.index != chunk.plain_next:
            raise Violation(f"plain decision of {chunk.label()} sends packet {decision.index}; "
                            f"packet {chunk.plain_next} is next")
        chunk.plain_next += 1
        chunk.last_cycle = cycle
        if chunk.plain_next == chunk.end:
            self.close_chunk(self.destinations[chunk.destination], cycle, "last packet of the chunk")
        return chunk

    # prediction
    def legal_next(self, node, cycle):
        """What may legally come next for one destination at `cycle`, as a list of (event, detail)."""
        destination = self.destinations[node]
        options = []
        if destination.plain_message is not None:
            message = destination.plain_message
            options.append(("plain", message.next_plain))
            return options
        chunk = destination.chunk
        if chunk is not None and not chunk.closed:
            offset = len(chunk.spec_cycles)
            can_speculate = (chunk.first_after is None and 1 in chunk.speculation
                             and offset < min(chunk.size, K["SPEC_TAGS"])
                             and (chunk.stop_cycle is None or cycle <= chunk.stop_cycle + STOP_DELAY))
            if can_speculate:
                options.append(("speculative", chunk.first + offset))
            if chunk.start is not None and cycle >= chunk.start:
                if chunk.plain_next is None:
                    last = chunk.replayed[-1] if chunk.replayed else -1
                    for offset in range(last + 1, len(chunk.spec_cycles)):
                        need = chunk.replay_need(offset, cycle)
                        if need != "never":
                            options.append(("replay", chunk.first + offset))
                        if need == "must":
                            break
                    else:
                        options.append(("plain", chunk.first + len(chunk.spec_cycles)))
                elif chunk.plain_next < chunk.end:
                    options.append(("plain", chunk.plain_next))
            return options
        message = destination.head()
        if message is None:
            return options
        nmin = self.config.value("nmin", cycle)
        if message.reserved is False or (message.reserved is None and message.size < nmin):
            options.append(("plain", 0))
        elif cycle >= self.quiet_end:
            packets = min(message.size - message.next_first, nmax_packets(self.config.value("nmax", cycle)))
            options.append(("reserve", (destination.chunk_counter, packets)))
        return options


def expected_plain(message_descriptor, sequence):
    """Decisions of a message sent without a reservation, in order."""
    return [Decision(message_descriptor.handle, sequence, message_descriptor.destination,
                     message_descriptor.traffic_class, index, index == message_descriptor.size - 1, False, False,
                     Tag(0, 0, 0), 0)
            for index in range(message_descriptor.size)]
