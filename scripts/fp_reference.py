#!/usr/bin/env python3
import argparse
import math
import sys
from fractions import Fraction

NAN = 0x7FC0_0000
ONE = 0x3F80_0000
NEGATIVE_ZERO = 0x8000_0000
MINUS_ONE = 0xBF80_0000

OPCODES = {
    "MOV": 0x01, "MUL": 0x02, "ADD": 0x03, "MAD": 0x04, "DP3": 0x05, "DP4": 0x06,
    "MIN": 0x07, "MAX": 0x08, "SLT": 0x09, "SGE": 0x0A, "SEQ": 0x0B, "SNE": 0x0C,
    "FRC": 0x0D, "FLR": 0x0E, "RCP": 0x10, "RSQ": 0x11, "EX2": 0x12, "LG2": 0x13,
}
COMPARES = ("SLT", "SGE", "SEQ", "SNE")


# FIELDS

def sign_of(bits):
    return (bits >> 31) & 1


def exponent_of(bits):
    return (bits >> 23) & 0xFF


def fraction_of(bits):
    return bits & 0x7F_FFFF


def is_nan(bits):
    return exponent_of(bits) == 0xFF and fraction_of(bits) != 0


def is_inf(bits):
    return exponent_of(bits) == 0xFF and fraction_of(bits) == 0


def is_zero(bits):
    """Zero after the denormal flush."""
    return exponent_of(bits) == 0


def flush(bits):
    return bits & 0x8000_0000 if is_zero(bits) else bits


def infinity(sign):
    return (sign << 31) | 0x7F80_0000


def zero(sign):
    return sign << 31


def magnitude(bits):
    """Exact magnitude of a finite value, denormals read as zero."""
    if is_zero(bits):
        return Fraction(0)
    significand = (1 << 23) | fraction_of(bits)
    return Fraction(significand) * Fraction(2) ** (exponent_of(bits) - 150)


def value(bits):
    """Exact signed value of a finite value, denormals read as zero."""
    return -magnitude(bits) if sign_of(bits) else magnitude(bits)


# ROUNDING

def round_value(exact):
    """Round a non-zero exact value once to nearest even, then apply overflow and the flush."""
    sign = 1 if exact < 0 else 0
    size = abs(exact)
    numerator = size.numerator
    denominator = size.denominator
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        below = numerator < (denominator << exponent)
    else:
        below = (numerator << -exponent) < denominator
    if below:
        exponent -= 1
    scale = 23 - exponent
    if scale >= 0:
        quotient, remainder = divmod(numerator << scale, denominator)
        divisor = denominator
    else:
        divisor = denominator << -scale
        quotient, remainder = divmod(numerator, divisor)
    twice = 2 * remainder
    if twice > divisor or (twice == divisor and quotient & 1):
        quotient += 1
    if quotient == 1 << 24:
        quotient >>= 1
        exponent += 1
    if exponent > 127:
        return infinity(sign)
    if exponent < -126:
        return zero(sign)
    return (sign << 31) | ((exponent + 127) << 23) | (quotient - (1 << 23))


# ARITHMETIC

