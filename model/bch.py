"""GF(2^11) arithmetic and the shortened BCH code."""

import numpy as np

PRIMITIVE = 0x805
ORDER = 2047
LENGTH = 1024
PARITY = 44
MESSAGE = LENGTH - PARITY
CORRECTABLE = 4

EXP = [0] * (2 * ORDER)
LOG = [0] * (ORDER + 1)
_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x800:
        _value ^= PRIMITIVE
for _power in range(ORDER, 2 * ORDER):
    EXP[_power] = EXP[_power - ORDER]
EXP_ARRAY = np.array(EXP[:ORDER], dtype=np.int64)


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def divide(a, b):
    if b == 0:
        raise ZeroDivisionError("GF(2^11) division by zero")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def power(a, n):
    if a == 0:
        return 0 if n else 1
    return EXP[(LOG[a] * n) % ORDER]


def alpha_power(n):
    return EXP[n % ORDER]


# Binary polynomials are ints, bit d = coefficient of x^d

def poly_multiply(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        a <<= 1
        b >>= 1
    return result


def poly_mod(a, m):
    degree = m.bit_length() - 1
    while a.bit_length() - 1 >= degree:
        a ^= m << (a.bit_length() - 1 - degree)
    return a


def minimal_polynomial(i):
    """Minimal polynomial of alpha^i over GF(2)."""
    coset = []
    j = i % ORDER
    while j not in coset:
        coset.append(j)
        j = (2 * j) % ORDER

    # Multiply out (x + alpha^j) over the coset in GF(2^11)
    coefficients = [1]
    for j in coset:
        root = alpha_power(j)
        shifted = [0] + coefficients
        scaled = [multiply(root, c) for c in coefficients] + [0]
        coefficients = [a ^ b for a, b in zip(shifted, scaled)]
    result = 0
    for d, c in enumerate(coefficients):
        if c not in (0, 1):
            raise ArithmeticError("minimal polynomial not binary")
        result |= c << d
    return result


def generator_polynomial():
    factors = []
    for i in (1, 3, 5, 7):
        m = minimal_polynomial(i)
        if m not in factors:
            factors.append(m)
    g = 1
    for m in factors:
        g = poly_multiply(g, m)
    return g


GENERATOR = generator_polynomial()


def reverse_bits(value, width):
    return int(format(value, f"0{width}b")[::-1], 2)


def word_to_poly(word):
    """Position q (bit q of word) is the coefficient of x^(1023 - q)."""
    return reverse_bits(word, LENGTH)


def poly_to_word(poly):
    return reverse_bits(poly, LENGTH)


def encode(message):
    """Systematic encode: message bit q goes to position q, parity to 980..1023."""
    message_poly = reverse_bits(message, MESSAGE)
    shifted = message_poly << PARITY
    return poly_to_word(shifted ^ poly_mod(shifted, GENERATOR))


def syndromes(word):
    """S1, S3, S5, S7 of a 1024-bit word."""
    bits = np.frombuffer(word.to_bytes(LENGTH // 8, "little"), dtype=np.uint8)
    positions = np.flatnonzero(np.unpackbits(bits, bitorder="little"))
    exponents = (LENGTH - 1) - positions
    result = []
    for i in (1, 3, 5, 7):
        values = EXP_ARRAY[(exponents * i) % ORDER]
        result.append(int(np.bitwise_xor.reduce(values)) if len(values) else 0)
    return tuple(result)


def full_syndromes(odd):
    """S1..S8 from S1, S3, S5, S7 (S2i = Si^2 for a binary word)."""
    s1, s3, s5, s7 = odd
    s2 = multiply(s1, s1)
    s4 = multiply(s2, s2)
    s6 = multiply(s3, s3)
    s8 = multiply(s4, s4)
    return [s1, s2, s3, s4, s5, s6, s7, s8]


def berlekamp_massey(odd):
    """Return (locator coefficients 0..8, length L) for syndromes S1, S3, S5, S7."""
    s = full_syndromes(odd)
    size = 2 * CORRECTABLE + 1
    current = [1] + [0] * (size - 1)
    previous = [1] + [0] * (size - 1)
    length = 0
    gap = 1
    last_discrepancy = 1
    for n in range(2 * CORRECTABLE):
        discrepancy = s[n]
        for i in range(1, length + 1):
            discrepancy ^= multiply(current[i], s[n - i])
        if discrepancy == 0:
            gap += 1
            continue
        factor = divide(discrepancy, last_discrepancy)
        update = list(current)
        for i in range(size - gap):
            update[i + gap] ^= multiply(factor, previous[i])
        if 2 * length <= n:
            previous = current
            length = n + 1 - length
            last_discrepancy = discrepancy
            gap = 1
        else:
            gap += 1
        current = update
    return current, length


def degree(locator):
    return max((i for i, c in enumerate(locator) if c), default=0)


def chien_roots(locator):
    """Positions q in 0..1023 where the locator has a root at alpha^-(1023 - q)."""
    exponents = (LENGTH - 1) - np.arange(LENGTH, dtype=np.int64)
    value = np.zeros(LENGTH, dtype=np.int64)
    for k, c in enumerate(locator):
        if c:
            value ^= EXP_ARRAY[(LOG[c] - exponents * k) % ORDER]
    return [int(q) for q in np.flatnonzero(value == 0)]


def analyse(word_syndrome):
    """BM and count pass of one word: (locator, length, degree, roots in range)."""
    locator, length = berlekamp_massey(word_syndrome)
    return locator, length, degree(locator), chien_roots(locator)
