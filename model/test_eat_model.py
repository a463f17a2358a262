import io
import os
import random
import sys
import tempfile
import unittest
from contextlib import redirect_stdout

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eat_model as model
from eat_model import Header, fold, response_bits, replay

VECTOR_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                           "..", "tests", "cases", "model_hash_vectors.txt")


def header_bits(rid, pasid, vpn, offset=0):
    return Header.from_fields(rid, pasid, (vpn << 12) | (offset << 6)).bits


def page_in(slice_index, set_index, high, rid=0x0100, pasid=0x00AA):
    """VPN with VPN[35:8] = high whose page lands in the given slice and set."""
    key = model.page_key(rid, pasid, high << 8)
    low = (slice_index ^ fold(key, 2, 64)) | ((set_index ^ fold(key, 6, 64)) << 2)
    return (high << 8) | low


def command(rid, pasid, vpn, offset=0, beats=(0, 0)):
    return {"kind": "command", "header": header_bits(rid, pasid, vpn, offset), "beats": beats}


def answer(slot, ppn, host_pasid, fault=False, permissions=0x1):
    return {"kind": "response", "data": response_bits(slot, ppn, host_pasid, permissions, fault)}


class HashTest(unittest.TestCase):

    def test_fold(self):
        self.assertEqual(fold(0b1101_0110, 2, 8), 0b10 ^ 0b01 ^ 0b01 ^ 0b11)
        self.assertEqual(fold(1 << 63, 6, 64), 0b001000)

    def test_hand_vector_rid_only(self):
        # RID 1: K = 1, every fold is 1, VPN = 0
        header = Header.from_bits(0x1)
        self.assertEqual((header.slice, header.set, header.walk_cache_set, header.portal_class),
                         (1, 1, 1, 1))

    def test_hand_vector_page_only(self):
        # VPN 0x123: K = 1 << 36, fold_2 = 1, fold_6 = 1, fold_8 = 0x10
        # slice 3 ^ 1, set 0x08 ^ 1, walk set 0x23 ^ 0x10
        # class: VA[47:6] = 0x48C0 at bit 36 sets header bits 42, 43, 47, 50
        header = Header.from_bits(0x48C0000000000)
        self.assertEqual(header.vpn, 0x123)
        self.assertEqual((header.slice, header.set, header.walk_cache_set, header.portal_class),
                         (2, 0x09, 0x33, 0x27))

    def test_hand_vector_all_fields(self):
        # RID 0x8001, PASID 3, VA 0x1040 (VPN 1, offset 1): K bits 0, 15, 16, 17
        # fold_2 = 0, fold_6 = 0x39, fold_8 = 0x82; class adds header bits 36 and 42
        header = Header.from_bits(0x41000038001)
        self.assertEqual((header.rid, header.pasid, header.vpn, header.offset), (0x8001, 3, 1, 1))
        self.assertEqual((header.slice, header.set, header.walk_cache_set, header.portal_class),
                         (1, 0x39, 0x83, 0x39))

    def test_reserved_bits_ignored(self):
        for bits in model.hash_vectors(64, 5):
            plain = Header.from_bits(bits & ((1 << 78) - 1))
            self.assertEqual(Header.from_bits(bits), plain)

    def test_vpn_recovered_from_slice_and_set(self):
        rng = random.Random(3)
        for _ in range(500):
            header = Header.from_bits(rng.getrandbits(96))
            self.assertEqual(model.vpn_low(header.key, header.slice, header.set), header.vpn & 0xFF)
            self.assertEqual(model.walk_cache_set(header.key, header.slice, header.set),
                             header.walk_cache_set)

    def test_guests_at_one_page_spread(self):
        slices = set()
        sets = set()
        for rid in range(16):
            header = Header.from_bits(header_bits(rid, 0x5, 0x777))
            slices.add(header.slice)
            sets.add((header.slice, header.set))
        self.assertEqual(len(slices), 4)
        self.assertGreaterEqual(len(sets), 12)

    def test_vector_file_matches_model(self):
        if not os.path.exists(VECTOR_FILE):
            self.skipTest("tests/cases/model_hash_vectors.txt not generated")
        with open(VECTOR_FILE) as vectors:
            lines = [line.split() for line in vectors if not line.startswith("//")]
        self.assertGreater(len(lines), 3)
        for words in lines:
            self.assertEqual(model.hash_vector_line(int(words[0], 16)), " ".join(words))


