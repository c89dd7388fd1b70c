#!/usr/bin/env python3
import os
import random
import sys
import unittest
from dataclasses import replace

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "model"))

import fpe_aes as aes  # noqa: E402
import fpe_model as model  # noqa: E402

CASES = os.path.join(HERE, "cases")


def fips_case():
    common = model.read_cases(os.path.join(CASES, "fips197_aes256.txt"))[0]
    return {name: bytes.fromhex(value) for name, value in common.items()}


def frame(header, payload, sof=1, eof=1, bad_crc=False):
    raw = model.with_crc(header.to_bytes() + payload)
    if bad_crc:
        raw = raw[:-1] + bytes([raw[-1] ^ 0x01])
    return model.frame_words(raw, sof, eof)


def payload_of(words):
    return model.frame_bytes(words)[model.HEADER_BYTES:-model.CRC_BYTES]


def crc_field(words):
    return int.from_bytes(model.frame_bytes(words)[-4:], "little")


class AesTest(unittest.TestCase):
    def test_sbox_is_a_permutation(self):
        self.assertEqual(sorted(aes.SBOX), list(range(256)))
        for value in range(256):
            self.assertEqual(aes.INV_SBOX[aes.SBOX[value]], value)

    def test_fips197_c3(self):
        case = fips_case()
        self.assertEqual(aes.encrypt_block(case["key"], case["plaintext"]), case["ciphertext"])
        self.assertEqual(aes.decrypt_block(case["key"], case["ciphertext"]), case["plaintext"])

    def test_fips197_c3_decrypt_start(self):
        case = fips_case()
        start = aes.decrypt_start(case["key"])
        self.assertEqual(start, case["round_key_13"] + case["round_key_14"])
        self.assertEqual(aes.decrypt_block_from_start(start, case["ciphertext"]), case["plaintext"])

    def test_backward_expansion_matches_forward(self):
        generator = random.Random(1619)
        for _ in range(20):
            key = bytes(generator.randrange(256) for _ in range(32))
            forward = aes.round_keys(key)
            backward = list(aes.backward_round_keys(aes.decrypt_start(key)))
            self.assertEqual(backward, forward[::-1])
            block = bytes(generator.randrange(256) for _ in range(16))
            self.assertEqual(aes.decrypt_block(key, aes.encrypt_block(key, block)), block)

    def test_key_slides_are_inverse(self):
        words = aes.expand_key(bytes(range(32, 64)))
        for base in range(0, 49, 4):
            self.assertEqual(aes.key_slide_forward(words[base:base + 8], base), words[base + 4:base + 12])
        for base in range(52, 3, -4):
            self.assertEqual(aes.key_slide_backward(words[base:base + 8], base), words[base - 4:base + 4])

    def test_wrong_sizes_are_refused(self):
        with self.assertRaises(ValueError):
            aes.encrypt_block(bytes(16), bytes(16))
        with self.assertRaises(ValueError):
            aes.encrypt_block(bytes(32), bytes(15))
        with self.assertRaises(ValueError):
            aes.xts_data_unit(bytes(32), bytes(32), 0, bytes(24), True)


class XtsTest(unittest.TestCase):
    def setUp(self):
        self.cases = model.ieee_cases()

    def test_vectors_10_to_14_present(self):
        self.assertEqual(sorted(self.cases), [10, 11, 12, 13, 14])
        for case in self.cases.values():
            self.assertEqual(len(case["plaintext"]), 512)
            self.assertEqual(len(case["ciphertext"]), 512)
            self.assertEqual(case["plaintext"], bytes(range(256)) * 2)

    def test_encrypt(self):
        for number, case in self.cases.items():
            with self.subTest(vector=number):
                result = aes.xts_data_unit(case["key1"], case["key2"], case["unit"], case["plaintext"], True)
                self.assertEqual(result, case["ciphertext"])

    def test_decrypt(self):
        for number, case in self.cases.items():
            with self.subTest(vector=number):
                result = aes.xts_data_unit(case["key1"], case["key2"], case["unit"], case["ciphertext"], False)
                self.assertEqual(result, case["plaintext"])

    def test_multiply_alpha(self):
        self.assertEqual(aes.multiply_alpha(bytes([1]) + bytes(15)), bytes([2]) + bytes(15))
        self.assertEqual(aes.multiply_alpha(bytes(8) + bytes([0x80]) + bytes(7)), bytes(9) + bytes([1]) + bytes(6))
        self.assertEqual(aes.multiply_alpha(bytes(15) + bytes([0x80])), bytes([0x87]) + bytes(15))

    def test_tweak_of_any_block(self):
        case = self.cases[10]
        tweak = aes.tweak_value(case["key2"], case["unit"], 0)
        for _ in range(31):
            tweak = aes.multiply_alpha(tweak)
        self.assertEqual(aes.tweak_value(case["key2"], case["unit"], 31), tweak)


