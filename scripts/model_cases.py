#!/usr/bin/env python3
import argparse
import random
import re
import sys
from fractions import Fraction
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
DEFAULT_CASES = REPOSITORY / "tests" / "cases" / "model_cases.txt"
TABLE_PACKAGE = REPOSITORY / "rtl" / "vs_scalar_table_pkg.sv"

QNAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
ONE = 0x3F800000
NEG_ZERO = 0x80000000

ARITY = {
    "mad": 3, "mul": 2, "add": 2, "min": 2, "max": 2,
    "slt": 2, "sge": 2, "seq": 2, "sne": 2,
    "flr": 1, "frc": 1, "rcp": 1, "rsq": 1, "ex2": 1, "lg2": 1,
    "dp3": 8, "dp4": 8,
}


# OPERANDS

def flush(x):
    return x & 0x80000000 if (x >> 23) & 0xFF == 0 else x


def sign(x):
    return x >> 31


def is_nan(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7FFFFF != 0


def is_inf(x):
    return x & 0x7FFFFFFF == POS_INF


def is_zero(x):
    return (x >> 23) & 0xFF == 0


def value(x):
    """Exact value of a flushed, finite operand."""
    significand = Fraction((1 << 23) | (x & 0x7FFFFF), 1 << 23)
    magnitude = significand * Fraction(2) ** (((x >> 23) & 0xFF) - 127)
    return -magnitude if sign(x) else magnitude


# ROUNDING

def round_value(exact):
    """Nearest even with an unbounded exponent, then overflow and flush."""
    negative = exact < 0
    magnitude = -exact if negative else exact
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    kept = scaled.numerator // scaled.denominator
    rest = scaled - kept
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and kept % 2 == 1):
        kept += 1
    if kept == 1 << 24:
        kept >>= 1
        exponent += 1
    bits = NEG_ZERO if negative else 0
    if exponent > 127:
        return bits | POS_INF
    if exponent < -126:
        return bits
    return bits | ((exponent + 127) << 23) | (kept & 0x7FFFFF)


# VECTOR OPERATIONS

def mad(a, b, c):
    a, b, c = flush(a), flush(b), flush(c)
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN
    product_sign = sign(a) ^ sign(b)
    if (is_inf(a) and is_zero(b)) or (is_zero(a) and is_inf(b)):
        return QNAN
    if is_inf(a) or is_inf(b):
        if is_inf(c) and sign(c) != product_sign:
            return QNAN
        return (product_sign << 31) | POS_INF
    if is_inf(c):
        return c
    if is_zero(a) or is_zero(b):
        if is_zero(c):
            return NEG_ZERO if product_sign and sign(c) else 0
        return c
    total = value(a) * value(b) + (0 if is_zero(c) else value(c))
    if total == 0:
        return 0
    return round_value(total)


def mul(a, b):
    return mad(a, b, NEG_ZERO)


def add(a, b):
    return mad(a, ONE, b)


def order_key(x):
    return (~x & 0xFFFFFFFF) if sign(x) else (x | 0x80000000)


def minimum(a, b):
    a, b = flush(a), flush(b)
    if is_nan(a) or is_nan(b):
        return QNAN
    return a if order_key(a) <= order_key(b) else b


def maximum(a, b):
    a, b = flush(a), flush(b)
    if is_nan(a) or is_nan(b):
        return QNAN
    return a if order_key(a) >= order_key(b) else b


def compare(name, a, b):
    a, b = flush(a), flush(b)
    if is_nan(a) or is_nan(b):
        return int(name == "sne")
    left = 0 if is_zero(a) else value(a)
    right = 0 if is_zero(b) else value(b)
    if is_inf(a):
        left = Fraction(-(1 << 200)) if sign(a) else Fraction(1 << 200)
    if is_inf(b):
        right = Fraction(-(1 << 200)) if sign(b) else Fraction(1 << 200)
    return int({"slt": left < right, "sge": left >= right,
                "seq": left == right, "sne": left != right}[name])


