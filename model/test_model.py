"""Unit tests of the reference model."""

import random
import unittest

from . import crc
from .cases import crc_vectors, directed_stream, expected_outcome, check_buffer
from .flit import (SECTORS, Control, Flit, build_flit, flit_from_lanes,
                   header_fields, header_sector, lane_words, make_packet)
from .link import LinkChecker
from .switch import PacketBuffer, SwitchCredits, beats_by_channel, beats_of, packets_of
from .transmitter import Transmitter


def random_flit(rng):
    return rng.getrandbits(1024)


class CrcTest(unittest.TestCase):
    def test_residue_is_preset_times_x1024(self):
        self.assertEqual(crc.poly_mod(crc.PRESET << 1024), crc.RESIDUE)
        self.assertEqual(crc.poly_mod(crc.PRESET << 32), crc.DIRECT_PRESET)

    def test_serial_and_table_forms_agree(self):
        rng = random.Random(1)
        for _ in range(20):
            flit = random_flit(rng)
            self.assertEqual(crc.flit_crc(flit), crc.flit_crc_serial(flit))
            self.assertEqual(crc.flit_crc(flit),
                             crc.lfsr_serial(crc.message_bits(flit, 0, 992), crc.DIRECT_PRESET))
            self.assertEqual(crc.flit_remainder(flit), crc.flit_remainder_serial(flit))
            self.assertEqual(crc.flit_remainder(flit), crc.poly_mod(crc.as_poly(flit, 0, 1024)))

    def test_good_flit_leaves_residue(self):
        rng = random.Random(2)
        for _ in range(20):
            flit = crc.insert_crc(random_flit(rng))
            self.assertEqual(crc.flit_remainder(flit), crc.RESIDUE)
            self.assertTrue(crc.flit_good(flit))

    def test_partials_combine_to_remainder(self):
        rng = random.Random(3)
        for _ in range(20):
            flit = random_flit(rng)
            partials = [crc.slice_partial(flit, k) for k in range(4)]
            self.assertEqual(crc.combine(partials), crc.flit_remainder(flit))
            self.assertEqual(crc.combine_matrix(partials), crc.flit_remainder(flit))

    def test_every_single_bit_error_is_bad(self):
        flit = crc.insert_crc(random_flit(random.Random(4)))
        for position in range(1024):
            self.assertFalse(crc.flit_good(flit ^ (1 << position)), position)

    def test_crc_field_order(self):
        # f[992 + t] is the coefficient of x^(31 - t)
        self.assertEqual(crc.crc_field(0x80000000), 1)
        self.assertEqual(crc.crc_field(1), 1 << 31)


class SeenToFail(unittest.TestCase):
    """Checks that must fail on a bad input, kept as expected failures."""

    @unittest.expectedFailure
    def test_flipped_crc_bit_is_seen_as_bad(self):
        flit = crc.insert_crc(random_flit(random.Random(5))) ^ (1 << 1000)
        self.assertTrue(crc.flit_good(flit))

    @unittest.expectedFailure
    def test_request_kept_after_accept_is_refused(self):
        # the replay window check on a request that was not withdrawn
        tx = Transmitter(random.Random(15))
        link = LinkChecker()
        stale = link.check(tx.null_flit() ^ 1).request
        tx.queue(make_packet(0, 7, 1, tx.rng))
        link.check(tx.data_flit())
        tx.acknowledge(link.accept_seq)
        tx.replay(stale)


