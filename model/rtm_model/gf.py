"""GF(2^10) arithmetic"""

SYMBOL_BITS = 10
FIELD_SIZE = 1 << SYMBOL_BITS
ORDER = FIELD_SIZE - 1
POLYNOMIAL = 0x409


def multiply_bitwise(a, b):
    product = 0
    shifted = a
    for bit in range(SYMBOL_BITS):
        if (b >> bit) & 1:
            product ^= shifted
        shifted <<= 1
        if shifted & FIELD_SIZE:
            shifted ^= POLYNOMIAL
    return product


def _build_tables():
    exp = [0] * (2 * ORDER)
    log = [None] * FIELD_SIZE
    value = 1
    for power in range(ORDER):
        exp[power] = value
        log[value] = power
        value = multiply_bitwise(value, 2)
    for power in range(ORDER, 2 * ORDER):
        exp[power] = exp[power - ORDER]
    return exp, log


EXP, LOG = _build_tables()


def alpha_power(exponent):
    return EXP[exponent % ORDER]


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^10)")
    return EXP[(ORDER - LOG[a]) % ORDER]


def divide(a, b):
    return multiply(a, inverse(b))


def power(a, exponent):
    if a == 0:
        return 0 if exponent else 1
    return EXP[(LOG[a] * exponent) % ORDER]


# Polynomials are lists of coefficients, lowest power first

def poly_multiply(p, q):
    product = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        if a:
            for j, b in enumerate(q):
                product[i + j] ^= multiply(a, b)
    return product


def poly_evaluate(p, x):
    value = 0
    for coefficient in reversed(p):
        value = multiply(value, x) ^ coefficient
    return value


def poly_degree(p):
    for index in range(len(p) - 1, -1, -1):
        if p[index]:
            return index
    return -1


def poly_derivative(p):
    # Even powers vanish in characteristic 2
    return [p[i] if i % 2 else 0 for i in range(1, len(p))]
