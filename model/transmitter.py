"""Far-end transmitter: packs packets into data flits and keeps them for go-back-N replay."""

from collections import deque
from dataclasses import replace

from .flit import (CHANNELS, DESC_MODULUS, SECTORS, SEQ_MODULUS, SLOT_MODULUS,
                   Control, build_flit, pack_desc_credits)


class Transmitter:
    def __init__(self, rng):
        self.rng = rng
        self.next_seq = 0
        self.oldest = 0
        self.stored = {}
        self.pending = deque()
        self.ack = 0
        self.slot_total = 0
        self.desc_totals = [0] * CHANNELS

    def queue(self, packet):
        self.pending.extend((packet, i) for i in range(packet.length))

    def _control(self, ackv=True):
        self.ack = (self.ack + 1) % SEQ_MODULUS
        self.slot_total = (self.slot_total + self.rng.randrange(3)) % SLOT_MODULUS
        channel = self.rng.randrange(CHANNELS)
        self.desc_totals[channel] = (self.desc_totals[channel] + 1) % DESC_MODULUS
        return Control(ack=self.ack, ackv=int(ackv), scred=self.slot_total,
                       dcred=pack_desc_credits(self.desc_totals))

    def null_flit(self, ackv=True):
        return build_flit([None] * SECTORS, self._control(ackv))

    def data_flit(self, layout=None, ackv=True):
        """Next sequenced flit. layout lists, per sector, True to take the next
        pending sector or False to leave it invalid; by default all seven are
        filled while sectors are pending."""
        sectors = [None] * SECTORS
        hmask = 0
        vmask = 0
        for index in range(SECTORS):
            wanted = layout[index] if layout is not None else bool(self.pending)
            if not wanted:
                continue
            packet, position = self.pending.popleft()
            sectors[index] = packet.sectors[position]
            vmask |= 1 << index
            if position == 0:
                hmask |= 1 << index
        if not vmask:
            raise ValueError("a data flit needs at least one valid sector")
        seq = self.next_seq
        self.next_seq = (seq + 1) % SEQ_MODULUS
        control = self._control(ackv)
        control.seq = seq
        control.hmask = hmask
        control.vmask = vmask
        self.stored[seq] = (sectors, control)
        return build_flit(list(sectors), replace(control))

    def resend(self, seq, ackv=True, first_totals=False):
        """A stored flit again, with the current acknowledge and credit totals,
        or with the totals of its first sending, which the receiver must ignore."""
        sectors, first = self.stored[seq]
        if first_totals:
            return build_flit(list(sectors), replace(first))
        control = self._control(ackv)
        control.seq = seq
        control.hmask = first.hmask
        control.vmask = first.vmask
        return build_flit(list(sectors), control)

    def acknowledge(self, accept_seq):
        """Our acknowledge frees the flits before accept_seq from the replay buffer."""
        if self._outstanding(accept_seq) is None:
            raise ValueError(f"acknowledge {accept_seq} outside the replay buffer")
        while self.oldest != accept_seq:
            del self.stored[self.oldest]
            self.oldest = (self.oldest + 1) % SEQ_MODULUS

    def replay(self, seq, first_totals=False):
        """Go back to seq: every flit from it to the newest."""
        count = self._outstanding(seq)
        if count is None:
            raise ValueError(f"replay request from {seq} outside the replay buffer")
        return [self.resend((seq + i) % SEQ_MODULUS, first_totals=first_totals) for i in range(count)]

    def _outstanding(self, seq):
        """Flits from seq to the newest, or None when seq is not in the buffer."""
        window = (self.next_seq - self.oldest) % SEQ_MODULUS
        offset = (seq - self.oldest) % SEQ_MODULUS
        if offset > window:
            return None
        return window - offset

    def skip(self, layout=None):
        """Build the next flit and return its seq without sending it."""
        self.data_flit(layout)
        return (self.next_seq - 1) % SEQ_MODULUS