class WalkPortTest(unittest.TestCase):

    def test_response_decode(self):
        response = model.Response.from_bits(response_bits(5, 0xABCDE12345, 0x54321, 0x3))
        self.assertEqual((response.tag, response.fault), (5, False))
        self.assertEqual(response.translation.ppn, 0xABCDE12345)
        self.assertEqual(response.translation.host_pasid, 0x54321)

    def test_write_permission_clear_is_fault(self):
        self.assertTrue(model.Response.from_bits(response_bits(0, 1, 1, 0x2)).fault)
        self.assertTrue(model.Response.from_bits(response_bits(0, 1, 1, 0x1, fault=True)).fault)

    def test_request_beats(self):
        key = model.page_key(0x1234, 0xFEDCB, 0x987654321)
        first, second = model.walk_request_beats(6, key, 0x987654321)
        self.assertEqual(first, 0x1234 | (0xFEDCB << 16) | (6 << 36))
        self.assertEqual(second, 0x987654321)


class TranslationTest(unittest.TestCase):

    def test_miss_then_hit(self):
        beats = ((1 << 255) | 0xFFFFF, 0x5A)
        result = replay([command(0x10, 0x22, 0x3456, 5, beats), answer(0, 0x12345, 0xBEEF),
                         command(0x10, 0x22, 0x3456, 7, beats)])
        self.assertEqual(len(result.walks), 1)
        self.assertEqual([e.sequence for e in result.egress], [0, 1])
        first, second = result.egress
        self.assertEqual(first.address, (0x12345 << 12) | (5 << 6))
        self.assertEqual(second.address, (0x12345 << 12) | (7 << 6))
        self.assertEqual(first.beats, ((1 << 255) | 0xBEEF, 0x5A))

    def test_misses_to_one_page_share_a_walk(self):
        result = replay([command(1, 2, 0x40), command(1, 2, 0x40, 1), command(1, 2, 0x40, 2),
                         answer(0, 0x777, 0x1)])
        self.assertEqual(len(result.walks), 1)
        self.assertEqual(len(result.egress), 3)

    def test_hit_passes_stalled_miss_of_other_class(self):
        miss = header_bits(1, 2, 0x40)
        hit = header_bits(3, 4, 0x41)
        self.assertEqual(Header.from_bits(miss).slice, Header.from_bits(hit).slice)
        self.assertNotEqual(Header.from_bits(miss).portal_class, Header.from_bits(hit).portal_class)
        result = replay([command(3, 4, 0x41), answer(0, 0x9, 0x9),
                         command(1, 2, 0x40), command(3, 4, 0x41), answer(0, 0x8, 0x8)])
        self.assertEqual([e.sequence for e in result.egress], [0, 2, 1])

    def test_stalled_hit_uses_own_translation(self):
        # class c holds a miss on page A, then a hit on page B of the same class
        rid, pasid = 0x21, 0x3
        page_a = 0x5000
        header_a = Header.from_bits(header_bits(rid, pasid, page_a))
        page_b = None
        for candidate in range(0x6000, 0x7000):
            for offset in range(64):
                header_b = Header.from_bits(header_bits(rid, pasid, candidate, offset))
                if header_b.slice == header_a.slice and header_b.portal_class == header_a.portal_class:
                    page_b, offset_b = candidate, offset
                    break
            if page_b is not None:
                break
        result = replay([command(rid, pasid, page_b, offset_b), answer(0, 0xBBB, 0xB),
                         command(rid, pasid, page_a), command(rid, pasid, page_b, offset_b),
                         answer(0, 0xAAA, 0xA)])
        self.assertEqual([e.sequence for e in result.egress], [0, 1, 2])
        self.assertEqual(result.egress[2].address, (0xBBB << 12) | (offset_b << 6))
        self.assertEqual(result.egress[2].beats[0] & 0xFFFFF, 0xB)

    def test_all_ways_of_a_slice_set(self):
        events = []
        for way in range(4):
            events += [command(0x100, 0xAA, page_in(2, 17, way + 1)), answer(0, 0x10 + way, way)]
        for way in range(4):
            events.append(command(0x100, 0xAA, page_in(2, 17, way + 1), 1))
        result = replay(events)
        self.assertEqual(len(result.walks), 4)
        self.assertEqual([e.address >> 12 for e in result.egress[4:]], [0x10, 0x11, 0x12, 0x13])

    def test_fifth_page_replaces_by_pointer_and_walk_cache_answers(self):
        events = []
        for way in range(5):
            events += [command(0x100, 0xAA, page_in(1, 9, way + 1)), answer(0, 0x20 + way, way)]
        events.append(command(0x100, 0xAA, page_in(1, 9, 1)))
        result = replay(events)
        self.assertEqual(len(result.walks), 5)
        self.assertEqual(result.egress[-1].address >> 12, 0x20)

    def test_walk_cache_two_ways(self):
        block = model.TranslatorModel()
        pages = []
        target = None
        for high in range(1, 4000):
            vpn = high << 8
            header = Header.from_bits(header_bits(0x7, 0x8, vpn))
            if target is None:
                target = header.walk_cache_set
            if header.walk_cache_set == target:
                pages.append(vpn)
            if len(pages) == 2:
                break
        for index, vpn in enumerate(pages):
            block.command(header_bits(0x7, 0x8, vpn))
            block.response(response_bits(0, 0x300 + index, 0x1))
        for index, vpn in enumerate(pages):
            header = Header.from_bits(header_bits(0x7, 0x8, vpn))
            cached = block.walk_cache.lookup(header.walk_cache_set, header.key)
            self.assertEqual(cached.ppn, 0x300 + index)


