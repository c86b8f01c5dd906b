"""Fill-word rate matching"""

from . import transcode

EB_LOW_DEFAULT = 9
EB_HIGH_DEFAULT = 11
EB_LOW_MINIMUM = 9
EB_HIGH_MINIMUM = 11
ELASTIC_DEPTH = 64
NOMINAL_FILL = 16

INSERT = "insert"
DELETE = "delete"


class FillWordUnit:
    def __init__(self, eb_low=EB_LOW_DEFAULT, eb_high=EB_HIGH_DEFAULT):
        self.eb_low = max(EB_LOW_MINIMUM, eb_low & 0x3f)
        self.eb_high = max(EB_HIGH_MINIMUM, eb_high & 0x3f)
        self.reset()

    def reset(self):
        self.admitted = False
        self.in_frame = False
        self.idle_kept = False
        self.lowest_fill = None
        self.action = None
        self.inserted = 0
        self.deleted = 0

    def sample_fill(self, fill):
        if self.lowest_fill is None or fill < self.lowest_fill:
            self.lowest_fill = fill

    def end_codeword(self):
        """Arm one action for the next codeword from the lowest fill of this one."""
        self.action = None
        if self.lowest_fill is not None:
            if self.lowest_fill <= self.eb_low:
                self.action = INSERT
            elif self.lowest_fill > self.eb_high:
                self.action = DELETE
        self.lowest_fill = None

    def write_block(self, block, locked=True):
        """Return the RX blocks written to the elastic buffer for one input block."""
        if not locked:
            self.admitted = False
            return []

        # Admit blocks from an idle block onwards, so that forwarding starts in a gap
        if not self.admitted:
            if not transcode.is_idle(block):
                return []
            self.admitted = True
            self.in_frame = False
            self.idle_kept = False

        # Track frames and gaps
        if transcode.is_start(block):
            self.in_frame = True
            self.idle_kept = False
            return [block]
        if transcode.is_end(block):
            self.in_frame = False
            self.idle_kept = False
            return [block]
        if not transcode.is_idle(block):
            return [block]
        if self.in_frame:
            self.in_frame = False
            self.idle_kept = False

        # Keep the first idle of a gap, delete or insert after it
        if self.idle_kept and self.action == DELETE:
            self.action = None
            self.deleted += 1
            return []
        self.idle_kept = True
        if self.action == INSERT:
            self.action = None
            self.inserted += 1
            return [block, transcode.IDLE_BLOCK]
        return [block]

    def own_idle_blocks(self, fill):
        """Return the idle blocks written in one cycle while no RX block is admitted."""
        if self.admitted:
            return []
        return [transcode.IDLE_BLOCK] * max(0, min(2, NOMINAL_FILL - fill))

    def write_codeword(self, blocks, locked=True, fill=NOMINAL_FILL):
        written = []
        for block in blocks:
            self.sample_fill(fill)
            written.extend(self.write_block(block, locked))
        self.end_codeword()
        return written
