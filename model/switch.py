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

    def cut(self):
        """End the packet at its last stored sector."""
        self.length = self.written


class PacketBuffer:
    """Slots of seven banks, linked in arrival order, read by a rotating crossbar.

    This form follows the (slot, bank) addressing of the demux partition so
    that beats_of() can be checked against a real read of the banks. Each
    write() is one accepted data flit, and so one cycle for the overflow
    counters.
    """

    def __init__(self, desc_depth, slots=SLOTS):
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
        self.lost = [0] * CHANNELS
        self.slot_overflow = 0
        self.desc_overflow = 0
        self.round_robin = 0

    def _end_open(self):
        if self.open is not None:
            self.open.cut()
            self.open = None

    def write(self, raw):
        flit = Flit.parse(raw)
        if not flit.control.vmask:
            raise ValueError("a null flit takes no slot")
        if not self.free:
            self._drop(flit)
            return
        slot = self.free.popleft()
        if self.last_slot is not None:
            self.next_slot[self.last_slot] = slot
        self.last_slot = slot
        dropped = False
        for bank in range(SECTORS):
            if not (flit.control.vmask >> bank) & 1:
                self._end_open()
                continue
            value = flit.sectors[bank]
            self.banks[bank][slot] = value
            if (flit.control.hmask >> bank) & 1:
                self._end_open()
                channel, length = header_fields(value)
                if len(self.queues[channel]) >= self.desc_depth:
                    # its sectors are never pending, so its slots free as if sent
                    dropped = True
                    self.lost[channel] += 1
                    continue
                self.open = Descriptor(channel, length, slot, bank, written=0)
                self.queues[channel].append(self.open)
            elif self.open is None:
                # the rest of a dropped or cut packet
                continue
            self.pending[slot] += 1
            self.open.written += 1
            if self.open.written == self.open.length:
                self.open = None
        if dropped:
            self.desc_overflow += 1
        if self.pending[slot] == 0:
            self._free(slot)

    def _drop(self, flit):
        """No free slot: the open packet is cut, packets that start here are lost."""
        self.slot_overflow += 1
        self._end_open()
        for bank in range(SECTORS):
            if (flit.control.hmask >> bank) & 1:
                channel, _ = header_fields(flit.sectors[bank])
                self.lost[channel] += 1

    def _free(self, slot):
        self.free.append(slot)
        self.freed += 1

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
                    self._free(source_slot)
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


class SwitchCredits:
    """Switch credit counters of the eight channels, each at most 63."""

    LIMIT = 63

    def __init__(self):
        self.held = [0] * CHANNELS
        self.dropped = 0
        self.overflow_cycles = 0

    def cycle(self, returned):
        """One cycle of sw_credit (bit v for channel v)."""
        dropped = 0
        for channel in range(CHANNELS):
            if not (returned >> channel) & 1:
                continue
            if self.held[channel] >= self.LIMIT:
                dropped += 1
            else:
                self.held[channel] += 1
        self.dropped += dropped
        if dropped:
            self.overflow_cycles += 1

    def take(self, channel):
        if not self.held[channel]:
            raise ValueError(f"channel {channel} holds no switch credit")
        self.held[channel] -= 1
