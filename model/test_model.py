"""Unit tests of the reference model."""

import random
import unittest

from . import crc
from .cases import (EVENT_COUNTER, REG_SEQ_ERRORS, crc_vectors, directed_stream,
                    expected_outcome, check_buffer)
from .flit import (SECTORS, Control, Flit, build_flit, flit_from_lanes,
                   header_fields, header_sector, lane_words, make_packet,
                   pack_desc_credits, unpack_desc_credits)
from .link import LinkChecker, moves_forward
from .ring import BLOCK_ID, Ring, RingNode, command_word, node_of, passed_command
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
                          scred=400, dcred=pack_desc_credits([3, 31, 0, 17, 8, 1, 30, 24]))
        flit = Flit.parse(build_flit([1, 2, 3, 4, 5, 6, 7], control))
        for name in ("seq", "ack", "ackv", "hmask", "vmask", "scred", "dcred"):
            self.assertEqual(getattr(flit.control, name), getattr(control, name))
        self.assertEqual(flit.sectors, [1, 2, 3, 4, 5, 6, 7])
        self.assertTrue(flit.good)
        self.assertEqual(flit.control.desc_credit(7), 24)
        self.assertEqual(unpack_desc_credits(flit.control.dcred), [3, 31, 0, 17, 8, 1, 30, 24])

    def test_credit_field_positions(self):
        # scred on 43:35, dcred channel v on 44+5v+4 : 44+5v, reserved from 84
        self.assertEqual(Control(scred=1 << 8).pack(), 1 << 43)
        self.assertEqual(Control(scred=1).pack(), 1 << 35)
        self.assertEqual(Control(dcred=pack_desc_credits([1] + [0] * 7)).pack(), 1 << 44)
        self.assertEqual(Control(dcred=pack_desc_credits([0] * 7 + [16])).pack(), 1 << 83)
        with self.assertRaises(ValueError):
            Control(scred=512).pack()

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

    def test_flits_in_flight_behind_a_bad_flit_count_no_sequence_error(self):
        self.link.check(self.data() ^ 1)
        for _ in range(5):
            self.assertEqual(self.link.check(self.data()).kind, "ahead")
        counters = self.link.counters
        self.assertEqual((counters.crc_errors, counters.seq_errors, counters.replay_requests), (1, 0, 1))
        for seq in range(6):
            self.assertEqual(self.link.check(self.tx.resend(seq)).kind, "accept")
        self.assertEqual(self.link.counters.seq_errors, 0)

    def test_lost_flit_counts_one_sequence_error(self):
        self.data()
        outcomes = [self.link.check(self.data()) for _ in range(4)]
        self.assertEqual([o.kind for o in outcomes], ["ahead"] * 4)
        self.assertEqual([o.request for o in outcomes], [0, None, None, None])
        counters = self.link.counters
        self.assertEqual((counters.crc_errors, counters.seq_errors, counters.replay_requests), (0, 1, 1))

    def test_waiting_request_is_withdrawn(self):
        # "Protocol model check", counterexample 1: a bad null flit, then data flit 0
        self.assertEqual(self.link.check(self.tx.null_flit() ^ 1).request, 0)
        self.assertEqual(self.link.check(self.data()).kind, "accept")
        self.assertEqual(self.link.withdrawn, [0])
        self.assertEqual(self.link.take(), (None, 1))
        self.tx.acknowledge(self.link.accept_seq)
        self.assertEqual(self.tx.oldest, 1)


def control_flit(ack=None, scred=0, desc=(0,) * 8, seq=None):
    """A null flit, or a data flit of one sector when seq is given, with the totals given."""
    control = Control(ack=ack or 0, ackv=int(ack is not None), scred=scred,
                      dcred=pack_desc_credits(desc))
    if seq is None:
        return build_flit([None] * SECTORS, control)
    control.seq = seq
    control.hmask = 1
    control.vmask = 1
    return build_flit([header_sector(0, 1)] + [None] * 6, control)


