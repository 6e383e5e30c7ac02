from dataclasses import dataclass

from model.package import K, WIDTH

CLASS_W = 2
NODE_W = 8
INDEX_W = 12
CHUNK_W = 2
GRANT_SEQUENCE_W = 8

# tag layout, the same in a decision and in an ack or nack
TAG_SLOT_LSB = 7
TAG_OFFSET_LSB = 3
TAG_GENERATION_LSB = 0
SLOT_W = 5
OFFSET_W = 4
GENERATION_W = 3

VIRTUAL_CHANNEL_SPLIT = 8

REGISTERS = {
    K["REG_NMIN"]: "nmin",
    K["REG_NMAX"]: "nmax",
    K["REG_TTW"]: "ttw",
    K["REG_PACKET_TIME"]: "packet_time",
    K["REG_NODE_ID"]: "node_id",
    K["REG_CLASS_POLICY"]: "class_policy",
    K["REG_SPEC_ENABLE"]: "spec_enable",
}
REGISTER_RESET = {name: K["RESET_" + name.upper()] for name in REGISTERS.values()}
REGISTER_WIDTH = {name: WIDTH.get("RESET_" + name.upper(), 1) for name in REGISTERS.values()}


def bits(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def place(value, lsb, width):
    if value < 0 or value >= (1 << width):
        raise ValueError(f"value {value} does not fit in {width} bits")
    return value << lsb


def nmax_packets(nmax):
    return 64 if nmax == 0 or nmax > 64 else nmax


@dataclass(frozen=True)
class Tag:
    slot: int
    offset: int
    generation: int

    @classmethod
    def decode(cls, value):
        return cls(bits(value, TAG_SLOT_LSB, SLOT_W),
                   bits(value, TAG_OFFSET_LSB, OFFSET_W),
                   bits(value, TAG_GENERATION_LSB, GENERATION_W))

    def encode(self):
        return (place(self.slot, TAG_SLOT_LSB, SLOT_W)
                | place(self.offset, TAG_OFFSET_LSB, OFFSET_W)
                | place(self.generation, TAG_GENERATION_LSB, GENERATION_W))


@dataclass(frozen=True)
class Descriptor:
    destination: int
    traffic_class: int
    size: int
    handle: int

    @classmethod
    def decode(cls, word):
        return cls(bits(word, K["DESC_DEST_LSB"], NODE_W),
                   bits(word, K["DESC_CLASS_LSB"], CLASS_W),
                   bits(word, K["DESC_SIZE_LSB"], K["SIZE_W"]) + 1,
                   bits(word, K["DESC_HANDLE_LSB"], K["DESC_HANDLE_W"]))

    def encode(self):
        return (place(self.destination, K["DESC_DEST_LSB"], NODE_W)
                | place(self.traffic_class, K["DESC_CLASS_LSB"], CLASS_W)
                | place(self.size - 1, K["DESC_SIZE_LSB"], K["SIZE_W"])
                | place(self.handle, K["DESC_HANDLE_LSB"], K["DESC_HANDLE_W"]))


@dataclass(frozen=True)
class Decision:
    handle: int
    sequence: int
    destination: int
    traffic_class: int
    index: int
    last: bool
    speculative: bool
    replay: bool
    tag: Tag
    ttw: int

    @classmethod
    def decode(cls, word):
        return cls(bits(word, K["TX_HANDLE_LSB"], K["DESC_HANDLE_W"]),
                   bits(word, K["TX_SEQUENCE_LSB"], K["SEQUENCE_W"]),
                   bits(word, K["TX_DEST_LSB"], NODE_W),
                   bits(word, K["TX_CLASS_LSB"], CLASS_W),
                   bits(word, K["TX_INDEX_LSB"], INDEX_W),
                   bool(bits(word, K["TX_LAST_BIT"], 1)),
                   bool(bits(word, K["TX_SPEC_BIT"], 1)),
                   bool(bits(word, K["TX_REPLAY_BIT"], 1)),
                   Tag.decode(bits(word, K["TX_TAG_LSB"], K["TAG_W"])),
                   bits(word, K["TX_TTW_LSB"], K["TTW_W"]))

    def encode(self):
        return (place(self.handle, K["TX_HANDLE_LSB"], K["DESC_HANDLE_W"])
                | place(self.sequence, K["TX_SEQUENCE_LSB"], K["SEQUENCE_W"])
                | place(self.destination, K["TX_DEST_LSB"], NODE_W)
                | place(self.traffic_class, K["TX_CLASS_LSB"], CLASS_W)
                | place(self.index, K["TX_INDEX_LSB"], INDEX_W)
                | place(int(self.last), K["TX_LAST_BIT"], 1)
                | place(int(self.speculative), K["TX_SPEC_BIT"], 1)
                | place(int(self.replay), K["TX_REPLAY_BIT"], 1)
                | place(self.tag.encode(), K["TX_TAG_LSB"], K["TAG_W"])
                | place(self.ttw, K["TX_TTW_LSB"], K["TTW_W"]))

    def kind(self):
        if self.replay:
            return "replay"
        if self.speculative:
            return "speculative"
        return "plain"


@dataclass(frozen=True)
class Flit:
    kind: int
    destination: int
    source: int
    payload: int

    @classmethod
    def decode(cls, word):
        return cls(bits(word, K["FLIT_TYPE_LSB"], 4),
                   bits(word, K["FLIT_DEST_LSB"], NODE_W),
                   bits(word, K["FLIT_SRC_LSB"], NODE_W),
                   bits(word, 0, 44))

    def encode(self):
        return (place(self.kind, K["FLIT_TYPE_LSB"], 4)
                | place(self.destination, K["FLIT_DEST_LSB"], NODE_W)
                | place(self.source, K["FLIT_SRC_LSB"], NODE_W)
                | place(self.payload, 0, 44))

    @property
    def channel(self):
        return 0 if self.kind < VIRTUAL_CHANNEL_SPLIT else 1

    def field(self, lsb, width):
        return bits(self.payload, lsb, width)

    # payload by type; the named bits of each type
    def reserve_fields(self):
        return (self.field(K["FLIT_CLASS_LSB"], CLASS_W),
                self.field(K["FLIT_COUNT_LSB"], K["SIZE_W"]) + 1,
                self.field(K["FLIT_CHUNK_LSB"], CHUNK_W))

    def grant_fields(self):
        return (self.field(K["FLIT_CLASS_LSB"], CLASS_W),
                self.field(K["GRANT_CHUNK_LSB"], CHUNK_W),
                self.field(K["GRANT_SEQ_LSB"], GRANT_SEQUENCE_W),
                self.field(K["GRANT_WAIT_LSB"], K["WAIT_W"]))

    def config_fields(self):
        return (self.field(K["CONFIG_ADDR_LSB"], 4),
                self.field(K["CONFIG_DATA_LSB"], 32))

    def tag(self):
        return Tag.decode(self.field(0, K["TAG_W"]))

    def unnamed_bits(self):
        named = {
            K["FLIT_RESERVE"]: [(K["FLIT_CLASS_LSB"], CLASS_W), (K["FLIT_COUNT_LSB"], K["SIZE_W"]),
                                (K["FLIT_CHUNK_LSB"], CHUNK_W)],
            K["FLIT_CONFIG"]: [(K["CONFIG_ADDR_LSB"], 4), (K["CONFIG_DATA_LSB"], 32)],
            K["FLIT_GRANT"]: [(K["FLIT_CLASS_LSB"], CLASS_W), (K["GRANT_CHUNK_LSB"], CHUNK_W),
                              (K["GRANT_SEQ_LSB"], GRANT_SEQUENCE_W), (K["GRANT_WAIT_LSB"], K["WAIT_W"])],
            K["FLIT_ACK"]: [(0, K["TAG_W"])],
            K["FLIT_NACK"]: [(0, K["TAG_W"])],
        }.get(self.kind, [])
        mask = 0
        for lsb, width in named:
            mask |= ((1 << width) - 1) << lsb
        return self.payload & ~mask


def reserve_flit(destination, source, traffic_class, packets, chunk):
    payload = (place(traffic_class, K["FLIT_CLASS_LSB"], CLASS_W)
               | place(packets - 1, K["FLIT_COUNT_LSB"], K["SIZE_W"])
               | place(chunk, K["FLIT_CHUNK_LSB"], CHUNK_W))
    return Flit(K["FLIT_RESERVE"], destination, source, payload)


def grant_flit(destination, source, traffic_class, chunk, sequence, wait):
    payload = (place(traffic_class, K["FLIT_CLASS_LSB"], CLASS_W)
               | place(chunk, K["GRANT_CHUNK_LSB"], CHUNK_W)
               | place(sequence, K["GRANT_SEQ_LSB"], GRANT_SEQUENCE_W)
               | place(wait, K["GRANT_WAIT_LSB"], K["WAIT_W"]))
    return Flit(K["FLIT_GRANT"], destination, source, payload)


def config_flit(destination, source, register, value):
    payload = place(register, K["CONFIG_ADDR_LSB"], 4) | place(value, K["CONFIG_DATA_LSB"], 32)
    return Flit(K["FLIT_CONFIG"], destination, source, payload)


def response_flit(kind, destination, source, tag):
    return Flit(kind, destination, source, place(tag.encode(), 0, K["TAG_W"]))