class CrcTest(unittest.TestCase):
    def test_field_is_sent_low_byte_first(self):
        # IEEE 802.3 clause 3.2.9: the x^31 term first, every octet least
        # significant bit first, so the field's first byte is C[7:0]
        self.assertEqual(model.crc_of(b"123456789"), 0xCBF43926)
        self.assertEqual(model.with_crc(b"123456789")[-4:], bytes([0x26, 0x39, 0xF4, 0xCB]))


class FrameTest(unittest.TestCase):
    INDEX = 0x5A
    SLOT = 7

    def setUp(self):
        generator = random.Random(197)
        self.key1 = bytes(generator.randrange(256) for _ in range(32))
        self.key2 = bytes(generator.randrange(256) for _ in range(32))
        self.block = model.Block()
        self.block.install_key(self.SLOT, self.key1, self.key2)
        self.header = model.Header(d_id=0x0A0B0C, s_id=0x123456, f_ctl=0x080008, ox_id=0x3C00 | self.INDEX)
        self.entry = model.ContextEntry(valid=1, encrypt=1, key_slot=self.SLOT, tag=self.header.tag,
                                        lba=0x1_0000_0003, length=0x10000)
        self.set_entry(self.entry)
        self.data = bytes(generator.randrange(256) for _ in range(4096))

    def set_entry(self, entry, port=0):
        self.block.contexts[port][self.INDEX] = entry.to_int()

    def entry_now(self, port=0):
        return model.ContextEntry.from_int(self.block.contexts[port][self.INDEX])

    def expected(self, offset, payload, encrypt=True, lba=None):
        """Reference by whole data units, independent of the frame model's block loop."""
        lba = self.entry.lba if lba is None else lba
        first = offset // 512
        last = (offset + len(payload) + 511) // 512
        stream = bytearray(512 * (last - first))
        stream[offset - 512 * first:offset - 512 * first + len(payload)] = payload
        result = b""
        for unit in range(first, last):
            chunk = bytes(stream[512 * (unit - first):512 * (unit - first + 1)])
            result += aes.xts_data_unit(self.key1, self.key2, lba + unit, chunk, encrypt)
        return result[offset - 512 * first:offset - 512 * first + len(payload)]

    def run_frame(self, words, port=0):
        return self.block.receive(port, words)

    def counters(self, port=0):
        return {name: self.block.counter(port, name) for name in model.COUNTERS if self.block.counter(port, name)}

    # frames left unchanged
    def test_untracked_frames_pass_unchanged(self):
        payload = self.data[:64]
        cases = {
            "other R_CTL": frame(replace(self.header, r_ctl=0x06), payload),
            "other TYPE": frame(replace(self.header, type=0x20), payload),
            "other OX_ID high": frame(replace(self.header, ox_id=0x3D00 | self.INDEX), payload),
            "other S_ID": frame(replace(self.header, s_id=0x123457), payload),
            "other index": frame(replace(self.header, ox_id=0x3C00 | (self.INDEX + 1)), payload),
            "short": model.frame_words(self.header.to_bytes()[:16] + bytes(4), 1, 1),
            "header only, one word": [model.Word(0x0108000011223344, 5, 1, 0)],
        }
        for name, words in cases.items():
            with self.subTest(name):
                result = model.transform_frame(self.block.contexts[0], self.block.key_slots, words)
                self.assertEqual(result.words, words)
                self.assertFalse(result.tracked)
                self.assertIsNone(result.update)
                self.assertIn("passed", result.events)

    def test_invalid_entry_passes(self):
        self.set_entry(replace(self.entry, valid=0))
        words = frame(self.header, self.data[:32])
        result = self.run_frame(words)
        self.assertEqual(result.words, words)
        self.assertEqual(self.counters(), {"frames": 1, "passed": 1})

    def test_untracked_bad_crc_unchanged(self):
        words = frame(replace(self.header, r_ctl=0x22), self.data[:48], bad_crc=True)
        result = self.run_frame(words)
        self.assertEqual(result.words, words)
        self.assertEqual(self.counters(), {"frames": 1, "passed": 1, "crc_error": 1})

    # tracked frames
    def test_encrypt_in_place(self):
        header = replace(self.header, parameter=1024)
        words = frame(header, self.data[:2048], sof=2, eof=2)
        result = self.run_frame(words)
        self.assertTrue(result.tracked)
        self.assertEqual(len(result.words), len(words))
        self.assertEqual(model.frame_bytes(result.words)[:24], header.to_bytes())
        self.assertEqual(payload_of(result.words), self.expected(1024, self.data[:2048]))
        self.assertEqual(crc_field(result.words), model.crc_of(model.frame_bytes(result.words)[:-4]))
        self.assertEqual([w.sof for w in result.words], [w.sof for w in words])
        self.assertEqual([w.half for w in result.words], [w.half for w in words])
        self.assertEqual(result.words[-1].eof, 2)
        self.assertEqual(result.update, model.Update(self.INDEX, header.tag, 1024, 2048))
        self.assertEqual(self.counters(), {"frames": 1, "encrypted": 1, "out_of_order": 1})

    def test_decrypt_restores_plaintext(self):
        ciphertext = self.expected(512, self.data[:1024])
        self.set_entry(replace(self.entry, encrypt=0))
        result = self.run_frame(frame(replace(self.header, parameter=512), ciphertext))
        self.assertEqual(payload_of(result.words), self.data[:1024])
        self.assertEqual(self.counters(), {"frames": 1, "decrypted": 1, "out_of_order": 1})

    def test_frame_across_data_units(self):
        result = self.run_frame(frame(replace(self.header, parameter=480), self.data[:96]))
        self.assertEqual(payload_of(result.words), self.expected(480, self.data[:96]))

    def test_lba_carry_at_64_bits(self):
        self.set_entry(replace(self.entry, lba=(1 << 64) - 1))
        result = self.run_frame(frame(replace(self.header, parameter=496), self.data[:32]))
        last = aes.xts_encrypt_block(self.key1, aes.tweak_value(self.key2, (1 << 64) - 1, 31), self.data[:16])
        wrapped = aes.xts_encrypt_block(self.key1, aes.tweak_value(self.key2, 0, 0), self.data[16:32])
        self.assertEqual(payload_of(result.words), last + wrapped)

    def test_bad_crc_tracked(self):
        words = frame(self.header, self.data[:64], bad_crc=True)
        result = self.run_frame(words)
        raw = model.frame_bytes(result.words)
        self.assertEqual(payload_of(result.words), self.expected(0, self.data[:64]))
        self.assertEqual(crc_field(result.words), model.crc_of(raw[:-4]) ^ 0xFFFFFFFF)
        self.assertEqual(result.words[-1].eof, 1)
        self.assertIsNone(result.update)
        self.assertEqual(self.counters(), {"frames": 1, "encrypted": 1, "crc_error": 1})

    def test_partial_block(self):
        payload = self.data[:40]
        result = self.run_frame(frame(replace(self.header, parameter=64), payload))
        last = aes.xts_encrypt_block(self.key1, aes.tweak_value(self.key2, self.entry.lba, 6),
                                     payload[32:] + bytes(8))
        self.assertEqual(payload_of(result.words), self.expected(64, payload[:32]) + last[:8])
        self.assertEqual(result.words[-1].eof, model.EOF_ABORT)
        self.assertIsNone(result.update)
        self.assertEqual(self.counters(), {"frames": 1, "encrypted": 1, "misaligned": 1})

    def test_unaligned_offset(self):
        result = self.run_frame(frame(replace(self.header, parameter=0x209), self.data[:32]))
        self.assertEqual(payload_of(result.words), self.expected(0x200, self.data[:32]))
        self.assertEqual(result.words[-1].eof, model.EOF_ABORT)
        self.assertIsNone(result.update)
        self.assertEqual(self.counters(), {"frames": 1, "encrypted": 1, "misaligned": 1})

    def test_overrun(self):
        limit = self.entry.length
        exact = self.run_frame(frame(replace(self.header, parameter=limit - 64), self.data[:64]))
        self.assertIsNotNone(exact.update)
        over = self.run_frame(frame(replace(self.header, parameter=limit - 48), self.data[:64], eof=5))
        self.assertEqual(payload_of(over.words), self.expected(limit - 48, self.data[:64]))
        self.assertEqual(over.words[-1].eof, model.EOF_ABORT)
        self.assertIsNone(over.update)
        self.assertEqual(self.counters()["overrun"], 1)

    def test_overrun_past_32_bits(self):
        result = self.run_frame(frame(replace(self.header, parameter=0xFFFFFFF0), self.data[:32]))
        self.assertIn("overrun", result.events)
        self.assertEqual(result.words[-1].eof, model.EOF_ABORT)

    def test_abort_codes(self):
        for code in (3, 4, 6):
            with self.subTest(eof=code):
                result = self.run_frame(frame(self.header, self.data[:32], eof=code))
                self.assertEqual(payload_of(result.words), self.expected(0, self.data[:32]))
                self.assertEqual(result.words[-1].eof, code)
                self.assertIsNone(result.update)
        self.assertEqual(self.counters()["abort"], 3)

    def test_cases_together(self):
        words = frame(replace(self.header, parameter=self.entry.length - 16), self.data[:24], eof=6, bad_crc=True)
        result = self.run_frame(words)
        self.assertEqual(result.words[-1].eof, model.EOF_ABORT)
        self.assertEqual(set(result.events), {"frames", "encrypted", "crc_error", "abort", "overrun", "misaligned"})
        self.assertEqual(payload_of(result.words)[:16], self.expected(self.entry.length - 16, self.data[:16]))

    def test_no_tracked_byte_in_clear(self):
        generator = random.Random(7)
        for _ in range(40):
            offset = generator.randrange(0, 4096)
            size = 4 * generator.randrange(1, 40)
            payload = bytes(generator.randrange(1, 256) for _ in range(size))
            result = model.transform_frame(self.block.contexts[0], self.block.key_slots,
                                           frame(replace(self.header, parameter=offset), payload))
            self.assertTrue(result.tracked)
            self.assertNotEqual(payload_of(result.words), payload)

    def test_inner_sof_cleared(self):
        words = frame(self.header, self.data[:64])
        words[3] = replace(words[3], sof=4)
        result = self.run_frame(words)
        self.assertEqual(result.words[3].sof, 0)
        self.assertEqual(payload_of(result.words), self.expected(0, self.data[:64]))

    def test_zero_payload(self):
        result = self.run_frame(frame(self.header, b""))
        self.assertTrue(result.tracked)
        self.assertEqual(model.frame_bytes(result.words), model.frame_bytes(frame(self.header, b"")))
        self.assertEqual(result.update, model.Update(self.INDEX, self.header.tag, 0, 0))

    # context updates
    def test_in_order_updates(self):
        for offset in range(0, 4096, 1024):
            self.run_frame(frame(replace(self.header, parameter=offset), self.data[:1024]))
        entry = self.entry_now()
        self.assertEqual((entry.bytes_done, entry.expected_offset, entry.ooo_count), (4096, 4096, 0))
        self.assertEqual(self.counters(), {"frames": 4, "encrypted": 4})

    def test_out_of_order_updates(self):
        for offset in (0, 2048, 1024):
            self.run_frame(frame(replace(self.header, parameter=offset), self.data[:1024]))
        entry = self.entry_now()
        self.assertEqual((entry.bytes_done, entry.expected_offset, entry.ooo_count), (3072, 2048, 2))
        self.assertEqual(self.counters()["out_of_order"], 2)

    def test_update_limits(self):
        self.set_entry(replace(self.entry, bytes_done=0xFFFFF0, ooo_count=0xFFFF, expected_offset=0xFFFFF0,
                               reserved=0xDEADBEEF00000001))
        value, events = model.apply_update(self.block.contexts[0][self.INDEX],
                                           model.Update(self.INDEX, self.entry.tag, 0xFFFFE0, 0x20))
        entry = model.ContextEntry.from_int(value)
        self.assertEqual((entry.bytes_done, entry.expected_offset, entry.ooo_count), (0x10, 0, 0xFFFF))
        self.assertEqual(entry.reserved, 0xDEADBEEF00000001)
        self.assertEqual(events, ("out_of_order",))

    def test_update_after_firmware_write(self):
        result = self.block.lookup_and_transform(0, frame(self.header, self.data[:64]))
        self.set_entry(replace(self.entry, tag=self.entry.tag ^ 1))
        before = self.block.contexts[0][self.INDEX]
        self.assertEqual(self.block.update(0, result.update), ("update_miss",))
        self.assertEqual(self.block.contexts[0][self.INDEX], before)
        self.set_entry(replace(self.entry, valid=0))
        self.assertEqual(self.block.update(0, result.update), ("update_miss",))
        self.assertEqual(self.block.counter(0, "update_miss"), 2)

    def test_ports_are_separate(self):
        self.run_frame(frame(self.header, self.data[:64]), port=2)
        self.assertEqual(self.counters(2), {"frames": 1, "passed": 1})
        self.assertEqual(self.counters(0), {})

    # stream handling
    def test_words_round_trip(self):
        for size in range(4, 80, 4):
            raw = bytes(range(size))
            words = model.frame_words(raw, 3, 7)
            self.assertEqual(model.frame_bytes(words), raw)
            self.assertEqual(words[-1].half, size % 8 == 4)

    def test_malformed_frames_refused(self):
        with self.assertRaises(ValueError):
            model.frame_bytes([model.Word(0, 0, 1)])
        with self.assertRaises(ValueError):
            model.frame_bytes([model.Word(0, 1, 0)])
        with self.assertRaises(ValueError):
            model.frame_bytes([model.Word(0, 1, 1), model.Word(0, 0, 1)])
        with self.assertRaises(ValueError):
            model.frame_words(bytes(6), 1, 1)

    def test_split_stream(self):
        first = frame(self.header, self.data[:32])
        second = frame(self.header, self.data[32:64], sof=6)
        second[2] = replace(second[2], sof=1)
        stray = [model.Word(0x1234), model.Word(0x5678, eof=1)]
        frames, open_words = model.split_stream(stray + first + stray + second + second[:3])
        self.assertEqual(frames, [first, second])
        self.assertEqual(open_words, second[:3])


