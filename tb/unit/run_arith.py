#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
# A patched copy of rtl/ and tb/ (make eco-src) has no scripts/ or tests/: run from the checkout's
# root, it takes them from there and the RTL and testbenches from the copy.
TOOLS = REPOSITORY if (REPOSITORY / "scripts").is_dir() else Path.cwd()
sys.path.insert(0, str(TOOLS / "scripts"))

import fp_reference as fp  # noqa: E402

CELL_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
LANE_SOURCES = ["rtl/vs_pkg.sv", "rtl/vs_clock_gate.sv", "rtl/vs_lzc.sv", "rtl/vs_fp_round.sv", "rtl/vs_lane.sv"]
DATAPATH_SOURCES = LANE_SOURCES + ["rtl/vs_fp_add.sv", "rtl/vs_dot_tree.sv", "rtl/vs_datapath.sv"]
SCALAR_SOURCES = {
    "stub": ["tb/unit/vs_scalar_stub.sv"],
    "rtl": ["rtl/vs_scalar_table_pkg.sv", "rtl/vs_scalar.sv"],
}

LANE_OPS = ["MOV", "MUL", "ADD", "MAD", "DP3", "DP4", "MIN", "MAX", "SLT", "SGE", "SEQ", "SNE", "FRC", "FLR"]
SCALAR_OPS = ["RCP", "RSQ", "EX2", "LG2"]
IDLE_OPCODES = [0x00, 0x19, 0x20, 0x23, 0x25, 0x3F]
HAND_CASES = TOOLS / "tests/cases/model_cases.txt"


# HAND-WRITTEN CASES

