"""x^58 + x^39 + 1 scrambler"""

HISTORY_BITS = 58
HISTORY_MASK = (1 << HISTORY_BITS) - 1
TAP_NEAR = 39
TAP_FAR = 58
BLOCK_BITS = 257


def _feedback(history):
    # History bit k holds the line bit k + 1 places back
    return ((history >> (TAP_NEAR - 1)) ^ (history >> (TAP_FAR - 1))) & 1


class Scrambler:
    def __init__(self, history=0):
        self.history = history & HISTORY_MASK

    def bit(self, data):
        scrambled = data ^ _feedback(self.history)
        self.history = ((self.history << 1) | scrambled) & HISTORY_MASK
        return scrambled

    def block(self, value):
        # Leave the header (bit 0) in the clear
        result = value & 1
        for index in range(1, BLOCK_BITS):
            result |= self.bit((value >> index) & 1) << index
        return result


class Descrambler:
    def __init__(self, history=0):
        self.history = history & HISTORY_MASK

    def bit(self, scrambled):
        data = scrambled ^ _feedback(self.history)
        self.history = ((self.history << 1) | scrambled) & HISTORY_MASK
        return data

    def block(self, value):
        result = value & 1
        for index in range(1, BLOCK_BITS):
            result |= self.bit((value >> index) & 1) << index
        return result
