#!/bin/sh
# tools/reset_check.sh NETLIST BUILD_DIR
set -eu

: "${PDK_ROOT:?PDK_ROOT must name the PDK folder}"
netlist=$1
build=$2
root=$(cd "$(dirname "$0")/.." && pwd)
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -f "$netlist" ] || { echo "FAIL reset check: $netlist does not exist"; exit 1; }
mkdir -p "$build"

# BENCH
# The bench instantiates vshader. A derivative's netlist, whose top DESIGN_JSON names, takes its place
# in a copy of the bench.
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "${DESIGN_JSON:-$root/design.json}")
sed "s/^  vshader dut /  $top dut /" "$root/tb/scan/vs_reset_x_tb.sv" > "$build/vs_reset_x_tb.sv"
grep -q "^  $top dut " "$build/vs_reset_x_tb.sv" || { echo "FAIL reset check: no instance of $top in the bench"; exit 1; }

# Four states from power-up: every register and SRAM word starts unknown.
cat > "$build/files.f" <<FILES
-nospecify
$stdcell/sg13g2_udp.v
$stdcell/sg13g2_stdcell.v
$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$netlist
$build/vs_reset_x_tb.sv
FILES

status=0
timeout 1800 poppy sim -f "$build/files.f" --top vs_reset_x_tb --seed "${SEED:-1}" > "$build/sim.log" 2>&1 || status=$?
grep -E "unknown|samples|passed|^Error|error:" "$build/sim.log" | head -20
if [ $status -ne 0 ] || ! grep -q "^1 passed, 0 failed" "$build/sim.log"; then
  echo "FAIL reset check (simulator exit $status), see $build/sim.log"
  exit 1
fi
echo "PASS reset check"
