#!/bin/sh
# Usage: tb/model/run_selftest.sh [RANDOM_CASES [SEED]]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/model
mkdir -p "$build"
# A patched copy of rtl/ and tb/ (make eco-src) has no scripts/, tests/ or model/: run from the
# checkout's root, it takes them and the files of tb/model/vs_model.f from there.
[ -d "$root/scripts" ] || root=$(pwd)
cd "$root"

# expected values of the hand-kept cases, by exact arithmetic
python3 scripts/model_cases.py tests/cases/model_cases.txt

verilator --binary --timing -j 2 --top-module vs_model_selftest -Mdir "$build/obj" \
  -f tb/model/vs_model.f tb/model/vs_model_selftest.sv > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

cases=tests/cases/model_cases.txt
if [ -n "$1" ]; then
  cases=$build/random_cases.txt
  python3 scripts/model_cases.py --random "$1" --seed "${2:-1}" > "$cases"
fi
"$build/obj/Vvs_model_selftest" +cases="$cases" > "$build/selftest.log" 2>&1 || true
grep -v '^- ' "$build/selftest.log"
grep -q '^MODEL PASS' "$build/selftest.log"
