#!/bin/sh
# Usage: scripts/check_handoff.sh HANDOFF_FOLDER FLOW_CHECK_LOG
set -eu
handoff=$1
flow_log=$(realpath -m "$2")
root=$(pwd)

# STAND-ALONE FOLDER
# Only the views of the hand-off folder and the kit's libraries, so that a constraint that reaches for
# anything else fails.
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
find "$handoff" -maxdepth 1 -type f ! -name '*.sums' -exec cp {} "$work" \;
tclsh <<END
source flow/settings.tcl
foreach side {slow fast} {
    file mkdir $work/lib/\$side
    foreach lib [concat \$cell_libs(\$side) \$sram_libs(\$side)] {
        file copy \$lib $work/lib/\$side
    }
}
END

# BOTH MODES
# The functional mode must give the flow's own worst slack. Shift mode is read and timed alone.
status=0
(cd "$work" && HANDOFF_MODE=vshader FLOW_CHECK_LOG=$flow_log PENDING=$root/signoff/pending \
    ${STA:-sta} -no_init -exit "$root/scripts/check_handoff_timing.tcl") || status=1
(cd "$work" && HANDOFF_MODE=vshader_shift ${STA:-sta} -no_init -exit "$root/scripts/check_handoff_timing.tcl") || status=1
exit $status
