"""RX and TX path tests"""

import random
import subprocess
import sys
import unittest
from pathlib import Path

MODEL = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(MODEL))

from rtm_model import line, path, rs, traffic, transcode


def send(rng, blocks, errors):
    """Encode blocks and add the given number of symbol errors to each codeword."""
    transmitter = path.Transmitter()
    words = []
    for index, count in enumerate(errors):
        codeword = transmitter.codeword(blocks[80 * index:80 * (index + 1)])
        for position in rng.sample(range(rs.CODEWORD_SYMBOLS), count):
            codeword[position] ^= rng.randrange(1, 1024)
        words.extend(line.codeword_to_words(codeword))
    return words


class PathTest(unittest.TestCase):
    def test_codewords_start_on_word_boundaries(self):
        rng = random.Random(90)
        blocks = traffic.stream(rng, 160)
        words = path.Transmitter().words(blocks)
        self.assertEqual(len(words), 2 * line.WORDS_PER_CODEWORD)
        second = line.words_to_codeword(words[85:])
        self.assertFalse(any(rs.syndromes(second)))

    def test_blocks_survive_correctable_errors(self):
        rng = random.Random(91)
        blocks = traffic.stream(rng, 80 * 8)
        codewords = path.Receiver(lock_good=2).push(send(rng, blocks, [0, 5, 15, 1, 15, 7, 0, 3]))
        self.assertEqual(len(codewords), 8)
        for codeword in codewords:
            self.assertFalse(codeword.result.uncorrectable)
            self.assertEqual(codeword.blocks, blocks[80 * codeword.index:80 * (codeword.index + 1)])
        self.assertEqual([codeword.tag.locked for codeword in codewords], [False] * 3 + [True] * 5)
        self.assertEqual(codewords[3].marked, codewords[3].blocks)

    def test_uncorrectable_codeword_is_marked(self):
        rng = random.Random(92)
        blocks = traffic.stream(rng, 80 * 6)
        codewords = path.Receiver(lock_good=2).push(send(rng, blocks, [0, 0, 0, 0, 20, 0]))
        bad = codewords[4]
        self.assertTrue(bad.tag.locked and bad.result.uncorrectable)
        self.assertTrue(all(transcode.sync_of(block) == transcode.SYNC_CORRUPT for block in bad.marked))
        self.assertTrue(codewords[5].after_uncorrectable)
        self.assertEqual([transcode.sync_of(block) for block in codewords[5].marked[:4]],
                         [transcode.SYNC_CORRUPT] * 4)
        self.assertEqual(codewords[5].marked[4:], blocks[404:480])
        self.assertEqual(codewords[3].marked, blocks[240:320])

    def test_descrambler_carries_errors_into_next_codeword(self):
        # Errors in the last six message symbols reach the first 257b block of the next codeword
        rng = random.Random(93)
        blocks = traffic.stream(rng, 80 * 2)
        transmitter = path.Transmitter()
        first = transmitter.codeword(blocks[:80])
        second = transmitter.codeword(blocks[80:])
        for position in list(range(rs.MESSAGE_SYMBOLS - 6, rs.MESSAGE_SYMBOLS)) + list(range(10, 20)):
            first[position] ^= 0x155
        codewords = path.Receiver().push(line.codeword_to_words(first) + line.codeword_to_words(second))
        self.assertTrue(codewords[0].result.uncorrectable)
        self.assertFalse(codewords[1].result.uncorrectable)
        self.assertNotEqual(codewords[1].blocks[:4], blocks[80:84])
        self.assertEqual(codewords[1].blocks[4:], blocks[84:])

        # The spoiled blocks leave marked, and the rest of the codeword does not
        marked = codewords[1].marked
        self.assertTrue(all(transcode.sync_of(block) == transcode.SYNC_CORRUPT for block in marked[:4]))
        self.assertEqual(marked[4:], blocks[84:])

    def test_command_line(self):
        print("  running python3 -m rtm_model stream and decode", flush=True)
        stream = subprocess.run([sys.executable, "-m", "rtm_model", "stream", "--codewords", "8",
                                 "--offset", "2", "--errors", "0,4,15"],
                                cwd=MODEL, capture_output=True, text=True, check=True)
        self.assertEqual(len(stream.stdout.split()), 8 * 85 + 1)
        decode = subprocess.run([sys.executable, "-m", "rtm_model", "decode", "-", "--lock-good", "2"],
                                cwd=MODEL, input=stream.stdout, capture_output=True, text=True, check=True)
        lines = decode.stdout.splitlines()
        self.assertEqual(lines[-1], "locked at end: 1")
        self.assertIn("correctable        15", decode.stdout)


if __name__ == "__main__":
    unittest.main()
