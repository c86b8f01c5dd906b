"""Scrambler tests"""

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from rtm_model.scramble import Descrambler, Scrambler


def random_blocks(rng, count):
    return [rng.getrandbits(257) for _ in range(count)]


class ScramblerTest(unittest.TestCase):
    def test_impulse_response(self):
        # From a zero state, a lone 1 at data bit 1 returns on the taps 39 and 58 later
        scrambled = Scrambler().block(1 << 1)
        ones = [index for index in range(257) if (scrambled >> index) & 1]
        self.assertEqual(ones[:4], [1, 40, 59, 79])

    def test_header_is_not_scrambled(self):
        rng = random.Random(40)
        scrambler = Scrambler(rng.getrandbits(58))
        for value in random_blocks(rng, 50):
            self.assertEqual(scrambler.block(value) & 1, value & 1)

    def test_round_trip_across_blocks(self):
        rng = random.Random(41)
        scrambler = Scrambler()
        descrambler = Descrambler()
        for value in random_blocks(rng, 100):
            self.assertEqual(descrambler.block(scrambler.block(value)), value)

    def test_descrambler_locks_after_58_bits(self):
        rng = random.Random(42)
        scrambler = Scrambler(rng.getrandbits(58))
        descrambler = Descrambler(rng.getrandbits(58))
        values = random_blocks(rng, 3)
        first = descrambler.block(scrambler.block(values[0]))
        mask = ~((1 << 59) - 1)
        self.assertEqual(first & mask, values[0] & mask)
        self.assertNotEqual(first, values[0])
        for value in values[1:]:
            self.assertEqual(descrambler.block(scrambler.block(value)), value)

    def test_line_error_is_tripled(self):
        rng = random.Random(43)
        values = random_blocks(rng, 2)
        scrambler = Scrambler()
        line = [scrambler.block(value) for value in values]
        line[0] ^= 1 << 100
        descrambler = Descrambler()
        errors = [descrambler.block(value) ^ original for value, original in zip(line, values)]
        flipped = [index for index in range(257) if (errors[0] >> index) & 1]
        self.assertEqual(flipped, [100, 139, 158])
        self.assertEqual(errors[1], 0)


if __name__ == "__main__":
    unittest.main()
