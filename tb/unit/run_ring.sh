#!/bin/sh
set -eu

: "${PDK_ROOT:?PDK_ROOT must name the PDK folder}"
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/ring}
seeds=${SEEDS:-"1 2 3 4"}
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

kit="$stdcell/sg13g2_stdcell.v $stdcell/sg13g2_udp.v"
macros="$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
wrappers="$root/rtl/vs_clock_gate.sv $root/rtl/vs_sync.sv $root/rtl/vs_reset_sync.sv $root/rtl/vs_reset_clocked.sv
  $root/rtl/vs_sram_2p_512x32.sv $root/rtl/vs_sram_1p_512x64.sv $root/rtl/vs_sram_1p_256x64.sv"
ring="$root/rtl/vs_ring.sv $root/rtl/vs_ring_node.sv $root/rtl/vs_ring_handler.sv
  $root/rtl/vs_async_fifo_wr.sv $root/rtl/vs_async_fifo_rd.sv $root/rtl/vs_sync.sv
  $root/rtl/vs_reset_sync.sv $root/rtl/vs_reset_clocked.sv $root/rtl/vs_clock_gate.sv"
options="--binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL"

# BUILD
# shellcheck disable=SC2086
verilator $options --top vs_wrappers_tb -Mdir "$build/wrappers" \
  "$root/tb/unit/vs_wrappers_tb.sv" $wrappers $kit $macros > "$build/wrappers.build.log" 2>&1 \
  || { tail -20 "$build/wrappers.build.log"; exit 1; }
for latency in 1 2; do
  # shellcheck disable=SC2086
  verilator $options --top vs_ring_tb -GSTORE_READ_LATENCY=$latency -Mdir "$build/ring$latency" \
    "$root/tb/unit/vs_ring_tb.sv" $ring $kit > "$build/ring$latency.build.log" 2>&1 \
    || { tail -20 "$build/ring$latency.build.log"; exit 1; }
done

# RUN
passed=0
failed=0
run() {
  log=$1
  shift
  if "$@" > "$log" 2>&1 && grep -q "^1 passed, 0 failed" "$log"; then
    passed=$((passed + 1))
    echo "PASS $(basename "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $(basename "$log")"
    grep -E "ERROR|Error|Assert|Fatal" "$log" | head -10 || true
  fi
}

run "$build/wrappers.log" "$build/wrappers/Vvs_wrappers_tb"
for latency in 1 2; do
  for seed in $seeds; do
    run "$build/ring$latency.$seed.log" "$build/ring$latency/Vvs_ring_tb" "+seed=$seed"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