def mad(a, b, c):
    """a * b + c, rounded once."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return NAN
    if (is_inf(a) and is_zero(b)) or (is_zero(a) and is_inf(b)):
        return NAN
    product_sign = sign_of(a) ^ sign_of(b)
    product_inf = is_inf(a) or is_inf(b)
    if product_inf and is_inf(c) and product_sign != sign_of(c):
        return NAN
    if product_inf:
        return infinity(product_sign)
    if is_inf(c):
        return c
    product = magnitude(a) * magnitude(b)
    if product_sign:
        product = -product
    exact = product + value(c)
    if exact == 0:
        return zero(product_sign & sign_of(c))
    return round_value(exact)


def mul(a, b):
    return mad(a, b, NEGATIVE_ZERO)


def add(a, b):
    return mad(a, ONE, b)


def mov(a):
    return mad(a, ONE, NEGATIVE_ZERO)


def flr(a):
    if is_nan(a):
        return NAN
    if is_inf(a):
        return a
    if is_zero(a):
        return zero(sign_of(a))
    exponent = exponent_of(a)
    if exponent < 127:
        return MINUS_ONE if sign_of(a) else 0
    if exponent >= 150:
        return a
    return round_value(Fraction(math.floor(value(a))))


def frc(a):
    return mad(a, ONE, flr(a) ^ 0x8000_0000)


def order_less(a, b):
    """Sign-magnitude order of flushed operands, in which -0 is below +0."""
    a = flush(a)
    b = flush(b)
    if sign_of(a) != sign_of(b):
        return sign_of(a) == 1
    if sign_of(a):
        return (a & 0x7FFF_FFFF) > (b & 0x7FFF_FFFF)
    return (a & 0x7FFF_FFFF) < (b & 0x7FFF_FFFF)


def fmin(a, b):
    if is_nan(a) or is_nan(b):
        return NAN
    return flush(a) if order_less(a, b) else flush(b)


def fmax(a, b):
    if is_nan(a) or is_nan(b):
        return NAN
    return flush(b) if order_less(a, b) else flush(a)


def compare(name, a, b):
    """IEEE compare of the flushed operands; True or False."""
    if is_nan(a) or is_nan(b):
        return name == "SNE"
    left = ordered_key(a)
    right = ordered_key(b)
    if name == "SLT":
        return left < right
    if name == "SGE":
        return left >= right
    if name == "SEQ":
        return left == right
    return left != right


def ordered_key(bits):
    """A number ordered as the IEEE value, with infinities beyond every finite value."""
    if is_inf(bits):
        return Fraction(-(2 ** 200)) if sign_of(bits) else Fraction(2 ** 200)
    return value(bits)


def dot(a, b, components):
    """DP3 (components 3) or DP4 (components 4): (p0 + p1) + (p2 + p3), each step an ADD."""
    products = [mul(a[k], b[k]) for k in range(4)]
    if components == 3:
        products[3] = NEGATIVE_ZERO
    return add(add(products[0], products[1]), add(products[2], products[3]))


# VECTOR OPERATIONS

def lane(name, a, b, c):
    """Result of one lane for the lane operations; DP3 and DP4 give the lane's product."""
    if name == "MOV":
        return mov(a)
    if name in ("MUL", "DP3", "DP4"):
        return mul(a, b)
    if name == "ADD":
        return add(a, b)
    if name == "MAD":
        return mad(a, b, c)
    if name == "FRC":
        return frc(a)
    if name == "FLR":
        return flr(a)
    if name == "MIN":
        return fmin(a, b)
    if name == "MAX":
        return fmax(a, b)
    if name in COMPARES:
        return ONE if compare(name, a, b) else 0
    raise ValueError(f"{name} is not a lane operation")


def vector(name, a, b, c):
    """Four-component result of a vector operation, x first."""
    if name == "DP3":
        return [dot(a, b, 3)] * 4
    if name == "DP4":
        return [dot(a, b, 4)] * 4
    return [lane(name, a[k], b[k], c[k]) for k in range(4)]


def main():
    parser = argparse.ArgumentParser(description="Evaluate one vector operation on hexadecimal words.")
    parser.add_argument("op", choices=sorted(name for name in OPCODES if name not in ("RCP", "RSQ", "EX2", "LG2")))
    parser.add_argument("words", nargs="+", help="operand words, x first: a0 a1 a2 a3 [b0 .. b3 [c0 .. c3]]")
    arguments = parser.parse_args()
    words = [int(word, 16) for word in arguments.words] + [0] * 12
    a, b, c = words[0:4], words[4:8], words[8:12]
    print(" ".join(f"{word:08x}" for word in vector(arguments.op, a, b, c)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
