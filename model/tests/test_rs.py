"""RS(544,514) tests"""

import random
import sys
import time
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from rtm_model import gf, rs


def random_codeword(rng):
    return rs.encode([rng.randrange(gf.FIELD_SIZE) for _ in range(rs.MESSAGE_SYMBOLS)])


def add_errors(rng, word, count, positions=None):
    word = list(word)
    for position in positions or rng.sample(range(rs.CODEWORD_SYMBOLS), count):
        word[position] ^= rng.randrange(1, gf.FIELD_SIZE)
    return word


def evaluate_at_power(word, exponent):
    # Sum each symbol times alpha to its power, without Horner's rule
    value = 0
    for index, symbol in enumerate(word):
        value ^= gf.multiply(symbol, gf.alpha_power(exponent * (rs.CODEWORD_SYMBOLS - 1 - index)))
    return value


class GeneratorTest(unittest.TestCase):
    def test_generator_roots(self):
        self.assertEqual(len(rs.GENERATOR), rs.PARITY_SYMBOLS + 1)
        self.assertEqual(rs.GENERATOR[-1], 1)
        for exponent in range(rs.PARITY_SYMBOLS):
            self.assertEqual(gf.poly_evaluate(rs.GENERATOR, gf.alpha_power(exponent)), 0, exponent)
        self.assertNotEqual(gf.poly_evaluate(rs.GENERATOR, gf.alpha_power(rs.PARITY_SYMBOLS)), 0)
        self.assertNotEqual(gf.poly_evaluate(rs.GENERATOR, gf.alpha_power(-1)), 0)

    def test_generator_weight_is_minimum_distance(self):
        self.assertTrue(all(rs.GENERATOR))


class EncoderTest(unittest.TestCase):
    def test_codewords_have_zero_syndromes(self):
        rng = random.Random(20)
        for trial in range(20):
            message = [rng.randrange(gf.FIELD_SIZE) for _ in range(rs.MESSAGE_SYMBOLS)]
            codeword = rs.encode(message)
            self.assertEqual(codeword[:rs.MESSAGE_SYMBOLS], message)
            for exponent in range(rs.PARITY_SYMBOLS):
                self.assertEqual(evaluate_at_power(codeword, exponent), 0, (trial, exponent))

    def test_syndromes_match_direct_evaluation(self):
        rng = random.Random(21)
        word = [rng.randrange(gf.FIELD_SIZE) for _ in range(rs.CODEWORD_SYMBOLS)]
        expected = [evaluate_at_power(word, exponent) for exponent in range(rs.PARITY_SYMBOLS)]
        self.assertEqual(rs.syndromes(word), expected)

    def test_single_error_syndromes(self):
        # One error of value e at power p gives S_j = e * alpha^(j p)
        word = [0] * rs.CODEWORD_SYMBOLS
        word[100] = 0x2a5
        power = rs.CODEWORD_SYMBOLS - 1 - 100
        expected = [gf.multiply(0x2a5, gf.alpha_power(j * power)) for j in range(rs.PARITY_SYMBOLS)]
        self.assertEqual(rs.syndromes(word), expected)

    def test_shifted_generator_is_codeword(self):
        message = [0] * (rs.MESSAGE_SYMBOLS - 1) + [1]
        codeword = rs.encode(message)
        self.assertEqual(codeword[rs.MESSAGE_SYMBOLS - 1:], list(reversed(rs.GENERATOR)))

    def test_minimum_distance(self):
        rng = random.Random(22)
        for trial in range(300):
            message = [0] * rs.MESSAGE_SYMBOLS
            for position in rng.sample(range(rs.MESSAGE_SYMBOLS), rng.randint(1, 3)):
                message[position] = rng.randrange(1, gf.FIELD_SIZE)
            weight = sum(1 for symbol in rs.encode(message) if symbol)
            self.assertGreaterEqual(weight, 2 * rs.CORRECTABLE_SYMBOLS + 1, trial)