def floor_value(a):
    a = flush(a)
    if is_nan(a):
        return QNAN
    if is_inf(a) or is_zero(a):
        return a
    exact = value(a)
    whole = exact.numerator // exact.denominator
    if abs(exact) < 1:
        return 0xBF800000 if exact < 0 else 0
    return round_value(Fraction(whole))


def fraction_part(a):
    floor_bits = floor_value(a)
    return mad(a, ONE, floor_bits ^ NEG_ZERO)


def dot(name, a, b):
    products = [mul(a[k], b[k]) for k in range(4)]
    if name == "dp3":
        products[3] = NEG_ZERO
    return add(add(products[0], products[1]), add(products[2], products[3]))


# SCALAR UNIT

def read_tables(path):
    tables = {"c0": {}, "c1": {}, "c2": {}}
    pattern = re.compile(r"9'h([0-9a-fA-F]+):\s*(c[012])\s*=\s*(-?)\d+'s?d(\d+);")
    for line in path.read_text().splitlines():
        match = pattern.search(line)
        if match:
            key = int(match.group(1), 16)
            number = int(match.group(4))
            tables[match.group(2)][key] = -number if match.group(3) else number
    for name, entries in tables.items():
        if len(entries) != 512:
            sys.exit(f"{path}: {name} has {len(entries)} entries, 512 expected")
    return tables


def polynomial(tables, func, index, d):
    key = (func << 7) | index
    square = (d * d) >> 16
    linear = (tables["c1"][key] * d) >> 16
    quadratic = (tables["c2"][key] * square) >> 16
    return tables["c0"][key] + linear + quadratic


def scalar_fraction(tables, func, index, d):
    q = (polynomial(tables, func, index, d) + 8) >> 4
    return min(max(q, 0), (1 << 23) - 1)


def unbiased(x):
    return ((x >> 23) & 0xFF) - 127


def reciprocal(tables, x):
    x = flush(x)
    if is_nan(x):
        return QNAN
    if is_zero(x):
        return (x & NEG_ZERO) | POS_INF
    if is_inf(x):
        return x & NEG_ZERO
    e, u = unbiased(x), x & 0x7FFFFF
    if u == 0:
        return round_value(Fraction(-1 if sign(x) else 1) / Fraction(2) ** e)
    if e > 125:
        return x & NEG_ZERO
    q = scalar_fraction(tables, 0, u >> 16, u & 0xFFFF)
    return (x & NEG_ZERO) | ((126 - e) << 23) | q


