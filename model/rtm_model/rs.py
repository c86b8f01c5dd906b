"""RS(544,514) encoder and decoder"""

from dataclasses import dataclass, field

from . import gf

CODEWORD_SYMBOLS = 544
MESSAGE_SYMBOLS = 514
PARITY_SYMBOLS = 30
CORRECTABLE_SYMBOLS = 15


def generator_polynomial():
    generator = [1]
    for root in range(PARITY_SYMBOLS):
        generator = gf.poly_multiply(generator, [gf.alpha_power(root), 1])
    return generator


GENERATOR = generator_polynomial()


def parity(message):
    if len(message) != MESSAGE_SYMBOLS:
        raise ValueError(f"message has {len(message)} symbols, not {MESSAGE_SYMBOLS}")

    # Divide message(x) * x^30 by g(x), highest power first
    remainder = [0] * PARITY_SYMBOLS
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for index in range(PARITY_SYMBOLS):
                remainder[index] ^= gf.multiply(feedback, GENERATOR[PARITY_SYMBOLS - 1 - index])
    return remainder


def encode(message):
    return list(message) + parity(message)


def syndromes(word):
    if len(word) != CODEWORD_SYMBOLS:
        raise ValueError(f"word has {len(word)} symbols, not {CODEWORD_SYMBOLS}")
    values = []
    for root in range(PARITY_SYMBOLS):
        x = gf.alpha_power(root)
        value = 0
        for symbol in word:
            value = gf.multiply(value, x) ^ symbol
        values.append(value)
    return values


def berlekamp_massey(syndrome_values):
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for step, syndrome in enumerate(syndrome_values):
        discrepancy = syndrome
        for index in range(1, length + 1):
            if index < len(locator):
                discrepancy ^= gf.multiply(locator[index], syndrome_values[step - index])
        if discrepancy == 0:
            shift += 1
            continue

        # Subtract the scaled, shifted previous locator
        scale = gf.divide(discrepancy, previous_discrepancy)
        updated = locator + [0] * max(0, len(previous) + shift - len(locator))
        for index, coefficient in enumerate(previous):
            updated[index + shift] ^= gf.multiply(scale, coefficient)

        if 2 * length <= step:
            previous = locator
            previous_discrepancy = discrepancy
            length = step + 1 - length
            shift = 1
        else:
            shift += 1
        locator = updated

    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def chien_search(locator):
    # A root at alpha^-p marks an error at power p, which is line index 543 - p
    positions = []
    for power in range(CODEWORD_SYMBOLS):
        if gf.poly_evaluate(locator, gf.alpha_power(-power)) == 0:
            positions.append(CODEWORD_SYMBOLS - 1 - power)
    return sorted(positions)


def forney(syndrome_values, locator, positions):
    evaluator = gf.poly_multiply(syndrome_values, locator)[:PARITY_SYMBOLS]
    derivative = gf.poly_derivative(locator)
    values = []
    for index in positions:
        error_locator = gf.alpha_power(CODEWORD_SYMBOLS - 1 - index)
        inverse = gf.inverse(error_locator)

        # The first generator root is alpha^0, so the value takes one factor of X
        numerator = gf.multiply(error_locator, gf.poly_evaluate(evaluator, inverse))
        values.append(gf.divide(numerator, gf.poly_evaluate(derivative, inverse)))
    return values


@dataclass
class DecodeResult:
    corrected: list
    uncorrectable: bool
    error_count: int
    degree: int
    root_count: int
    nonzero_symbols: int
    reason: str = ""
    positions: list = field(default_factory=list)

    @property
    def few_nonzero(self):
        return self.nonzero_symbols <= CORRECTABLE_SYMBOLS


def decode(word):
    word = list(word)
    syndrome_values = syndromes(word)
    nonzero_symbols = sum(1 for symbol in word if symbol)

    # Take the degree as the register length of the iteration. A locator whose top
    # coefficients cancel then has fewer roots than its degree and fails the count.
    locator, degree = berlekamp_massey(syndrome_values)
    positions = [] if degree > CORRECTABLE_SYMBOLS else chien_search(locator)
    result = DecodeResult(word, True, 0, degree, len(positions), nonzero_symbols)

    # Apply the uncorrectable rules
    if degree > CORRECTABLE_SYMBOLS:
        result.reason = "locator degree above 15"
    elif len(positions) != degree:
        result.reason = "root count differs from degree"
    elif result.few_nonzero:
        result.reason = "15 or fewer nonzero symbols"
    else:
        corrected = list(word)
        for index, value in zip(positions, forney(syndrome_values, locator, positions)):
            corrected[index] ^= value
        result.corrected = corrected
        result.uncorrectable = False
        result.error_count = degree
        result.positions = positions
    return result
