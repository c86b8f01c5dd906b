"""256b/257b transcoder tests"""

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from rtm_model import transcode, traffic


def random_block(rng):
    kind = rng.randrange(3)
    if kind == 0:
        return traffic.data_block(rng)
    if kind == 1:
        return transcode.IDLE_BLOCK
    return transcode.make_control_block(rng.choice(transcode.BLOCK_TYPES), rng.getrandbits(56))


class BlockTest(unittest.TestCase):
    def test_idle_and_error_blocks(self):
        self.assertEqual(transcode.IDLE_BLOCK, 0x1e << 2 | 0b01)
        self.assertEqual(transcode.ERROR_BLOCK & 0x3ff, 0x1e << 2 | 0b01)
        codes = transcode.ERROR_BLOCK >> 10
        self.assertEqual([(codes >> (7 * index)) & 0x7f for index in range(8)], [0x1e] * 8)

    def test_upper_nibbles_are_distinct(self):
        self.assertEqual(len(transcode.TYPE_BY_NIBBLE), len(transcode.BLOCK_TYPES))
        self.assertNotIn(0, transcode.TYPE_BY_NIBBLE)


class TranscoderTest(unittest.TestCase):
    def test_four_idle_blocks(self):
        # Flags 0000, then the idle type cut to nibble 1, then three whole idle payloads
        expected = (1 << 5) | (0x1e << 65) | (0x1e << 129) | (0x1e << 193)
        self.assertEqual(transcode.encode([transcode.IDLE_BLOCK] * 4), expected)

    def test_four_data_blocks(self):
        payloads = [0x0123456789abcdef, 0xfedcba9876543210, 0, (1 << 64) - 1]
        blocks = [transcode.make_block(transcode.SYNC_DATA, payload) for payload in payloads]
        expected = 1
        for index, payload in enumerate(payloads):
            expected |= payload << (1 + 64 * index)
        self.assertEqual(transcode.encode(blocks), expected)

    def test_mixed_flags_and_layout(self):
        data = transcode.make_block(transcode.SYNC_DATA, 0xa5)
        start = transcode.make_control_block(transcode.TYPE_START, 0x11)
        value = transcode.encode([data, start, data, transcode.IDLE_BLOCK])
        self.assertEqual(value & 0x1f, 0b01010)
        self.assertEqual((value >> 5) & ((1 << 64) - 1), 0xa5)
        self.assertEqual((value >> 69) & 0xf, 0x7)
        self.assertEqual((value >> 73) & 0xff, 0x11)
        self.assertEqual((value >> 129) & ((1 << 64) - 1), 0xa5)
        self.assertEqual((value >> 193) & 0xff, 0x1e)

    def test_round_trip(self):
        rng = random.Random(50)
        for _ in range(3000):
            blocks = [random_block(rng) for _ in range(4)]
            self.assertEqual(transcode.decode(transcode.encode(blocks)), blocks)

    def test_every_type_is_restored(self):
        for block_type in transcode.BLOCK_TYPES:
            block = transcode.make_control_block(block_type, 0x123456)
            blocks = [transcode.IDLE_BLOCK, block, block, block]
            self.assertEqual(transcode.decode(transcode.encode(blocks[::-1]))[0], block)

    def test_invalid_header_is_sent_as_error_block(self):
        rng = random.Random(51)
        data = traffic.data_block(rng)
        for sync in (0b00, transcode.SYNC_CORRUPT):
            corrupt = (data & ~0b11) | sync
            decoded = transcode.decode(transcode.encode([data, corrupt, data, data]))
            self.assertEqual(decoded, [data, transcode.ERROR_BLOCK, data, data])

    def test_unknown_nibble_gives_error_block(self):
        odd = transcode.make_control_block(0x05, 0x42)
        decoded = transcode.decode(transcode.encode([odd, odd, transcode.IDLE_BLOCK, odd]))
        self.assertEqual(decoded, [transcode.ERROR_BLOCK, odd, transcode.IDLE_BLOCK, odd])

    def test_unlisted_type_takes_the_type_of_its_nibble(self):
        odd = transcode.make_control_block(0x1f, 0x42)
        decoded = transcode.decode(transcode.encode([odd] * 4))
        self.assertEqual(decoded[0], transcode.make_control_block(0x1e, 0x42))
        self.assertEqual(decoded[1:], [odd] * 3)

    def test_clear_header_with_four_data_flags(self):
        self.assertEqual(transcode.decode(0b11110), [transcode.ERROR_BLOCK] * 4)


if __name__ == "__main__":
    unittest.main()
