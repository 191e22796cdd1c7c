#!/usr/bin/env python3
"""Idle and workload power of a routed design from the runs of tools/idle_run.py."""
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAMS = {  # name: DOUT ports, each with one clock-to-output arc
    "RM_IHPSG13_2P_512x32_c2_bm_bist": 2,
    "RM_IHPSG13_1P_512x64_c2_bm_bist": 1,
    "RM_IHPSG13_1P_256x64_c2_bm_bist": 1,
}
CORNER = "typ_1p20V_25C"
ANNOTATED_MIN = 0.95
AGREEMENT = 0.02
SDC = "constraints/vshader.sdc"

POWER = re.compile(r"POWER total_mw ([-0-9.e]+) internal_mw ([-0-9.e]+) switching_mw ([-0-9.e]+) "
                   r"leakage_mw ([-0-9.e]+) macro_mw ([-0-9.e]+) sequential_mw ([-0-9.e]+)$")
PINS = re.compile(r"PINS (\d+) annotated (\d+) taken (\d+) unknown_throughout (\d+)$")
ACTIVITY = re.compile(r"ACTIVITY (\d+) nets over ([0-9.]+) ns$")
FINISHED = "IDLE POWER SCRIPT FINISHED"
# Lines of an OpenROAD log that the script does not read; anything else fails the session.
PASSED_OVER = [
    re.compile(r"\[INFO [A-Z]+-\d+\] "),
    re.compile(r"NOT ANNOTATED \S+$"),
    re.compile(r"Group +Internal +Switching +Leakage +Total$"),
    re.compile(r" +Power +Power +Power +Power \(Watts\)$"),
    re.compile(r"-+$"),
    re.compile(r"(Sequential|Combinational|Clock|Macro|Pad|Total) +([-+0-9.e]+ +){4}[0-9.]+%$"),
    re.compile(r" +[0-9.]+% +[0-9.]+% +[0-9.]+%$"),
    re.compile(r"OpenROAD .*|Features included.*|This program is licensed.*|.*for details\.$"),
    re.compile(r"$"),
]


class Failure(Exception):
    pass


# Reports name files relative to the project, since build/ is a link to a folder of the machine.
def shown(path):
    path = str(path)
    build = os.path.realpath(ROOT / "build")
    if path.startswith(build + os.sep):
        return "build" + path[len(build):]
    if path.startswith(str(ROOT) + os.sep):
        return os.path.relpath(path, ROOT)
    return path


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{what} {path} does not exist")
    return path.resolve()


def run(command, log, limit, env=None, cwd=None):
    started = time.monotonic()
    with open(log, "w") as stream:
        status = subprocess.run(["timeout", "-k", "30", str(limit), *command], stdout=stream,
                                stderr=subprocess.STDOUT, env=env, cwd=cwd).returncode
    minutes = (time.monotonic() - started) / 60.0
    if status in (124, 137):
        raise Failure(f"{command[0]} timed out after {limit} s ({log})")
    if status != 0:
        raise Failure(f"{command[0]} exited with {status} ({log}): {tail(log)}")
    return minutes


def tail(log):
    lines = Path(log).read_text(errors="replace").strip().splitlines()
    return lines[-1] if lines else "no output"


# INPUTS
def sram_libraries(out):
    """The kit's typical-corner SRAM Liberty with the clock-to-DOUT arcs made combinational, as
    sign-off's power check reads them (its power/macroN.lib); the arcs carry no power of their own."""
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Failure("PDK_ROOT must name the PDK folder")
    folder = out / "libs"
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for sram, arcs in SRAMS.items():
        source = need(Path(pdk) / f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{sram}_{CORNER}.lib",
                      "SRAM Liberty")
        text, count = re.subn(r"timing_type\s*:\s*rising_edge\s*;", "timing_type : combinational ;",
                              source.read_text())
        if count != arcs:
            raise Failure(f"{source.name}: {count} clock-to-output arcs, {arcs} expected")
        target = folder / source.name
        target.write_text(text)
        written.append(target)
    return written


def views():
    flow_home = os.environ.get("FLOW_HOME")
    pdk = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk:
        raise Failure("FLOW_HOME and PDK_ROOT must be set")
    platform = Path(flow_home) / "platforms/ihp-sg13g2"
    sram_lef = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    lefs = [need(platform / "lef/sg13g2_tech.lef", "LEF"), need(platform / "lef/sg13g2_stdcell.lef", "LEF")]
    lefs += [need(sram_lef / f"{sram}.lef", "LEF") for sram in SRAMS]
    cell_lib = need(platform / f"lib/sg13g2_stdcell_{CORNER}.lib", "cell Liberty")
    return lefs, cell_lib


