#!/bin/sh
# One timed step of the hand-off views: views_step.sh TIMES NAME LOG COMMAND...
# The command's output goes to LOG, and its wall time is added to TIMES.
times=$1
name=$2
log=$3
shift 3
mkdir -p "$(dirname "$log")" "$(dirname "$times")"
start=$(date +%s.%N)
"$@" > "$log" 2>&1
status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
if [ $status -ne 0 ]; then
    tail -n 20 "$log"
    printf '%-28s failed after %.1f s, log %s\n' "$name" "$seconds" "$log"
    printf '%s\t%.1f\tfailed\n' "$name" "$seconds" >> "$times"
    exit $status
fi
printf '%-28s %6.1f s\n' "$name" "$seconds"
printf '%s\t%.1f\n' "$name" "$seconds" >> "$times"
