#!/bin/sh
# Runs the netlist comparison on every case in tests/cases/eco_compare and fails on any other outcome.
# Each line of CASE.expect must match the output, which ends with "exit N". A case's patch.txt, if
# present, must equal the one written; a case that fails must write none. A case's args file holds
# options for the comparison.
cases=${1:-tests/cases/eco_compare}
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failed=0
total=0
for folder in "$cases"/*/; do
    folder=${folder%/}
    name=$(basename "$folder")
    total=$((total + 1))
    if [ ! -s "$folder.expect" ]; then
        echo "$name: no expected outcome in $folder.expect"
        failed=$((failed + 1))
        continue
    fi

    options=
    if [ -f "$folder/args" ]; then
        options=$(cat "$folder/args")
    fi
    log=$scratch/$name.log
    # shellcheck disable=SC2086
    python3 scripts/eco_compare.py "$folder/old.v" "$folder/new.v" --liberty "$liberty" --out "$scratch/$name" $options > "$log" 2>&1
    echo "exit $?" >> "$log"

    missing=$(grep -v '^$' "$folder.expect" | while IFS= read -r pattern; do
        grep -q -E -- "$pattern" "$log" || echo "$pattern"
    done)
    if [ -n "$missing" ]; then
        cat "$log"
        echo "$name: the output lacks: $missing"
        failed=$((failed + 1))
        continue
    fi

    if [ -f "$folder/patch.txt" ]; then
        if ! diff "$folder/patch.txt" "$scratch/$name/patch.txt" > "$scratch/$name.diff" 2>&1; then
            cat "$scratch/$name.diff"
            echo "$name: patch.txt differs from the expected one"
            failed=$((failed + 1))
            continue
        fi
    elif ! grep -q '^exit 0$' "$log" && [ -e "$scratch/$name/patch.txt" ]; then
        echo "$name: a patch.txt was written although the comparison failed"
        failed=$((failed + 1))
        continue
    fi
    echo "$name: as expected: $(grep -m 1 -v '^exit' "$log")"
done
if [ "$total" -eq 0 ]; then
    echo "no cases in $cases"
    exit 1
fi
echo "$((total - failed)) of $total cases as expected"
[ "$failed" -eq 0 ]