class RingTest(unittest.TestCase):
    def setUp(self):
        self.block = model.Block()

    def request(self, opcode, address=0, data=0):
        packet = model.RingPacket(opcode, address, data)
        return model.RingPacket.from_words(self.block.forward(packet).to_words())

    def test_packet_layout(self):
        packet = model.RingPacket(model.CTX_WRITE, 0x0312, (0xABCD << 240) | 0x1357, hop=5, status=0, reserved=0x0210)
        words = packet.to_words()
        self.assertEqual(len(words), 19)
        self.assertEqual(words[0], (5 << 10) | 0x0210 | model.CTX_WRITE)
        self.assertEqual(words[1], 0x0312)
        self.assertEqual(words[2], 0xABCD)
        self.assertEqual(words[17], 0x1357)
        self.assertEqual(model.RingPacket.from_words(words), packet)
        with self.assertRaises(ValueError):
            model.RingPacket.from_words(words[:18])

    def test_forwarding(self):
        answered = model.RingPacket(model.REG_READ, 0x10, 5, hop=0, response=1, status=model.DONE)
        self.assertEqual(self.block.forward(answered), answered)
        passing = model.RingPacket(model.REG_WRITE, 0x00, 0xF, hop=3, reserved=0x0340)
        self.assertEqual(self.block.forward(passing), replace(passing, hop=2))
        self.assertEqual(self.block.forward(replace(passing, hop=1)), replace(passing, hop=0))
        self.assertEqual(self.block.control, 0)
        executed = self.block.forward(replace(passing, hop=0))
        self.assertEqual((executed.response, executed.status, executed.reserved), (1, model.DONE, 0x0340))
        self.assertEqual(self.block.control, 0xF)

    def test_context_access(self):
        entry = model.ContextEntry(valid=1, tag=0x11223344, lba=99, length=4096, reserved=(1 << 64) - 1)
        answer = self.request(model.CTX_WRITE, 0xFC00 | 0x2A5, entry.to_int())
        self.assertEqual((answer.status, answer.data), (model.DONE, entry.to_int()))
        self.assertEqual(self.block.contexts[2][0xA5], entry.to_int())
        answer = self.request(model.CTX_READ, 0x2A5)
        self.assertEqual((answer.status, answer.data), (model.DONE, entry.to_int()))
        self.block.cleared[2] = False
        self.assertEqual(self.request(model.CTX_READ, 0x2A5).status, model.BUSY)

    def test_key_install_and_use(self):
        key1 = bytes(range(32))
        key2 = bytes(range(100, 132))
        values = (key1, aes.decrypt_start(key1), key2)
        for memory, value in enumerate(values):
            self.assertEqual(self.request(model.KEY_STAGE, memory, int.from_bytes(value, "big")).status, model.DONE)
        self.assertEqual(self.request(model.KEY_STAGE, 3, 1).status, model.ERROR)
        self.assertEqual(self.request(model.KEY_COMMIT, 0xFF00 | 9).status, model.DONE)
        self.assertEqual(self.block.key_slots[9], model.KeySlot.from_keys(key1, key2))

        header = model.Header(s_id=0x000001, ox_id=0x0203)
        entry = model.ContextEntry(valid=1, encrypt=1, key_slot=9, tag=header.tag, lba=5, length=512)
        self.request(model.CTX_WRITE, 0x103, entry.to_int())
        result = self.block.receive(1, frame(header, bytes(32)))
        self.assertEqual(payload_of(result.words), aes.xts_data_unit(key1, key2, 5, bytes(512), True)[:32])
        self.block.core_reset()
        self.assertEqual(self.block.key_slots[9], model.KeySlot.from_keys(key1, key2))
        self.assertEqual(self.block.contexts[1][3], 0)

    def test_registers(self):
        header = model.Header(r_ctl=0x22)
        for _ in range(3):
            self.block.receive(1, frame(header, bytes(16)))
        self.block.receive(1, frame(header, bytes(16), bad_crc=True))
        self.assertEqual(self.request(model.REG_READ, 0x10 + 16 + 0).data, 4)
        self.assertEqual(self.request(model.REG_READ, 0x10 + 16 + 3).data, 4)
        self.assertEqual(self.request(model.REG_READ, 0xA000 | (0x10 + 16 + 4)).data, 1)
        self.assertEqual(self.request(model.REG_READ, 0x10 + 16 + 10).status, model.ERROR)
        self.assertEqual(self.request(model.REG_READ, 0x50).status, model.ERROR)

        self.assertEqual(self.request(model.REG_WRITE, 0x00, 0xFFFFFFF5).status, model.DONE)
        self.assertEqual(self.request(model.REG_READ, 0x00).data, 0x5)
        self.assertEqual(self.request(model.REG_READ, 0x01).data, 0xFF)
        self.assertEqual(self.request(model.REG_WRITE, 0x02, 0b1101).status, model.DONE)
        self.assertEqual(self.request(model.REG_READ, 0x02).data, 0)
        self.assertEqual(self.block.counter(1, "frames"), 4)
        self.request(model.REG_WRITE, 0x02, 0b0010)
        self.assertEqual(self.block.counter(1, "frames"), 0)
        self.assertEqual(self.request(model.REG_WRITE, 0x01, 1).status, model.ERROR)
        self.assertEqual(self.request(model.REG_WRITE, 0x11, 1).status, model.ERROR)

    def test_unknown_opcodes(self):
        for opcode in (0, 7, 8, 15):
            answer = self.request(opcode, 0, 0x1234)
            self.assertEqual((answer.status, answer.data, answer.response), (model.ERROR, 0x1234, 1))

    def test_counter_read_is_32_bits(self):
        self.block.counters[3][9] = 0x89ABCDEF
        answer = self.request(model.REG_READ, 0x10 + 48 + 9, (1 << 256) - 1)
        self.assertEqual((answer.status, answer.data), (model.DONE, 0x89ABCDEF))

    def test_counters_wrap(self):
        self.block.counters[0][0] = 0xFFFFFFFF
        self.block.receive(0, frame(model.Header(r_ctl=0x22), bytes(16)))
        self.assertEqual(self.block.counter(0, "frames"), 0)


