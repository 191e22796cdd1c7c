#!/bin/sh
# Builds the derivative's directed bench on a patched copy and runs its cases.
set -eu

root=$(pwd)
design=${DESIGN_JSON:-build/l2/src/design.json}
build=${BUILD_DIR:-$root/build/l2/bench}
tests=${TESTS:-"distance swizzle dot branch starve streams drain fetch reads startpc branchstream loopreset lookahead jointreset corereset order waitreads shortread ringpulse"}
# also run with the enable checks of the copy's enable bench
enable_tests=${ENABLE_TESTS:-"dot streams"}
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
probes=$(dirname "$design")/tb/vs_enable_probes.sv
options="--binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style"

# shellcheck disable=SC2086
verilator $options --top vs_l2_tb -Mdir "$build/vs_l2_tb" $rtl $bench \
  tb/l2/vs_l2_pkg.sv tb/l2/vs_l2_probes.sv tb/l2/vs_l2_tb.sv "$probes" $kit > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

status=0
run() {
  log="$build/$1.$2$3.log"
  "$build/vs_l2_tb/Vvs_l2_tb" "+test=$1" "+seed=$2" $4 > "$log" 2>&1 || status=1
  result=$(grep -a "^BENCH " "$log" | tail -1)
  echo "$1 seed $2$3: $result"
  [ "$result" = "BENCH PASS" ] || { grep -a -m 5 "ERROR\|%Error" "$log" || true; status=1; }
}

for test in $tests; do
  for seed in $seeds; do
    run "$test" "$seed" "" ""
  done
done
for test in $enable_tests; do
  run "$test" 1 " with enable checks" +enables
done
exit $status
