"""Flit, control sector and header sector layout."""

from dataclasses import dataclass, field

from . import crc

SECTORS = 7
SECTOR_BITS = 128
SECTOR_MASK = (1 << SECTOR_BITS) - 1
CONTROL = 7
CHANNELS = 8
SEQ_MODULUS = 1024
SLOT_MODULUS = 512
DESC_MODULUS = 32
DESC_BITS = 5
MAX_PACKET = 64

ALIGNMENT_MARKER = 0x4B1ED2C387A5F069

# Control sector fields: name, low bit, width
CONTROL_FIELDS = (
    ("seq", 0, 10),
    ("ack", 10, 10),
    ("ackv", 20, 1),
    ("hmask", 21, 7),
    ("vmask", 28, 7),
    ("scred", 35, 9),
    ("dcred", 44, 40),
    ("crc", 96, 32),
)


@dataclass
class Control:
    seq: int = 0
    ack: int = 0
    ackv: int = 0
    hmask: int = 0
    vmask: int = 0
    scred: int = 0
    dcred: int = 0
    crc: int = 0

    def pack(self):
        word = 0
        for name, low, width in CONTROL_FIELDS:
            value = getattr(self, name)
            if value < 0 or value >= (1 << width):
                raise ValueError(f"{name} = {value} does not fit {width} bits")
            word |= value << low
        return word

    @classmethod
    def unpack(cls, word):
        values = {name: (word >> low) & ((1 << width) - 1) for name, low, width in CONTROL_FIELDS}
        return cls(**values)

    def desc_credit(self, channel):
        return (self.dcred >> (DESC_BITS * channel)) % DESC_MODULUS


def pack_desc_credits(totals):
    word = 0
    for channel, total in enumerate(totals):
        word |= (total % DESC_MODULUS) << (DESC_BITS * channel)
    return word


def unpack_desc_credits(word):
    return [(word >> (DESC_BITS * channel)) % DESC_MODULUS for channel in range(CHANNELS)]


def header_sector(channel, length, payload=0):
    """A packet's first sector; payload fills bits 127:9."""
    if not 0 <= channel < CHANNELS:
        raise ValueError("channel out of range")
    if not 1 <= length <= MAX_PACKET:
        raise ValueError("packet length out of range")
    return ((payload << 9) | ((length - 1) << 3) | channel) & SECTOR_MASK


def header_fields(sector):
    return sector & 0x7, ((sector >> 3) & 0x3F) + 1


def sector(flit, index):
    return (flit >> (SECTOR_BITS * index)) & SECTOR_MASK


def build_flit(sectors, control):
    """Flit from seven sectors (None for an invalid one) and a Control; the CRC is filled in."""
    flit = 0
    for index, value in enumerate(sectors):
        if value is not None:
            flit |= (value & SECTOR_MASK) << (SECTOR_BITS * index)
    control.crc = 0
    flit |= control.pack() << (SECTOR_BITS * CONTROL)
    flit = crc.insert_crc(flit)
    control.crc = Control.unpack(sector(flit, CONTROL)).crc
    return flit


@dataclass
class Flit:
    sectors: list
    control: Control
    raw: int = 0

    @classmethod
    def parse(cls, raw):
        control = Control.unpack(sector(raw, CONTROL))
        sectors = [sector(raw, i) for i in range(SECTORS)]
        return cls(sectors, control, raw)

    @property
    def null(self):
        return self.control.vmask == 0

    @property
    def good(self):
        return crc.flit_good(self.raw)


def lane_word(flit, sublink, lane):
    return (flit >> (256 * sublink + 64 * lane)) & ((1 << 64) - 1)


def lane_words(flit):
    """Sixteen 64-bit words, index 4k + j for lane j of sublink k."""
    return [lane_word(flit, k, j) for k in range(4) for j in range(4)]


def flit_from_lanes(words):
    flit = 0
    for index, word in enumerate(words):
        flit |= (word & ((1 << 64) - 1)) << (64 * index)
    return flit


@dataclass
class Packet:
    channel: int
    sectors: list = field(default_factory=list)

    @property
    def length(self):
        return len(self.sectors)


def make_packet(channel, length, tag, rng):
    """A packet whose header carries tag in its payload and whose data is random."""
    payload = (tag << 32) | rng.getrandbits(32)
    sectors = [header_sector(channel, length, payload)]
    sectors += [rng.getrandbits(SECTOR_BITS) for _ in range(length - 1)]
    return Packet(channel, sectors)
