"""Lock unit tests"""

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from rtm_model import line, path, traffic
from rtm_model.lock import FrameTag, LockUnit


def line_stream(rng, codewords, offset, lock_good, lock_bad=3):
    blocks = traffic.stream(rng, line.BLOCKS_PER_CODEWORD * codewords)
    bits = [rng.getrandbits(1) for _ in range(offset)]
    bits += line.words_to_bits(path.Transmitter().words(blocks))
    bits += [0] * (-len(bits) % line.WORD_BITS)
    receiver = path.Receiver(lock_good, lock_bad)
    return receiver, receiver.push(line.bits_to_words(bits))


def run_verdicts(unit, verdicts):
    """Frame one codeword per verdict, with each verdict landing during the next codeword."""
    tags = []
    pending = None
    for uncorrectable in verdicts:
        tag, _ = unit.start_codeword()
        tags.append(tag)
        if pending is not None:
            unit.verdict(*pending)
        pending = (tag, uncorrectable)
    return tags


class LockTest(unittest.TestCase):
    def test_hunt_from_offsets_before_the_true_one(self):
        rng = random.Random(70)
        for lock_good in (2, 3):
            for offset in (1, 2, 3):
                receiver, codewords = line_stream(rng, 2 * offset + lock_good + 3, offset, lock_good)
                first_locked = next(codeword for codeword in codewords if codeword.tag.locked)

                # Each offset costs two codewords, then lock_good correct ones
                self.assertEqual(first_locked.index, 2 * offset + lock_good + 1)
                self.assertEqual((first_locked.start - offset) % line.CODEWORD_BITS, 0)
                self.assertTrue(receiver.lock.locked)
                print(f"  lock_good {lock_good}, offset {offset}: locked at codeword {first_locked.index}",
                      flush=True)

    def test_slip_only_at_a_boundary(self):
        rng = random.Random(71)
        _, codewords = line_stream(rng, 8, 3, 2)
        starts = [codeword.start for codeword in codewords]
        steps = [later - earlier for earlier, later in zip(starts, starts[1:])]
        self.assertEqual(steps[:6], [5440, 5441, 5440, 5441, 5440, 5441])

    def test_stale_verdicts_are_ignored(self):
        unit = LockUnit(lock_good=2)
        first, _ = unit.start_codeword()
        second, _ = unit.start_codeword()
        self.assertTrue(unit.verdict(first, True))
        self.assertFalse(unit.verdict(second, False))
        third, skip = unit.start_codeword()
        self.assertEqual(skip, 1)
        self.assertNotEqual(third.epoch, first.epoch)
        self.assertEqual(unit.good_count, 0)

    def test_loss_of_lock_needs_consecutive_failures(self):
        unit = LockUnit(lock_good=2, lock_bad=3)
        verdicts = [False, False, True, True, False, True, True, False, True, True, True, False, False]
        tags = run_verdicts(unit, verdicts)

        # The third failure in a row lands while codeword 11 is framed
        self.assertEqual([tag.locked for tag in tags], [False] * 3 + [True] * 9 + [False])
        self.assertFalse(unit.locked)

    def test_locked_unit_does_not_slip(self):
        unit = LockUnit(lock_good=1, lock_bad=2)
        run_verdicts(unit, [False, False])
        for _ in range(2):
            tag, skip = unit.start_codeword()
            self.assertEqual(skip, 0)
            unit.verdict(tag, True)

        # Loss of lock hunts on from the same offset
        self.assertFalse(unit.locked)
        _, skip = unit.start_codeword()
        self.assertEqual(skip, 0)

    def test_zero_threshold_stores_one(self):
        unit = LockUnit(lock_good=0, lock_bad=0)
        self.assertEqual((unit.lock_good, unit.lock_bad), (1, 1))
        tag, _ = unit.start_codeword()
        unit.verdict(tag, False)
        self.assertTrue(unit.locked)

    def test_rx_reset_drops_earlier_verdicts(self):
        unit = LockUnit(lock_good=1)
        tag, _ = unit.start_codeword()
        unit.rx_reset()
        self.assertFalse(unit.verdict(tag, False))
        self.assertFalse(unit.locked)
        fresh, skip = unit.start_codeword()
        self.assertEqual(skip, 0)
        self.assertTrue(unit.verdict(fresh, False))
        self.assertTrue(unit.locked)

    def test_reset_returns_to_hunt(self):
        unit = LockUnit(lock_good=1)
        tag, _ = unit.start_codeword()
        unit.verdict(tag, False)
        unit.reset()
        self.assertFalse(unit.locked)
        self.assertEqual(unit.start_codeword(), (FrameTag(0, False), 0))


if __name__ == "__main__":
    unittest.main()
