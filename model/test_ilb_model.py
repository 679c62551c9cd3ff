# ============================================================================
# test_ilb_model.py
# Tests of the flit-level reference model
# ============================================================================

import random
import unittest
from collections import deque

import ilb_model as m

# ----------------------------------------------------------------------------
# Independent CRC forms
# ----------------------------------------------------------------------------

def reverse_byte(value):
    return int(f"{value:08b}"[::-1], 2)


def crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ m.CRC_POLY) if crc & 0x8000 else (crc << 1)
        table.append(crc & 0xFFFF)
    return table


TABLE = crc_table()


def crc_by_table(value, bits):
    # the model feeds bit 0 first, so each byte goes in bit-reversed
    crc = m.CRC_INIT
    for index in range(bits // 8):
        byte = reverse_byte((value >> (8 * index)) & 0xFF)
        crc = ((crc << 8) & 0xFFFF) ^ TABLE[((crc >> 8) ^ byte) & 0xFF]
    return crc


def crc_by_matrix(value, bits):
    # state update s' = A s + b p over GF(2), A as a list of columns
    columns = []
    for j in range(16):
        state = 1 << j
        feedback = state >> 15
        state = (state << 1) & 0xFFFF
        columns.append(state ^ (m.CRC_POLY if feedback else 0))

    def apply(state):
        result = 0
        for j in range(16):
            if (state >> j) & 1:
                result ^= columns[j]
        return result

    state = m.CRC_INIT
    for _ in range(bits):
        state = apply(state)
    injection = m.CRC_POLY
    for index in reversed(range(bits)):
        if (value >> index) & 1:
            state ^= injection
        injection = apply(injection)
    return state


def bytes_as_bits(text):
    value = 0
    for index, byte in enumerate(text):
        value |= reverse_byte(byte) << (8 * index)
    return value


# ----------------------------------------------------------------------------
# CRC
# ----------------------------------------------------------------------------

class CrcTest(unittest.TestCase):

    # CRC-16/IBM-3740 check value, the same register fed MSB first
    def test_catalogue_check_value(self):
        value = bytes_as_bits(b"123456789")
        self.assertEqual(m.crc16_bits(value, 72), 0x29B1)
        self.assertEqual(crc_by_table(value, 72), 0x29B1)
        self.assertEqual(crc_by_matrix(value, 72), 0x29B1)

    def test_known_flits(self):
        vectors = {
            0: 0x2A45,
            (1 << 240) - 1: 0x5FBD,
            1: 0xE541,
        }
        for flit, expected in vectors.items():
            self.assertEqual(m.crc16(flit), expected, hex(flit))
            self.assertEqual(crc_by_table(flit, 240), expected)
            self.assertEqual(crc_by_matrix(flit, 240), expected)

    def test_three_forms_agree(self):
        generator = random.Random(7)
        for _ in range(200):
            flit = generator.getrandbits(240)
            serial = m.crc16(flit)
            self.assertEqual(serial, crc_by_table(flit, 240))
            self.assertEqual(serial, crc_by_matrix(flit, 240))

    def test_crc_ignores_its_own_field(self):
        flit = m.seal(0x1234)
        self.assertTrue(m.crc_ok(flit))
        self.assertEqual(m.seal(flit | (0xFFFF << 240)), flit)

    def test_every_single_bit_error_is_caught(self):
        flit = m.make_flit(m.Header(domain=5, seq=77), 0xABCDEF)
        for bit in range(256):
            self.assertFalse(m.crc_ok(flit ^ (1 << bit)), bit)


# ----------------------------------------------------------------------------
# Header and flit layout
# ----------------------------------------------------------------------------

class HeaderTest(unittest.TestCase):

    def test_field_positions(self):
        self.assertEqual(m.Header(domain=7, rx_trained=0).pack(), 0x7)
        self.assertEqual(m.Header(kind=3, rx_trained=0).pack(), 0x18)
        self.assertEqual(m.Header(seq=0xFF, rx_trained=0).pack(), 0xFF << 5)
        self.assertEqual(m.Header(link_credit_0=15, rx_trained=0).pack(), 0xF << 13)
        self.assertEqual(m.Header(link_credit_1=15, rx_trained=0).pack(), 0xF << 17)
        self.assertEqual(m.Header(window_valid=1, rx_trained=0).pack(), 1 << 21)
        self.assertEqual(m.Header(window_domain=7, rx_trained=0).pack(), 7 << 22)
        self.assertEqual(m.Header(window_total=63, rx_trained=0).pack(), 63 << 25)
        self.assertEqual(m.Header().pack(), 1 << 31)

    def test_round_trip(self):
        generator = random.Random(3)
        for _ in range(500):
            word = generator.getrandbits(32)
            self.assertEqual(m.Header.unpack(word).pack(), word)

    def test_payload_and_halves(self):
        payload = random.Random(5).getrandbits(208)
        flit = m.make_flit(m.Header(domain=2, seq=9), payload)
        self.assertEqual(m.flit_payload(flit), payload)
        low, high = m.flit_halves(flit)
        self.assertEqual(low | (high << 128), flit)
        self.assertEqual(high >> 112, m.crc16(flit))


class StripingTest(unittest.TestCase):

    def test_lane_words(self):
        flit = random.Random(11).getrandbits(256)
        lanes = m.to_lanes(flit)
        self.assertEqual(m.from_lanes(lanes), flit)
        self.assertEqual(lanes[2][1], (flit >> (64 + 32)) & 0xFFFF)
        self.assertEqual(lanes[3][3], flit >> 240)
        words = m.fifo_words(flit)
        for lane in range(4):
            for word in range(4):
                self.assertEqual(lanes[lane][word],
                                 (words[word] >> (16 * lane)) & 0xFFFF)

    def test_training_flit(self):
        for index in range(8):
            lanes = m.training_lanes(index, rx_trained=True)
            for lane in range(4):
                self.assertEqual(m.training_index(lanes[lane][0]), index)
            self.assertEqual(lanes[0][1], 1)
            self.assertEqual(lanes[1][1], 0xA55A)
            header = m.flit_header(m.training_flit(index, rx_trained=False))
            self.assertEqual(header.kind, m.TYPE_TRAINING)
            self.assertEqual(header.domain, index)
        self.assertEqual(m.training_lanes(0, False)[0][1], 0)
        self.assertIsNone(m.training_index(0xA55A))


# ----------------------------------------------------------------------------
# Credits
# ----------------------------------------------------------------------------

class LinkCreditTest(unittest.TestCase):

    def test_twelve_credits_then_hold(self):
        credits = m.LinkCredits()
        for _ in range(12):
            credits.take(1)
        self.assertEqual(credits.available(1), 0)
        self.assertEqual(credits.available(0), 12)
        with self.assertRaises(m.ProtocolError):
            credits.take(1)

    def test_running_totals_wrap(self):
        generator = random.Random(9)
        credits = m.LinkCredits()
        waiting = 0
        popped = 0
        for _ in range(500):
            if credits.available(0) and generator.random() < 0.7:
                credits.take(0)
                waiting += 1
            if waiting and generator.random() < 0.6:
                waiting -= 1
                popped = (popped + 1) % 16

            # a header can be lost, and the next one catches up
            if generator.random() < 0.8:
                credits.update(0, popped)
            self.assertTrue(0 <= credits.available(0) <= 12)
        credits.update(0, popped)
        self.assertEqual(credits.available(0), 12 - waiting)

    def test_lost_header_costs_no_credit(self):
        credits = m.LinkCredits()
        for _ in range(5):
            credits.take(0)
        credits.update(0, 2)
        credits.update(0, 5)
        self.assertEqual(credits.available(0), 12)


class WindowCreditTest(unittest.TestCase):

    def test_hold_at_thirty_two(self):
        window = m.WindowCredits()
        for seq in range(32):
            self.assertEqual(window.stamp(3), seq)
        self.assertTrue(window.held(3))
        self.assertTrue(window.accept(3, 1))
        self.assertFalse(window.held(3))

    def test_old_total_after_newer_is_ignored(self):
        # total 10 on a slow link lands after total 11 on a fast one
        window = m.WindowCredits()
        for _ in range(9):
            window.stamp(3)
        self.assertTrue(window.accept(3, 9))
        for _ in range(32):
            window.stamp(3)
        self.assertTrue(window.held(3))
        self.assertTrue(window.accept(3, 11))
        window.stamp(3)
        window.stamp(3)
        self.assertTrue(window.held(3))
        self.assertFalse(window.accept(3, 10))
        self.assertEqual(window.outstanding(3), 32)
        self.assertTrue(window.held(3))

    def test_accept_range(self):
        window = m.WindowCredits()
        for _ in range(32):
            window.stamp(0)
        self.assertFalse(window.accept(0, 0))
        self.assertFalse(window.accept(0, 33))
        self.assertTrue(window.accept(0, 32))
        for _ in range(31):
            window.stamp(0)
        self.assertFalse(window.accept(0, 32 + 32))
        self.assertTrue(window.accept(0, 63))

    def test_total_ahead_of_the_stamps_is_ignored(self):
        # 5 outstanding, so a total 32 ahead can only be a stale one
        window = m.WindowCredits()
        for _ in range(32):
            window.stamp(0)
        self.assertTrue(window.accept(0, 32))
        for _ in range(5):
            window.stamp(0)
        self.assertEqual(window.outstanding(0), 5)
        self.assertFalse(window.accept(0, 0))
        self.assertTrue(window.accept(0, 37))

    def test_total_stale_by_a_whole_window_is_misread(self):
        # With the window full, a total 32 behind reads as 32 ahead. The
        # specification bounds the link delay difference to rule this out.
        window = m.WindowCredits()
        for _ in range(32):
            window.stamp(0)
        self.assertTrue(window.accept(0, 32))
        for _ in range(32):
            window.stamp(0)
        self.assertTrue(window.accept(0, 0))
        self.assertEqual(window.stored_total[0], 0)


# ----------------------------------------------------------------------------
# Selector
# ----------------------------------------------------------------------------

def ingress_flit(domain, payload=0):
    return m.make_flit(m.Header(domain=domain), payload)


class SelectorTest(unittest.TestCase):

    def test_same_domain_takes_consecutive_numbers(self):
        selector = m.Selector()
        selector.first_port = 1
        accepted, sent = selector.cycle([ingress_flit(2, 1), ingress_flit(2, 2)])
        self.assertEqual(accepted, [0, 1])
        by_payload = {m.flit_payload(flit): m.flit_header(flit).seq
                      for _, flit in sent}
        self.assertEqual(by_payload, {1: 0, 2: 1})
        self.assertNotEqual(sent[0][0], sent[1][0])

    def test_least_loaded_link(self):
        selector = m.Selector()
        for link in range(8):
            if link != 5:
                selector.links[link].staging_free = 2
        _, sent = selector.cycle([ingress_flit(0), None])
        self.assertEqual(sent[0][0], 5)

    def test_disabled_and_untrained_links_skipped(self):
        selector = m.Selector()
        for link in range(8):
            selector.links[link].enabled = link == 6
        _, sent = selector.cycle([ingress_flit(4), None])
        self.assertEqual(sent[0][0], 6)
        selector.links[6].trained = False
        accepted, sent = selector.cycle([ingress_flit(4), None])
        self.assertEqual((accepted, sent), ([], []))

    def test_single_link_stops_at_four_staging_slots(self):
        selector = m.Selector()
        for link in range(1, 8):
            selector.links[link].enabled = False
        started = 0
        for _ in range(20):
            accepted, sent = selector.cycle([ingress_flit(0), ingress_flit(4)])
            started += len(sent)
        self.assertEqual(started, 4)
        selector.slot_free(0)
        selector.cycle([ingress_flit(0), None])
        self.assertEqual(selector.links[0].staging_free, 0)

    def test_window_hold_and_credit_only_flit(self):
        selector = m.Selector()
        for _ in range(40):
            selector.cycle([ingress_flit(1), None])
            for link in range(8):
                selector.links[link].staging_free = 4
                selector.links[link].credits = m.LinkCredits()
        self.assertTrue(selector.window.held(1))
        accepted, sent = selector.cycle([ingress_flit(1), None])
        self.assertEqual((accepted, sent), ([], []))

        # the pending total's group comes round within two cycles
        selector.release_totals.release(6)
        carried = []
        while selector.release_totals.any_pending() and len(carried) < 2:
            accepted, sent = selector.cycle([ingress_flit(1), None])
            self.assertEqual(accepted, [])
            self.assertEqual(len(sent), 1)
            self.assertEqual(sent[0][0], 0)
            header = m.flit_header(sent[0][1])
            self.assertEqual(header.kind, m.TYPE_CREDIT)
            carried.append((header.window_domain, header.window_total))
            selector.links[0].staging_free = 4
        self.assertIn((6, 1), carried)
        self.assertFalse(selector.release_totals.any_pending())

    def test_data_flit_carries_pending_total(self):
        selector = m.Selector()
        selector.release_totals.release(1)
        _, sent = selector.cycle([ingress_flit(0), None])
        self.assertEqual(len(sent), 1)
        header = m.flit_header(sent[0][1])
        self.assertEqual((header.kind, header.window_domain), (m.TYPE_DATA, 1))

    def test_two_headers_carry_one_group_each(self):
        selector = m.Selector()
        selector.release_totals.release(2)
        selector.release_totals.release(7)
        for cycle in range(2):
            _, sent = selector.cycle([ingress_flit(0), ingress_flit(4)])
            groups = sorted(m.flit_header(flit).window_domain // 4
                            for _, flit in sent)
            self.assertEqual(groups, [0, 1])
        self.assertFalse(selector.release_totals.any_pending())

    def test_idle_rotation_visits_every_domain(self):
        totals = m.ReleaseTotals()
        seen = {totals.next_domain(cycle % 2)[0] for cycle in range(8)}
        self.assertEqual(seen, set(range(8)))

    def test_first_choice_alternates(self):
        selector = m.Selector()
        for link in range(1, 8):
            selector.links[link].enabled = False
        winners = []
        for _ in range(4):
            accepted, _ = selector.cycle([ingress_flit(0), ingress_flit(4)])
            winners.append(accepted)
            selector.links[0].busy = False
            selector.links[0].staging_free = 4
        self.assertEqual(winners, [[0], [1], [0], [1]])


    def test_first_choice_goes_to_the_loser(self):
        # One link takes a flit every other cycle. Alternating first choice
        # would give it to port 0 in every cycle in which the link is free.
        selector = m.Selector()
        for link in range(1, 8):
            selector.links[link].enabled = False
        counts = [0, 0]
        for _ in range(16):
            accepted, _ = selector.cycle([ingress_flit(0), ingress_flit(4)])
            for port in accepted:
                counts[port] += 1
            selector.links[0].staging_free = 4
        self.assertEqual(counts, [4, 4])

    def test_no_contest_keeps_first_choice(self):
        selector = m.Selector()
        selector.cycle([ingress_flit(0), None])
        self.assertEqual(selector.first_port, 0)
        for link in range(1, 8):
            selector.links[link].enabled = False
        selector.links[0].busy = False
        selector.cycle([None, ingress_flit(4)])
        self.assertEqual(selector.first_port, 0)


class IngressOrderTest(unittest.TestCase):

    def step(self, selector, ingress):
        accepted, sent = selector.cycle(ingress.heads(), ingress.ages(),
                                        ingress.held())
        ingress.pop(accepted)
        return {m.flit_payload(flit): m.flit_header(flit).seq
                for _, flit in sent}

    def test_same_domain_stamped_in_acceptance_order(self):
        selector = m.Selector()
        ingress = m.IngressBuffers()
        ingress.accept([None, ingress_flit(2, 1)])
        ingress.accept([ingress_flit(2, 2), None])
        self.assertEqual(self.step(selector, ingress), {1: 0, 2: 1})

    def test_one_cycle_acceptance_puts_port_0_first(self):
        selector = m.Selector()
        selector.first_port = 1
        ingress = m.IngressBuffers()
        ingress.accept([ingress_flit(6, 1), ingress_flit(6, 2)])
        self.assertEqual(self.step(selector, ingress), {1: 0, 2: 1})

    def test_head_waits_behind_an_earlier_flit_of_its_domain(self):
        selector = m.Selector()
        ingress = m.IngressBuffers()
        ingress.accept([ingress_flit(3, 1), None])
        ingress.accept([ingress_flit(5, 2), None])
        ingress.accept([None, ingress_flit(5, 3)])
        self.assertEqual(ingress.held(), [False, True])
        self.assertEqual(self.step(selector, ingress), {1: 0})
        self.assertEqual(self.step(selector, ingress), {2: 0, 3: 1})

    def test_ingress_overflow(self):
        ingress = m.IngressBuffers()
        ingress.accept([ingress_flit(0), None])
        ingress.accept([ingress_flit(0), None])
        with self.assertRaises(m.ProtocolError):
            ingress.accept([ingress_flit(0), None])


# ----------------------------------------------------------------------------
# Resequencer
# ----------------------------------------------------------------------------

class ResequencerTest(unittest.TestCase):

    def test_in_order_release(self):
        resequencer = m.Resequencer(1)
        for seq in (2, 0, 1):
            self.assertTrue(resequencer.write(
                m.make_flit(m.Header(domain=5, seq=seq))))
        released = [m.flit_header(resequencer.release()[1]).seq for _ in range(3)]
        self.assertEqual(released, [0, 1, 2])
        self.assertIsNone(resequencer.release())

    def test_duplicate_and_out_of_window_dropped(self):
        resequencer = m.Resequencer(0)
        self.assertTrue(resequencer.write(m.make_flit(m.Header(domain=1, seq=3))))
        self.assertFalse(resequencer.write(m.make_flit(m.Header(domain=1, seq=3))))
        self.assertFalse(resequencer.write(m.make_flit(m.Header(domain=1, seq=32))))
        self.assertFalse(resequencer.write(m.make_flit(m.Header(domain=1, seq=255))))
        self.assertTrue(resequencer.write(m.make_flit(m.Header(domain=1, seq=31))))
        self.assertEqual(resequencer.protocol_errors, 3)

    def test_aliasing_flit_leaves_the_present_one_intact(self):
        # seq 32 shares the SRAM word of seq 0 at head 0
        resequencer = m.Resequencer(0)
        first = m.make_flit(m.Header(domain=2, seq=0), 111)
        self.assertTrue(resequencer.write(first))
        self.assertFalse(resequencer.write(m.make_flit(m.Header(domain=2, seq=32), 222)))
        self.assertEqual(resequencer.address(2, 0), resequencer.address(2, 32))
        self.assertEqual(resequencer.release(), (2, first))

    def test_round_robin_over_domains(self):
        resequencer = m.Resequencer(0)
        for domain in (0, 2, 3):
            for seq in range(2):
                resequencer.write(m.make_flit(m.Header(domain=domain, seq=seq)))
        order = [resequencer.release()[0] for _ in range(6)]
        self.assertEqual(order, [0, 2, 3, 0, 2, 3])

    def test_sequence_wraps(self):
        resequencer = m.Resequencer(0)
        resequencer.head[0] = 250
        for seq in (4, 250, 255, 0):
            self.assertTrue(resequencer.write(m.make_flit(m.Header(domain=0, seq=seq))))
        self.assertEqual(m.flit_header(resequencer.release()[1]).seq, 250)
        self.assertIsNone(resequencer.release())


# ----------------------------------------------------------------------------
# Two dies over eight links
# ----------------------------------------------------------------------------

class LinkPair:
    """Near selector to far resequencers, far totals back on other links."""

    def __init__(self, forward_delay, reverse_delay, seed):
        self.random = random.Random(seed)
        self.near = m.Selector()
        self.far = m.Selector()
        self.near_links = [m.Partition() for _ in range(8)]
        self.far_links = [m.Partition() for _ in range(8)]
        self.resequencers = [m.Resequencer(0), m.Resequencer(1)]
        self.forward_delay = forward_delay
        self.reverse_delay = reverse_delay
        self.forward = [deque() for _ in range(8)]
        self.reverse = [deque() for _ in range(8)]
        self.expected = [deque() for _ in range(8)]
        self.grant_next = [0, 0]
        self.payload = 0
        self.heads = [None, None]
        self.domains = [[0, 1, 2, 3], [4, 5, 6, 7]]
        self.lose_total = None
        self.accepted = 0
        self.delivered = 0
        self.ignored_totals = 0
        self.credit_only = 0
        self.cycle_count = 0

    def offer(self, port):
        if self.heads[port] is None and self.domains[port]:
            domain = self.random.choice(self.domains[port])
            self.payload += 1
            self.heads[port] = ingress_flit(domain, self.payload)

    def step(self, offering, egress_ready):
        now = self.cycle_count
        self.cycle_count += 1

        # ingress and near selector
        for port in (0, 1):
            if offering:
                self.offer(port)
        accepted, sent = self.near.cycle(self.heads)
        self.accepted += len(accepted)
        for port in accepted:
            flit = self.heads[port]
            self.expected[m.flit_header(flit).domain].append(m.flit_payload(flit))
            self.heads[port] = None
        for link, flit in sent:
            self.near_links[link].stage(flit)

        # far selector sends pending totals
        _, sent = self.far.cycle([None, None])
        for link, flit in sent:
            self.far_links[link].stage(flit)
            self.credit_only += 1

        # link slots, one flit per four cycles
        for link in range(8):
            if (now + link) % 4:
                continue
            flit, freed = self.near_links[link].transmit()
            if freed:
                self.near.slot_free(link)
            self.forward[link].append((now + self.forward_delay[link], flit))
            flit, freed = self.far_links[link].transmit()
            if freed:
                self.far.slot_free(link)
            self.reverse[link].append((now + self.reverse_delay[link], flit))

        # arrivals
        for link in range(8):
            while self.forward[link] and self.forward[link][0][0] <= now:
                header = self.far_links[link].receive_flit(
                    self.forward[link].popleft()[1])
                if header is not None:
                    self.far.receive_header(link, header)
            while self.reverse[link] and self.reverse[link][0][0] <= now:
                flit = self.reverse[link].popleft()[1]
                if self.lose_total and self.lose_total(m.flit_header(flit)):
                    flit ^= 1 << 100
                header = self.near_links[link].receive_flit(flit)
                if header is not None:
                    if self.near.receive_header(link, header) is False:
                        self.ignored_totals += 1

        # grants, then release
        for port in (0, 1):
            for step in range(8):
                link = (self.grant_next[port] + step) % 8
                if self.far_links[link].receive.queues[port]:
                    flit = self.far_links[link].receive.pop(port)
                    if not self.resequencers[port].write(flit):
                        raise AssertionError("flit dropped at the resequencer")
                    self.grant_next[port] = (link + 1) % 8
                    break
            if egress_ready[port]:
                released = self.resequencers[port].release()
                if released is not None:
                    domain, flit = released
                    if m.flit_payload(flit) != self.expected[domain].popleft():
                        raise AssertionError(f"domain {domain} out of order")
                    self.far.release_totals.release(domain)
                    self.delivered += 1

    def check_bounds(self):
        for domain in range(8):
            self.assertion(self.near.window.outstanding(domain) <= 32)
        for link in range(8):
            for port in (0, 1):
                self.assertion(0 <= self.near.links[link].credits.available(port) <= 12)

    @staticmethod
    def assertion(condition):
        if not condition:
            raise AssertionError("bound exceeded")


class LinkPairTest(unittest.TestCase):

    UNEQUAL_FORWARD = [12, 15, 18, 21, 24, 27, 30, 33]
    UNEQUAL_REVERSE = [33, 12, 30, 15, 27, 18, 24, 21]

    def test_full_rate_in_order(self):
        pair = LinkPair(self.UNEQUAL_FORWARD, self.UNEQUAL_REVERSE, seed=1)
        for _ in range(3000):
            pair.step(True, (True, True))
            pair.check_bounds()
        self.assertGreater(pair.delivered, 5000)
        self.assertGreater(pair.ignored_totals, 0)
        self.assertFalse(any(link.fault for link in pair.far_links))

    def test_random_back_pressure(self):
        pair = LinkPair(self.UNEQUAL_FORWARD, self.UNEQUAL_REVERSE, seed=2)
        for _ in range(4000):
            ready = (pair.random.random() < 0.6, pair.random.random() < 0.3)
            pair.step(True, ready)
            pair.check_bounds()
        self.assertGreater(pair.delivered, 2000)

    def test_window_full_domains_resume(self):
        # only window-full domains hold data while both egress ports stop
        pair = LinkPair(self.UNEQUAL_FORWARD, self.UNEQUAL_REVERSE, seed=3)
        for _ in range(600):
            pair.step(True, (False, False))
        self.assertTrue(all(pair.near.window.held(pair.heads[port] & 7)
                            for port in (0, 1)))
        stamped = pair.accepted
        for _ in range(400):
            pair.step(True, (True, True))
        self.assertGreater(pair.delivered, stamped + 300)
        self.assertGreater(pair.credit_only, 0)

    def test_window_full_without_credit_only_flits_stops(self):
        pair = LinkPair(self.UNEQUAL_FORWARD, self.UNEQUAL_REVERSE, seed=3)
        pair.far.credit_only_flits = False
        for _ in range(600):
            pair.step(True, (False, False))
        stamped = pair.accepted
        for _ in range(400):
            pair.step(True, (True, True))
        self.assertEqual(pair.accepted, stamped)
        self.assertEqual(pair.delivered, stamped)

    # Totals are not sent again, so a domain whose totals are all lost stays
    # held. Each of those CRC errors is a link fault, cleared by core reset.
    def test_lost_totals_hold_the_domain_and_set_the_fault(self):
        pair = LinkPair(self.UNEQUAL_FORWARD, self.UNEQUAL_REVERSE, seed=5)
        pair.domains = [[0], []]
        for _ in range(300):
            pair.step(True, (False, False))
        self.assertTrue(pair.near.window.held(0))
        pair.lose_total = lambda header: (header.window_valid
                                          and header.window_domain == 0)
        for _ in range(200):
            pair.step(False, (True, True))
        pair.lose_total = None
        for _ in range(500):
            pair.step(True, (True, True))
        self.assertEqual(pair.delivered, 32)
        self.assertTrue(pair.near.window.held(0))
        self.assertTrue(any(link.fault for link in pair.near_links))


# ----------------------------------------------------------------------------
# Checks fail on bad input
# ----------------------------------------------------------------------------

class BadInputTest(unittest.TestCase):

    def test_header_range(self):
        with self.assertRaises(ValueError):
            m.Header(seq=256).pack()
        with self.assertRaises(ValueError):
            m.Header.unpack(1 << 32)
        with self.assertRaises(ValueError):
            m.make_flit(m.Header(), 1 << 208)

    def test_lanes(self):
        with self.assertRaises(ValueError):
            m.from_lanes([[0] * 4] * 3)
        with self.assertRaises(ValueError):
            m.from_lanes([[0x10000, 0, 0, 0]] + [[0] * 4] * 3)
        with self.assertRaises(ValueError):
            m.training_lanes(8, True)

    def test_crc_flag(self):
        flit = m.make_flit(m.Header(domain=1), 5)
        self.assertFalse(m.crc_ok(flit ^ (1 << 100)))
        partition = m.Partition()
        for _ in range(4):
            self.assertIsNone(partition.receive_flit(flit ^ (1 << 250)))
        self.assertEqual(partition.crc_errors, 4)
        self.assertFalse(partition.rx_trained)
        self.assertTrue(partition.fault)

    def test_fault_only_for_data_or_a_total(self):
        partition = m.Partition()
        own_credit = m.make_flit(m.Header(kind=m.TYPE_CREDIT))
        self.assertIsNone(partition.receive_flit(own_credit ^ (1 << 200)))
        training_type = m.make_flit(m.Header(kind=m.TYPE_TRAINING, window_valid=1))
        self.assertIsNone(partition.receive_flit(training_type ^ (1 << 200)))
        self.assertFalse(partition.fault)
        reserved = m.make_flit(m.Header(kind=m.TYPE_RESERVED, window_valid=1))
        self.assertIsNone(partition.receive_flit(reserved ^ (1 << 200)))
        self.assertTrue(partition.fault)
        self.assertEqual(partition.crc_errors, 3)

    def test_credit_checks(self):
        credits = m.LinkCredits()
        credits.take(0)
        with self.assertRaises(m.ProtocolError):
            credits.update(0, 2)
        queues = m.ReceiveQueues()
        with self.assertRaises(m.ProtocolError):
            queues.pop(0)
        for _ in range(12):
            queues.push(1, 0)
        with self.assertRaises(m.ProtocolError):
            queues.push(1, 0)

    def test_window_checks(self):
        window = m.WindowCredits()
        for _ in range(32):
            window.stamp(0)
        with self.assertRaises(m.ProtocolError):
            window.stamp(0)

    def test_selector_and_partition_checks(self):
        with self.assertRaises(m.ProtocolError):
            m.Selector().slot_free(0)
        partition = m.Partition()
        for _ in range(4):
            partition.stage(0)
        with self.assertRaises(m.ProtocolError):
            partition.stage(0)

    def test_resequencer_checks(self):
        with self.assertRaises(m.ProtocolError):
            m.Resequencer(0).write(m.make_flit(m.Header(domain=4)))

    def test_link_pair_sees_reordering(self):
        pair = LinkPair([12] * 8, [12] * 8, seed=4)
        pair.expected[0].append(-1)
        with self.assertRaises(AssertionError):
            for _ in range(500):
                pair.step(True, (True, True))


if __name__ == "__main__":
    unittest.main()
