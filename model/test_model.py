"""Unit tests of the reference model."""

import random
import unittest

from . import crc
from .cases import crc_vectors, directed_stream, expected_outcome, check_buffer
from .flit import (Control, Flit, build_flit, flit_from_lanes,
                   header_fields, header_sector, lane_words, make_packet)
from .link import LinkChecker
from .switch import PacketBuffer, beats_by_channel, beats_of, packets_of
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
    """A check that must fail on a bad input, kept as an expected failure."""

    @unittest.expectedFailure
    def test_flipped_crc_bit_is_seen_as_bad(self):
        flit = crc.insert_crc(random_flit(random.Random(5))) ^ (1 << 1000)
        self.assertTrue(crc.flit_good(flit))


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
        buffer = PacketBuffer()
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