def hand_cases(scalar):
    """Lane and datapath vector lines from the hand-written cases, each checked against the reference."""
    lane_lines = []
    datapath_lines = []
    mismatches = 0
    for number, line in enumerate(HAND_CASES.read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        name = fields[0].upper()
        words = [int(field, 16) for field in fields[1:]]
        expected = words[-1]
        if name in ("DP3", "DP4"):
            a, b = words[0:4], words[4:8]
            reference = fp.vector(name, a, b, [0] * 4)[0]
            datapath_lines.append(f"{fp.OPCODES[name]:02x}00{pack(a)}{pack(b)}{pack([0] * 4)}{pack([expected] * 4)}04")
        elif name in SCALAR_OPS:
            reference = scalar(fp.OPCODES[name] & 3, words[0]) if scalar else expected
            if scalar:
                a = [words[0], 0x3F80_0000, 0, 0x8000_0000]
                datapath_lines.append(f"{fp.OPCODES[name]:02x}00{pack(a)}{pack([0] * 4)}{pack([0] * 4)}"
                                      f"{pack([expected] * 4)}04")
        elif name in fp.COMPARES:
            a, b = words[0], words[1]
            reference = int(fp.compare(name, a, b))
            flags = 0x6 | expected
            lane_lines.append(f"{fp.OPCODES[name]:02x}{a:08x}{b:08x}{0:08x}{fp.ONE if expected else 0:08x}{flags:02x}")
        elif name in LANE_OPS:
            a, b, c = (words[:-1] + [0, 0])[0:3]
            reference = fp.lane(name, a, b, c)
            lane_lines.append(f"{fp.OPCODES[name]:02x}{a:08x}{b:08x}{c:08x}{expected:08x}04")
        else:
            raise SystemExit(f"{HAND_CASES.name} line {number}: unknown operation {fields[0]}")
        if reference != expected:
            mismatches += 1
            print(f"reference gives {reference:08x} for {HAND_CASES.name} line {number}: {line.strip()}")
    return lane_lines, datapath_lines, mismatches


# OPERAND GENERATORS

def word(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def from_value(exact):
    """Nearest word to an exact non-zero value (rounded, so it may saturate or flush)."""
    return fp.round_value(Fraction(exact))


SPECIALS = [
    0x0000_0000, 0x8000_0000, 0x7F80_0000, 0xFF80_0000, 0x7FC0_0000, 0xFFC0_0000, 0x7F80_0001,
    0x3F80_0000, 0xBF80_0000, 0x7F7F_FFFF, 0xFF7F_FFFF, 0x0080_0000, 0x8080_0000, 0x0000_0001,
    0x807F_FFFF, 0x3F00_0000, 0xBF00_0000, 0x4B00_0000, 0xCB00_0000, 0x4AFF_FFFF, 0xCAFF_FFFF,
    0x3F7F_FFFF, 0xBF7F_FFFF, 0xB080_0000, 0x3FC0_0000, 0xBFC0_0000,
]


def special(rng):
    choice = rng.randrange(6)
    if choice == 0:
        return word(rng.randrange(2), 0, rng.getrandbits(23))
    if choice == 1:
        return word(rng.randrange(2), 0xFF, rng.getrandbits(23) | rng.choice([1, 1 << 22]))
    return rng.choice(SPECIALS)


def operand(rng, centre=127):
    kind = rng.randrange(100)
    sign = rng.randrange(2)
    if kind < 12:
        return rng.getrandbits(32)
    if kind < 26:
        return special(rng)
    if kind < 50:
        exponent = min(254, max(1, centre + rng.randint(-20, 20)))
        return word(sign, exponent, rng.getrandbits(23))
    if kind < 72:
        bits = rng.randint(0, 12)
        fraction = (rng.getrandbits(bits) << (23 - bits)) if bits else 0
        exponent = min(254, max(1, centre + rng.randint(-12, 12)))
        return word(sign, exponent, fraction)
    if kind < 84:
        exponent = rng.randint(120, 152)
        fraction = rng.getrandbits(23)
        if rng.randrange(2):
            fraction &= ~((1 << max(0, 150 - exponent)) - 1) & 0x7F_FFFF
            fraction |= rng.choice([0, 1, 1 << max(0, 149 - exponent)]) & 0x7F_FFFF
        return word(sign, exponent, fraction)
    return word(sign, rng.randint(1, 254), rng.getrandbits(23))


def exponent_of(bits):
    return (bits >> 23) & 0xFF


def near_product(rng, target):
    """Two normal factors whose exponents sum to about target (biased result exponent)."""
    first = rng.randint(max(1, target - 127 + 1), min(254, target + 127 - 1))
    second = min(254, max(1, target + 127 - first + rng.randint(-2, 2)))
    return (word(rng.randrange(2), first, rng.getrandbits(23)),
            word(rng.randrange(2), second, rng.getrandbits(23)))


def mad_case(rng):
    """Operands for MAD aimed at the alignment, cancellation and rounding corners."""
    kind = rng.randrange(11)
    if kind == 10:
        # Sums that round up into infinity, or stay just below it.
        sign = rng.randrange(2)
        a = word(sign, 254, 0x7F_FFFF - rng.randint(0, 2))
        c = word(sign ^ (rng.randrange(4) == 0), 254 - rng.randint(22, 26), rng.getrandbits(23) if rng.randrange(2) else 0)
        return a, 0x3F80_0000, c
    if kind >= 8:
        # A product that lands exactly on a tie or on a representable value, with an addend far below it.
        # Three times an odd significand below 2^24 * 2 / 3 has exactly 25 bits, a tie.
        fraction = rng.randrange(0x2A_AAAA) | 1
        if rng.randrange(4) == 0:
            fraction &= ~((1 << rng.randint(1, 22)) - 1) & 0x7F_FFFF
        a = word(rng.randrange(2), rng.randint(100, 150), fraction)
        b = word(rng.randrange(2), rng.randint(100, 150), 0x40_0000)
        distance = rng.randint(20, 90)
        exponent = min(254, max(1, exponent_of(a) + exponent_of(b) - 127 - distance))
        return a, b, word(rng.randrange(2), exponent, rng.getrandbits(23) if rng.randrange(2) else 0)
    if kind == 0:
        a, b = operand(rng), operand(rng)
        product = fp.mul(a, b)
        if fp.is_nan(product) or fp.is_inf(product) or fp.is_zero(product):
            return a, b, operand(rng)
        c = (product ^ 0x8000_0000) + rng.randint(-3, 3)
        return a, b, c & 0xFFFF_FFFF
    if kind == 1:
        a, b = operand(rng), operand(rng)
        if fp.is_nan(a) or fp.is_nan(b) or fp.is_inf(a) or fp.is_inf(b) or fp.is_zero(a) or fp.is_zero(b):
            return a, b, operand(rng)
        exact = fp.value(a) * fp.value(b)
        top = exact.numerator.bit_length() - exact.denominator.bit_length()
        unit = Fraction(2) ** (top - rng.randint(1, 30))
        truncated = (exact // unit) * unit
        if truncated == 0:
            return a, b, operand(rng)
        return a, b, from_value(-truncated)
    if kind == 2:
        a, b = operand(rng), operand(rng)
        shift = rng.randint(-60, 60)
        exponent = exponent_of(a) + exponent_of(b) - 127 + shift
        exponent = min(254, max(1, exponent))
        return a, b, word(rng.randrange(2), exponent, rng.getrandbits(23) if rng.randrange(2) else 0)
    if kind == 3:
        a, b = near_product(rng, rng.randint(-4, 4))
        return a, b, rng.choice([0x8000_0000, 0, word(rng.randrange(2), rng.randint(1, 3), rng.getrandbits(23))])
    if kind == 4:
        a, b = near_product(rng, 254 + rng.randint(-3, 3))
        return a, b, rng.choice([0x8000_0000, word(rng.randrange(2), 254, rng.getrandbits(23))])
    if kind == 5:
        scale = rng.randint(-150, -100)
        return (from_value(Fraction(18631) * Fraction(2) ** scale),
                from_value(Fraction(1801) * Fraction(2) ** (-151 - scale)),
                rng.choice([0x8000_0000, 0, 0x0000_0001]))
    if kind == 6:
        a = operand(rng)
        c = word(rng.randrange(2), min(254, max(1, exponent_of(a) + rng.randint(-26, 26))), rng.getrandbits(23))
        return a, 0x3F80_0000, c
    return operand(rng), operand(rng), operand(rng)


def compare_case(rng):
    a = operand(rng)
    kind = rng.randrange(5)
    if kind == 0:
        return a, a
    if kind == 1:
        return a, a ^ 0x8000_0000
    if kind == 2:
        return rng.choice([0, 0x8000_0000, 1, 0x8000_0001]), rng.choice([0, 0x8000_0000, 0x007F_FFFF, 0x807F_FFFF])
    if kind == 3:
        return a, (a + rng.choice([-1, 1])) & 0xFFFF_FFFF
    return a, operand(rng)


def lane_operands(rng, name):
    """a, b and c of one lane for operation name."""
    if name in ("MAD", "MUL", "DP3", "DP4"):
        a, b, c = mad_case(rng)
        return a, b, c
    if name == "ADD":
        a, _, c = mad_case(rng)
        return a, c, operand(rng)
    if name in ("FRC", "FLR"):
        if rng.randrange(3) == 0:
            return word(rng.randrange(2), rng.randint(90, 126), rng.getrandbits(23)), operand(rng), operand(rng)
        return operand(rng), operand(rng), operand(rng)
    if name in ("MIN", "MAX") or name in fp.COMPARES:
        a, b = compare_case(rng)
        return a, b, operand(rng)
    return operand(rng), operand(rng), operand(rng)


# VECTOR FILES

def lane_vectors(rng, count):
    lines = []
    for _ in range(count):
        if rng.randrange(20) == 0:
            opcode = rng.choice(IDLE_OPCODES + [fp.OPCODES[name] for name in SCALAR_OPS])
            a, b, c = operand(rng), operand(rng), operand(rng)
            lines.append(f"{opcode:02x}{a:08x}{b:08x}{c:08x}{0:08x}00")
            continue
        name = rng.choice(LANE_OPS)
        a, b, c = lane_operands(rng, name)
        expected = fp.lane(name, a, b, c)
        flags = 0x4
        if name in fp.COMPARES:
            flags |= 0x2 | (1 if expected == fp.ONE else 0)
        lines.append(f"{fp.OPCODES[name]:02x}{a:08x}{b:08x}{c:08x}{expected:08x}{flags:02x}")
    return lines


def stub_scalar(func, x):
    """Function of the testbench's stand-in scalar unit."""
    return x ^ ((func << 30) | (func << 28) | 0x5A5_A5A5)


def pack(words):
    return "".join(f"{value:08x}" for value in reversed(words))


def dot_operands(rng):
    kind = rng.randrange(5)
    if kind == 4:
        # Pairs of products a few units apart with opposite signs.
        a = [operand(rng) for _ in range(4)]
        a[1] = (a[0] ^ 0x8000_0000) + rng.randint(-2, 2) & 0xFFFF_FFFF
        a[3] = (a[2] ^ 0x8000_0000) + rng.randint(-2, 2) & 0xFFFF_FFFF
        return a, [0x3F80_0000] * 4
    if kind == 0:
        a = [operand(rng) for _ in range(4)]
        b = [operand(rng) for _ in range(4)]
        b[1] = a[0] ^ 0x8000_0000
        a[1] = b[0]
        b[3] = a[2] ^ rng.choice([0x8000_0000, 0])
        a[3] = b[2]
        return a, b
    if kind == 1:
        return ([rng.choice([0xBF80_0000, 0x3F80_0000, 0, 0x8000_0000]) for _ in range(4)],
                [rng.choice([0, 0x8000_0000, 0x0000_0010, 0x8000_0010]) for _ in range(4)])
    if kind == 2:
        cases = [mad_case(rng) for _ in range(4)]
        return [case[0] for case in cases], [case[1] for case in cases]
    return [operand(rng) for _ in range(4)], [operand(rng) for _ in range(4)]


def datapath_vectors(rng, count, scalar):
    lines = []
    for _ in range(count):
        comp = rng.randrange(4)
        if rng.randrange(10) == 0:
            opcode = rng.choice(IDLE_OPCODES)
            a, b, c = ([operand(rng) for _ in range(4)] for _ in range(3))
            lines.append(f"{opcode:02x}{comp:02x}{pack(a)}{pack(b)}{pack(c)}{pack([0] * 4)}00")
            continue
        name = rng.choice(LANE_OPS + SCALAR_OPS + ["DP3", "DP4"])
        if name in SCALAR_OPS:
            a, b, c = ([operand(rng) for _ in range(4)] for _ in range(3))
            func = fp.OPCODES[name] & 3
            expected = [scalar(func, a[comp])] * 4
        else:
            if name in ("DP3", "DP4"):
                a, b = dot_operands(rng)
                c = [operand(rng) for _ in range(4)]
            else:
                a, b, c = zip(*(lane_operands(rng, name) for _ in range(4)))
            expected = fp.vector(name, list(a), list(b), list(c))
        flags = 0x4
        if name in fp.COMPARES:
            flags |= 0x2 | (1 if expected[comp] == fp.ONE else 0)
        lines.append(f"{fp.OPCODES[name]:02x}{comp:02x}{pack(a)}{pack(b)}{pack(c)}{pack(expected)}{flags:02x}")
    return lines


# BUILD AND RUN

def build(top, sources, folder):
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / f"obj_{top}" / f"V{top}"
    inputs = [REPOSITORY / source for source in sources] + [REPOSITORY / "tb/unit" / f"{top}.sv"]
    if binary.exists() and all(path.stat().st_mtime < binary.stat().st_mtime for path in inputs):
        return binary
    command = [
        "verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
        "--top-module", top, "--Mdir", str(folder / f"obj_{top}"),
        *[str(REPOSITORY / source) for source in sources], str(REPOSITORY / "tb/unit" / f"{top}.sv"),
        "-v", str(CELL_MODELS / "sg13g2_stdcell.v"), "-v", str(CELL_MODELS / "sg13g2_udp.v"),
    ]
    log = folder / f"build_{top}.log"
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(log.read_text()[-3000:])
        raise SystemExit(f"build of {top} failed, see {log}")
    return binary


def run(binary, vectors, count, seed, stall):
    command = [str(binary), f"+vectors={vectors}", f"+count={count}", f"+seed={seed}", f"+stall={stall}"]
    completed = subprocess.run(command, capture_output=True, text=True, timeout=600)
    output = completed.stdout + completed.stderr
    summary = re.search(r"^(\d+) passed, (\d+) failed$", output, re.MULTILINE)
    for line in output.splitlines():
        if line.startswith(("MISMATCH", "vs_")):
            print("  " + line)
    if summary is None:
        return 0, 1
    passed, failed = int(summary.group(1)), int(summary.group(2))
    if completed.returncode != 0:
        failed = max(failed, 1)
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Lane and datapath testbenches against the FP32 reference.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lane-count", type=int, default=40000)
    parser.add_argument("--datapath-count", type=int, default=12000)
    parser.add_argument("--stall", type=int, default=30, help="stall percentage of the stalled runs")
    parser.add_argument("--scalar-unit", choices=sorted(SCALAR_SOURCES), default="stub",
                        help="scalar unit of the datapath: the testbench's stand-in or the RTL")
    parser.add_argument("--build", type=Path, default=REPOSITORY / "build" / "arith")
    arguments = parser.parse_args()

    if arguments.scalar_unit == "rtl":
        import scalar_reference
        scalar = scalar_reference.scalar
    else:
        scalar = stub_scalar

    lane_cases, datapath_cases, mismatches = hand_cases(scalar if arguments.scalar_unit == "rtl" else None)
    rng = random.Random(arguments.seed)
    lane_lines = lane_cases + lane_vectors(rng, arguments.lane_count)
    datapath_lines = datapath_cases + datapath_vectors(rng, arguments.datapath_count, scalar)
    arguments.build.mkdir(parents=True, exist_ok=True)
    lane_file = arguments.build / "lane_vectors.hex"
    datapath_file = arguments.build / "datapath_vectors.hex"
    lane_file.write_text("\n".join(lane_lines) + "\n")
    datapath_file.write_text("\n".join(datapath_lines) + "\n")

    lane_binary = build("vs_lane_tb", LANE_SOURCES, arguments.build)
    datapath_binary = build("vs_datapath_tb", SCALAR_SOURCES[arguments.scalar_unit] + DATAPATH_SOURCES,
                            arguments.build / arguments.scalar_unit)

    passed = 0
    failed = mismatches
    for binary, vectors, count in ((lane_binary, lane_file, len(lane_lines)),
                                   (datapath_binary, datapath_file, len(datapath_lines))):
        for stall in (0, arguments.stall):
            good, bad = run(binary, vectors, count, arguments.seed, stall)
            passed += good
            failed += bad
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
