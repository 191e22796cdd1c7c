#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE = REPOSITORY / "rtl" / "vs_scalar_table_pkg.sv"

RCP, RSQ, EX2, LG2 = range(4)
NAMES = ("RCP", "RSQ", "EX2", "LG2")

NAN = 0x7FC00000
INFINITY = 0x7F800000
SIGN = 0x80000000


# TABLES FROM THE PACKAGE

def load_tables(path=PACKAGE):
    entry = re.compile(r"9'h([0-9a-f]{3}): (c[012]) = (-?)\d+'s?d(\d+);")
    tables = {"c0": [0] * 512, "c1": [0] * 512, "c2": [0] * 512}
    found = 0
    for line in Path(path).read_text().splitlines():
        match = entry.search(line)
        if match:
            select, name, minus, value = match.groups()
            tables[name][int(select, 16)] = -int(value) if minus else int(value)
            found += 1
    if found != 3 * 512:
        raise SystemExit(f"{path}: {found} table entries, expected {3 * 512}")
    return tables


TABLES = None


def quadratic(func, index, offset):
    global TABLES
    if TABLES is None:
        TABLES = load_tables()
    select = (func << 7) | index
    square = (offset * offset) >> 16
    return (TABLES["c0"][select]
            + ((TABLES["c1"][select] * offset) >> 16)
            + ((TABLES["c2"][select] * square) >> 16))


def fraction(y):
    return min(max((y + 8) >> 4, 0), (1 << 23) - 1)


def pack(sign, biased, mantissa):
    return (sign << 31) | (biased << 23) | mantissa


# FUNCTIONS

def reciprocal(sign, e, u):
    if u == 0:
        return pack(sign, 0, 0) if e == 127 else pack(sign, 127 - e, 0)
    if e > 125:
        return pack(sign, 0, 0)
    return pack(sign, 126 - e, fraction(quadratic(RCP, u >> 16, u & 0xFFFF)))


