#!/bin/sh
# tests/cases/restart_review/compare.sh OBJ_1.1 OBJ_1.2
# Compares the port traces that run_locked.sh left for each test in both folders.
set -eu
status=0
for trace in "$1"/*.trace; do
  test=$(basename "$trace" .trace)
  if [ ! -f "$2/$test.trace" ]; then
    echo "$test: no trace in $2"
    status=1
  elif cmp -s "$trace" "$2/$test.trace"; then
    echo "$test: $(wc -l < "$trace") edges, every port equal"
  else
    echo "$test: ports differ from edge $(cmp "$trace" "$2/$test.trace" | sed 's/.*line //')"
    status=1
  fi
done
exit $status
