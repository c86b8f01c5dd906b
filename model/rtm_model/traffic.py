"""Block traffic"""

from . import transcode


def data_block(rng):
    return transcode.make_block(transcode.SYNC_DATA, rng.getrandbits(64))


def start_block(rng):
    return transcode.make_control_block(transcode.TYPE_START, rng.getrandbits(56))


def end_block(rng):
    return transcode.make_control_block(rng.choice(transcode.TYPES_END), rng.getrandbits(56))


def ordered_set_block(rng):
    return transcode.make_control_block(transcode.TYPE_ORDERED_SET, rng.getrandbits(56))


def frame(rng, data_blocks):
    return [start_block(rng)] + [data_block(rng) for _ in range(data_blocks)] + [end_block(rng)]


def stream(rng, block_count, data_blocks=(2, 40), gap_blocks=(1, 6), ordered_set_chance=0.2):
    """Return frames and gaps of idle blocks, cut to block_count blocks."""
    blocks = []
    while len(blocks) < block_count:
        blocks.extend(frame(rng, rng.randint(*data_blocks)))
        gap = [transcode.IDLE_BLOCK] * rng.randint(*gap_blocks)
        if rng.random() < ordered_set_chance:
            gap.insert(rng.randrange(len(gap) + 1), ordered_set_block(rng))
        blocks.extend(gap)
    return blocks[:block_count]
