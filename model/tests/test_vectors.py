"""Unit bench vector tests"""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

MODEL = Path(__file__).resolve().parents[1]
CASES = MODEL.parent / "tests" / "cases"
sys.path.insert(0, str(MODEL))

from rtm_model import rs, transcode
from rtm_model.scramble import Descrambler

NAMES = ("rs_encoder.hex", "rs_syndromes.hex", "rs_decoder.hex", "transcode_blocks.hex",
         "transcode_codewords.hex")


def read_items(name, lines_per_item):
    rows = [row for row in (CASES / name).read_text().splitlines() if not row.startswith("//")]
    count = int(rows[0], 16)
    items = [[[int(token, 16) for token in row.split()] for row in rows[1 + index:1 + index + lines_per_item]]
             for index in range(0, len(rows) - 1, lines_per_item)]
    assert len(items) == count
    return items


class VectorTest(unittest.TestCase):
    def test_committed_vectors_are_current(self):
        with tempfile.TemporaryDirectory() as directory:
            print("  regenerating the vectors", flush=True)
            subprocess.run([sys.executable, str(MODEL / "generate_vectors.py"), "--output", directory],
                           check=True, capture_output=True)
            for name in NAMES:
                self.assertEqual((Path(directory) / name).read_text(), (CASES / name).read_text(), name)

    def test_vectors_are_small(self):
        total = sum((CASES / name).stat().st_size for name in NAMES)
        self.assertLess(total, 200_000)

    def test_encoder_items_are_codewords(self):
        for message, parity in read_items("rs_encoder.hex", 2):
            self.assertFalse(any(rs.syndromes(message + parity)))

    def test_syndrome_items(self):
        items = read_items("rs_syndromes.hex", 3)
        for (few_nonzero,), received, syndrome_values in items:
            self.assertEqual(few_nonzero, int(sum(1 for symbol in received if symbol) <= 15))
            self.assertEqual(syndrome_values, rs.syndromes(received))
        self.assertEqual([item[0][0] for item in items], [1, 0, 1, 1, 0, 0])
        self.assertFalse(any(items[1][2]))

    def test_decoder_items(self):
        items = read_items("rs_decoder.hex", 3)
        self.assertEqual(len(items), 30)
        for (errors, few_nonzero, uncorrectable, count), received, corrected in items:
            nonzero = sum(1 for symbol in received if symbol)
            self.assertEqual(few_nonzero, int(nonzero <= 15))
            if uncorrectable:
                self.assertEqual((count, corrected), (0, received))
            else:
                self.assertFalse(any(rs.syndromes(corrected)))
                self.assertEqual(count, errors)
                self.assertEqual(sum(1 for a, b in zip(received, corrected) if a != b), errors)
        verdicts = [item[0][2] for item in items]
        self.assertEqual(verdicts[:21], [0] * 16 + [1] * 5)
        self.assertEqual(verdicts[23:27], [1] * 4)
        self.assertEqual(rs.decode(items[-1][1]).reason, "locator degree above 15")

    def test_transcoder_items(self):
        descrambler = Descrambler()
        for row, in read_items("transcode_blocks.hex", 1):
            sent, unscrambled, scrambled, received = row[:4], row[4], row[5], row[6:]
            self.assertEqual(descrambler.block(scrambled), unscrambled)
            self.assertEqual(transcode.encode(sent), unscrambled)
            self.assertEqual(transcode.decode(unscrambled), received)


if __name__ == "__main__":
    unittest.main()
