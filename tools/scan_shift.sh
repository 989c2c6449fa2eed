#!/usr/bin/env bash
# Scan shift through every chain of the newest layout, in Poppy: tools/scan_shift.sh [--spoil SED] [DEF]
set -euo pipefail
cd "$(dirname "$0")/.."

spoil=""
if [ "${1:-}" = "--spoil" ]; then
    spoil=$2
    shift 2
    [ -f "$spoil" ] || { echo "scan_shift: no such case: $spoil"; exit 1; }
fi

# newest layout of the flow
def=${1:-}
if [ -z "$def" ]; then
    def=$(ls -t build/xpic/{final,route,cts,place}/xpic.def 2>/dev/null | head -n 1 || true)
fi
[ -n "$def" ] && [ -f "$def" ] || { echo "scan_shift: no placed, clocked or routed DEF under build/xpic"; exit 1; }
echo "layout: $def"

for tool in laypnr poppy python3; do
    command -v "$tool" >/dev/null || { echo "scan_shift: $tool not found"; exit 1; }
done
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
lef="${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef"
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v")
for file in "${models[@]}" "$lef/sg13g2_tech.lef" "$lef/sg13g2_stdcell.lef"; do
    [ -f "$file" ] || { echo "scan_shift: kit file not found: $file"; exit 1; }
done

work="${CHECKS_DIR:-/var/cache/xpic/checks}/scan_shift/$(basename "${spoil:-main}" .sed)"
rm -rf "$work"
mkdir -p "$work"

# netlist of the layout
cat > "$work/netlist.tcl" <<EOF
read_lef $lef/sg13g2_tech.lef
read_lef $lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $(realpath "$def")
write_verilog $work/xpic.v
EOF
timeout 600 laypnr -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1 || {
    tail -n 20 "$work/netlist.log"
    echo "scan_shift: the netlist could not be written"
    exit 1
}
if [ -n "$spoil" ]; then
    cp "$work/xpic.v" "$work/unspoiled.v"
    sed -i -f "$spoil" "$work/xpic.v"
    if cmp -s "$work/unspoiled.v" "$work/xpic.v"; then
        echo "scan_shift: the case changed nothing in the netlist"
        exit 1
    fi
fi

# chains and their lengths from the netlist
python3 scripts/scan_chains.py "$work/xpic.v" --plusargs "$work/plusargs.txt"

# shift mode from X, cells without timing
printf '%s\n' "${models[@]}" "$work/xpic.v" tests/scan/xpic_scan_tb.sv > "$work/files.f"
status=0
timeout 1200 poppy sim -f "$work/files.f" --top xpic_scan_tb -nospecify --threads 4 --seed 1 \
    $(cat "$work/plusargs.txt") > "$work/sim.log" 2>&1 || status=$?
grep -E '^scan_chain[0-9]_mismatches|^scan_chains_failed|^chain [0-9]' "$work/sim.log" || true
last=$(grep -v '^[[:space:]]*$' "$work/sim.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$last" != "SCAN SHIFT PASS" ] || ! grep -q '^scan_chains_failed 0$' "$work/sim.log"; then
    grep -iE 'error|fatal' "$work/sim.log" | head -n 10 || true
    echo "scan_shift: FAIL (exit $status, log $work/sim.log)"
    exit 1
fi
echo "scan_shift: every chain shifts its length"
