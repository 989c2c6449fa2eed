#!/usr/bin/env bash
# Runs the unit testbenches of tb/unit in Poppy: tools/unit_sim.sh [--rtl DIR] [--logs DIR] [BENCH...]
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
logs=build/unit/poppy
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl) rtl="$2"; shift 2 ;;
        --logs) logs="$2"; shift 2 ;;
        *) break ;;
    esac
done

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
    for file in tb/unit/*_tb.sv; do
        benches+=("$(basename "$file" .sv)")
    done
fi

command -v poppy >/dev/null || { echo "poppy not found"; exit 1; }
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
sram="$kit/sg13g2_sram/verilog"
cells="$kit/sg13g2_stdcell/verilog"
for model in "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$cells/sg13g2_stdcell.v"; do
    [ -f "$model" ] || { echo "kit model not found: $model"; exit 1; }
done
[ -f "$rtl/files.f" ] || { echo "no file list in $rtl"; exit 1; }

mkdir -p "$logs"
files="$logs/files.f"
{
    echo "-DFUNCTIONAL"
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    sed -e 's|//.*||; s|#.*||' "$rtl/files.f" | grep -v '^[[:space:]]*$' | sed -e "s|^rtl/|$rtl/|"
} > "$files"

failed=0
for bench in "${benches[@]}"; do
    source_file="tb/unit/$bench.sv"
    log="$logs/$bench.log"
    if [ ! -f "$source_file" ]; then
        echo "FAIL  $bench (no $source_file)"
        failed=$((failed + 1))
        continue
    fi
    status=0
    start=$(date +%s%N)
    poppy sim -f "$files" "$source_file" --top "$bench" --seed 1 > "$log" 2>&1 || status=$?
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    last=$(grep -v '^[[:space:]]*$' "$log" | grep -v '^- ' | tail -n 1 || true)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "pass  $bench  $milliseconds ms"
    else
        echo "FAIL  $bench (exit $status, log $log)"
        grep -E "ERROR|Error|error" "$log" | head -n 10 || true
        failed=$((failed + 1))
    fi
done
echo "$(( ${#benches[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
