#!/bin/sh
# Builds the pipe unit testbench with Verilator and runs it with open streams and with random traffic.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/pipe}
seeds=${SEEDS:-"1 2 3 4"}
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

kit="$stdcell/sg13g2_stdcell.v $stdcell/sg13g2_udp.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
rtl="$root/rtl/vs_pkg.sv $root/rtl/vs_clock_gate.sv $root/rtl/vs_sram_2p_512x32.sv
  $root/rtl/vs_writeback.sv $root/rtl/vs_regfile.sv $root/rtl/vs_operand.sv
  $root/rtl/vs_attr_fifo.sv $root/rtl/vs_vary_fifo.sv $root/rtl/vs_stall.sv"
options="--binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL"

# shellcheck disable=SC2086
verilator $options --top vs_pipe_tb -Mdir "$build/pipe_tb" \
  $rtl "$root/tb/unit/vs_pipe_tb.sv" $kit > "$build/pipe_tb.build.log" 2>&1 \
  || { tail -20 "$build/pipe_tb.build.log"; exit 1; }

status=0
for seed in $seeds; do
  for flow in 1 0; do
    log="$build/pipe_tb.$seed.$flow.log"
    "$build/pipe_tb/Vvs_pipe_tb" "+seed=$seed" "+flow=$flow" > "$log" 2>&1 || status=1
    grep -E "^seed|Error|error" "$log" | head -10 || status=1
    grep -q "^1 passed, 0 failed" "$log" || status=1
  done
done
exit $status
