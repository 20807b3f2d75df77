"""Checks of the reference model against published values and independent implementations."""

import random
import sys
import unittest
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import llx_model as model  # noqa: E402


def crc16_bitwise(data):
    """CRC-16 0x100B the long way: bits in wire order into an unreflected register."""
    register = 0xFFFF
    for byte in data:
        for bit in range(8):
            feedback = (register >> 15 & 1) ^ (byte >> bit & 1)
            register = (register << 1) & 0xFFFF
            if feedback:
                register ^= model.VCRC_POLY
    result = 0
    for bit in range(16):
        result |= (register >> bit & 1) << (15 - bit)
    return result ^ 0xFFFF


class CrcTest(unittest.TestCase):

    # "A Painless Guide to CRC Error Detection Algorithms" (R. N. Williams), section 15, gives the check value
    # of CRC-32 over the ASCII digits 1 to 9.
    def test_crc32_check_value(self):
        self.assertEqual(model.crc32(b"123456789"), 0xCBF43926)

    def test_crc32_against_zlib(self):
        generator = random.Random(1)
        for length in range(0, 300, 7):
            data = bytes(generator.randrange(256) for _ in range(length))
            self.assertEqual(model.crc32(data), zlib.crc32(data))

    # No published check value of the 0x100B polynomial is typed in here; the table-driven CRC-16 is held to a
    # bitwise one written independently, and its value over the digits is pinned against change.
    def test_crc16_against_bitwise(self):
        generator = random.Random(2)
        for length in range(0, 300, 5):
            data = bytes(generator.randrange(256) for _ in range(length))
            self.assertEqual(model.crc16(data), crc16_bitwise(data))
        self.assertEqual(model.crc16(b"123456789"), crc16_bitwise(b"123456789"))

    def test_icrc_ignores_variant_fields(self):
        packet = model.make_packet(3, bytes(range(16)))
        body = bytearray(packet[:-6])
        reference = model.icrc(body)
        body[0] = (body[0] & 0x0F) | 0x50
        body[12] = 0x5A
        self.assertEqual(model.icrc(body), reference)
        body[13] ^= 1
        self.assertNotEqual(model.icrc(body), reference)

    def test_vcrc_covers_variant_fields(self):
        packet = bytearray(model.make_packet(3, bytes(8)))
        checked = model.check_packet(bytes(packet))
        self.assertTrue(checked.icrc_good and checked.vcrc_good)
        packet[0] = (packet[0] & 0x0F) | 0x40
        checked = model.check_packet(bytes(packet))
        self.assertTrue(checked.icrc_good)
        self.assertFalse(checked.vcrc_good)


class FramingTest(unittest.TestCase):

    def test_lengths(self):
        shortest = model.make_packet(0, b"")
        self.assertEqual(len(shortest), 26)
        self.assertEqual(len(model.frame(shortest)), 28)
        self.assertEqual(len(model.frame(model.make_packet(0, bytes(8)))), 36)
        self.assertEqual(len(model.frame(model.make_flow_control(1, 2, 3), model.SLP)), 8)

    def test_round_trip(self):
        generator = random.Random(3)
        sent = []
        symbols = []
        for _ in range(40):
            if generator.random() < 0.2:
                packet = model.make_flow_control(generator.randrange(8), generator.randrange(4096), generator.randrange(4096))
                symbols += model.frame(packet, model.SLP)
                sent.append(("link", packet, model.EGP))
            else:
                packet = model.make_packet(generator.randrange(8), bytes(4 * generator.randrange(20)))
                symbols += model.frame(packet)
                sent.append(("data", packet, model.EGP))
            if generator.random() < 0.3:
                symbols += model.idle_granule()
        self.assertEqual(model.delineate(model.beats(symbols)), sent)

    def test_three_ends_in_a_beat(self):
        symbols = model.idle_granule() * 10
        for _ in range(4):
            symbols += model.frame(model.make_packet(1, b""))
        beat = model.beats(symbols)[1]
        ends = sum(1 for index in range(64) if beat[1] >> index & 1 and beat[0] >> (8 * index) & 0xFF == model.EGP)
        self.assertEqual(ends, 3)

    def test_flow_control_fields(self):
        good, lane, fctbs, fccl = model.parse_flow_control(model.make_flow_control(5, 0xABC, 0x123))
        self.assertEqual((good, lane, fctbs, fccl), (True, 5, 0xABC, 0x123))
        broken = bytearray(model.make_flow_control(5, 0xABC, 0x123))
        broken[1] ^= 0x10
        self.assertFalse(model.parse_flow_control(bytes(broken))[0])


