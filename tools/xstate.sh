#!/usr/bin/env bash
# Four-state run of the RTL from X in Poppy, control outputs known after reset: tools/xstate.sh [--spoil SED]
set -euo pipefail
cd "$(dirname "$0")/.."

# A case spoils a copy of one RTL file, named on its first line.
spoil=""
if [ "${1:-}" = "--spoil" ]; then
    spoil=$2
    [ -f "$spoil" ] || { echo "xstate: no such case: $spoil"; exit 1; }
fi

command -v poppy >/dev/null || { echo "xstate: poppy not found"; exit 1; }
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v")
for file in "${models[@]}"; do
    [ -f "$file" ] || { echo "xstate: kit model not found: $file"; exit 1; }
done

work="${CHECKS_DIR:-/var/cache/xpic/checks}/xstate/$(basename "${spoil:-main}" .sed)"
rm -rf "$work"
mkdir -p "$work/rtl"

mapfile -t sources < <(sed -e 's|//.*||; s|#.*||' rtl/files.f | grep -v '^[[:space:]]*$')
[ ${#sources[@]} -gt 0 ] || { echo "xstate: rtl/files.f lists no files"; exit 1; }
if [ -n "$spoil" ]; then
    target=$(head -n 1 "$spoil" | sed -e 's|^#[[:space:]]*||')
    [ -f "$target" ] || { echo "xstate: the case names no RTL file: $target"; exit 1; }
    sed -f "$spoil" "$target" > "$work/rtl/$(basename "$target")"
    if cmp -s "$target" "$work/rtl/$(basename "$target")"; then
        echo "xstate: the case changed nothing in $target"
        exit 1
    fi
    for index in "${!sources[@]}"; do
        [ "${sources[$index]}" = "$target" ] && sources[$index]="$work/rtl/$(basename "$target")"
    done
fi

printf '%s\n' -DFUNCTIONAL "${models[@]}" "${sources[@]}" tests/xstate/xpic_xstate_tb.sv > "$work/files.f"
status=0
timeout 900 poppy sim -f "$work/files.f" --top xpic_xstate_tb --seed 1 --threads 4 > "$work/sim.log" 2>&1 || status=$?
grep -E '^xstate_|^unknown at|^only|^no coefficient|^the (ring|outputs)' "$work/sim.log" || true
last=$(grep -v '^[[:space:]]*$' "$work/sim.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$last" != "XSTATE PASS" ] || ! grep -q '^xstate_unknown_cycles 0$' "$work/sim.log"; then
    grep -iE 'error|fatal' "$work/sim.log" | head -n 10 || true
    echo "xstate: FAIL (exit $status, log $work/sim.log)"
    exit 1
fi
echo "xstate: control outputs known in every cycle after reset"