class PagesOfOneKeyTest(unittest.TestCase):
    """Pages whose VPNs differ only in VPN[7:2] share K and slice, and each keeps its own translation."""

    RID, PASID = 0x717B, 0x2C8B3
    PAGE_A, PAGE_B = 0x1B5E0B244, 0x1B5E0B2AC  # slice 3, sets 53 and 15
    OWN = {"A": (0xAAAA0, 0xA), "B": (0xBBBB0, 0xB)}

    def answer_page(self, rid, pasid, vpn, name, fault=False):
        ppn, host_pasid = self.OWN[name]
        return {"kind": "response", "data": response_bits(0, ppn, host_pasid, 0x1, fault),
                "page": (rid, pasid, vpn)}

    def left_with(self, result):
        return {e.sequence: (e.address >> 12, e.beats[0] & 0xFFFFF) for e in result.egress}

    def assert_pair(self, rid, pasid, vpn_a, vpn_b):
        a = Header.from_bits(header_bits(rid, pasid, vpn_a))
        b = Header.from_bits(header_bits(rid, pasid, vpn_b))
        self.assertEqual(a.key, b.key)
        self.assertEqual(a.slice, b.slice)
        self.assertNotEqual(a.set, b.set)
        return a, b

    def misses_while_first_walk_held(self, rid, pasid, vpn_a, vpn_b, fault=False):
        # A misses and its walk is held; B and a second A miss while it is out; B's walk is answered first
        self.assert_pair(rid, pasid, vpn_a, vpn_b)
        return replay([command(rid, pasid, vpn_a, 0), command(rid, pasid, vpn_b, 0),
                       command(rid, pasid, vpn_a, 5), command(rid, pasid, vpn_b, 9),
                       self.answer_page(rid, pasid, vpn_b, "B"),
                       self.answer_page(rid, pasid, vpn_a, "A", fault)])

    def test_pair_hashes(self):
        a, b = self.assert_pair(self.RID, self.PASID, self.PAGE_A, self.PAGE_B)
        self.assertEqual((a.slice, a.set, b.set), (3, 53, 15))
        self.assertEqual((a.address, b.address), (0x6D782C9100, 0x6D782CAB00))

    def test_misses_leave_with_own_translation(self):
        result = self.misses_while_first_walk_held(self.RID, self.PASID, self.PAGE_A, self.PAGE_B)
        self.assertEqual(self.left_with(result), {0: self.OWN["A"], 1: self.OWN["B"], 2: self.OWN["A"],
                                                  3: self.OWN["B"]})
        self.assertEqual([w.vpn for w in result.walks], [self.PAGE_A, self.PAGE_B])
        self.assertEqual(result.registers["ERROR_COUNT"], 0)

    def test_fault_drops_only_its_own_page(self):
        result = self.misses_while_first_walk_held(self.RID, self.PASID, self.PAGE_A, self.PAGE_B, fault=True)
        self.assertEqual(self.left_with(result), {1: self.OWN["B"], 3: self.OWN["B"]})
        self.assertEqual(sorted(d.sequence for d in result.drops), [0, 2])
        self.assertEqual(result.registers["FAULT_COUNT"], 2)

    def test_stalled_hit_leaves_with_own_translation(self):
        # B is cached and a held walk of page C stalls B's class. B's hit arrives in that class while A's
        # entry waits on A's walk, or after A's answer while A's command waits behind C
        rid, pasid = self.RID, self.PASID
        b = Header.from_bits(header_bits(rid, pasid, self.PAGE_B, 3))
        vpn_c = page_in(b.slice, 7, 0x1234, rid=0x0100, pasid=0x00AA)
        offset_c = b.portal_class ^ Header.from_bits(header_bits(0x0100, 0x00AA, vpn_c)).portal_class
        self.assertEqual(Header.from_bits(header_bits(0x0100, 0x00AA, vpn_c, offset_c)).portal_class,
                         b.portal_class)
        # A's command waits in the same class, so that its entry stays open once translated
        offset_a = b.portal_class ^ Header.from_bits(header_bits(rid, pasid, self.PAGE_A)).portal_class
        for a_translated in (False, True):
            with self.subTest(a_translated=a_translated):
                events = [command(rid, pasid, self.PAGE_B, 1), self.answer_page(rid, pasid, self.PAGE_B, "B"),
                          command(0x0100, 0x00AA, vpn_c, offset_c), command(rid, pasid, self.PAGE_A, offset_a)]
                if a_translated:
                    events.append(self.answer_page(rid, pasid, self.PAGE_A, "A"))
                events.append(command(rid, pasid, self.PAGE_B, 3))
                if not a_translated:
                    events.append(self.answer_page(rid, pasid, self.PAGE_A, "A"))
                events.append({"kind": "response", "data": response_bits(0, 0xCCCC0, 0xC),
                               "page": (0x0100, 0x00AA, vpn_c)})
                result = replay(events)
                left = self.left_with(result)
                self.assertEqual(left.get(3), self.OWN["B"])  # the stalled hit of B
                self.assertEqual(left.get(2), self.OWN["A"])
                self.assertEqual(left.get(1), (0xCCCC0, 0xC))
                self.assertEqual([w.vpn for w in result.walks], [self.PAGE_B, vpn_c, self.PAGE_A])

    def test_derived_pairs(self):
        rng = random.Random(11)
        for _ in range(40):
            rid, pasid, vpn_a = rng.getrandbits(16), rng.getrandbits(20), rng.getrandbits(36)
            vpn_b = vpn_a ^ (rng.randrange(1, 64) << 2)
            with self.subTest(rid=rid, pasid=pasid, vpn_a=vpn_a, vpn_b=vpn_b):
                result = self.misses_while_first_walk_held(rid, pasid, vpn_a, vpn_b)
                self.assertEqual(self.left_with(result), {0: self.OWN["A"], 1: self.OWN["B"],
                                                          2: self.OWN["A"], 3: self.OWN["B"]})
                self.assertEqual(len(result.walks), 2)


