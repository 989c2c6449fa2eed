#!/bin/sh
# Runs a check on a bad input: passes only when the check fails with the message in EXPECT.
# Usage: expect_failure.sh EXPECT COMMAND...
expect=$1
shift
name=$(basename "$expect" .expect)
[ -s "$expect" ] || { echo "$name: no expected message in $expect"; exit 1; }
log=$(mktemp)
trap 'rm -f "$log"' EXIT
if "$@" > "$log" 2>&1; then
    echo "$name: the check passed a bad input"
    exit 1
fi
if grep -q -E -f "$expect" "$log"; then
    echo "$name: failed as expected: $(grep -m 1 -E -f "$expect" "$log")"
else
    tail -n 20 "$log"
    echo "$name: failed, but not with the expected message"
    exit 1
fi
