#!/bin/sh
# Builds the sequencer unit testbench with Verilator and runs it over several seeds.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/seq}
seeds=${SEEDS:-"1 2 3 4"}
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

kit="$stdcell/sg13g2_stdcell.v $stdcell/sg13g2_udp.v"
macros="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
design="$root/rtl/vs_pkg.sv $root/rtl/vs_sequencer.sv $root/rtl/vs_prefetch.sv
  $root/rtl/vs_mask_stack.sv $root/rtl/vs_loop_stack.sv $root/rtl/vs_instr_store.sv
  $root/rtl/vs_const_store.sv $root/rtl/vs_clock_gate.sv $root/rtl/vs_sram_1p_512x64.sv
  $root/rtl/vs_sram_1p_256x64.sv"
options="--binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL"

# shellcheck disable=SC2086
verilator $options --top vs_sequencer_tb -Mdir "$build/obj" \
  $design "$root/tb/unit/vs_sequencer_tb.sv" $kit $macros > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

status=0
for seed in $seeds; do
  "$build/obj/Vvs_sequencer_tb" "+seed=$seed" > "$build/run.$seed.log" 2>&1 || status=1
  grep -E "^seed|ERROR|Error|Assert" "$build/run.$seed.log" | head -20 || status=1
  grep -q "^1 passed, 0 failed" "$build/run.$seed.log" || status=1
done
exit $status
