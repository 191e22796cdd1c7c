#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

flow=${FLOW:-build/flow}
design=${DESIGN_JSON:-design.json}
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL:-1200}
scan_enable=scan_en
scan_outputs=(scan_out)

# NETLIST UNDER CHECK
# The argument is synth, a layout stage, or a netlist file. By default the routed database is taken,
# or else the stage of the highest number.
name=${1:-$(ls "$flow" 2>/dev/null | sed -n 's/^\([0-9][0-9]*_[a-z_]*\)\.odb$/\1/p' | sort -V | tail -1)}
[[ -z ${1:-} && -f $flow/final.odb ]] && name=final
if [[ -z $name ]]; then
    echo "EQUIV: no layout stage in $flow" >&2
    exit 1
elif [[ $name == synth ]]; then
    source_file=$flow/synth.v
    label=synth
elif [[ $name == */* || $name == *.v || $name == *.odb ]]; then
    source_file=$name
    label=$(basename "${name%.*}")
else
    source_file=$flow/$name.odb
    label=$name
fi
if [[ ! -f $source_file ]]; then
    echo "EQUIV $label: FAIL, no $source_file" >&2
    exit 1
fi
stages=${EQUIV_STAGES:-$flow/stages}
if [[ ! -d $stages ]]; then
    echo "EQUIV $label: FAIL, no synthesis stages in $stages, synthesize again" >&2
    exit 1
fi

# The check refuses a path through a symbolic link, and build/ is one.
work=$(realpath -m "${EQUIV_BUILD:-build/equiv}")/$label
rm -rf "$work"
mkdir -p "$work/in"

fail() {
    echo "EQUIV $label: FAIL, $1" >&2
    [[ -f ${2:-} ]] && tail -20 "$2" >&2
    exit 1
}

# DESIGN AND LIBRARIES
top=$(python3 -c 'import json; print(json.load(open("'"$design"'"))["top"])')
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["files"]))')
mapfile -t clocks < <(python3 -c 'import json; print("\n".join(c["port"] for c in json.load(open("'"$design"'"))["clocks"]))')
mapfile -t liberty < <(tclsh <<'EOF'
source flow/settings.tcl
puts [join [concat $cell_libs(slow) $sram_libs(slow)] \n]
EOF
)
mapfile -t scan_cells < <(tclsh <<'EOF'
source flow/settings.tcl
puts [join [dict values $scan_flops] \n]
EOF
)
liberty=($(realpath "${liberty[@]}"))

# REFERENCE
# The scan outputs carry the chains only in the layout, so they leave both designs.
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${liberty[@]}") \
    $(printf -- '--remove-port %s ' "${scan_outputs[@]}") \
    --findings "$work/in/reference.findings" --threads "$threads" \
    -o "$work/in/reference.v" "${rtl[@]}" > "$work/reference.log" 2>&1 ||
    fail "reference not written" "$work/reference.log"

# An x, an undriven net or a case pragma in the RTL lets the netlist take any value there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings"; then
    golden_x=dont_care
fi

# NETLIST
netlist=$source_file
if [[ $source_file == *.odb ]]; then
    netlist=$work/in/written.v
    EQUIV_DB=$source_file EQUIV_NETLIST=$netlist laypnr -exit -no_splash tools/equiv_netlist.tcl \
        > "$work/netlist.log" 2>&1 || fail "netlist not written" "$work/netlist.log"
fi
counts=$(python3 tools/equiv_copy.py "$netlist" "$work/in/netlist.v" --top "$top" \
    $(printf -- '--remove-port %s ' "${scan_outputs[@]}") $(printf -- '--scan-cell %s ' "${scan_cells[@]}")) ||
    fail "netlist not copied"
read -r scan_flops tied <<< "$counts"
rm -f "$work/in/written.v"
cp -r "$stages" "$work/in/stages"

# JOB
constants=""
(( scan_flops > 0 )) && constants="$scan_enable: 0"
control_rule=on
(( ${#clocks[@]} > 1 )) && control_rule=off
sed -e "s|@TOP@|$top|" \
    -e "s|@LIBERTY@|$(printf "'%s', " "${liberty[@]}" | sed 's/, $//')|" \
    -e "s|@CLOCKS@|$(printf "'%s', " "${clocks[@]}" | sed 's/, $//')|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CONTROL_RULE@|$control_rule|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@WALL@|$wall|" \
    tools/equiv_job.yaml > "$work/job.yaml"

# CHECK
# The budget normally ends the check. The time-out only catches a hang, and counts as a failure.
start=$SECONDS
set +e
(cd "$work" && timeout $((wall + 300)) eqcheck --config job.yaml > run.log 2>&1)
status=$?
set -e
elapsed=$((SECONDS - start))
verdict=$(grep -o 'Verdict: .*' "$work/run.log" | tail -1)
case $status in
    0) result=PASS ;;
    1) result="FAIL, not equivalent" ;;
    2) result="FAIL, no answer" ;;
    124) result="FAIL, timed out" ;;
    *) result="FAIL, exit $status" ;;
esac

# SUMMARY
echo "EQUIV $label: $result, check $elapsed s, all $SECONDS s"
echo "  netlist   $source_file, $scan_flops scan flops, $tied open scan inputs tied low"
echo "  held      ${constants:-nothing}, clocks ${clocks[*]}, control rule $control_rule, golden x $golden_x"
echo "  verdict   ${verdict:-none, see $work/run.log}"
if (( status != 0 )); then
    grep -E 'Found difference|diagnosis' "$work/run.log" | head -6 | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] /  /'
    echo "  details   $work/run.log"
fi
exit $status
