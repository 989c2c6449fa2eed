#!/bin/sh
# Each case in tests/cases/floorplan spoils a copy of the placed DEF; the floorplan check must fail on
# it with the expected message.
set -e
def=${1:-build/xpic/place/xpic.def}
outline=${2:-build/xpic/synth/outline.env}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failed=0
for case in tests/cases/floorplan/*.sed; do
    name=$(basename "$case" .sed)
    sed -f "$case" "$def" > "$scratch/$name.def"
    if cmp -s "$def" "$scratch/$name.def"; then
        echo "$name: the case changed nothing"
        failed=$((failed + 1))
        continue
    fi
    if python3 scripts/check_floorplan.py "$scratch/$name.def" "$outline" > "$scratch/$name.log"; then
        echo "$name: the check passed a bad floorplan"
        failed=$((failed + 1))
    elif grep -q -E -f "tests/cases/floorplan/$name.expect" "$scratch/$name.log"; then
        echo "$name: failed as expected: $(grep -E -f "tests/cases/floorplan/$name.expect" "$scratch/$name.log")"
    else
        echo "$name: failed, but not with the expected message"
        cat "$scratch/$name.log"
        failed=$((failed + 1))
    fi
done
exit $failed
