#!/bin/sh
# tests/cases/eco_patch/run.sh: two small netlist pairs on which scripts/eco_patch.py, which finds
# changed endpoints and reusable nets by random simulation, writes a wrong patch.
#
# rare_change: the new D input is x | (a == 12'hFFF). The change shows only when all twelve bits
# of a are 1, so most pattern sets (and the default seed on most runs) report no changed endpoint
# and the layout would keep the old logic.
# rare_substitute: the new D input is y ^ (x | (a == 12'hFFF)), a change that is found, but the net
# x | (a == 12'hFFF) takes the old netlist's gate output n1 = x, whose values look the same, so the
# patch builds y ^ x. The outcome also changes from run to run with the same --seed, because pin
# names are read from a Python set whose order follows the interpreter's string hash.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
lib=$(cd "$root" && printf 'source flow/settings.tcl\nputs [concat $cell_libs(slow)]\n' | tclsh)
out=${1:-/tmp/eco_patch_cases}
mkdir -p "$out"
for hash in 0 1 2 3; do
  PYTHONHASHSEED=$hash python3 "$root/scripts/eco_patch.py" "$here/rare_change_old.v" \
    "$here/rare_change_new.v" $lib -o "$out/change_$hash.tcl" > /dev/null
  PYTHONHASHSEED=$hash python3 "$root/scripts/eco_patch.py" "$here/rare_substitute_old.v" \
    "$here/rare_substitute_new.v" $lib -o "$out/substitute_$hash.tcl" > /dev/null
  changed=$(grep -c '^eco_connect' "$out/change_$hash.tcl")
  if grep -q '{net} {n1}' "$out/substitute_$hash.tcl"; then wrong="WRONG: uses n1 = x"; else wrong="right"; fi
  echo "hash seed $hash: rare_change $changed endpoints reconnected (1 expected); rare_substitute $wrong"
done