def reciprocal_root(tables, x):
    x = flush(x)
    if is_nan(x):
        return QNAN
    if is_zero(x):
        return (x & NEG_ZERO) | POS_INF
    if sign(x):
        return QNAN
    if is_inf(x):
        return 0
    e, u = unbiased(x), x & 0x7FFFFF
    odd = e & 1
    if odd == 0 and u == 0:
        return (127 - e // 2) << 23
    q = scalar_fraction(tables, 1, (odd << 6) | (u >> 17), (u >> 1) & 0xFFFF)
    return ((126 - (e - odd) // 2) << 23) | q


def exponential(tables, x):
    x = flush(x)
    if is_nan(x):
        return QNAN
    if is_inf(x):
        return 0 if sign(x) else POS_INF
    exact = 0 if is_zero(x) else value(x)
    if exact >= 128:
        return POS_INF
    if exact < -126:
        return 0
    scaled = exact * (1 << 23)
    whole_scaled = scaled.numerator // scaled.denominator
    n = whole_scaled >> 23
    v = whole_scaled & 0x7FFFFF
    q = scalar_fraction(tables, 2, v >> 16, v & 0xFFFF)
    return ((n + 127) << 23) | q


def logarithm(tables, x):
    x = flush(x)
    if is_nan(x):
        return QNAN
    if is_zero(x):
        return NEG_INF
    if sign(x):
        return QNAN
    if is_inf(x):
        return POS_INF
    u = x & 0x7FFFFF
    total = unbiased(x) * (1 << 27)
    if u != 0:
        total += polynomial(tables, 3, u >> 16, u & 0xFFFF)
    if total == 0:
        return 0
    return round_value(Fraction(total, 1 << 27))


# RANDOM CASES

SPECIAL = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000, 0x3F800000,
           0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFFFFFFF]


def random_operand(generator):
    choice = generator.random()
    if choice < 0.1:
        return generator.choice(SPECIAL)
    if choice < 0.6:
        exponent = generator.randint(100, 154)
        return (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)
    return generator.getrandbits(32)


def random_case(generator, tables):
    name = generator.choice(list(ARITY))
    operands = [random_operand(generator) for _ in range(ARITY[name])]
    if name == "mad" and generator.random() < 0.5:
        # addend near the negated product, for cancellation
        product = mul(operands[0], operands[1])
        operands[2] = ((product ^ NEG_ZERO) + generator.randint(-3, 3)) & 0xFFFFFFFF
    if name in ("add", "slt", "sge", "seq", "sne", "min", "max") and generator.random() < 0.3:
        near = (operands[0] ^ generator.choice([0, NEG_ZERO])) + generator.randint(-2, 2)
        operands[1] = near & 0xFFFFFFFF
    if name == "ex2" and generator.random() < 0.7:
        exponent = generator.randint(110, 133)
        operands[0] = ((generator.getrandbits(1) << 31) | (exponent << 23)
                       | generator.getrandbits(23))
    result = evaluate(tables, name, operands)
    width = 1 if name in ("slt", "sge", "seq", "sne") else 8
    return " ".join([name] + [f"{x:08X}" for x in operands] + [f"{result:0{width}X}"])


# CASES

def evaluate(tables, name, operands):
    if name == "mad":
        return mad(*operands)
    if name == "mul":
        return mul(*operands)
    if name == "add":
        return add(*operands)
    if name == "min":
        return minimum(*operands)
    if name == "max":
        return maximum(*operands)
    if name in ("slt", "sge", "seq", "sne"):
        return compare(name, *operands)
    if name == "flr":
        return floor_value(*operands)
    if name == "frc":
        return fraction_part(*operands)
    if name in ("dp3", "dp4"):
        return dot(name, operands[:4], operands[4:])
    scalar = {"rcp": reciprocal, "rsq": reciprocal_root, "ex2": exponential, "lg2": logarithm}
    return scalar[name](tables, *operands)


def main():
    parser = argparse.ArgumentParser(
        description="Check the expected values of the model's number cases by exact arithmetic.")
    parser.add_argument("cases", type=Path, nargs="?", default=DEFAULT_CASES)
    parser.add_argument("--tables", type=Path, default=TABLE_PACKAGE)
    parser.add_argument("--fill", action="store_true",
                        help="print the file with each expected value given as ? computed")
    parser.add_argument("--random", type=int, metavar="COUNT",
                        help="print COUNT random cases instead of checking a file")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    tables = read_tables(arguments.tables)
    if arguments.random:
        generator = random.Random(arguments.seed)
        for _ in range(arguments.random):
            print(random_case(generator, tables))
        return 0

    failures = 0
    count = 0
    output = []
    for number, line in enumerate(arguments.cases.read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            output.append(line)
            continue
        name = fields[0]
        if name not in ARITY or len(fields) != ARITY[name] + 2:
            sys.exit(f"{arguments.cases}:{number}: cannot read '{line}'")
        operands = [int(field, 16) for field in fields[1:-1]]
        result = evaluate(tables, name, operands)
        width = 1 if name in ("slt", "sge", "seq", "sne") else 8
        computed = f"{result:0{width}X}"
        count += 1
        if arguments.fill and fields[-1] == "?":
            comment = line[line.index("#"):] if "#" in line else ""
            text = " ".join([name] + fields[1:-1] + [computed])
            output.append(f"{text:<48} {comment}".rstrip())
            continue
        output.append(line)
        if fields[-1] == "?" or int(fields[-1], 16) != result:
            failures += 1
            print(f"{arguments.cases}:{number}: {name} {' '.join(fields[1:-1])} "
                  f"expected {fields[-1]}, computed {computed}", file=sys.stderr)

    if arguments.fill:
        print("\n".join(output))
    print(f"{count} cases, {failures} wrong", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
