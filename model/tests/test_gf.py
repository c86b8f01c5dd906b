"""GF(2^10) tests"""

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from rtm_model import gf


class FieldTest(unittest.TestCase):
    def test_alpha_is_primitive(self):
        powers = set()
        value = 1
        for _ in range(gf.ORDER):
            powers.add(value)
            value = gf.multiply_bitwise(value, 2)
        self.assertEqual(value, 1)
        self.assertEqual(len(powers), gf.ORDER)

    def test_alpha_ten_reduces_by_polynomial(self):
        # x^10 = x^3 + 1
        self.assertEqual(gf.alpha_power(10), 0b1001)
        self.assertEqual(gf.alpha_power(9), 0x200)
        self.assertEqual(gf.alpha_power(gf.ORDER), 1)

    def test_tables_match_bitwise_multiply(self):
        rng = random.Random(10)
        for _ in range(5000):
            a = rng.randrange(gf.FIELD_SIZE)
            b = rng.randrange(gf.FIELD_SIZE)
            self.assertEqual(gf.multiply(a, b), gf.multiply_bitwise(a, b))

    def test_inverse(self):
        for a in range(1, gf.FIELD_SIZE):
            self.assertEqual(gf.multiply(a, gf.inverse(a)), 1)

    def test_polynomial_evaluation(self):
        # (x + 3)(x + 5) at x = 7, expanded by hand in characteristic 2
        product = gf.poly_multiply([3, 1], [5, 1])
        self.assertEqual(product, [gf.multiply(3, 5), 3 ^ 5, 1])
        self.assertEqual(gf.poly_evaluate(product, 7), gf.multiply(7 ^ 3, 7 ^ 5))
        self.assertEqual(gf.poly_derivative([1, 2, 3, 4]), [2, 0, 4])


if __name__ == "__main__":
    unittest.main()