class FlitTest(unittest.TestCase):
    def test_control_round_trip(self):
        control = Control(seq=513, ack=1022, ackv=1, hmask=0x41, vmask=0x7F,
                          scred=200, dcred=0x89ABCDEF)
        flit = Flit.parse(build_flit([1, 2, 3, 4, 5, 6, 7], control))
        for name in ("seq", "ack", "ackv", "hmask", "vmask", "scred", "dcred"):
            self.assertEqual(getattr(flit.control, name), getattr(control, name))
        self.assertEqual(flit.sectors, [1, 2, 3, 4, 5, 6, 7])
        self.assertTrue(flit.good)
        self.assertEqual(flit.control.desc_credit(7), 0x8)

    def test_field_overflow_is_refused(self):
        with self.assertRaises(ValueError):
            Control(seq=1024).pack()

    def test_header(self):
        self.assertEqual(header_fields(header_sector(5, 64, 0x123)), (5, 64))
        self.assertEqual(header_fields(header_sector(0, 1)), (0, 1))

    def test_lanes(self):
        flit = random_flit(random.Random(6))
        words = lane_words(flit)
        self.assertEqual(flit_from_lanes(words), flit)
        self.assertEqual(words[4 * 3 + 2], (flit >> (256 * 3 + 128)) & ((1 << 64) - 1))


class LinkTest(unittest.TestCase):
    def setUp(self):
        self.tx = Transmitter(random.Random(7))
        self.link = LinkChecker()

    def data(self):
        self.tx.queue(make_packet(0, 7, 1, self.tx.rng))
        return self.tx.data_flit()

    def test_in_order_flits_are_accepted(self):
        for _ in range(3):
            self.assertEqual(self.link.check(self.data()).kind, "accept")
        self.assertEqual(self.link.expected, 3)

    def test_bad_flit_requests_once(self):
        first = self.data()
        outcome = self.link.check(first ^ 1)
        self.assertEqual((outcome.kind, outcome.request), ("bad", 0))
        self.assertIsNone(self.link.check(first ^ 2).request)
        self.assertIsNone(self.link.check(self.data()).request)
        self.assertEqual(self.link.check(self.tx.resend(0)).kind, "accept")
        self.assertFalse(self.link.waiting)
        self.assertEqual(self.link.counters.replay_requests, 1)

    def test_ahead_and_duplicate(self):
        self.data()
        outcome = self.link.check(self.data())
        self.assertEqual((outcome.kind, outcome.request), ("ahead", 0))
        self.assertEqual(self.link.check(self.tx.resend(0)).kind, "accept")
        self.assertEqual(self.link.check(self.tx.resend(0)).kind, "duplicate")
        self.assertEqual(self.link.check(self.tx.resend(1)).kind, "accept")

    def test_null_flit_takes_no_sequence(self):
        outcome = self.link.check(self.tx.null_flit())
        self.assertEqual(outcome.kind, "null")
        self.assertEqual(self.link.expected, 0)
        self.assertIsNotNone(outcome.ack)

    def test_sequence_wraps(self):
        for _ in range(1030):
            self.assertEqual(self.link.check(self.data()).kind, "accept")
        self.assertEqual(self.link.expected, 6)

    def test_timer_requests_again(self):
        self.link.replay_timeout = 2
        self.link.check(self.data() ^ 1)
        raised = [self.link.tick() for _ in range(64)]
        self.assertEqual([i for i, r in enumerate(raised) if r is not None], [31, 63])

    def test_timer_off_at_zero(self):
        self.link.replay_timeout = 0
        self.link.check(self.data() ^ 1)
        self.assertTrue(all(self.link.tick() is None for _ in range(1000)))

    def test_accept_seq_counts_accepted_flits(self):
        for _ in range(5):
            self.link.check(self.data())
        self.link.check(self.tx.resend(2))
        self.link.check(self.tx.null_flit())
        self.assertEqual(self.link.accept_seq, 5)

    def test_training_ends_with_request(self):
        self.assertEqual(self.link.end_training(), 0)
        self.assertTrue(self.link.waiting)
        self.assertIsNone(self.link.check(self.data() ^ 1).request)
        self.assertEqual(self.link.check(self.tx.resend(0)).kind, "accept")
        self.assertEqual(self.link.counters.replay_requests, 1)

    def test_flits_lost_in_training_are_replayed(self):
        # "Protocol model check", counterexample 2: flits 0 and 1 lost in training
        self.data()
        self.data()
        seq = self.link.end_training()
        self.link.check(self.tx.null_flit())
        taken, ack = self.link.take()
        self.assertEqual((taken, ack), (0, 0))
        self.tx.acknowledge(ack)
        for flit in self.tx.replay(taken):
            self.assertEqual(self.link.check(flit).kind, "accept")
        self.assertEqual(self.link.accept_seq, 2)

    def test_waiting_request_is_withdrawn(self):
        # "Protocol model check", counterexample 1: a bad null flit, then data flit 0
        self.assertEqual(self.link.check(self.tx.null_flit() ^ 1).request, 0)
        self.assertEqual(self.link.check(self.data()).kind, "accept")
        self.assertEqual(self.link.withdrawn, [0])
        self.assertEqual(self.link.take(), (None, 1))
        self.tx.acknowledge(self.link.accept_seq)
        self.assertEqual(self.tx.oldest, 1)


