#!/usr/bin/env python3
# tools/stall_run.py NETLIST BUILD_DIR REPORT
import concurrent.futures
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BATCHES_MIN = 2000

# Seed and gap setting of each run, on the RTL and on the netlist
SETTINGS = [(1, "short"), (2, "long"), (3, "bursts")]

# TIME-OUT
# A run may take 3 ms for each cycle that its batches would take with both streams open, 3.1 times
# the 0.97 ms of the slowest netlist run seen (vshader, 28.4 minutes). The limit thus follows the
# design and the batch count, not the speed of one machine.
PROGRAM_INSTRUCTIONS = 55
INSTRUCTION_CYCLES = {"vshader": 16, "vshader_l2": 32}
SECONDS_PER_CYCLE = 0.003

KIT_FILES = [
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
STALL_FILES = ["tb/stall/vs_stall_pkg.sv", "tb/stall/vs_stall_tb.sv"]

# LOG LINES
# Every line the simulator prints must match one of these, or the run fails.
RESULT = re.compile(r"SUSTAINED gaps=(\w+) batches=(\d+) words=(\d+) slots=(\d+) cycles=(\d+) "
                    r"rate=([0-9.]+)$")
KNOWN = [
    re.compile(r"test sustained, seed \d+, clk [0-9.]+ ns$"),
    re.compile(r"stall profile \w+: .*$"),
    re.compile(r"burst phases: open \d+, short \d+, starve \d+, block \d+ cycles$"),
    re.compile(r"planted fault: batch \d+, OUT \d+, vertex \d+ expects a wrong word$"),
    re.compile(r"FIGURE sustained_vertex_instr_per_cycle [0-9.]+$"),
    re.compile(r"\d+ batches, \d+ attribute and \d+ varying words, \d+ ring responses, "
               r"\d+ cycles$"),
    re.compile(r"BENCH (PASS|FAIL)$"),
    RESULT,
]
ERROR = re.compile(r"\s*[0-9.]+ ns (ERROR .*|too many errors, stopping|watchdog: .*)$")
ERROR_DETAIL = re.compile(r"  (expected|got     |was|now) ")


def fail(message):
    print(f"FAIL stall run: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def netlist_source(sums, rtl_files):
    """Whether the synthesis stamp taken with the netlist lists this checkout's RTL."""
    if not sums.is_file():
        return "unknown (no synthesis stamp beside the netlist)"
    listed = sums.read_text()
    differ = [f for f in rtl_files if f"{sha256(ROOT / f)}  {f}" not in listed]
    if differ:
        return f"differs from this checkout in {len(differ)} RTL files ({differ[0]} first)"
    return "synthesized from the RTL of this checkout"


def checkout():
    def git(*args):
        return subprocess.run(["git", "-C", str(ROOT), *args], capture_output=True,
                              text=True).stdout.strip()

    commit = git("rev-parse", "--short", "HEAD") or "unknown"
    changed = git("status", "--porcelain", "--untracked-files=no", "--", "rtl", "tb", "model",
                  "design.json", "tools/stall_run.py")
    return commit + (" with uncommitted changes" if changed else "")


# FILE LISTS
def file_lists(netlist, build, views):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT must name the PDK folder")
    kit = [Path(pdk) / "ihp-sg13g2/libs.ref" / name for name in KIT_FILES]
    # DESIGN_JSON names the design file of another release, such as a patched copy
    design_file = ROOT / os.environ.get("DESIGN_JSON", "design.json")
    design = json.loads(design_file.read_text())
    rtl = design["files"]
    bench = [f for f in design["bench"]["files"] if not f.endswith("vshader_tb.sv")]
    # A patched copy beside that design file may hold its own stall top, such as one that names
    # another top module; the checkout's files stand wherever the copy's are the same.
    stall = []
    for name in STALL_FILES:
        copied = design_file.parent / name
        if copied.is_file() and copied.read_bytes() != (ROOT / name).read_bytes():
            stall.append(os.path.relpath(copied, ROOT))
        else:
            stall.append(name)
    wanted = kit + [ROOT / f for f in rtl + bench + stall]
    if "netlist" in views:
        wanted.append(Path(netlist))
    missing = [str(f) for f in wanted if not Path(f).is_file()]
    if missing:
        fail(f"{missing[0]} does not exist" + (f" (and {len(missing) - 1} more)"
                                                if len(missing) > 1 else ""))

    # The model reads the scalar tables from their RTL package, so the netlist run takes it too.
    sources = {
        "rtl": [ROOT / f for f in rtl],
        "netlist": [Path(netlist).resolve(), ROOT / "rtl/vs_scalar_table_pkg.sv"],
    }
    lists = {}
    for view in views:
        path = build / f"{view}.f"
        lines = ["-nospecify"] + [str(f) for f in kit + sources[view]]
        lines += [str(ROOT / f) for f in bench + stall]
        path.write_text("\n".join(lines) + "\n")
        lists[view] = path
    return lists, rtl, design["top"]


# ONE RUN
def run(view, seed, gaps, files, build, batches, plusargs, limit):
    log = build / f"{view}_{seed}_{gaps}.log"
    command = ["timeout", "-k", "30", str(limit), "poppy", "sim", "-f", str(files),
               "--top", "vs_stall_tb", "--threads", "1", "--build-threads", "1",
               "--seed", str(seed), "+test=sustained", f"+seed={seed}", f"+gaps={gaps}",
               f"+batches={batches}", *plusargs]
    started = time.monotonic()
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                cwd=build).returncode
    minutes = (time.monotonic() - started) / 60.0
    return parse(view, seed, gaps, batches, log, status, minutes)


def parse(view, seed, gaps, batches, log, status, minutes):
    entry = {"view": view, "seed": seed, "gaps": gaps, "batches": "-", "words": "-",
             "cycles": "-", "rate": "-", "minutes": minutes, "log": log, "faults": []}
    faults = entry["faults"]
    passed = False
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        found = RESULT.match(line)
        if found:
            entry.update(batches=int(found[2]), words=int(found[3]), cycles=int(found[5]),
                         rate=found[6])
            if found[1] != gaps:
                faults.append(f"ran gap setting {found[1]}")
        elif line == "BENCH PASS":
            passed = True
        elif ERROR.match(line):
            if "varying word mismatch" in line:
                faults.append("mismatch")
            elif "watchdog" in line:
                faults.append("watchdog")
            else:
                faults.append("bench error")
        elif ERROR_DETAIL.match(line) or any(pattern.match(line) for pattern in KNOWN):
            pass
        else:
            faults.append(f"unparsed line {number}")
    if status == 124 or status == 137:
        faults.append("time-out")
    elif status != 0:
        faults.append(f"simulator exit {status}")
    if not passed:
        faults.append("no BENCH PASS")
    if entry["batches"] == "-":
        faults.append("no result line")
    elif entry["batches"] != batches:
        faults.append(f"ran {entry['batches']} of {batches} batches")
    elif batches < BATCHES_MIN:
        faults.append(f"fewer than {BATCHES_MIN} batches")
    entry["result"] = "PASS" if not faults else "FAIL"
    return entry


# REPORT
# The report names files relative to the project, since build/ is a link to a folder of the machine.
def project_path(path):
    path = os.path.normpath(path)
    if os.path.isabs(path) and path.startswith(os.getcwd() + os.sep):
        return os.path.relpath(path, os.getcwd())
    return path


def main():
    if len(sys.argv) != 4:
        fail("usage: tools/stall_run.py NETLIST BUILD_DIR REPORT")
    netlist, build, report = sys.argv[1], Path(sys.argv[2]).resolve(), Path(sys.argv[3])
    shown_netlist, shown_build = project_path(netlist), project_path(sys.argv[2])
    views = os.environ.get("STALL_VIEWS", "netlist rtl").split()
    batches = int(os.environ.get("STALL_BATCHES", BATCHES_MIN))
    plusargs = os.environ.get("STALL_PLUSARGS", "").split()
    jobs = int(os.environ.get("STALL_JOBS", "4"))
    if any(view not in ("rtl", "netlist") for view in views):
        fail(f"unknown view in '{' '.join(views)}'")
    build.mkdir(parents=True, exist_ok=True)
    report.parent.mkdir(parents=True, exist_ok=True)

    # The runs take a copy, because the flow may write the netlist again while they go on.
    source = Path(netlist).resolve()
    copy = build / "netlist.v"
    sums = build / "netlist_synth.sums"
    sums.unlink(missing_ok=True)
    if "netlist" in views:
        if not source.is_file():
            fail(f"{netlist} does not exist")
        written = datetime.datetime.fromtimestamp(source.stat().st_mtime, datetime.timezone.utc)
        shutil.copyfile(source, copy)
        if (source.parent / "synth.sums").is_file():
            shutil.copyfile(source.parent / "synth.sums", sums)
    lists, rtl, top = file_lists(copy, build, views)

    if top not in INSTRUCTION_CYCLES:
        fail(f"no cycle count for the top {top}")
    cycles = batches * PROGRAM_INSTRUCTIONS * INSTRUCTION_CYCLES[top]
    limit = int(os.environ.get("STALL_TIMEOUT", round(cycles * SECONDS_PER_CYCLE)))

    # The netlist runs are the longest, so they start first.
    started = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run, view, seed, gaps, lists[view], build, batches, plusargs, limit)
                   for view in views for seed, gaps in SETTINGS]
        entries = [future.result() for future in futures]
    wall = (time.monotonic() - started) / 60.0

    lines = ["Stall run: the workload program with four more OUTs back to back, random starvation",
             "of the attribute stream and back-pressure on the varying stream, every varying word",
             "and the batch count compared with the reference model.", "",
             f"checkout  {checkout()}"]
    if "netlist" in views:
        lines += [f"netlist   {shown_netlist}",
                  f"          written {written:%Y-%m-%d %H:%M} UTC, sha256 {sha256(copy)[:16]}",
                  f"          {netlist_source(sums, rtl)}",
                  "          scan_en, test_mode and scan_in held at 0, four states, cell and SRAM",
                  "          models of the PDK without timing"]
    if plusargs:
        lines.append(f"plusargs  {' '.join(plusargs)}")
    if "STALL_TIMEOUT" in os.environ:
        lines.append(f"time-out  {limit} s a run, from STALL_TIMEOUT")
    else:
        lines.append(f"time-out  {limit} s a run, {SECONDS_PER_CYCLE * 1000:g} ms for each of {cycles} cycles")
    lines += ["", "rate: vertex instructions issued per cycle, from the first varying word of the",
              "first batch to that of the last", "",
              f"{'view':8} {'seed':>4}  {'gaps':7} {'batches':>7} {'words':>8} {'cycles':>9} "
              f"{'rate':>7} {'minutes':>7}  result"]
    for entry in entries:
        result = entry["result"]
        if entry["faults"]:
            result += ": " + ", ".join(dict.fromkeys(entry["faults"]))
        lines.append(f"{entry['view']:8} {entry['seed']:>4}  {entry['gaps']:7} "
                     f"{entry['batches']:>7} {entry['words']:>8} {entry['cycles']:>9} "
                     f"{entry['rate']:>7} {entry['minutes']:>7.1f}  {result}")
    missing = {"rtl", "netlist"} - set(views)
    verdict = all(entry["result"] == "PASS" for entry in entries) and not missing
    lines += ["", f"{len(entries)} runs in {wall:.1f} minutes on {jobs} jobs, logs in {shown_build}"]
    if missing:
        lines.append(f"not run: {', '.join(sorted(missing))}")
    lines.append("PASS" if verdict else "FAIL")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
