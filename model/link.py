"""Sequence check and replay decisions of the receiver, one released flit at a time."""

from dataclasses import dataclass, field

from .flit import (DESC_MODULUS, SEQ_MODULUS, SLOT_MODULUS, Flit,
                   pack_desc_credits, unpack_desc_credits)

HALF = SEQ_MODULUS // 2


def moves_forward(total, held, modulus):
    """A running total is taken on a step of 1 to less than half its range."""
    step = (total - held) % modulus
    return 0 < step < modulus // 2


@dataclass
class Outcome:
    good: bool
    kind: str
    request: int = None
    ack: int = None  # the ack taken (tx_ack_valid), None when there is none or it is stale
    credits: tuple = None  # (scred, dcred) held after a good flit (tx_credit_valid)


@dataclass
class Counters:
    crc_errors: int = 0
    seq_errors: int = 0
    replay_requests: int = 0
    flits_accepted: int = 0

    def saturated(self):
        return Counters(*(min(v, 0xFFFF) for v in (self.crc_errors, self.seq_errors,
                                                     self.replay_requests, self.flits_accepted)))


@dataclass
class LinkChecker:
    """Expected number, replay wait and the re-request timer.

    Time is counted in released flit periods: tick() is called once a cycle
    and check() for every released flit. waiting_request is the request on
    tx_replay_valid that the transmit layer has not taken yet.
    """
    replay_timeout: int = 0x10
    expected: int = 0
    waiting: bool = False
    idle_cycles: int = 0
    counters: Counters = field(default_factory=Counters)
    requests: list = field(default_factory=list)
    waiting_request: int = None
    withdrawn: list = field(default_factory=list)
    ack_total: int = None
    slot_total: int = None
    desc_totals: list = None

    @property
    def accept_seq(self):
        """Our acknowledge on tx_accept_seq: the next sequence number expected."""
        return self.expected

    def _request(self):
        self.requests.append(self.expected)
        self.counters.replay_requests += 1
        self.idle_cycles = 0
        self.waiting_request = self.expected

    def end_training(self):
        """Every training ends with a request from the expected number."""
        self.waiting = True
        self._request()
        return self.expected

    def take(self):
        """The transmit layer takes the waiting request with our acknowledge."""
        seq = self.waiting_request
        self.waiting_request = None
        return seq, self.accept_seq

    def tick(self):
        """One cycle with no accepted flit; raises the timed re-request."""
        if not self.waiting or self.replay_timeout == 0:
            return None
        self.idle_cycles += 1
        if self.idle_cycles >= 16 * self.replay_timeout:
            self._request()
            return self.expected
        return None

    def _take_totals(self, control):
        """Takes the totals that move forward, or the first ones after a core reset."""
        ack = None
        if control.ackv:
            if self.ack_total is None or moves_forward(control.ack, self.ack_total, SEQ_MODULUS):
                self.ack_total = control.ack
                ack = control.ack

        desc = unpack_desc_credits(control.dcred)
        if self.slot_total is None:
            self.slot_total = control.scred
            self.desc_totals = desc
        else:
            if moves_forward(control.scred, self.slot_total, SLOT_MODULUS):
                self.slot_total = control.scred
            self.desc_totals = [new if moves_forward(new, held, DESC_MODULUS) else held
                                for new, held in zip(desc, self.desc_totals)]
        return ack, (self.slot_total, pack_desc_credits(self.desc_totals))

    def check(self, raw):
        flit = Flit.parse(raw)
        control = flit.control
        if not flit.good:
            self.counters.crc_errors += 1
            if self.waiting:
                return Outcome(False, "bad")
            self.waiting = True
            self._request()
            return Outcome(False, "bad", request=self.expected)

        ack, credits = self._take_totals(control)
        if flit.null:
            return Outcome(True, "null", ack=ack, credits=credits)

        distance = (control.seq - self.expected) % SEQ_MODULUS
        if distance == 0:
            self.expected = (self.expected + 1) % SEQ_MODULUS
            self.waiting = False
            self.idle_cycles = 0
            self.counters.flits_accepted += 1
            if self.waiting_request is not None:
                self.withdrawn.append(self.waiting_request)
                self.waiting_request = None
            return Outcome(True, "accept", ack=ack, credits=credits)
        if distance < HALF:
            # In replay wait this is a flit that was in flight behind the one
            # asked for, so it is no sequence error
            if self.waiting:
                return Outcome(True, "ahead", ack=ack, credits=credits)
            self.counters.seq_errors += 1
            self.waiting = True
            self._request()
            return Outcome(True, "ahead", request=self.expected, ack=ack, credits=credits)
        return Outcome(True, "duplicate", ack=ack, credits=credits)