class CreditTest(unittest.TestCase):

    def test_sender_waits_for_credit(self):
        sender = model.LaneSender()
        self.assertFalse(sender.hand_over(34))
        sender.take_flow_control(2)
        self.assertTrue(sender.hand_over(34))
        self.assertTrue(sender.hand_over(64))
        self.assertFalse(sender.hand_over(34))

    def test_limit_taken_back_gives_no_credit(self):
        sender = model.LaneSender()
        sender.take_flow_control(10)
        self.assertTrue(sender.hand_over(64 * 10))
        sender.take_flow_control(5)
        self.assertEqual(sender.credit(), 0)

    def test_wrap(self):
        sender = model.LaneSender(handed=4090)
        sender.take_flow_control(4)
        self.assertEqual(sender.credit(), 10)

    def test_receiver_descriptor_bound(self):
        receiver = model.LaneReceiver(region_blocks=66, descriptors=32)
        self.assertEqual(receiver.advertised(), 32)
        receiver = model.LaneReceiver(region_blocks=66, descriptors=66)
        self.assertEqual(receiver.advertised(), 66)
        self.assertGreaterEqual(receiver.advertised(), model.blocks(4122))

    def test_abr_follows_wire_order(self):
        receiver = model.LaneReceiver()
        receiver.take_packet(34)
        receiver.take_flow_control(100)
        receiver.take_packet(130)
        self.assertEqual(receiver.abr, 103)


class InjectionTest(unittest.TestCase):

    def setUp(self):
        self.body = model.make_packet(2, bytes(range(32)))[:-6]

    def check(self, injection):
        packet, end = model.transmit(self.body, [injection])
        return packet, end, model.check_packet(packet, end)

    def test_clean(self):
        packet, end = model.transmit(self.body)
        self.assertEqual(packet, model.make_packet(2, bytes(range(32))))
        self.assertEqual(end, model.EGP)

    def test_data_before_crc(self):
        packet, _, checked = self.check(model.Injection(model.ACTION_DATA, 24, 0xFF))
        self.assertTrue(checked.icrc_good and checked.vcrc_good)
        self.assertEqual(packet[24], self.body[24] ^ 0xFF)

    def test_data_after_crc(self):
        _, _, checked = self.check(model.Injection(model.ACTION_DATA_LATE, 24, 0x01))
        self.assertFalse(checked.icrc_good or checked.vcrc_good)

    def test_icrc(self):
        _, _, checked = self.check(model.Injection(model.ACTION_ICRC, 0, 0x80000000))
        self.assertFalse(checked.icrc_good)
        self.assertTrue(checked.vcrc_good)

    def test_vcrc(self):
        _, _, checked = self.check(model.Injection(model.ACTION_VCRC, 0, 0x0001))
        self.assertTrue(checked.icrc_good)
        self.assertFalse(checked.vcrc_good)

    def test_drop_and_bad_end(self):
        self.assertIsNone(model.transmit(self.body, [model.Injection(model.ACTION_DROP)])[0])
        _, end, checked = self.check(model.Injection(model.ACTION_BAD_END))
        self.assertEqual(end, model.EBP)
        self.assertTrue(checked.bad_end)


if __name__ == "__main__":
    unittest.main()
