#!/bin/sh
# Builds the directed ring bench and runs its cases.
set -eu

root=$(pwd)
design=${DESIGN_JSON:-design.json}
build=${BUILD_DIR:-$root/build/ring-bench}
# RINGRESET_BENCH runs the bench of one copy on the design of another
bench_dir=${RINGRESET_BENCH:-$(dirname "$design")/tb/ringreset}
tests=${TESTS:-"jointreset corereset order waitreads shortread ringpulse"}
seeds=${SEEDS:-"1 2"}
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

kit="$stdcell/sg13g2_stdcell.v $stdcell/sg13g2_udp.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
bench=$(python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["bench"]["files"] if not f.endswith("vshader_tb.sv")))' "$design")
options="--binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style"

# shellcheck disable=SC2086
verilator $options --top vs_ringreset_tb -Mdir "$build/vs_ringreset_tb" $rtl $bench \
  "$bench_dir/vs_ringreset_pkg.sv" "$bench_dir/vs_ringreset_tb.sv" $kit > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

status=0
for test in $tests; do
  for seed in $seeds; do
    log="$build/$test.$seed.log"
    "$build/vs_ringreset_tb/Vvs_ringreset_tb" "+test=$test" "+seed=$seed" > "$log" 2>&1 || status=1
    result=$(grep -a "^BENCH " "$log" | tail -1)
    echo "$test seed $seed: $result"
    [ "$result" = "BENCH PASS" ] || { grep -a -m 5 "ERROR\|%Error" "$log" || true; status=1; }
  done
done
exit $status
