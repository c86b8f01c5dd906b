"""Codeword lock"""

from dataclasses import dataclass

LOCK_GOOD_DEFAULT = 3
LOCK_BAD_DEFAULT = 3


def threshold(value):
    # The register stores 1 for a write of 0
    return max(1, value & 0xf)


@dataclass(frozen=True)
class FrameTag:
    epoch: int
    locked: bool


class LockUnit:
    def __init__(self, lock_good=LOCK_GOOD_DEFAULT, lock_bad=LOCK_BAD_DEFAULT):
        self.lock_good = threshold(lock_good)
        self.lock_bad = threshold(lock_bad)
        self.reset()

    def reset(self):
        self.locked = False
        self.epoch = 0
        self.good_count = 0
        self.bad_count = 0
        self.slip_pending = False

    def rx_reset(self):
        # Toggle the epoch so that no verdict from before the reset counts
        epoch = self.epoch
        self.reset()
        self.epoch = epoch ^ 1

    def start_codeword(self):
        """Frame the next codeword and return its tag and the bits to skip first."""
        skip = 1 if self.slip_pending else 0
        self.slip_pending = False
        return FrameTag(self.epoch, self.locked), skip

    def verdict(self, tag, uncorrectable):
        """Take a verdict and return whether it counted."""
        if tag.epoch != self.epoch:
            return False

        if self.locked:
            if uncorrectable:
                self.bad_count += 1
                if self.bad_count >= self.lock_bad:
                    self.locked = False
                    self.good_count = 0
            else:
                self.bad_count = 0
            return True

        # Hunt: slip at the next boundary and ignore codewords already framed
        if uncorrectable:
            self.good_count = 0
            self.slip_pending = True
            self.epoch ^= 1
        else:
            self.good_count += 1
            if self.good_count >= self.lock_good:
                self.locked = True
                self.bad_count = 0
        return True