class TransmitterTest(unittest.TestCase):
    def setUp(self):
        self.tx = Transmitter(random.Random(13))

    def data(self):
        self.tx.queue(make_packet(1, 7, 1, self.tx.rng))
        return self.tx.data_flit()

    def test_replay_goes_back_to_the_request(self):
        sent = [Flit.parse(self.data()).control.seq for _ in range(4)]
        self.assertEqual(sent, [0, 1, 2, 3])
        self.tx.acknowledge(1)
        resent = [Flit.parse(f).control.seq for f in self.tx.replay(2)]
        self.assertEqual(resent, [2, 3])

    def test_request_behind_the_acknowledge_is_refused(self):
        for _ in range(3):
            self.data()
        self.tx.acknowledge(2)
        with self.assertRaises(ValueError):
            self.tx.replay(1)

    def test_resent_flit_carries_fresh_totals(self):
        first = Flit.parse(self.data()).control
        again = Flit.parse(self.tx.resend(0)).control
        self.assertEqual(again.seq, first.seq)
        self.assertEqual(again.ack, (first.ack + 1) % 1024)
        self.assertNotEqual((again.scred, again.dcred), (0, 0))


class SwitchTest(unittest.TestCase):
    def test_beats(self):
        beats = beats_of(2, list(range(15)))
        self.assertEqual([b.count for b in beats], [7, 7, 1])
        self.assertEqual([(b.sop, b.eop) for b in beats], [(True, False), (False, False), (False, True)])
        self.assertEqual(beats[1].sectors[0], 7)

    def test_rotated_read_matches_chunking(self):
        rng = random.Random(8)
        tx = Transmitter(rng)
        for tag in range(200):
            tx.queue(make_packet(rng.randrange(8), rng.randrange(1, 65), tag, rng))
        flits = []
        while tx.pending:
            flits.append(tx.data_flit())
        check_buffer(flits, beats_by_channel(flits))

    def test_slots_are_freed(self):
        rng = random.Random(9)
        tx = Transmitter(rng)
        # drained after every flit, so a queue never holds more than one flit's headers
        buffer = PacketBuffer(SECTORS)
        written = 0
        for tag in range(500):
            tx.queue(make_packet(rng.randrange(8), rng.randrange(1, 65), tag, rng))
            while tx.pending:
                buffer.write(tx.data_flit())
                written += 1
                buffer.drain()
        self.assertEqual(len(buffer.free), 128)
        self.assertEqual(buffer.freed, written)
        self.assertEqual(sum(buffer.sent), 500)

    def test_packet_order_per_channel(self):
        rng = random.Random(10)
        tx = Transmitter(rng)
        sent = {v: [] for v in range(8)}
        for tag in range(100):
            packet = make_packet(rng.randrange(8), rng.randrange(1, 30), tag, rng)
            sent[packet.channel].append(packet.sectors[0])
            tx.queue(packet)
        flits = []
        while tx.pending:
            flits.append(tx.data_flit())
        packets, open_packet = packets_of(flits)
        self.assertIsNone(open_packet)
        for channel in range(8):
            self.assertEqual([s[0] for v, s in packets if v == channel], sent[channel])