def reciprocal_root(e, u):
    parity = e & 1
    if parity == 0 and u == 0:
        return pack(0, 127 - e // 2, 0)
    index = (parity << 6) | (u >> 17)
    offset = (u >> 1) & 0xFFFF
    return pack(0, 126 - (e - parity) // 2, fraction(quadratic(RSQ, index, offset)))


def exponential(sign, e, u, zero):
    significand = 0 if zero else (1 << 23) | u
    if e >= 0:
        magnitude = significand << e
        sticky = 0
    else:
        magnitude = significand >> -e
        sticky = int(significand & ((1 << -e) - 1) != 0)
    scaled = -(magnitude + sticky) if sign else magnitude
    n = scaled >> 23
    v = scaled & 0x7FFFFF
    return pack(0, n + 127, fraction(quadratic(EX2, v >> 16, v & 0xFFFF)))


def logarithm(e, u):
    value = e << 27
    if u != 0:
        value += quadratic(LG2, u >> 16, u & 0xFFFF)
    if value == 0:
        return 0
    sign = int(value < 0)
    magnitude = abs(value)
    top = magnitude.bit_length() - 1
    if top <= 23:
        significand = magnitude << (23 - top)
    else:
        shift = top - 23
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
        if significand == 1 << 24:
            significand >>= 1
            top += 1
    return pack(sign, top - 27 + 127, significand & 0x7FFFFF)


def scalar(func, x):
    """Result of RCP, RSQ, EX2 or LG2 (func 0 to 3) on the binary32 pattern x."""
    sign = x >> 31
    biased = (x >> 23) & 0xFF
    u = x & 0x7FFFFF
    zero = biased == 0
    infinite = biased == 255 and u == 0
    nan = biased == 255 and u != 0
    e = biased - 127

    if nan:
        return NAN

    if func == RCP:
        if zero:
            return pack(sign, 255, 0)
        if infinite:
            return pack(sign, 0, 0)
        return reciprocal(sign, e, u)

    if func == RSQ:
        if zero:
            return pack(sign, 255, 0)
        if sign:
            return NAN
        if infinite:
            return 0
        return reciprocal_root(e, u)

    if func == EX2:
        if infinite:
            return 0 if sign else INFINITY
        if not sign and e >= 7:
            return INFINITY
        if sign and (e >= 7 or (e == 6 and u > 0x7C0000)):
            return 0
        return exponential(sign, e, u, zero)

    if zero:
        return pack(1, 255, 0)
    if sign:
        return NAN
    if infinite:
        return INFINITY
    return logarithm(e, u)


# TEST VECTORS

def special_inputs():
    values = [
        0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000, 0x80400000,
        0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF,
        0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x40000000, 0x3F000000,
        0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x00800001, 0x7F000000,
        0x7E800000, 0x7E800001, 0x7E7FFFFF, 0xFE800001, 0xFF000000, 0x7F000001,
        0x43000000, 0x42FFFFFF, 0x43000001, 0xC2FC0000, 0xC2FC0001, 0xC2FBFFFF,
        0xC3000000, 0xC2FE0000, 0x42FE0000, 0x3E800000, 0x3E7FFFFF, 0x30000000,
        0xB0000000, 0x34000000, 0xB4000000, 0x33FFFFFF, 0xB3FFFFFF, 0xB3800000,
        0x3F3504F3, 0x3FB504F3, 0x40800000, 0x40400000, 0x3EFFFFFF, 0x3F000001,
    ]
    return [(func, value) for func in range(4) for value in values]


def segment_ends(generator):
    vectors = []
    for index in range(128):
        for offset in (0x0000, 0xFFFF):
            u = (index << 16) | offset
            for biased in (1, 126, 127, 128, 253, 254, generator.randrange(1, 255)):
                for func in (RCP, LG2):
                    vectors.append((func, pack(generator.randrange(2), biased, u)))
            for low_bit in (0, 1):
                rsq_u = ((index & 63) << 17) | (offset << 1) | low_bit
                parity = index >> 6
                biased = 127 + parity + 2 * generator.randrange(-63, 63)
                vectors.append((RSQ, pack(0, biased, rsq_u)))
            for n in (0, -1, generator.randrange(-126, 128)):
                scaled = (n << 23) | u
                vectors.append((EX2, exact_float(scaled)))
    return [vector for vector in vectors if vector[1] is not None]


def exact_float(scaled):
    """The binary32 pattern of scaled * 2^-23, or None when it is not exactly representable."""
    if scaled == 0:
        return 0
    sign = int(scaled < 0)
    magnitude = abs(scaled)
    top = magnitude.bit_length() - 1
    if top > 23:
        if magnitude & ((1 << (top - 23)) - 1):
            return None
        significand = magnitude >> (top - 23)
    else:
        significand = magnitude << (23 - top)
    return pack(sign, top - 23 + 127, significand & 0x7FFFFF)


def random_inputs(generator, count):
    vectors = []
    for _ in range(count):
        func = generator.randrange(4)
        kind = generator.randrange(4)
        if kind == 0:
            x = generator.getrandbits(32)
        elif func == EX2 and kind != 3:
            biased = generator.randrange(100, 134)
            x = pack(generator.randrange(2), biased, generator.getrandbits(23))
        elif kind == 3:
            x = pack(generator.randrange(2), generator.randrange(120, 136), generator.getrandbits(23))
        else:
            x = pack(int(func == RCP and generator.randrange(2)), generator.randrange(1, 255),
                           generator.getrandbits(23))
        vectors.append((func, x))
    return vectors


def test_vectors(seed, count):
    """Special cases, both ends of every segment, then count random inputs."""
    generator = random.Random(seed)
    return special_inputs() + segment_ends(generator) + random_inputs(generator, count)


def write_vectors(path, vectors):
    with open(path, "w") as handle:
        for func, x in vectors:
            handle.write(f"{func:01x}{x:08x}{scalar(func, x):08x}\n")


def main():
    parser = argparse.ArgumentParser(description="Test vectors of the scalar unit.")
    parser.add_argument("output", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=20000)
    arguments = parser.parse_args()

    vectors = test_vectors(arguments.seed, arguments.random)
    write_vectors(arguments.output, vectors)
    print(f"{len(vectors)} vectors in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