class ReplacementTest(unittest.TestCase):

    def test_slice_pointer_moves_on_eviction_only(self):
        cache = model.SetAssociativeCache(64, 4)
        for tag in range(4):
            cache.fill(5, tag, tag)
        cache.fill(5, 2, 22)
        self.assertEqual(cache.fill(5, 9, 9), 0)
        self.assertEqual(cache.fill(5, 10, 10), 1)

    def test_walk_cache_pointer_follows_every_fill(self):
        cache = model.SetAssociativeCache(256, 2, follow_every_fill=True)
        cache.fill(7, 1, 1)
        cache.fill(7, 2, 2)
        cache.fill(7, 1, 11)
        self.assertEqual(cache.fill(7, 3, 3), 1)
        self.assertEqual(cache.lookup(7, 1), 11)
        cache.invalidate()
        self.assertEqual(cache.fill(7, 4, 4), 0)


class FaultTest(unittest.TestCase):

    def test_fault_drops_in_class_order_and_is_not_cached(self):
        result = replay([command(0x31, 0x41, 0x800), command(0x31, 0x41, 0x800),
                         answer(0, 0, 0, fault=True), command(0x31, 0x41, 0x800),
                         answer(0, 0x55, 0x5)])
        self.assertEqual([d.sequence for d in result.drops], [0, 1])
        self.assertEqual([e.sequence for e in result.egress], [2])
        self.assertEqual(len(result.walks), 2)
        self.assertEqual(result.registers["FAULT_COUNT"], 2)
        self.assertEqual(result.registers["FAULT_RID"], 0x31 | (1 << 31))
        self.assertEqual(result.registers["FAULT_PASID"], 0x41)

    def test_unknown_tag_counted(self):
        result = replay([answer(3, 0x1, 0x1), command(1, 1, 1), answer(2, 0x1, 0x1)])
        self.assertEqual(result.registers["ERROR_COUNT"] & 0xFFFF, 2)
        self.assertEqual(result.egress, [])

    def test_framing_errors_counted(self):
        block = model.TranslatorModel()
        block.command(0x1, lasts=(1, 1))
        self.assertEqual(block.registers()["ERROR_COUNT"] >> 16, 1)


