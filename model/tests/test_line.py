"""Line format tests"""

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from rtm_model import line, rs


class LineTest(unittest.TestCase):
    def test_sizes(self):
        self.assertEqual(line.CODEWORD_BITS, 5440)
        self.assertEqual(line.WORDS_PER_CODEWORD, 85)
        self.assertEqual(line.TRANSCODED_PER_CODEWORD, 20)
        self.assertEqual(line.BLOCKS_PER_CODEWORD, 80)

    def test_symbol_bits_in_line_order(self):
        codeword = [0] * rs.CODEWORD_SYMBOLS
        codeword[0] = 0x001
        codeword[1] = 0x200
        codeword[6] = 0x3ff
        words = line.codeword_to_words(codeword)
        self.assertEqual(len(words), 85)
        self.assertEqual(words[0], (1 << 0) | (1 << 19) | (0xf << 60))
        self.assertEqual(words[1], 0x3f)
        self.assertEqual(line.words_to_codeword(words), codeword)

    def test_framing_at_any_offset(self):
        rng = random.Random(60)
        codeword = rs.encode([rng.randrange(1024) for _ in range(rs.MESSAGE_SYMBOLS)])
        for offset in (0, 1, 9, 63, 64, 5439):
            bits = [rng.getrandbits(1) for _ in range(offset)] + line.symbols_to_bits(codeword) + [1, 0]
            self.assertEqual(line.frame(bits, offset), codeword, offset)

    def test_message_holds_twenty_transcoded_blocks(self):
        rng = random.Random(61)
        values = [rng.getrandbits(257) for _ in range(20)]
        message = line.transcoded_to_message(values)
        self.assertEqual(len(message), rs.MESSAGE_SYMBOLS)
        self.assertEqual(line.message_to_transcoded(message), values)

        # Bit 0 of the second 257b block is bit 7 of symbol 25
        marker = line.transcoded_to_message([0, 1] + [0] * 18)
        self.assertEqual([index for index, symbol in enumerate(marker) if symbol], [25])
        self.assertEqual(marker[25], 1 << 7)


if __name__ == "__main__":
    unittest.main()
