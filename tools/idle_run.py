#!/usr/bin/env python3
# tools/idle_run.py NETLIST BUILD_DIR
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

KIT_FILES = [
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
IDLE_FILES = ["tb/idle/vs_idle_pkg.sv", "tb/idle/vs_idle_probes.sv", "tb/idle/vs_idle_tb.sv"]
DUMP_FILES = ["tb/idle/vs_dump_window.sv"]

# LOG LINES
# Every line a run prints must match one of its patterns, or the run fails.
COMMON = [
    re.compile(r"test \w+, seed \d+, clk [0-9.]+ ns$"),
    re.compile(r"\d+ batches, \d+ attribute and \d+ varying words, \d+ ring responses, \d+ cycles$"),
    re.compile(r"BENCH (PASS|FAIL)$"),
    re.compile(r"DUMP (from_ns [0-9.]+ file \S+|to_ns [0-9.]+|end_ns [0-9.]+)$"),
]
IDLE_LINES = [
    re.compile(r"idle: \d+ batches of \w+ from pc \d+, start opcode [0-9a-f]{2}, \d+ attribute words; "
               r"run bit clear, status idle at [0-9.]+ ns$"),
    re.compile(r"IDLE WINDOW start_ns ([0-9.]+) end_ns ([0-9.]+) cycles (\d+)$"),
    re.compile(r"IDLE GATE (\S+) pulses (\d+)$"),
    re.compile(r"IDLE SRAM (\S+) accesses (\d+)$"),
    re.compile(r"IDLE GATES opened (\d+) of (\d+), pulses (\d+), per idle cycle ([0-9.]+)$"),
    re.compile(r"IDLE SRAMS accesses (\d+) of (\d+) macros$"),
]
WORKLOAD_LINES = [
    re.compile(r"FIGURE (workload_start_ns|workload_end_ns|vertex_instr_per_cycle) ([0-9.]+)$"),
]
ERROR = re.compile(r"\s*[0-9.]+ ns (ERROR .*|too many errors, stopping|watchdog: .*)$")
ERROR_DETAIL = re.compile(r"  (expected|got     |was|now) ")


def fail(message):
    print(f"FAIL idle run: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def file_list(path, kit, netlist, bench, extra):
    lines = ["-nospecify"] + [str(f) for f in kit]
    # The model reads the scalar tables from their RTL package, so the netlist run takes it too.
    lines += [str(netlist), str(ROOT / "rtl/vs_scalar_table_pkg.sv")]
    lines += [str(ROOT / f) for f in bench + extra]
    path.write_text("\n".join(lines) + "\n")


def simulate(name, command, build, limit):
    log = build / f"{name}.log"
    started = time.monotonic()
    with open(log, "w") as stream:
        status = subprocess.run(["timeout", "-k", "30", str(limit), *command], stdout=stream,
                                stderr=subprocess.STDOUT, cwd=build).returncode
    return log, status, (time.monotonic() - started) / 60.0


def check_log(log, status, patterns):
    """The log's lines by pattern, and the faults: unknown lines, errors, exit, no pass line."""
    found = {}
    faults = []
    passed = False
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        if line == "BENCH PASS":
            passed = True
        if ERROR.match(line):
            faults.append(f"{log.name}:{number}: {line.strip()}")
            continue
        if ERROR_DETAIL.match(line):
            continue
        for pattern in patterns + COMMON:
            match = pattern.match(line)
            if match:
                found.setdefault(pattern.pattern, []).append(match)
                break
        else:
            faults.append(f"{log.name}:{number}: unparsed line '{line[:80]}'")
    if status in (124, 137):
        faults.append(f"{log.name}: time-out")
    elif status != 0:
        faults.append(f"{log.name}: simulator exit {status}")
    if not passed:
        faults.append(f"{log.name}: no BENCH PASS")
    return found, faults


def first(found, pattern):
    matches = found.get(pattern.pattern, [])
    return matches[0] if len(matches) == 1 else None


def main():
    if len(sys.argv) != 3:
        fail("usage: tools/idle_run.py NETLIST BUILD_DIR")
    source, build = Path(sys.argv[1]).resolve(), Path(sys.argv[2]).resolve()
    limit = int(os.environ.get("IDLE_TIMEOUT", "900"))
    jobs = int(os.environ.get("IDLE_JOBS", "2"))
    cycles = int(os.environ.get("IDLE_CYCLES", "2000"))
    # DESIGN_JSON names the design file of another top, such as a patched copy, and IDLE_GATES its
    # count of clock gates.
    design_file = ROOT / os.environ.get("DESIGN_JSON", "design.json")
    gates_expected = int(os.environ.get("IDLE_GATES", "129"))
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT must name the PDK folder")
    if not source.is_file():
        fail(f"{source} does not exist")
    build.mkdir(parents=True, exist_ok=True)
    for old in ("sim.json", "idle.vcd", "workload.vcd", "idle.log", "workload.log"):
        (build / old).unlink(missing_ok=True)

    # The runs take a copy, because the flow may write the netlist again while they go on.
    netlist = build / "netlist.v"
    written = datetime.datetime.fromtimestamp(source.stat().st_mtime, datetime.timezone.utc)
    shutil.copyfile(source, netlist)
    kit = [Path(pdk) / "ihp-sg13g2/libs.ref" / name for name in KIT_FILES]
    if not design_file.is_file():
        fail(f"{design_file} does not exist")
    design = json.loads(design_file.read_text())
    top = design["top"]
    bench = design["bench"]["files"]
    wanted = kit + [ROOT / f for f in bench + IDLE_FILES + DUMP_FILES]
    missing = [str(f) for f in wanted if not f.is_file()]
    if missing:
        fail(f"{missing[0]} does not exist")
    others = [f for f in bench if not f.endswith("vshader_tb.sv")]
    file_list(build / "idle.f", kit, netlist, others, IDLE_FILES)
    file_list(build / "workload.f", kit, netlist, bench, DUMP_FILES)

    common = ["poppy", "sim", "--threads", "1", "--build-threads", "2", "--seed", "1"]
    runs = {
        "idle": common + ["-f", "idle.f", "--top", "vs_idle_tb", f"+define+DESIGN_TOP={top}",
                          "+test=idle", f"+idle_cycles={cycles}", f"+gates={gates_expected}",
                          "+dump=idle.vcd"],
        "workload": common + ["-f", "workload.f", "--top", "vshader_tb", "--top", "vs_dump_window",
                              "+test=workload", "+dump=workload.vcd", "+dump_from_ns=0"],
    }
    started = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {name: pool.submit(simulate, name, command, build, limit)
                   for name, command in runs.items()}
        results = {name: future.result() for name, future in futures.items()}
    wall = (time.monotonic() - started) / 60.0

    faults = []
    report = {"netlist": str(source), "top": top, "written": f"{written:%Y-%m-%d %H:%M} UTC",
              "sha256": sha256(netlist), "minutes": round(wall, 2)}

    # IDLE
    log, status, minutes = results["idle"]
    found, idle_faults = check_log(log, status, IDLE_LINES)
    window = first(found, IDLE_LINES[1])
    gates = first(found, IDLE_LINES[4])
    dumps = [m[0] for m in found.get(COMMON[3].pattern, [])]
    if not window:
        idle_faults.append("idle.log: no single IDLE WINDOW line")
    if not gates:
        idle_faults.append("idle.log: no single IDLE GATES line")
    listed = {m[1]: int(m[2]) for m in found.get(IDLE_LINES[2].pattern, [])}
    if window and gates:
        start, end, counted = float(window[1]), float(window[2]), int(window[3])
        if counted != cycles:
            idle_faults.append(f"idle.log: a window of {counted} cycles, {cycles} asked")
        if int(gates[2]) != gates_expected:
            idle_faults.append(f"idle.log: {gates[2]} gates probed, {gates_expected} expected")
        if int(gates[1]) != len(listed) or int(gates[3]) != sum(listed.values()):
            idle_faults.append("idle.log: the gate list does not add up to the IDLE GATES line")
        if not any(line.startswith(f"DUMP from_ns {start:.3f} ") for line in dumps):
            idle_faults.append("idle.log: the dump did not start at the window's start")
        report["idle"] = {
            "log": str(log), "vcd": str(build / "idle.vcd"), "scope": "vs_idle_tb.dut",
            "start_ns": start, "end_ns": end, "cycles": counted, "minutes": round(minutes, 2),
            "gates_opened": int(gates[1]), "gates": int(gates[2]), "pulses": int(gates[3]),
            "gates_per_cycle": int(gates[3]) / counted, "opened": listed}
    faults += idle_faults

    # WORKLOAD
    log, status, minutes = results["workload"]
    found, work_faults = check_log(log, status, WORKLOAD_LINES)
    figures = {m[1]: float(m[2]) for m in found.get(WORKLOAD_LINES[0].pattern, [])}
    dumps = [m[0] for m in found.get(COMMON[3].pattern, [])]
    ends = [float(line.split()[2]) for line in dumps if line.startswith("DUMP end_ns")]
    if "DUMP from_ns 0.000 file workload.vcd" not in dumps:
        work_faults.append("workload.log: the dump did not start at 0 ns")
    if len(ends) != 1:
        work_faults.append("workload.log: no single DUMP end_ns line")
    for key in ("workload_start_ns", "workload_end_ns"):
        if key not in figures:
            work_faults.append(f"workload.log: no FIGURE {key}")
    if not work_faults:
        report["workload"] = {
            "log": str(log), "vcd": str(build / "workload.vcd"), "scope": "vshader_tb.dut",
            "bench_start_ns": figures["workload_start_ns"],
            "bench_end_ns": figures["workload_end_ns"], "end_ns": ends[0],
            "vertex_instr_per_cycle": figures.get("vertex_instr_per_cycle"),
            "minutes": round(minutes, 2)}
    faults += work_faults

    for name in runs:
        if not (build / f"{name}.vcd").is_file():
            faults.append(f"{name}.vcd was not written")
    report["faults"] = faults
    report["result"] = "PASS" if not faults else "FAIL"
    (build / "sim.json").write_text(json.dumps(report, indent=1) + "\n")

    print(f"IDLE RUN netlist {source} ({top}), sha256 {report['sha256'][:16]}, {wall:.1f} minutes")
    if "idle" in report:
        idle = report["idle"]
        print(f"IDLE RUN idle window {idle['start_ns']:.3f} to {idle['end_ns']:.3f} ns, "
              f"{idle['cycles']} cycles, {idle['gates_opened']} of {idle['gates']} gates opened, "
              f"{idle['gates_per_cycle']:.3f} gates per idle cycle")
    if "workload" in report:
        work = report["workload"]
        print(f"IDLE RUN workload FIGURE window {work['bench_start_ns']:.0f} to "
              f"{work['bench_end_ns']:.0f} ns, run ends at {work['end_ns']:.3f} ns")
    for fault in faults:
        print(f"FAIL idle run: {fault}")
    print(report["result"])
    sys.exit(0 if not faults else 1)


if __name__ == "__main__":
    main()
