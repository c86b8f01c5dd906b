"""Fill-word unit tests"""

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from rtm_model import fill, traffic, transcode
from rtm_model.fill import FillWordUnit

IDLE = transcode.IDLE_BLOCK


def armed(action):
    """Return an admitted unit, in a gap, with the action armed."""
    unit = FillWordUnit()
    unit.write_block(IDLE)
    unit.sample_fill({fill.INSERT: 4, fill.DELETE: 30, None: 10}[action])
    unit.end_codeword()
    return unit


def write(unit, blocks):
    written = []
    for block in blocks:
        written.extend(unit.write_block(block))
    return written


def rate_match(ppm, codewords, eb_high=fill.EB_HIGH_DEFAULT):
    """Write back-to-back long frames at the RX rate and read them at the TX rate."""
    rng = random.Random(80)
    unit = FillWordUnit(eb_high=eb_high)
    source = [IDLE] * 3
    while len(source) < 80 * codewords:
        source += traffic.frame(rng, 267) + [IDLE] * 3
    source = source[:80 * codewords]

    # A codeword is 85 word times. Both sides move a pair of blocks in every
    # other word time of the first 80, each at its own rate.
    buffer_fill = fill.NOMINAL_FILL
    written = []
    rx_time = 0.0
    rx_step = 1.0 / (1.0 + ppm * 1e-6)
    tx_time = 0
    lowest = highest = buffer_fill
    for index in range(codewords):
        for slot in range(85):
            while tx_time < rx_time:
                if tx_time % 85 < 80 and tx_time % 85 % 2 == 0:
                    buffer_fill -= 2
                tx_time += 1
            if slot < 80 and slot % 2 == 0:
                unit.sample_fill(buffer_fill)
                lowest = min(lowest, buffer_fill)
                for block in source[80 * index + slot:80 * index + slot + 2]:
                    blocks = unit.write_block(block)
                    written.extend(blocks)
                    buffer_fill += len(blocks)
                highest = max(highest, buffer_fill)
            rx_time += rx_step
        unit.end_codeword()
    return unit, source, written, (lowest, highest)


