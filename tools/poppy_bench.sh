#!/usr/bin/env bash
# Runs the testbench in Poppy, every run or those named: tools/poppy_bench.sh [RUN...]
set -euo pipefail
cd "$(dirname "$0")/.."

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    runs=(workload idle copolar training settings startup resets ring export extremes feedback)
fi

command -v poppy >/dev/null || { echo "poppy not found"; exit 1; }
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
sram="$kit/sg13g2_sram/verilog"
cells="$kit/sg13g2_stdcell/verilog"
for model in "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$cells/sg13g2_stdcell.v"; do
    [ -f "$model" ] || { echo "kit model not found: $model"; exit 1; }
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
{
    echo "-DFUNCTIONAL"
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    sed -e 's|//.*||; s|#.*||' rtl/files.f | grep -v '^[[:space:]]*$'
    ls tb/*.sv
} > "$work/files.f"

failed=0
for run in "${runs[@]}"; do
    log="$work/$run.log"
    status=0
    poppy sim -f "$work/files.f" --top xpic_tb --seed 1 "+test=$run" +period_ns=7.5 > "$log" 2>&1 || status=$?
    last=$(grep -v '^[[:space:]]*$' "$log" | grep -v '^- ' | tail -n 1 || true)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "pass  $run  $(grep '^FIGURE' "$log" | tr '\n' ' ')"
    else
        echo "FAIL  $run (exit $status)"
        grep -E "ERROR|Error|error" "$log" | head -n 10
        failed=$((failed + 1))
    fi
done
echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
