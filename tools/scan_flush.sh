#!/bin/sh
# tools/scan_flush.sh NETLIST CHAIN_FILE BUILD_DIR
set -eu

: "${PDK_ROOT:?PDK_ROOT must name the PDK folder}"
netlist=$1
chains=$2
build=$3
root=$(cd "$(dirname "$0")/.." && pwd)
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$netlist" "$chains"; do
  [ -f "$file" ] || { echo "FAIL scan flush: $file does not exist"; exit 1; }
done
mkdir -p "$build"

# BENCH
# The bench instantiates vshader. A derivative's netlist, whose top DESIGN_JSON names, takes its place
# in a copy of the bench.
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "${DESIGN_JSON:-$root/design.json}")
sed "s/^  vshader dut /  $top dut /" "$root/tb/scan/vs_scan_flush_tb.sv" > "$build/vs_scan_flush_tb.sv"
grep -q "^  $top dut " "$build/vs_scan_flush_tb.sv" || { echo "FAIL scan flush: no instance of $top in the bench"; exit 1; }

python3 "$root/tb/scan/scan_chains.py" "$chains" "$build/scan_chains.svh"

# The netlist runs from X in four states with the kit's cell models, their zero delays off.
cat > "$build/files.f" <<FILES
+incdir+$build
-nospecify
$stdcell/sg13g2_udp.v
$stdcell/sg13g2_stdcell.v
$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$netlist
$build/vs_scan_flush_tb.sv
FILES

status=0
timeout 1800 poppy sim -f "$build/files.f" --top vs_scan_flush_tb --seed "${SEED:-1}" > "$build/sim.log" 2>&1 || status=$?
grep -E "^chain|passed|^Error|error:" "$build/sim.log" | head -40
if [ $status -ne 0 ] || ! grep -q "^17 passed, 0 failed" "$build/sim.log"; then
  echo "FAIL scan flush (simulator exit $status), see $build/sim.log"
  exit 1
fi
echo "PASS scan flush"
