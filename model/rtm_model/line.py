"""Line format"""

from . import rs
from .gf import SYMBOL_BITS

WORD_BITS = 64
WORD_MASK = (1 << WORD_BITS) - 1
CODEWORD_BITS = rs.CODEWORD_SYMBOLS * SYMBOL_BITS
WORDS_PER_CODEWORD = CODEWORD_BITS // WORD_BITS
TRANSCODED_BITS = 257
TRANSCODED_PER_CODEWORD = rs.MESSAGE_SYMBOLS * SYMBOL_BITS // TRANSCODED_BITS
BLOCKS_PER_CODEWORD = 4 * TRANSCODED_PER_CODEWORD


def symbols_to_bits(symbols):
    return [(symbol >> bit) & 1 for symbol in symbols for bit in range(SYMBOL_BITS)]


def bits_to_symbols(bits):
    if len(bits) % SYMBOL_BITS:
        raise ValueError("bit count is not a whole number of symbols")
    return [sum(bits[start + bit] << bit for bit in range(SYMBOL_BITS))
            for start in range(0, len(bits), SYMBOL_BITS)]


def words_to_bits(words):
    return [(word >> bit) & 1 for word in words for bit in range(WORD_BITS)]


def bits_to_words(bits):
    if len(bits) % WORD_BITS:
        raise ValueError("bit count is not a whole number of words")
    return [sum(bits[start + bit] << bit for bit in range(WORD_BITS))
            for start in range(0, len(bits), WORD_BITS)]


def codeword_to_words(codeword):
    return bits_to_words(symbols_to_bits(codeword))


def words_to_codeword(words):
    return bits_to_symbols(words_to_bits(words))


def frame(bits, start):
    return bits_to_symbols(bits[start:start + CODEWORD_BITS])


def message_to_transcoded(message):
    bits = symbols_to_bits(message)
    values = []
    for index in range(TRANSCODED_PER_CODEWORD):
        chunk = bits[index * TRANSCODED_BITS:(index + 1) * TRANSCODED_BITS]
        values.append(sum(bit << position for position, bit in enumerate(chunk)))
    return values


def transcoded_to_message(values):
    if len(values) != TRANSCODED_PER_CODEWORD:
        raise ValueError(f"a codeword holds {TRANSCODED_PER_CODEWORD} 257b blocks")
    bits = [(value >> position) & 1 for value in values for position in range(TRANSCODED_BITS)]
    return bits_to_symbols(bits)
