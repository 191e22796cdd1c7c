#!/bin/sh
# tests/cases/restart_review/run_locked.sh RELEASE OBJ_DIR [TEST...]
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
release=$1
obj=$2
shift 2
case $release in
  1.1) src=build/eco/src ;;
  1.2) src=build/restart/src ;;
  *) echo "release must be 1.1 or 1.2"; exit 1 ;;
esac
case=$root/tests/cases/restart_review
models=${MODELS:-$root/build/signoff/vshader_idle/bench/models.sv}
[ -f "$root/$src/design.json" ] || { echo "no $src; run make eco-src restart-src first"; exit 1; }
[ -f "$models" ] || { echo "no cell models at $models; set MODELS"; exit 1; }
cd "$root"
mkdir -p "$obj"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$src/design.json")

# LOCKED BENCH WITH THE ENABLE PROBES AND A PORT TRACE
if [ ! -x "$obj/bench" ]; then
  timeout 1500 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$obj" \
    --cc --main --exe --prefix Vbench --top-module vshader_tb -o bench --x-initial unique \
    --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -I"$root/model" -I"$root/tb" \
    -I"$root" "$models" $rtl model/vs_model_pkg.sv tb/vs_asm_pkg.sv tb/vs_bench_pkg.sv \
    tb/vs_bench_if.sv "$src/tb/vs_enable_pkg.sv" tb/vs_env_pkg.sv tb/vshader_tb.sv \
    "$src/tb/vs_enable_probes.sv" "$case/vs_port_trace.sv" > "$obj.log" 2>&1
  timeout 1500 make -s -C "$obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$obj.log" 2>&1
fi

# RUNS
tests=${*:-isa numbers scalar control resets stalls runctl ring errors workload random}
for test in $tests; do
  log=$obj/$test.log
  timeout 1200 "$obj/bench" +verilator+seed+1 "+test=$test" +seed=1 +period_ns=7.5 +enables \
    "+trace=$obj/$test.trace" > "$log" 2>&1 || true
  echo "$release $test: $(grep -E "BENCH (PASS|FAIL)" "$log" || echo "no result")"
done
