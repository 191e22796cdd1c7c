#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent.parent
# A patched copy of rtl/ and tb/ (make eco-src) has no scripts/: run from the checkout's root, it
# takes them from there and the RTL and testbench from the copy.
TOOLS = REPOSITORY if (REPOSITORY / "scripts").is_dir() else Path.cwd()
sys.dont_write_bytecode = True
sys.path.insert(0, str(TOOLS / "scripts"))

import scalar_reference  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Build and run the scalar unit's testbench.")
    parser.add_argument("--build", type=Path, default=REPOSITORY / "build" / "scalar")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=20000)
    parser.add_argument("--stall", type=int, default=30, help="percentage of stalled cycles")
    arguments = parser.parse_args()

    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    # VECTORS
    vectors = build / f"vectors_{arguments.seed}.hex"
    cases = scalar_reference.test_vectors(arguments.seed, arguments.random)
    scalar_reference.write_vectors(vectors, cases)

    # BUILD
    cells = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    sources = [
        REPOSITORY / "rtl/vs_scalar_table_pkg.sv",
        REPOSITORY / "rtl/vs_scalar.sv",
        REPOSITORY / "rtl/vs_clock_gate.sv",
        cells / "sg13g2_udp.v",
        cells / "sg13g2_stdcell.v",
        REPOSITORY / "tb/unit/vs_scalar_tb.sv",
    ]
    for source in sources:
        if not source.is_file():
            print(f"missing {source}", file=sys.stderr)
            return 1
    objects = build / "obj"
    command = [
        "verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
        "--top-module", "vs_scalar_tb", "-Mdir", str(objects),
    ] + [str(source) for source in sources]
    built = subprocess.run(command, cwd=build, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if built.returncode != 0:
        print(built.stderr, file=sys.stderr)
        return 1

    # RUN
    run = subprocess.run(
        [str(objects / "Vvs_scalar_tb"), f"+vectors={vectors}", f"+count={len(cases)}",
         f"+stall={arguments.stall}", f"+verilator+seed+{arguments.seed}"],
        cwd=build, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    print(run.stdout, end="")
    if run.returncode != 0 or "vectors passed" not in run.stdout:
        print(f"vs_scalar_tb failed (exit {run.returncode})", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
