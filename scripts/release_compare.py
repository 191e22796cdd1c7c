import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "tb/compare/vs_compare_tb.sv"
VERILATOR_OPTIONS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main",
    "--exe", "--prefix", "Vbench", "--top-module", "vs_compare_tb", "-o", "bench", "--x-initial", "unique",
    "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000",
]
COMPARE_PASS = re.compile(r"^COMPARE PASS (\d+) clk and (\d+) ring_clk edges", re.M)
COMPARE_FAIL = re.compile(r"^COMPARE FAIL .*", re.M)
BENCH = re.compile(r"^BENCH (PASS|FAIL).*", re.M)


def load(path):
    with open(path) as handle:
        return json.load(handle)


def fail(message):
    print(message)
    print("RELEASE COMPARE FAIL")
    sys.exit(1)


# The patch names files as rtl/NAME, so the scratch copy keeps each file's place below its copy's root.
def scratch_copy(design_path, patch, folder):
    design = load(design_path)
    source_root = os.path.dirname(design_path)
    shutil.rmtree(folder, ignore_errors=True)
    files = []
    for path in design["files"]:
        relative = os.path.relpath(path, source_root) if path.startswith(source_root + "/") else path
        target = os.path.join(folder, relative)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(path, target)
        files.append(target)
    with open(patch) as handle:
        result = subprocess.run(["patch", "-p1", "-s", "-d", folder], stdin=handle, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{patch} does not apply to {design_path}: {result.stdout.strip()} {result.stderr.strip()}")
    design["files"] = files
    scratch_design = os.path.join(folder, "design.json")
    with open(scratch_design, "w") as handle:
        json.dump(design, handle, indent=2)
    return scratch_design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="design.json of the reference copy, whose modules are renamed")
    parser.add_argument("second", help="design.json of the copy that the bench drives and checks")
    parser.add_argument("runs", nargs="*", help="plusargs of one run each; the second copy's bench runs by default")
    parser.add_argument("--models", default="build/signoff/vshader_idle/bench/models.sv",
                        help="Verilator-ready cell and SRAM models of the kit")
    parser.add_argument("--out", default="build/restart/compare")
    parser.add_argument("--patch", help="a patch applied to a scratch copy of the first copy")
    parser.add_argument("--extra", action="append", default=[], help="another bench file, such as a trace")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds a run")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.chdir(ROOT)

    # INPUTS
    for path in (args.first, args.second, args.models, *args.extra):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    out = args.out
    os.makedirs(out, exist_ok=True)
    first = args.first
    if args.patch:
        first = scratch_copy(first, args.patch, os.path.join(out, "scratch"))
    second = load(args.second)
    runs = args.runs or second["bench"]["plusargs"]
    period_ns = second["clocks"][0]["period_ns"]

    # RENAMED REFERENCE
    renamed_folder = os.path.join(out, "reference")
    shutil.rmtree(renamed_folder, ignore_errors=True)
    result = subprocess.run([sys.executable, "scripts/prefix_modules.py", first, args.second, renamed_folder],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"renaming {first}: {result.stderr.strip()}")
    renamed = result.stdout.split()

    # BUILD
    # The bench files of the second copy, less the locked top, whose place the comparison top takes.
    bench_top = second["bench"]["top"]
    bench_files = [path for path in second["bench"]["files"]
                   if not re.search(rf"^\s*module\s+{bench_top}\b", open(path).read(), re.M)]
    objects = os.path.join(out, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    build_log = os.path.join(out, "build.log")
    command = (["verilator"] + VERILATOR_OPTIONS + ["--Mdir", objects, f"-I{ROOT}/model", f"-I{ROOT}/tb", f"-I{ROOT}",
               args.models] + second["files"] + renamed + bench_files + [TOP] + args.extra)
    started = time.time()
    with open(build_log, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1500).returncode == 0
            if built:
                built = subprocess.run(["make", "-s", "-C", objects, "-f", "Vbench.mk", f"-j{args.jobs}",
                                        "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="],
                                       stdout=log, stderr=subprocess.STDOUT, timeout=1500).returncode == 0
        except subprocess.TimeoutExpired:
            built = False
    if not built:
        fail(f"build failed, see {build_log}")
    print(f"built {first} as the reference and {args.second} as the DUT in {time.time() - started:.0f} s")

    # RUNS
    passed = 0
    for index, plusargs in enumerate(runs, 1):
        run_log = os.path.join(out, f"run{index:02d}.log")
        command = [os.path.join(objects, "bench"), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period_ns}"]
        started = time.time()
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
            output = result.stdout + result.stderr
            status = result.returncode
        except subprocess.TimeoutExpired as expired:
            output = expired.stdout or ""
            if isinstance(output, bytes):
                output = output.decode(errors="replace")
            status = None
        seconds = time.time() - started
        with open(run_log, "w") as log:
            log.write(" ".join(command) + "\n" + output)

        bench = BENCH.search(output)
        compare = COMPARE_PASS.search(output)
        difference = COMPARE_FAIL.search(output)
        if status is None:
            verdict, detail = "FAIL", f"timed out after {args.timeout:g} s"
        elif difference:
            verdict, detail = "FAIL", difference.group(0)
        elif not bench or not compare:
            verdict, detail = "FAIL", f"no verdict (exit {status}), see {run_log}"
        elif bench.group(1) != "PASS" or status != 0:
            verdict, detail = "FAIL", f"{bench.group(0)} (exit {status})"
        else:
            verdict, detail = "PASS", f"{compare.group(1)} clk and {compare.group(2)} ring_clk edges equal"
            passed += 1
        print(f"{plusargs:<34} {verdict}  {detail}  {seconds:.1f} s", flush=True)

    print(f"RELEASE COMPARE {'PASS' if passed == len(runs) else 'FAIL'} ({passed} of {len(runs)} runs)")
    sys.exit(0 if passed == len(runs) else 1)


if __name__ == "__main__":
    main()