class TotalFilterTest(unittest.TestCase):
    """Ack and credit totals are taken only where they move forward."""

    def setUp(self):
        self.link = LinkChecker()

    def test_forward_step_limits(self):
        self.assertEqual([moves_forward(s, 0, 1024) for s in (0, 1, 511, 512, 1023)],
                         [False, True, True, False, False])
        self.assertEqual([moves_forward(s, 0, 512) for s in (0, 1, 255, 256, 511)],
                         [False, True, True, False, False])
        self.assertEqual([moves_forward(s, 0, 32) for s in (0, 1, 15, 16, 31)],
                         [False, True, True, False, False])

    def test_resent_flit_with_older_ack_is_ignored(self):
        self.assertEqual(self.link.check(control_flit(ack=120)).ack, 120)
        self.assertEqual(self.link.check(control_flit(ack=130, seq=0)).ack, 130)
        outcome = self.link.check(control_flit(ack=100, seq=0))
        self.assertEqual(outcome.kind, "duplicate")
        self.assertIsNone(outcome.ack)
        self.assertEqual(self.link.ack_total, 130)
        self.assertEqual(self.link.check(control_flit(ack=131)).ack, 131)

    def test_ack_wraps(self):
        self.assertEqual(self.link.check(control_flit(ack=1020)).ack, 1020)
        self.assertEqual(self.link.check(control_flit(ack=5)).ack, 5)
        self.assertEqual(self.link.ack_total, 5)

    def test_ack_step_of_half_the_range_is_ignored(self):
        self.link.check(control_flit(ack=100))
        self.assertIsNone(self.link.check(control_flit(ack=612)).ack)
        self.assertEqual(self.link.check(control_flit(ack=611)).ack, 611)

    def test_ack_step_of_zero_is_not_taken(self):
        self.link.check(control_flit(ack=40))
        self.assertIsNone(self.link.check(control_flit(ack=40)).ack)
        self.assertEqual(self.link.ack_total, 40)

    def test_first_totals_are_taken_as_they_are(self):
        desc = (31, 20, 0, 5, 16, 9, 30, 1)
        outcome = self.link.check(control_flit(ack=900, scred=500, desc=desc))
        self.assertEqual(outcome.ack, 900)
        self.assertEqual(outcome.credits, (500, pack_desc_credits(desc)))

    def test_first_ack_after_a_flit_without_one(self):
        self.assertIsNone(self.link.check(control_flit(scred=10)).ack)
        self.assertEqual(self.link.check(control_flit(ack=700)).ack, 700)

    def test_slot_total_wraps_and_ignores_a_step_back(self):
        self.link.check(control_flit(scred=500))
        self.assertEqual(self.link.check(control_flit(scred=243)).credits[0], 243)
        self.assertEqual(self.link.check(control_flit(scred=499)).credits[0], 243)
        self.assertEqual(self.link.check(control_flit(scred=242)).credits[0], 243)
        self.assertEqual(self.link.check(control_flit(scred=498)).credits[0], 498)

    def test_channels_are_taken_separately(self):
        self.link.check(control_flit(desc=(10,) * 8))
        desc = (25, 26, 9, 10, 11, 0, 31, 20)
        outcome = self.link.check(control_flit(desc=desc))
        self.assertEqual(unpack_desc_credits(outcome.credits[1]), [25, 10, 10, 10, 11, 10, 10, 20])

    def test_credits_reported_for_every_good_flit_only(self):
        self.link.check(control_flit(scred=50))
        self.assertEqual(self.link.check(control_flit(scred=40)).credits, (50, 0))
        self.assertIsNone(self.link.check(control_flit(scred=60) ^ 1).credits)
        self.assertEqual(self.link.slot_total, 50)

    def test_replay_with_first_totals(self):
        tx = Transmitter(random.Random(16))
        for _ in range(4):
            tx.queue(make_packet(2, 7, 1, tx.rng))
            self.link.check(tx.data_flit())
        self.link.check(tx.null_flit())
        held = (self.link.ack_total, self.link.slot_total, list(self.link.desc_totals))
        for flit in tx.replay(1, first_totals=True):
            outcome = self.link.check(flit)
            self.assertEqual(outcome.kind, "duplicate")
            self.assertIsNone(outcome.ack)
        self.assertEqual((self.link.ack_total, self.link.slot_total, self.link.desc_totals), held)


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

    def test_resent_flit_can_carry_its_first_totals(self):
        first = Flit.parse(self.data()).control
        self.data()
        again = Flit.parse(self.tx.resend(0, first_totals=True)).control
        self.assertEqual((again.seq, again.ack, again.scred, again.dcred, again.vmask),
                         (first.seq, first.ack, first.scred, first.dcred, first.vmask))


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

    def test_directed_stream_counts_its_one_sequence_gap(self):
        # The other flits ahead of the expected number arrive in replay wait
        _, events = expected_outcome(directed_stream(random.Random(12)))
        counters = {value >> 16: value & 0xFFFF for kind, value in events if kind == EVENT_COUNTER}
        self.assertEqual(counters[REG_SEQ_ERRORS], 1)


