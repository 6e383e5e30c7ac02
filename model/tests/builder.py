from model.fields import (Decision, Descriptor, Tag, config_flit, grant_flit, reserve_flit, response_flit)
from model.package import K

NODE = 0


class TraceBuilder:
    """Writes bench trace lines for small hand-made cases."""

    def __init__(self):
        self.lines = []
        self.counts = {}
        self.sequences = {}

    def add(self, cycle, text):
        self.lines.append((cycle, len(self.lines), f"TRACE {cycle} {text}"))

    def text(self):
        return "\n".join(line for _, _, line in sorted(self.lines)) + "\n"

    def reset(self, cycle, ready, domain="core"):
        self.add(cycle, f"RESET {domain}")
        if domain == "core":
            self.add(ready, "READY")
            for offset in range(K["VC_DEPTH"]):
                self.add(ready + offset, "CREDIT_IN 0")
                self.add(ready + offset, "CREDIT_IN 1")
                self.add(ready + 1 + offset, "CREDIT_OUT 0")
                self.add(ready + 1 + offset, "CREDIT_OUT 1")

    def descriptor(self, cycle, destination, traffic_class, size, handle):
        self.add(cycle, f"DESC {Descriptor(destination, traffic_class, size, handle).encode():016x}")
        self.sequences[(destination, handle)] = self.counts.get(destination, 0)
        self.counts[destination] = self.counts.get(destination, 0) + 1

    def decision(self, cycle, handle, destination, traffic_class, index, size, kind="plain",
                 slot=0, offset=0, generation=0, ttw=0):
        tag = Tag(slot, offset, generation) if kind != "plain" else Tag(0, 0, 0)
        sequence = self.sequences.get((destination, handle), 0)
        decision = Decision(handle, sequence, destination, traffic_class, index, index == size - 1,
                            kind == "speculative", kind == "replay", tag, ttw)
        self.add(cycle, f"TX {decision.encode():021x}")

    def flit_out(self, cycle, flit):
        self.add(cycle, f"OUT {flit.encode():016x}")

    def flit_in(self, cycle, flit, credit_delay=2):
        self.add(cycle, f"IN {flit.encode():016x}")
        self.add(cycle + credit_delay, f"CREDIT_IN {flit.channel}")

    def credit_to_engine(self, cycle, channel):
        self.add(cycle, f"CREDIT_OUT {channel}")

    def reserve_out(self, cycle, destination, traffic_class, packets, chunk, source=NODE):
        self.flit_out(cycle, reserve_flit(destination, source, traffic_class, packets, chunk))
        self.credit_to_engine(cycle + 3, 0)

    def grant_out(self, cycle, destination, traffic_class, chunk, sequence, wait):
        self.flit_out(cycle, grant_flit(destination, NODE, traffic_class, chunk, sequence, wait))
        self.credit_to_engine(cycle + 3, 1)

    def reserve_in(self, cycle, source, traffic_class, packets, chunk):
        self.flit_in(cycle, reserve_flit(NODE, source, traffic_class, packets, chunk))

    def grant_in(self, cycle, source, traffic_class, chunk, wait, sequence=0):
        self.flit_in(cycle, grant_flit(NODE, source, traffic_class, chunk, sequence, wait))

    def ack_in(self, cycle, source, slot, offset, generation, negative=False):
        kind = K["FLIT_NACK"] if negative else K["FLIT_ACK"]
        self.flit_in(cycle, response_flit(kind, NODE, source, Tag(slot, offset, generation)))

    def configure(self, cycle, register, value):
        self.flit_in(cycle, config_flit(NODE, 9, register, value))
