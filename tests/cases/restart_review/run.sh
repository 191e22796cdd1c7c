#!/bin/sh
# tests/cases/restart_review/run.sh RELEASE OBJ_DIR [TEST...]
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
idle=$root/tests/cases/idle_gates
models=${MODELS:-$root/build/signoff/vshader_idle/bench/models.sv}
[ -f "$root/$src/design.json" ] || { echo "no $src; run make eco-src restart-src first"; exit 1; }
[ -f "$models" ] || { echo "no cell models at $models; set MODELS"; exit 1; }
cd "$root"
mkdir -p "$obj"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$src/design.json")

# BUILD
# The review bench with the 1.1 gate-table checker of tests/cases/idle_gates bound to the shader
timeout 1500 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$obj" \
  --cc --main --exe --prefix Vbench --top-module vs_restart_tb -o bench --x-initial unique \
  --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -I"$root/model" -I"$root/tb" \
  -I"$root" "$models" $rtl "$idle/vs_idle_check.sv" "$idle/vs_idle_bind.sv" model/vs_model_pkg.sv \
  tb/vs_asm_pkg.sv tb/vs_bench_pkg.sv tb/vs_bench_if.sv "$src/tb/vs_enable_pkg.sv" tb/vs_env_pkg.sv \
  "$case/vs_restart_env_pkg.sv" "$case/vs_restart_tb.sv" > "$obj/build.log" 2>&1 \
  || { tail -20 "$obj/build.log"; exit 1; }
timeout 1500 make -s -C "$obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$obj/build.log" 2>&1 \
  || { tail -20 "$obj/build.log"; exit 1; }

# RUNS
# A run is TEST or TEST@PERIOD. The ring serves a request only at some core edges, so three core
# periods are needed before a CTRL write lands at every edge from E-1 to E+3 of an error.
runs=${*:-restart_mid restart_mid@7.3 restart_mid@7.7 halt_ring wait_drained wait_drained@7.3 \
  wait_drained@7.7 wait_draining end_target end_target@7.3 end_target@7.7 halt_stalls halt_resets \
  status_edges status_edges@7.3 status_edges@7.7}
status=0
for run in $runs; do
  test=${run%@*}
  period=7.5
  [ "$test" = "$run" ] || period=${run#*@}
  log=$obj/$test@$period.log
  timeout 1200 "$obj/bench" +verilator+seed+1 "+test=$test" "+period_ns=$period" > "$log" 2>&1 || true
  result=$(grep -E "BENCH (PASS|FAIL)" "$log" || echo "BENCH FAIL (no result)")
  echo "$release $run: $(grep -E "^$test: " "$log" | tail -1 | cut -d: -f2-) $result"
  grep -E "IDLE-CHECK .*errors" "$log" | sed 's/^/    /' || true
  case $result in *PASS*) ;; *) status=1 ;; esac
done
exit $status
