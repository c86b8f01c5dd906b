"""RX and TX paths"""

from dataclasses import dataclass

from . import line, rs, transcode
from .lock import LockUnit, FrameTag
from .scramble import Descrambler, Scrambler


class Transmitter:
    def __init__(self, history=0):
        self.scrambler = Scrambler(history)

    def codeword(self, blocks):
        if len(blocks) != line.BLOCKS_PER_CODEWORD:
            raise ValueError(f"a codeword carries {line.BLOCKS_PER_CODEWORD} blocks")
        values = [self.scrambler.block(transcode.encode(blocks[index:index + 4]))
                  for index in range(0, len(blocks), 4)]
        return rs.encode(line.transcoded_to_message(values))

    def words(self, blocks):
        words = []
        for start in range(0, len(blocks), line.BLOCKS_PER_CODEWORD):
            words.extend(line.codeword_to_words(self.codeword(blocks[start:start + line.BLOCKS_PER_CODEWORD])))
        return words


# The descrambler carries the last 58 bits of a codeword into the first 257b
# block of the next, so those four blocks also take the earlier verdict.
SPOILED_BLOCKS = 4


@dataclass
class ReceivedCodeword:
    index: int
    start: int
    tag: FrameTag
    result: rs.DecodeResult
    blocks: list
    after_uncorrectable: bool = False

    @property
    def marked(self):
        """Blocks with the headers that they leave the elastic buffer with."""
        if self.result.uncorrectable:
            return [transcode.mark_corrupt(block) for block in self.blocks]
        if self.after_uncorrectable:
            return ([transcode.mark_corrupt(block) for block in self.blocks[:SPOILED_BLOCKS]]
                    + self.blocks[SPOILED_BLOCKS:])
        return list(self.blocks)


class Receiver:
    def __init__(self, lock_good=3, lock_bad=3):
        self.lock = LockUnit(lock_good, lock_bad)
        self.descrambler = Descrambler()
        self.bits = []
        self.consumed = 0
        self.count = 0
        self.current = None
        self.pending_verdict = None
        self.previous_uncorrectable = False

    def push(self, words):
        """Take 64-bit words and return the codewords that they complete."""
        self.bits.extend(line.words_to_bits(words))
        completed = []
        while True:
            if self.current is None:
                self._start_codeword()
            tag, start = self.current
            if start + line.CODEWORD_BITS > self.consumed + len(self.bits):
                return completed
            completed.append(self._finish_codeword(tag, start))
            self.current = None

    def _start_codeword(self):
        tag, skip = self.lock.start_codeword()
        self.current = (tag, self.consumed + skip)

        # The previous verdict lands while this codeword is framed
        if self.pending_verdict is not None:
            self.lock.verdict(*self.pending_verdict)
            self.pending_verdict = None

    def _finish_codeword(self, tag, start):
        offset = start - self.consumed
        result = rs.decode(line.frame(self.bits, offset))
        self.bits = self.bits[offset + line.CODEWORD_BITS:]
        self.consumed = start + line.CODEWORD_BITS

        symbols = result.corrected[:rs.MESSAGE_SYMBOLS]
        blocks = []
        for value in line.message_to_transcoded(symbols):
            blocks.extend(transcode.decode(self.descrambler.block(value)))

        received = ReceivedCodeword(self.count, start, tag, result, blocks, self.previous_uncorrectable)
        self.previous_uncorrectable = result.uncorrectable
        self.count += 1
        self.pending_verdict = (tag, result.uncorrectable)
        return received