class VectorFileTest(unittest.TestCase):
    def test_committed_file_is_current(self):
        with open(model.VECTOR_FILE) as handle:
            committed = handle.read()
        self.assertEqual(committed, model.vector_text())
        self.assertLess(len(committed), 200_000)

    def test_records_replay(self):
        records = model.read_records(model.VECTOR_FILE)
        self.assertEqual(records[-1], (model.RECORD_END, 0, 0, 0))
        cases = model.ieee_cases()
        block = model.Block()
        values = {}
        for kind, a, b, data in records:
            if kind in (model.RECORD_KEY, model.RECORD_CONTEXT, model.RECORD_CONTEXT_AFTER):
                key = (kind, a, b >> 4)
                values[key] = (values.get(key, 0) << 64) | data
        slot = model.KeySlot(*(values[(model.RECORD_KEY, memory, 0)].to_bytes(32, "big") for memory in range(3)))
        self.assertEqual(slot, model.KeySlot.from_keys(cases[10]["key1"], cases[10]["key2"]))
        block.key_slots[0] = slot
        for (kind, port, index), value in values.items():
            if kind == model.RECORD_CONTEXT:
                block.contexts[port][index] = value

        received = {port: [] for port in range(4)}
        sent = {port: [] for port in range(4)}
        for kind, port, flags, data in records:
            word = model.Word(data, flags >> 8, (flags >> 4) & 0xF, flags & 0xF)
            if kind == model.RECORD_RECEIVE:
                received[port].append(word)
            elif kind == model.RECORD_TRANSMIT:
                sent[port].append(word)
        ciphertexts = {case["ciphertext"] for number, case in cases.items() if number in (10, 11)}
        for port in range(4):
            frames, open_words = model.split_stream(received[port])
            self.assertEqual((len(frames), open_words), (4, []))
            output = []
            for words in frames:
                output += block.receive(port, words).words
            self.assertEqual(output, sent[port])
            seen = {payload_of(words) for words in model.split_stream(sent[port])[0]}
            self.assertTrue(ciphertexts <= seen)
            for number in range(len(model.COUNTERS)):
                self.assertIn((model.RECORD_COUNTER, port, number, block.counters[port][number]), records)
        for (kind, port, index), value in values.items():
            if kind == model.RECORD_CONTEXT_AFTER:
                self.assertEqual(block.contexts[port][index], value)
                entry = model.ContextEntry.from_int(value)
                self.assertEqual((entry.bytes_done, entry.expected_offset, entry.ooo_count), (512, 512, 0))

    def test_command_line_check(self):
        self.assertEqual(model.main(["vectors", "--check"]), 0)


if __name__ == "__main__":
    unittest.main(verbosity=2)
