"""Hold a release's idle power below that of the one before, or not above it, from make idle-power."""

import argparse
import re
import sys

LINE = re.compile(r"^IDLE POWER (\S+): idle ([0-9.]+) mW, workload ([0-9.]+) mW, ([0-9.]+) gates per idle cycle$")
AGREES = re.compile(r"^sign-off: power_mw ([0-9.]+) .*\(agrees within 2%\)")


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL idle compare: {error}")
    figures = [LINE.match(line) for line in lines if line.startswith("IDLE POWER")]
    if len(figures) != 1 or figures[0] is None:
        sys.exit(f"FAIL idle compare: {path} has no single IDLE POWER line")
    agreed = [AGREES.match(line) for line in lines if line.startswith("sign-off:")]
    if len(agreed) != 1 or agreed[0] is None:
        sys.exit(f"FAIL idle compare: {path} does not show agreement with sign-off's power_mw")
    tag, idle, workload, gates = figures[0].groups()
    return tag, float(idle), float(workload), float(gates), float(agreed[0].group(1))


# The idle row of the report's table gives the power to a microwatt, where the summary line rounds
# to 0.1 mW, more than a 1% bound at idle.
IDLE_ROW = re.compile(r"^idle\s+[0-9.]+\s+[0-9.]+\s+([0-9.]+)\s")


def precise_idle(path):
    rows = [IDLE_ROW.match(line) for line in open(path).read().splitlines() if line.startswith("idle ")]
    if len(rows) != 1 or rows[0] is None:
        sys.exit(f"FAIL idle compare: {path} has no single idle row")
    return float(rows[0].group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="report.txt of release 1.0, or the one report with --closed")
    parser.add_argument("after", nargs="?", help="report.txt of the ECO")
    parser.add_argument("--not-above", action="store_true",
                        help="the ECO may idle at the same power, as one that changes no gate")
    parser.add_argument("--within", type=float, metavar="PERCENT",
                        help="the ECO may idle at most this much above the release before it")
    parser.add_argument("--closed", action="store_true",
                        help="one design on its own, whose gates must all stay closed at idle")
    args = parser.parse_args()

    if args.closed:
        tag, idle, workload, gates, signoff = read(args.before)
        print(f"IDLE {tag}: idle {idle:.1f} mW, workload {workload:.1f} mW (sign-off {signoff:.1f} mW), "
              f"{gates:.1f} gates per idle cycle")
        if args.after is not None or gates != 0.0:
            print(f"FAIL idle compare: {tag} opens {gates:.1f} gates per idle cycle")
            sys.exit(1)
        print(f"PASS idle compare: {tag} opens no gate at idle")
        return
    if args.after is None:
        sys.exit("FAIL idle compare: two reports are needed without --closed")

    before = read(args.before)
    after = read(args.after)
    for tag, idle, workload, gates, signoff in (before, after):
        print(f"IDLE {tag}: idle {idle:.1f} mW, workload {workload:.1f} mW (sign-off {signoff:.1f} mW), "
              f"{gates:.1f} gates per idle cycle")
    if args.within is not None:
        idle_before = precise_idle(args.before)
        idle_after = precise_idle(args.after)
        change = 100 * (idle_after / idle_before - 1)
        if change > args.within:
            print(f"FAIL idle compare: {after[0]} idles at {idle_after:.3f} mW, {change:+.2f}% against "
                  f"{before[0]}'s {idle_before:.3f} mW, over {args.within:g}%")
            sys.exit(1)
        print(f"PASS idle compare: {after[0]} idles at {idle_after:.3f} mW, {change:+.2f}% against "
              f"{before[0]}'s {idle_before:.3f} mW, within {args.within:g}%")
        return
    if args.not_above:
        if after[1] > before[1]:
            print(f"FAIL idle compare: {after[0]} idles at {after[1]:.2f} mW, above {before[0]}'s {before[1]:.2f} mW")
            sys.exit(1)
        print(f"PASS idle compare: {after[0]} idles at {after[1]:.2f} mW, not above {before[0]}'s {before[1]:.2f} mW")
        return
    if after[1] >= before[1]:
        print(f"FAIL idle compare: {after[0]} idles at {after[1]:.1f} mW, not below {before[0]}'s {before[1]:.1f} mW")
        sys.exit(1)
    print(f"PASS idle compare: {after[0]} idles {before[1] - after[1]:.1f} mW below {before[0]}")


if __name__ == "__main__":
    main()