class RingTest(unittest.TestCase):
    def test_node_zero_is_served_and_leaves_as_node_127(self):
        node = RingNode()
        command = command_word(0, 0, 0x1F)
        self.assertEqual([node.pass_word(w) for w in (command, 0xA5A5, None)], [0x7F1F, BLOCK_ID, None])
        self.assertEqual(node.pass_word(command_word(1, 0, 0x05)), 0xFF05)
        self.assertEqual(node.pass_word(0xFFFF), 0xFFFF)
        self.assertEqual(node.registers[0x05], 0x0F)

    def test_other_nodes_unlisted_addresses_and_lone_commands_pass(self):
        node = RingNode()
        for write, number, address in [(1, 1, 0x04), (0, 127, 0x04), (1, 0, 0x20), (0, 0, 0x07)]:
            command = command_word(write, number, address)
            self.assertEqual(node.pass_word(command), passed_command(command))
            self.assertEqual(node.pass_word(0x1234), 0x1234)
            node.pass_word(None)
        self.assertEqual(node.pass_word(command_word(1, 0, 0x04)), command_word(1, 127, 0x04))
        self.assertIsNone(node.pass_word(None))
        self.assertEqual(node.registers[0x04], 0x80)

    def test_ring_of_twelve_serves_node_k_at_the_kth_node(self):
        ring = Ring(12)
        for k in range(12):
            ring.frame(1, k, 0x00, 0x10 + k)
        self.assertEqual([n.registers[0x00] for n in ring.nodes], [0x10 + k for k in range(12)])
        for k in range(12):
            command, data = ring.frame(0, k, 0x00, 0xA5A5)
            self.assertEqual((node_of(command), data), ((k - 12) % 128, 0x10 + k))
        command, data = ring.frame(0, 2, 0x1F, 0)
        self.assertEqual(node_of(command), 118)
        for k in (12, 126, 127):
            command, data = ring.frame(1, k, 0x00, 0x77)
            self.assertEqual(node_of(command), (k - 12) % 128)
        self.assertEqual([n.registers[0x00] for n in ring.nodes], [0x10 + k for k in range(12)])

    def test_node_reset_in_mid_traffic_misframes_until_an_idle_cycle(self):
        # Node 5 takes a data word first after its reset. The data word reads
        # as a write of REPLAY_TIMEOUT for node 3, which node 8 serves with
        # the next command word as its data.
        ring = Ring(12)
        stream = [command_word(1, 6, 0x04), command_word(1, 3, 0x06), command_word(0, 9, 0x1F), 0x0000,
                  command_word(0, 1, 0x02), 0x2468, None]
        for node in ring.nodes[:5]:
            stream = [node.pass_word(word) for word in stream]
        ring.nodes[5].reset()
        returned = stream[1:]
        for node in ring.nodes[5:]:
            returned = [node.pass_word(word) for word in returned]
        self.assertEqual(ring.nodes[8].registers[0x06], 0x1F)
        self.assertEqual(returned[0], command_word(1, (3 - 7) % 128, 0x06))
        self.assertEqual(ring.frame(0, 8, 0x06, 0), (command_word(0, 124, 0x06), 0x1F))
        self.assertEqual(ring.frame(0, 5, 0x04, 0), (command_word(0, 121, 0x04), 0x80))


if __name__ == "__main__":
    unittest.main()