def compile_counter(out):
    binary = out / "bin/vcd_activity"
    binary.parent.mkdir(parents=True, exist_ok=True)
    source = need(ROOT / "scripts/vcd_activity.cpp", "source")
    compiler = shutil.which("g++")
    if not compiler:
        raise Failure("g++ is not installed")
    run([compiler, "-O2", "-std=c++17", "-o", str(binary), str(source)], out / "logs/compile.log", 300)
    return binary


def read_table_header(path):
    header = {}
    with open(path) as table:
        for line in table:
            if not line.startswith("#"):
                break
            words = line[1:].split()
            header[words[0]] = words[1:]
    if "window_ns" not in header or "nets" not in header:
        raise Failure(f"{path}: no window or net count in its header")
    return header


# POWER SESSION
def session(name, table, design, limit):
    log = design["out"] / f"logs/power_{name}.log"
    env = dict(os.environ, IDLE_LEFS=" ".join(map(str, design["lefs"])), IDLE_DEF=str(design["def"]),
               IDLE_LIBS=" ".join(map(str, design["libs"])), IDLE_SPEF=str(design["spef"]),
               IDLE_SDC=SDC, IDLE_ROOT=str(ROOT), IDLE_ACTIVITY=str(table),
               IDLE_INSTANCES=str(design["out"] / f"instances_{name}.tsv"))
    minutes = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                   str(ROOT / "scripts/idle_power.tcl")], log, limit, env=env, cwd=design["out"])
    power = pins = activity = None
    finished = False
    unparsed = []
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        if POWER.match(line):
            if power:
                unparsed.append(f"{number}: a second POWER line")
            power = POWER.match(line)
        elif PINS.match(line):
            pins = PINS.match(line)
        elif ACTIVITY.match(line):
            activity = ACTIVITY.match(line)
        elif line == FINISHED:
            finished = True
        elif not any(pattern.match(line) for pattern in PASSED_OVER):
            unparsed.append(f"{number}: {line[:100]}")
    if unparsed:
        raise Failure(f"{log}: unparsed line {unparsed[0]}" +
                      (f" and {len(unparsed) - 1} more" if len(unparsed) > 1 else ""))
    if not (finished and power and pins and activity):
        raise Failure(f"{log}: the session did not finish with its POWER, PINS and ACTIVITY lines")
    count, annotated, taken, unknown = (int(pins[k]) for k in range(1, 5))
    header = read_table_header(table)
    window = float(header["window_ns"][1]) - float(header["window_ns"][0])
    if abs(float(activity[2]) - window) > 0.001 or int(activity[1]) != int(header["nets"][0]):
        raise Failure(f"{log}: the session read {activity[1]} nets over {activity[2]} ns, the table "
                      f"has {header['nets'][0]} over {window:.3f}")
    share = min(annotated, taken) / count if count else 0.0
    if share < ANNOTATED_MIN:
        raise Failure(f"{name}: activity of {min(annotated, taken)} of {count} pins "
                      f"({100 * share:.1f}%) annotated, below {100 * ANNOTATED_MIN:.0f}%")
    keys = ["total_mw", "internal_mw", "switching_mw", "leakage_mw", "macro_mw", "sequential_mw"]
    result = {key: float(power[k + 1]) for k, key in enumerate(keys)}
    result.update(pins=count, annotated=min(annotated, taken), annotated_pct=100 * share,
                  unknown_throughout_pins=unknown, window_ns=window,
                  window=[float(v) for v in header["window_ns"]], minutes=round(minutes, 2),
                  log=str(log), energy_nj=result["total_mw"] * window * 1e-3)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tag", required=True)
    parser.add_argument("--signoff", default="")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    out = Path(args.out).resolve()
    (out / "logs").mkdir(parents=True, exist_ok=True)
    for old in ("power.json", "report.txt"):
        (out / old).unlink(missing_ok=True)
    started = time.monotonic()
    try:
        # INPUTS
        sim_file = need(Path(args.sim) / "sim.json", "simulation record")
        sim = json.loads(sim_file.read_text())
        if sim.get("result") != "PASS" or "idle" not in sim or "workload" not in sim:
            raise Failure(f"{sim_file}: the simulations did not pass")
        idle, work = sim["idle"], sim["workload"]
        lefs, cell_lib = views()
        design = {"out": out, "lefs": lefs, "def": need(args.def_file, "routed DEF"),
                  "spef": need(args.spef, "SPEF"), "libs": [cell_lib] + sram_libraries(out)}
        with open(design["spef"], errors="replace") as spef:
            unit = re.search(r"^\*C_UNIT\s+(\S+)\s+PF\s*$", spef.read(4000), re.M)
        if not unit or float(unit[1]) != 1.0:
            raise Failure(f"{design['spef']}: its capacitance unit is not the typical corner's 1 PF")
        signoff = None
        if args.signoff:
            report = json.loads(need(args.signoff, "sign-off report").read_text())
            figures = report.get("figures", {})
            if "power_mw" not in figures or "workload_ns" not in figures:
                raise Failure(f"{args.signoff}: no power_mw or workload_ns")
            signoff = figures

        # ACTIVITY
        counter = compile_counter(out)
        tables = {name: out / f"activity_{name}.tsv" for name in ("idle", "workload", "workload_figures")}
        jobs = [
            [str(counter), idle["vcd"], idle["scope"], str(tables["idle"]),
             f"{idle['start_ns']}", f"{idle['end_ns']}"],
            [str(counter), work["vcd"], work["scope"], str(tables["workload"]), "0",
             f"{work['end_ns']}", str(tables["workload_figures"]), f"{work['bench_start_ns']}",
             f"{work['bench_end_ns']}"],
        ]
        for path in [idle["vcd"], work["vcd"]]:
            need(path, "VCD")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            counted = [pool.submit(run, job, out / f"logs/activity_{k}.log", args.timeout)
                       for k, job in enumerate(jobs)]
            count_minutes = [future.result() for future in counted]

        # POWER
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {name: pool.submit(session, name, table, design, args.timeout)
                       for name, table in tables.items()}
            results = {name: future.result() for name, future in futures.items()}
    except Failure as failure:
        print(f"FAIL idle power {args.tag}: {failure}")
        sys.exit(1)

    # VALIDATION
    verdict = True
    lines = [f"Idle and workload power, {args.tag}", "",
             f"design    {shown(design['def'])}",
             f"spef      {shown(design['spef'])}",
             f"liberty   {cell_lib.name} and the kit's SRAM Liberty at {CORNER}, clock-to-DOUT arcs "
             "combinational",
             f"netlist   {shown(sim['netlist'])}, sha256 {sim['sha256'][:16]}",
             f"engine    OpenROAD, scripts/idle_power.tcl; the SDC's port loads and drivers, no clocks", "",
             f"{'window':17} {'from_ns':>11} {'to_ns':>11} {'total_mw':>9} {'internal':>9} "
             f"{'switching':>9} {'leakage':>8} {'macro':>8} {'seq':>8} {'pins%':>6} {'min':>5}"]
    for name, r in results.items():
        lines.append(f"{name:17} {r['window'][0]:11.3f} {r['window'][1]:11.3f} {r['total_mw']:9.3f} "
                     f"{r['internal_mw']:9.3f} {r['switching_mw']:9.3f} {r['leakage_mw']:8.4f} "
                     f"{r['macro_mw']:8.3f} {r['sequential_mw']:8.3f} {r['annotated_pct']:6.2f} "
                     f"{r['minutes']:5.1f}")
    lines += ["", f"idle: {idle['cycles']} cycles, {idle['gates_opened']} of {idle['gates']} clock gates "
              f"opened, {idle['pulses']} pulses, {idle['gates_per_cycle']:.3f} gates per idle cycle"]
    if signoff:
        ours = results["workload"]["total_mw"]
        theirs = float(signoff["power_mw"])
        difference = (ours - theirs) / theirs
        same_window = abs(results["workload"]["window_ns"] - float(signoff["workload_ns"])) < 0.01
        agrees = abs(difference) <= AGREEMENT and same_window
        verdict = verdict and agrees
        figures_diff = (results["workload_figures"]["total_mw"] - theirs) / theirs
        lines += [f"sign-off: power_mw {theirs:.3f} over workload_ns {float(signoff['workload_ns']):.2f}; "
                  f"workload here {ours:.3f} over {results['workload']['window_ns']:.2f} ns, "
                  f"{100 * difference:+.2f}% ({'agrees' if agrees else 'DISAGREES'} within "
                  f"{100 * AGREEMENT:.0f}%{'' if same_window else ', another window'}); between the "
                  f"FIGURE lines {results['workload_figures']['total_mw']:.3f}, {100 * figures_diff:+.2f}%"]
    wall = (time.monotonic() - started) / 60.0
    lines.append(f"{wall:.1f} minutes, activity counted in {max(count_minutes):.1f}")
    summary = (f"IDLE POWER {args.tag}: idle {results['idle']['total_mw']:.1f} mW, workload "
               f"{results['workload']['total_mw']:.1f} mW, {idle['gates_per_cycle']:.1f} gates per idle cycle")
    lines += ["", summary if verdict else f"FAIL idle power {args.tag}: the workload power disagrees with sign-off"]
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    (out / "power.json").write_text(json.dumps({"tag": args.tag, "windows": results, "idle": idle,
                                                "workload": work, "signoff": signoff,
                                                "result": "PASS" if verdict else "FAIL"}, indent=1) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
