#!/bin/sh
# tests/cases/idle_gates/run.sh OBJ_DIR [TEST...]
#
# Builds the review bench of release 1.1 with Verilator as sign-off builds the main bench, on the
# patched sources (make eco-src), and runs the given tests (default: all of them). The kit's cell
# models for Verilator come from a sign-off run's bench folder; MODELS names another copy, and SOURCES
# another patched copy (build/restart/src for release 1.2).
#
# Tests: drain_edges drain_resets idle_ring stall_edges first_stall halt_idle halt_restart, and any
# test of the locked bench (control, resets, stalls, ...), all with the 1.1 table checker bound.
# halt_restart shows two faults that 1.0 has too (see README.rst here) and fails by design.
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
obj=$1
shift
case=$root/tests/cases/idle_gates
models=${MODELS:-$root/build/signoff/vshader_idle/bench/models.sv}
sources=${SOURCES:-build/eco/src}
[ -f "$root/$sources/design.json" ] || { echo "no $sources/design.json: run make eco-src or restart-src first"; exit 1; }
[ -f "$models" ] || { echo "no cell models at $models; set MODELS"; exit 1; }
rtl=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("'"$sources"'/design.json"))["files"]))')
cd "$root"
timeout 1500 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DREVIEW_V11 --Mdir "$obj" \
  --cc --main --exe --prefix Vbench --top-module vs_review_tb -o bench --x-initial unique \
  --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -I"$root/model" -I"$root/tb" -I"$root" \
  "$models" $rtl "$case/vs_idle_check.sv" "$case/vs_idle_bind.sv" model/vs_model_pkg.sv \
  tb/vs_asm_pkg.sv tb/vs_bench_pkg.sv tb/vs_bench_if.sv tb/vs_enable_pkg.sv tb/vs_env_pkg.sv \
  "$case/vs_review_env_pkg.sv" "$case/vs_review_tb.sv" > "$obj.log" 2>&1
timeout 1500 make -s -C "$obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$obj.log" 2>&1
tests=${*:-drain_edges drain_resets idle_ring stall_edges first_stall halt_idle halt_restart}
for test in $tests; do
  result=$(timeout 1200 "$obj/bench" +verilator+seed+1 "+test=$test" +period_ns=7.5 2>&1 \
           | grep -E "BENCH (PASS|FAIL)|IDLE-CHECK .*errors" | tr '\n' ' ')
  echo "$test: $result"
done