class DecoderTest(unittest.TestCase):
    def test_corrects_up_to_fifteen_errors(self):
        rng = random.Random(30)
        for count in range(rs.CORRECTABLE_SYMBOLS + 1):
            for trial in range(4):
                codeword = random_codeword(rng)
                result = rs.decode(add_errors(rng, codeword, count))
                self.assertFalse(result.uncorrectable, (count, trial, result.reason))
                self.assertEqual(result.error_count, count)
                self.assertEqual(result.corrected, codeword)
            print(f"  {count} errors corrected", flush=True)

    def test_corrects_errors_at_the_ends(self):
        rng = random.Random(31)
        codeword = random_codeword(rng)
        positions = [0, 1, 513, 514, 542, 543]
        result = rs.decode(add_errors(rng, codeword, 0, positions))
        self.assertEqual(result.corrected, codeword)
        self.assertEqual(result.positions, positions)

    def test_sixteen_to_twenty_errors_are_uncorrectable(self):
        rng = random.Random(32)
        for count in range(16, 21):
            for trial in range(4):
                result = rs.decode(add_errors(rng, random_codeword(rng), count))
                self.assertTrue(result.uncorrectable, (count, trial))
                self.assertEqual(result.error_count, 0)
            print(f"  {count} errors flagged", flush=True)

    def test_degree_above_fifteen(self):
        # A word with S_0 to S_28 zero and S_29 nonzero needs a locator of length 30
        factor = [1]
        for exponent in range(rs.PARITY_SYMBOLS - 1):
            factor = gf.poly_multiply(factor, [gf.alpha_power(exponent), 1])
        word = [0] * (rs.CODEWORD_SYMBOLS - len(factor)) + list(reversed(factor))
        syndrome_values = rs.syndromes(word)
        self.assertFalse(any(syndrome_values[:-1]))
        self.assertTrue(syndrome_values[-1])
        result = rs.decode(word)
        self.assertTrue(result.uncorrectable)
        self.assertEqual(result.degree, rs.PARITY_SYMBOLS)
        self.assertEqual(result.reason, "locator degree above 15")

    def test_all_zero_word_is_uncorrectable(self):
        result = rs.decode([0] * rs.CODEWORD_SYMBOLS)
        self.assertTrue(result.uncorrectable)
        self.assertEqual(result.reason, "15 or fewer nonzero symbols")

    def test_few_nonzero_symbols_are_uncorrectable(self):
        rng = random.Random(33)
        for count in (1, 8, 15):
            word = add_errors(rng, [0] * rs.CODEWORD_SYMBOLS, count)
            result = rs.decode(word)
            self.assertTrue(result.uncorrectable, count)
            self.assertEqual(result.degree, count)
            self.assertEqual(result.root_count, count)

    def test_sixteen_nonzero_symbols_can_be_correct(self):
        # Cancel 15 of the 31 symbols of a minimum-weight codeword
        rng = random.Random(34)
        codeword = rs.encode([0] * (rs.MESSAGE_SYMBOLS - 1) + [rng.randrange(1, gf.FIELD_SIZE)])
        support = [index for index, symbol in enumerate(codeword) if symbol]
        word = list(codeword)
        for index in rng.sample(support, rs.CORRECTABLE_SYMBOLS):
            word[index] = 0
        result = rs.decode(word)
        self.assertEqual(result.nonzero_symbols, 16)
        self.assertFalse(result.uncorrectable)
        self.assertEqual(result.error_count, rs.CORRECTABLE_SYMBOLS)
        self.assertEqual(result.corrected, codeword)

    def test_correctable_results_are_codewords(self):
        rng = random.Random(35)
        for trial in range(40):
            word = add_errors(rng, random_codeword(rng), rng.randint(10, 20))
            result = rs.decode(word)
            if not result.uncorrectable:
                self.assertFalse(any(rs.syndromes(result.corrected)), trial)
                changed = sum(1 for a, b in zip(word, result.corrected) if a != b)
                self.assertEqual(changed, result.error_count)

    def test_decode_time(self):
        rng = random.Random(36)
        word = add_errors(rng, random_codeword(rng), rs.CORRECTABLE_SYMBOLS)
        start = time.perf_counter()
        rs.decode(word)
        self.assertLess(time.perf_counter() - start, 0.5)


if __name__ == "__main__":
    unittest.main()