class InvalidationTest(unittest.TestCase):

    def test_command_after_invalidation_walks_again(self):
        result = replay([command(1, 2, 0x30), answer(0, 0x1, 0x1), {"kind": "invalidate"},
                         command(1, 2, 0x30), answer(0, 0x2, 0x2)])
        self.assertEqual(len(result.walks), 2)
        self.assertEqual([e.address >> 12 for e in result.egress], [0x1, 0x2])
        self.assertEqual(result.registers["INV_STATUS"] >> 8, 1)

    def test_no_join_across_generation(self):
        # A walks in generation 0, B arrives after the invalidation and walks anew
        result = replay([command(1, 2, 0x30), {"kind": "invalidate"}, command(1, 2, 0x30, 1),
                         answer(0, 0xA0, 0xA), command(1, 2, 0x30, 2), answer(1, 0xB0, 0xB),
                         command(1, 2, 0x30, 3)])
        self.assertEqual(len(result.walks), 2)
        translations = {e.sequence: e.address >> 12 for e in result.egress}
        self.assertEqual(translations, {0: 0xA0, 1: 0xB0, 2: 0xB0, 3: 0xB0})

    def test_old_answer_not_cached(self):
        result = replay([command(1, 2, 0x30), {"kind": "invalidate", "by_pasid": True},
                         answer(0, 0xA0, 0xA), command(1, 2, 0x30, 1), answer(0, 0xB0, 0xB)])
        self.assertEqual(len(result.walks), 2)
        self.assertEqual([e.address >> 12 for e in result.egress], [0xA0, 0xB0])

    def test_translated_entry_closed_by_invalidation(self):
        # the stalled hit's translated entry must not serve a command after the invalidation
        rid, pasid = 0x21, 0x3
        header_a = Header.from_bits(header_bits(rid, pasid, 0x5000))
        for candidate in range(0x6000, 0x7000):
            found = [o for o in range(64)
                     if Header.from_bits(header_bits(rid, pasid, candidate, o)).slice == header_a.slice
                     and Header.from_bits(header_bits(rid, pasid, candidate, o)).portal_class
                     == header_a.portal_class]
            if found:
                page_b, offset_b = candidate, found[0]
                break
        result = replay([command(rid, pasid, page_b, offset_b), answer(0, 0xBBB, 0xB),
                         command(rid, pasid, 0x5000), command(rid, pasid, page_b, offset_b),
                         {"kind": "invalidate"}, command(rid, pasid, page_b, offset_b),
                         answer(0, 0xAAA, 0xA), answer(1, 0xCCC, 0xC)])
        translations = {e.sequence: e.address >> 12 for e in result.egress}
        self.assertEqual(translations[2], 0xBBB)
        self.assertEqual(translations[3], 0xCCC)

    def test_busy_until_older_commands_leave(self):
        block = model.TranslatorModel()
        block.command(header_bits(1, 2, 0x30))
        block.invalidate()
        self.assertTrue(block.busy)
        block.command(header_bits(1, 2, 0x31))
        block.response(response_bits(0, 0x1, 0x1))
        self.assertFalse(block.busy)
        self.assertEqual(block.in_flight[block.epoch], 1)

    def test_busy_spans_second_invalidation(self):
        block = model.TranslatorModel()
        block.command(header_bits(1, 2, 0x30))
        block.invalidate()
        block.command(header_bits(1, 2, 0x31))
        block.invalidate()
        block.command(header_bits(1, 2, 0x32))
        block.response(response_bits(0, 0x1, 0x1))
        self.assertTrue(block.busy)
        block.response(response_bits(1, 0x2, 0x2))
        self.assertTrue(block.busy)
        block.response(response_bits(2, 0x3, 0x3))
        self.assertFalse(block.busy)

    def test_busy_clears_without_traffic(self):
        block = model.TranslatorModel()
        block.invalidate()
        self.assertFalse(block.busy)


