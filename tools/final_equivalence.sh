#!/usr/bin/env bash
# eqcheck of the build's routed netlist against the RTL of the build's file list:
# tools/final_equivalence.sh [--spoil SED]
# The netlist is taken in its functional form (scan flops plain, scan outputs low), as
# scripts/eco_layout_netlist.py writes it. With --spoil, SED edits that form first, and the run must fail.
# Environment: BUILD (the build tree), FILE_LIST, SLOW_LIBS (the Liberty files, space-separated).
set -euo pipefail
cd "$(dirname "$0")/.."

spoil=""
if [ "${1:-}" = "--spoil" ]; then
    spoil=$2
    [ -f "$spoil" ] || { echo "final_equivalence: no such case: $spoil"; exit 1; }
fi
: "${BUILD:?}" "${FILE_LIST:?}" "${SLOW_LIBS:?}"
netlist=$BUILD/final/xpic.v
[ -f "$netlist" ] || { echo "final_equivalence: no routed netlist $netlist"; exit 1; }
[ -d "$BUILD/synth/stages" ] || { echo "final_equivalence: no synthesis stages in $BUILD/synth"; exit 1; }

# eqcheck refuses links and inputs in its working folder: the real folder, inputs one below
name=final_equivalence
[ -z "$spoil" ] || name=final_equivalence_$(basename "$spoil" .sed)
dir=$(mkdir -p "$BUILD" && cd "$BUILD" && pwd -P)/$name
rm -rf "$dir"
mkdir -p "$dir/in"
python3 scripts/eco_layout_netlist.py "$netlist" -o "$dir/in/xpic.v"
if [ -n "$spoil" ]; then
    cp "$dir/in/xpic.v" "$dir/unspoiled.v"
    sed -i -f "$spoil" "$dir/in/xpic.v"
    if cmp -s "$dir/unspoiled.v" "$dir/in/xpic.v"; then
        echo "final_equivalence: $spoil changed nothing"
        exit 1
    fi
fi
cp -r "$BUILD/synth/stages" "$dir/in/"

libs=()
yaml_libs=""
for lib in $SLOW_LIBS; do
    libs+=(--lib "$lib")
    yaml_libs="$yaml_libs'$lib',"
done
gatesyn ref --top xpic "${libs[@]}" -o "$dir/in/ref.v" --findings "$dir/in/findings.txt" -f "$FILE_LIST" \
    > "$dir/ref.log" 2>&1 || { tail -n 20 "$dir/ref.log"; exit 1; }
# The job of the synthesized netlist's proof, with three hours' budget. The longest proof of a routed
# netlist took 5,280 s, and a time-out would fail a correct layout on a slower machine.
sed -e "s|@SLOW_LIBS@|${yaml_libs%,}|" -e 's|^budget_wall_s: .*|budget_wall_s: 10800|' \
    tools/xpic.eqcheck.yaml > "$dir/job.yaml"
grep -q '^budget_wall_s: 10800$' "$dir/job.yaml" || { echo "final_equivalence: no budget line in the job"; exit 1; }

cd "$dir"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
# each difference that eqcheck found, in the project's words
sed -n -E -e 's/.*Found difference for PO: ([^ ]*).*/final_equivalence: the netlist differs at output \1/p' \
    -e 's/.*Found difference for ([^:]*): ([^ ]*).*/final_equivalence: the netlist differs at \1 \2/p' eqcheck.log | head -n 20
grep -E 'Verdict' eqcheck.log | tail -n 1 || { tail -n 20 eqcheck.log; echo "final_equivalence: no verdict"; exit 1; }
echo "final_equivalence: eqcheck exit $status, log in $dir/eqcheck.log"
exit $status
