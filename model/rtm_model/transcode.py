"""66b blocks and 256b/257b transcoding"""

BLOCK_BITS = 66
PAYLOAD_BITS = 64
PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1
TRANSCODED_BITS = 257

SYNC_DATA = 0b10
SYNC_CONTROL = 0b01
SYNC_CORRUPT = 0b11

TYPE_CONTROL = 0x1e
TYPE_START = 0x78
TYPE_ORDERED_SET = 0x4b
TYPES_END = (0x87, 0x99, 0xaa, 0xb4, 0xcc, 0xd2, 0xe1, 0xff)
TYPES_OTHER = (0x2d, 0x33, 0x55, 0x66)
BLOCK_TYPES = (TYPE_CONTROL, TYPE_START, TYPE_ORDERED_SET) + TYPES_END + TYPES_OTHER
TYPE_BY_NIBBLE = {block_type >> 4: block_type for block_type in BLOCK_TYPES}

CODE_IDLE = 0x00
CODE_ERROR = 0x1e


def make_block(sync, payload):
    return ((payload & PAYLOAD_MASK) << 2) | (sync & 0b11)


def make_control_block(block_type, fields=0):
    return make_block(SYNC_CONTROL, (fields << 8) | block_type)


def make_code_block(code):
    fields = 0
    for index in range(8):
        fields |= code << (7 * index)
    return make_control_block(TYPE_CONTROL, fields)


IDLE_BLOCK = make_code_block(CODE_IDLE)
ERROR_BLOCK = make_code_block(CODE_ERROR)


def sync_of(block):
    return block & 0b11


def payload_of(block):
    return block >> 2


def type_of(block):
    return payload_of(block) & 0xff


def is_data(block):
    return sync_of(block) == SYNC_DATA


def is_control(block):
    return sync_of(block) == SYNC_CONTROL


def is_idle(block):
    return block == IDLE_BLOCK


def is_start(block):
    return is_control(block) and type_of(block) == TYPE_START


def is_end(block):
    return is_control(block) and type_of(block) in TYPES_END


def mark_corrupt(block):
    return (block & ~0b11) | SYNC_CORRUPT


def encode(blocks):
    if len(blocks) != 4:
        raise ValueError("a 257b block carries four 66b blocks")

    # Send a block with an invalid header as an error block
    blocks = [block if is_data(block) or is_control(block) else ERROR_BLOCK for block in blocks]

    if all(is_data(block) for block in blocks):
        value = 1
        for index, block in enumerate(blocks):
            value |= payload_of(block) << (1 + PAYLOAD_BITS * index)
        return value

    # Flags, then payloads with the first control type cut to its upper nibble
    value = 0
    for index, block in enumerate(blocks):
        value |= int(is_data(block)) << (1 + index)
    position = 5
    shortened = False
    for block in blocks:
        payload = payload_of(block)
        if is_control(block) and not shortened:
            value |= (payload >> 4) << position
            position += PAYLOAD_BITS - 4
            shortened = True
        else:
            value |= payload << position
            position += PAYLOAD_BITS
    return value


def decode(value):
    if value & 1:
        return [make_block(SYNC_DATA, value >> (1 + PAYLOAD_BITS * index)) for index in range(4)]

    flags = [(value >> (1 + index)) & 1 for index in range(4)]
    if all(flags):
        # Bit 0 clear with four data flags is never sent
        return [ERROR_BLOCK] * 4

    blocks = []
    position = 5
    shortened = False
    for flag in flags:
        if flag:
            blocks.append(make_block(SYNC_DATA, value >> position))
            position += PAYLOAD_BITS
        elif not shortened:
            upper = (value >> position) & ((1 << (PAYLOAD_BITS - 4)) - 1)
            position += PAYLOAD_BITS - 4
            shortened = True
            nibble = upper & 0xf
            if nibble in TYPE_BY_NIBBLE:
                payload = ((upper >> 4) << 8) | TYPE_BY_NIBBLE[nibble]
                blocks.append(make_block(SYNC_CONTROL, payload))
            else:
                blocks.append(ERROR_BLOCK)
        else:
            blocks.append(make_block(SYNC_CONTROL, value >> position))
            position += PAYLOAD_BITS
    return blocks
