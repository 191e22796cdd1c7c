#!/bin/sh
# Builds the whole block with Verilator and runs the smoke test over several seeds.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/pipe}
seeds=${SEEDS:-"1 2 3"}
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

kit="$stdcell/sg13g2_stdcell.v $stdcell/sg13g2_udp.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
packages="$root/rtl/vs_pkg.sv $root/rtl/vs_scalar_table_pkg.sv"
rtl=$(ls "$root"/rtl/*.sv | grep -v -e '/vs_pkg.sv$' -e '/vs_scalar_table_pkg.sv$')
options="--binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL"

# shellcheck disable=SC2086
verilator $options --top vs_smoke_tb -Mdir "$build/smoke_tb" \
  $packages $rtl "$root/tb/unit/vs_smoke_tb.sv" $kit > "$build/smoke_tb.build.log" 2>&1 \
  || { tail -20 "$build/smoke_tb.build.log"; exit 1; }

status=0
for seed in $seeds; do
  log="$build/smoke_tb.$seed.log"
  "$build/smoke_tb/Vvs_smoke_tb" "+seed=$seed" > "$log" 2>&1 || status=1
  grep -E "^seed|Error|error" "$log" | head -10 || status=1
  grep -q "^1 passed, 0 failed" "$log" || status=1
done
exit $status
