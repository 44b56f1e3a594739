#!/usr/bin/env bash
# Run one check and judge it

set -uo pipefail
name=$1
log=$2
pass_line=$3
limit=$4
shift 4

# Run with a time limit, keeping the log
mkdir -p "$(dirname "$log")"
start=$SECONDS
timeout "$limit" "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
elapsed=$((SECONDS - start))

# Pass only on exit 0 with the pass line and no failure line
if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, stopped after $limit s"
    exit 1
fi
if [ "$status" -ne 0 ]; then
    echo "$name: FAIL, exit code $status after $elapsed s (log $log)"
    exit 1
fi
fail_line=${pass_line/PASS/FAIL}
open_line=${pass_line/PASS/OPEN}

# Report a check whose only misses are listed as open, with exit code 3
if [ "$open_line" != "$pass_line" ] && grep -qx "$open_line" "$log" \
    && ! grep -qx "$pass_line" "$log" && ! grep -qx "$fail_line" "$log"; then
    echo "$name: OPEN after $elapsed s, every miss is listed in signoff/pending (log $log)"
    exit 3
fi
if ! grep -qx "$pass_line" "$log" || grep -qx "$fail_line" "$log"; then
    echo "$name: FAIL, the log has no '$pass_line' line or has '$fail_line' (log $log)"
    exit 1
fi
echo "$name: passed in $elapsed s"