class ResourceTest(unittest.TestCase):

    def test_walk_slots(self):
        events = [command(0x100, 0xAA, page_in(0, 3, high)) for high in range(1, 10)]
        block = model.TranslatorModel()
        for event in events:
            block.command(event["header"])
        self.assertEqual([w.slot for w in block.walks], list(range(8)))
        block.response(response_bits(5, 0x5, 0x5))
        self.assertEqual(block.walks[-1].slot, 5)

    def test_miss_table_full_stops_slice(self):
        block = model.TranslatorModel(miss_entries=8)
        for high in range(1, 11):
            block.command(header_bits(0x100, 0xAA, page_in(3, 4, high)))
        self.assertEqual(len(block.walks), 8)
        self.assertEqual(len(block.slices[3].input), 2)
        block.response(response_bits(0, 0x1, 0x1))
        self.assertEqual(len(block.walks), 9)

    def test_line_buffer_full_stops_slice(self):
        block = model.TranslatorModel()
        vpn = page_in(1, 1, 1)
        for offset in range(64):
            block.command(header_bits(0x100, 0xAA, vpn, offset))
        block.command(header_bits(0x100, 0xAA, vpn, 0))
        self.assertEqual(block.slices[1].slots_used, 64)
        self.assertEqual(len(block.slices[1].input), 1)
        block.response(response_bits(0, 0x1, 0x1))
        self.assertEqual(len(block.egress), 65)


class ResetTest(unittest.TestCase):

    def test_core_reset_drops_everything(self):
        result = replay([command(1, 2, 0x30), answer(0, 0x1, 0x1), command(1, 2, 0x31),
                         {"kind": "invalidate"}, {"kind": "core_reset"}, answer(1, 0x2, 0x2),
                         command(1, 2, 0x30)])
        self.assertEqual([e.sequence for e in result.egress], [0])
        self.assertEqual(len(result.lost), 1)
        self.assertEqual(result.registers["ERROR_COUNT"], 1)
        self.assertEqual(result.registers["INV_STATUS"], 0)
        self.assertEqual(len(result.walks), 3)

    def test_apb_reset_alone_leaves_translation(self):
        result = replay([command(1, 2, 0x30), {"kind": "apb_reset"}, answer(0, 0x1, 0x1)])
        self.assertEqual(len(result.egress), 1)


class CheckerTest(unittest.TestCase):

    def trace(self):
        return [command(1, 2, 0x30, 4), command(1, 2, 0x30, 4), command(7, 7, 0x99),
                answer(0, 0x1, 0x1), answer(1, 0x2, 0x2)]

    def test_same_retirement_passes(self):
        result = replay(self.trace())
        other_order = sorted(result.egress, key=lambda e: (-e.portal_class, e.sequence))
        self.assertNotEqual(other_order, result.egress)
        self.assertEqual(model.compare(result.egress, other_order), [])

    def test_wrong_expectation_is_reported(self):
        result = replay(self.trace())
        same_class = [e for e in result.egress if e.sequence in (0, 1)]
        wrong = [e for e in result.egress if e.sequence not in (0, 1)] + list(reversed(same_class))
        self.assertNotEqual(model.compare(wrong, result.egress), [])

    def test_text_trace(self):
        lines = ["command %x 0 0" % header_bits(1, 2, 0x30),
                 "// walk comes back",
                 "response %x" % response_bits(0, 0x44, 0x4)]
        output = io.StringIO()
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "trace.txt")
            with open(path, "w") as trace:
                trace.write("\n".join(lines) + "\n")
            with redirect_stdout(output):
                model.main(["--replay", path])
        self.assertIn("egress 0", output.getvalue())
        self.assertIn("walk 0", output.getvalue())


class IngressTest(unittest.TestCase):

    def test_depth_one_loses_a_quarter_or_more(self):
        self.assertGreaterEqual(model.ingress_cycles_per_command(1, 20000, 1), 2.5)

    def test_planned_depth(self):
        figure = model.ingress_cycles_per_command(model.INGRESS_DEPTH, 100000, 1)
        self.assertLess(figure, 2.005)

    def test_each_command_of_depth_cuts_the_loss(self):
        losses = [model.ingress_cycles_per_command(depth, 100000, 2) - 2 for depth in (2, 3, 4)]
        self.assertGreater(losses[0], 5 * losses[1])
        self.assertGreater(losses[1], 5 * losses[2])


if __name__ == "__main__":
    unittest.main()