class BufferErrorTest(unittest.TestCase):
    """Outcomes of credit breaches and protocol errors of the far end."""

    def setUp(self):
        self.rng = random.Random(14)
        self.tx = Transmitter(self.rng)
        self.buffer = PacketBuffer(2, slots=4)

    def flit(self, packets, layout=None):
        for channel, length in packets:
            self.tx.queue(make_packet(channel, length, 1, self.rng))
        return self.tx.data_flit(layout)

    def test_dropped_descriptors_free_their_slot_at_once(self):
        self.buffer.write(self.flit([(2, 1), (2, 1)], [True, True] + [False] * 5))
        self.buffer.write(self.flit([(2, 1), (2, 1)], [True, True] + [False] * 5))
        self.assertEqual(self.buffer.desc_overflow, 1)
        self.assertEqual(self.buffer.lost[2], 2)
        self.assertEqual(self.buffer.freed, 1)
        self.assertEqual(len(self.buffer.free), 3)

    def test_no_free_slot_cuts_the_open_packet(self):
        for _ in range(4):
            self.buffer.write(self.flit([(v, 7) for v in range(4)] if _ == 0 else []))
        self.buffer.write(self.flit([(5, 3)], [True] * 3 + [False] * 4))
        self.assertEqual(self.buffer.slot_overflow, 1)
        self.assertEqual(self.buffer.lost[5], 1)

    def test_open_packet_cut_at_a_dropped_flit(self):
        self.tx.queue(make_packet(0, 30, 1, self.rng))
        for _ in range(5):
            self.buffer.write(self.tx.data_flit())
        self.assertEqual(self.buffer.slot_overflow, 1)
        beats = self.buffer.drain()
        self.assertEqual([b.count for b in beats], [7, 7, 7, 7])
        self.assertTrue(beats[-1].eop)
        self.assertEqual(self.buffer.freed, 4)

    def test_invalid_sector_ends_an_open_packet(self):
        self.tx.queue(make_packet(4, 10, 1, self.rng))
        self.buffer.write(self.tx.data_flit([True, True, True, False, False, False, False]))
        beats = self.buffer.drain()
        self.assertEqual([(b.count, b.sop, b.eop) for b in beats], [(3, True, True)])
        self.assertEqual(self.buffer.freed, 1)

    def test_header_ends_an_open_packet(self):
        flit = self.flit([(4, 10)], [True] * 2 + [False] * 5)
        control = Flit.parse(flit).control
        sectors = Flit.parse(flit).sectors
        sectors[2] = header_sector(6, 1)
        control.hmask |= 1 << 2
        control.vmask |= 1 << 2
        self.buffer.write(build_flit(sectors[:3] + [None] * 4, control))
        beats = self.buffer.drain()
        self.assertEqual(sorted((b.channel, b.count) for b in beats), [(4, 2), (6, 1)])

    def test_credit_overflow_counts_cycles(self):
        credits = SwitchCredits()
        for _ in range(63):
            credits.cycle(0b11)
        credits.cycle(0b11)
        credits.cycle(0b01)
        self.assertEqual((credits.dropped, credits.overflow_cycles), (3, 2))


class CasesTest(unittest.TestCase):
    def test_vectors_cover_good_and_bad(self):
        vectors = crc_vectors(random.Random(11))
        goods = [crc.flit_good(v) for v in vectors]
        self.assertIn(True, goods)
        self.assertIn(False, goods)

    def test_directed_stream_outcome(self):
        flits = directed_stream(random.Random(12))
        accepted, events = expected_outcome(flits)
        requests = [value for kind, value in events if kind == 1]
        self.assertGreaterEqual(len(requests), 17)
        packets, open_packet = packets_of(accepted)
        self.assertIsNone(open_packet)
        tags = [sectors[0] >> 41 for _, sectors in packets]
        self.assertEqual(len(tags), len(set(tags)))


if __name__ == "__main__":
    unittest.main()
