"""Packet buffer, per-channel descriptor queues and beat formation on the switch bus."""

from collections import deque
from dataclasses import dataclass

from .flit import CHANNELS, SECTORS, Flit, header_fields

SLOTS = 128


@dataclass
class Beat:
    channel: int
    sop: bool
    eop: bool
    sectors: list

    @property
    def count(self):
        return len(self.sectors)


def packets_of(flits):
    """Packets in stream order from accepted data flits (raw values)."""
    packets = []
    open_packet = None
    for raw in flits:
        flit = Flit.parse(raw)
        for index in range(SECTORS):
            if not (flit.control.vmask >> index) & 1:
                if open_packet is not None:
                    raise ValueError("invalid sector inside an open packet")
                continue
            value = flit.sectors[index]
            if (flit.control.hmask >> index) & 1:
                if open_packet is not None:
                    raise ValueError("header inside an open packet")
                channel, length = header_fields(value)
                open_packet = (channel, length, [value])
            else:
                if open_packet is None:
                    raise ValueError("packet sector with no header")
                open_packet[2].append(value)
            if open_packet is not None and len(open_packet[2]) == open_packet[1]:
                packets.append((open_packet[0], open_packet[2]))
                open_packet = None
    return packets, open_packet


def beats_of(channel, sectors):
    """A packet as beats of up to seven sectors, sector 0 of each beat the next sector."""
    beats = []
    for start in range(0, len(sectors), SECTORS):
        chunk = sectors[start:start + SECTORS]
        beats.append(Beat(channel, start == 0, start + SECTORS >= len(sectors), chunk))
    return beats


def beats_by_channel(flits):
    per_channel = {v: [] for v in range(CHANNELS)}
    packets, _ = packets_of(flits)
    for channel, sectors in packets:
        per_channel[channel] += beats_of(channel, sectors)
    return per_channel


@dataclass
class Descriptor:
    channel: int
    length: int
    slot: int
    bank: int
    written: int = 1


class PacketBuffer:
    """Slots of seven banks, linked in arrival order, read by a rotating crossbar.

    This form follows the (slot, bank) addressing of the demux partition so
    that beats_of() can be checked against a real read of the banks.
    """

    def __init__(self, slots=SLOTS, desc_depth=8):
        self.banks = [[None] * slots for _ in range(SECTORS)]
        self.free = deque(range(slots))
        self.next_slot = [None] * slots
        self.pending = [0] * slots
        self.queues = [deque() for _ in range(CHANNELS)]
        self.desc_depth = desc_depth
        self.last_slot = None
        self.open = None
        self.freed = 0
        self.sent = [0] * CHANNELS
        self.round_robin = 0

    def write(self, raw):
        flit = Flit.parse(raw)
        if not flit.control.vmask:
            raise ValueError("a null flit takes no slot")
        if not self.free:
            raise OverflowError("no free slot")
        slot = self.free.popleft()
        if self.last_slot is not None:
            self.next_slot[self.last_slot] = slot
        self.last_slot = slot
        for bank in range(SECTORS):
            if not (flit.control.vmask >> bank) & 1:
                continue
            value = flit.sectors[bank]
            self.banks[bank][slot] = value
            self.pending[slot] += 1
            if (flit.control.hmask >> bank) & 1:
                channel, length = header_fields(value)
                if len(self.queues[channel]) >= self.desc_depth:
                    raise OverflowError("descriptor queue full")
                self.open = Descriptor(channel, length, slot, bank)
                self.queues[channel].append(self.open)
            else:
                self.open.written += 1
            if self.open is not None and self.open.written == self.open.length:
                self.open = None

    def _complete(self, descriptor):
        return descriptor is not self.open

    def read_packet(self, descriptor):
        beats = []
        slot, bank = descriptor.slot, descriptor.bank
        remaining = descriptor.length
        first = True
        while remaining:
            count = min(SECTORS, remaining)
            row = []
            for offset in range(SECTORS):
                source_bank = (bank + offset) % SECTORS
                source_slot = slot if source_bank >= bank else self.next_slot[slot]
                row.append((source_slot, source_bank))
            sectors = []
            for source_slot, source_bank in row[:count]:
                sectors.append(self.banks[source_bank][source_slot])
                self.pending[source_slot] -= 1
                if self.pending[source_slot] == 0:
                    self.free.append(source_slot)
                    self.freed += 1
            remaining -= count
            beats.append(Beat(descriptor.channel, first, remaining == 0, sectors))
            first = False
            slot = self.next_slot[slot] if remaining else slot
        self.sent[descriptor.channel] += 1
        return beats

    def drain(self):
        """Send every complete packet, channels taken in round-robin order."""
        beats = []
        while True:
            ready = [v for v in range(CHANNELS)
                     if self.queues[v] and self._complete(self.queues[v][0])]
            if not ready:
                return beats
            order = sorted(ready, key=lambda v: (v - self.round_robin) % CHANNELS)
            channel = order[0]
            self.round_robin = (channel + 1) % CHANNELS
            beats += self.read_packet(self.queues[channel].popleft())