class FillWordTest(unittest.TestCase):
    def test_first_idle_of_a_gap_is_kept(self):
        rng = random.Random(81)
        unit = armed(fill.DELETE)
        blocks = traffic.frame(rng, 3) + [IDLE] + traffic.frame(rng, 3)
        self.assertEqual(write(unit, blocks), blocks)
        self.assertEqual(unit.deleted, 0)

    def test_later_idle_is_deleted_once(self):
        rng = random.Random(82)
        unit = armed(fill.DELETE)
        blocks = traffic.frame(rng, 3) + [IDLE] * 4
        self.assertEqual(write(unit, blocks), blocks[:-1])
        self.assertEqual(unit.deleted, 1)

    def test_ordered_sets_are_never_deleted(self):
        rng = random.Random(83)
        unit = armed(fill.DELETE)
        ordered_set = traffic.ordered_set_block(rng)
        blocks = traffic.frame(rng, 2) + [IDLE, ordered_set, ordered_set, IDLE]
        written = write(unit, blocks)
        self.assertEqual(written.count(ordered_set), 2)
        self.assertEqual(written, blocks[:-1])

    def test_insertion_follows_an_idle_in_a_gap(self):
        rng = random.Random(84)
        unit = armed(fill.INSERT)
        frame = traffic.frame(rng, 4)
        self.assertEqual(write(unit, frame), frame)
        self.assertEqual(write(unit, [IDLE]), [IDLE, IDLE])
        self.assertEqual(unit.inserted, 1)
        self.assertEqual(write(unit, [IDLE]), [IDLE])

    def test_idle_ends_a_frame(self):
        rng = random.Random(85)
        unit = armed(fill.DELETE)
        blocks = [traffic.start_block(rng), traffic.data_block(rng), IDLE, IDLE]
        self.assertEqual(write(unit, blocks), blocks[:-1])

    def test_decision_uses_lowest_fill_of_last_codeword(self):
        unit = FillWordUnit()
        unit.write_codeword([IDLE] * 80, fill=30)
        self.assertEqual(unit.action, fill.DELETE)
        for level in (30, 12, 10, 25):
            unit.sample_fill(level)
        unit.end_codeword()
        self.assertIsNone(unit.action)
        for level in (30, 9):
            unit.sample_fill(level)
        unit.end_codeword()
        self.assertEqual(unit.action, fill.INSERT)

    def test_insertion_at_eb_low_and_deletion_above_eb_high(self):
        unit = FillWordUnit()
        for level, action in ((fill.EB_LOW_DEFAULT, fill.INSERT), (fill.EB_LOW_DEFAULT + 1, None),
                              (fill.EB_HIGH_DEFAULT, None), (fill.EB_HIGH_DEFAULT + 1, fill.DELETE)):
            unit.sample_fill(level)
            unit.end_codeword()
            self.assertEqual(unit.action, action, level)

    def test_insertion_wins(self):
        unit = FillWordUnit(eb_low=20, eb_high=10)
        unit.sample_fill(15)
        unit.end_codeword()
        self.assertEqual(unit.action, fill.INSERT)

    def test_register_minimums(self):
        unit = FillWordUnit(eb_low=3, eb_high=0)
        self.assertEqual((unit.eb_low, unit.eb_high), (9, 11))
        unit = FillWordUnit(eb_low=8, eb_high=10)
        self.assertEqual((unit.eb_low, unit.eb_high), (9, 11))
        self.assertEqual((FillWordUnit().eb_low, FillWordUnit().eb_high), (9, 11))

    def test_one_action_per_codeword(self):
        unit = FillWordUnit()
        written = unit.write_codeword([IDLE] * 80, fill=40)
        self.assertEqual(len(written), 80)
        written = unit.write_codeword([IDLE] * 80, fill=40)
        self.assertEqual(len(written), 79)
        self.assertEqual(unit.deleted, 1)

    def test_admission_starts_at_an_idle(self):
        rng = random.Random(86)
        unit = FillWordUnit()
        self.assertEqual(unit.write_codeword(traffic.stream(rng, 80), locked=False), [])
        blocks = traffic.frame(rng, 5) + [traffic.ordered_set_block(rng), IDLE] + traffic.frame(rng, 2)
        self.assertEqual(write(unit, blocks), blocks[8:])
        self.assertTrue(unit.admitted)
        self.assertEqual(unit.write_block(IDLE, locked=False), [])
        self.assertFalse(unit.admitted)

    def test_own_idle_blocks_hold_nominal_fill(self):
        unit = FillWordUnit()
        self.assertEqual(unit.own_idle_blocks(10), [IDLE, IDLE])
        self.assertEqual(unit.own_idle_blocks(15), [IDLE])
        self.assertEqual(unit.own_idle_blocks(16), [])
        unit.write_block(IDLE)
        self.assertEqual(unit.own_idle_blocks(10), [])
        self.assertEqual((unit.inserted, unit.deleted), (0, 0))

    def test_rate_matching_at_200_ppm(self):
        for ppm in (200, -200):
            unit, source, written, (lowest, highest) = rate_match(ppm, 1500)
            print(f"  {ppm:+d} ppm: fill {lowest} to {highest}, "
                  f"{unit.inserted} inserted, {unit.deleted} deleted", flush=True)
            kept = [block for block in written if block != IDLE]
            self.assertEqual(kept, [block for block in source if block != IDLE])
            self.assertLessEqual(highest, fill.NOMINAL_FILL + 8)
            self.assertGreater(unit.deleted if ppm > 0 else unit.inserted, 10)

        # Pairs let the fill touch eb_low - 1 before an insertion lands, and no lower
        self.assertEqual(lowest, fill.EB_LOW_DEFAULT - 1)

        # Without deletions the same traffic overflows
        _, _, _, (_, highest) = rate_match(200, 4000, eb_high=63)
        self.assertGreater(highest, fill.ELASTIC_DEPTH)


if __name__ == "__main__":
    unittest.main()
