#!/usr/bin/env bash
# Applies each mutant of tests/cases/mutants to a scratch copy of rtl/ and runs the unit testbench that its
# "caught by:" line names in Poppy, which must end with BENCH FAIL: tools/unit_mutants.sh [--work DIR] [PATCH...]
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/unit/mutants
if [ "${1:-}" = "--work" ]; then
    work="$2"
    shift 2
fi

patches=("$@")
if [ ${#patches[@]} -eq 0 ]; then
    patches=(tests/cases/mutants/*.patch)
fi
[ -f "${patches[0]}" ] || { echo "no mutant patches found"; exit 1; }

failed=0
for patch_file in "${patches[@]}"; do
    name=$(basename "$patch_file" .patch)
    scratch="$work/$name"
    benches=$(sed -n 's/^caught by: *//p' "$patch_file" | head -n 1)
    if [ -z "$benches" ]; then
        echo "FAIL  $name (no 'caught by:' line)"
        failed=$((failed + 1))
        continue
    fi

    # scratch copy with the mutant in it
    rm -rf "$scratch"
    mkdir -p "$scratch"
    cp -r rtl "$scratch/rtl"
    if ! patch -s -p1 -d "$scratch" < "$patch_file" > "$scratch/patch.log" 2>&1; then
        echo "FAIL  $name (patch does not apply)"
        cat "$scratch/patch.log"
        failed=$((failed + 1))
        continue
    fi
    if diff -rq rtl "$scratch/rtl" > /dev/null; then
        echo "FAIL  $name (patch changes nothing)"
        failed=$((failed + 1))
        continue
    fi

    # every named testbench must fail by its own verdict
    missed=""
    for bench in $benches; do
        tools/unit_sim.sh --rtl "$scratch/rtl" --logs "$scratch" "$bench" > "$scratch/$bench.run" 2>&1 || true
        if ! grep -qx "BENCH FAIL" "$scratch/$bench.log" 2>/dev/null; then
            missed="$missed $bench"
        fi
    done
    if [ -z "$missed" ]; then
        first=$(grep -m 1 '^ERROR' "$scratch/${benches%% *}.log" || true)
        echo "caught  $name  by $benches: $first"
    else
        echo "FAIL  $name (missed by$missed)"
        failed=$((failed + 1))
    fi
done
echo "$(( ${#patches[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
