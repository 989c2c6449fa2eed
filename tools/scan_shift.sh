#!/usr/bin/env bash
# Scan shift through every chain of the newest layout, in Poppy:
# tools/scan_shift.sh [--spoil SED] [--view STIL [--spoil-view SED]] [DEF]
set -euo pipefail
cd "$(dirname "$0")/.."

# With --view the testbench is generated from the scan view and checks every cell by name in the
# view's order, and --spoil-view edits a copy of the view first.
spoil=""
view=""
view_spoil=""
def=""
while [ $# -gt 0 ]; do
    case "$1" in
        --spoil) spoil=$2; shift 2 ;;
        --view) view=$2; shift 2 ;;
        --spoil-view) view_spoil=$2; shift 2 ;;
        *) def=$1; shift ;;
    esac
done
for file in "$spoil" "$view_spoil"; do
    [ -z "$file" ] || [ -f "$file" ] || { echo "scan_shift: no such case: $file"; exit 1; }
done
if [ -n "$view" ] && [ ! -f "$view" ]; then
    echo "scan_shift: no such view: $view"
    exit 1
fi
if [ -n "$view_spoil" ] && [ -z "$view" ]; then
    echo "scan_shift: --spoil-view needs --view"
    exit 1
fi
threads=${SCAN_SHIFT_THREADS:-4}

# newest layout of the flow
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

if [ -n "$view" ]; then
    work="${CHECKS_DIR:-/var/cache/xpic/checks}/scan_view/$(basename "${view_spoil:-main}" .sed)"
else
    work="${CHECKS_DIR:-/var/cache/xpic/checks}/scan_shift/$(basename "${spoil:-main}" .sed)"
fi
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

# testbench, the fixed one or one written from the view
bench=tests/scan/xpic_scan_tb.sv
top=xpic_scan_tb
plusargs=$(cat "$work/plusargs.txt")
if [ -n "$view" ]; then
    echo "view: $view"
    cp "$view" "$work/view.stil"
    if [ -n "$view_spoil" ]; then
        sed -i -f "$view_spoil" "$work/view.stil"
        if cmp -s "$view" "$work/view.stil"; then
            echo "scan_shift: the case changed nothing in the view"
            exit 1
        fi
    fi
    python3 scripts/scan_view.py bench "$work/view.stil" --netlist "$work/xpic.v" -o "$work/xpic_scan_view_tb.sv"
    bench=$work/xpic_scan_view_tb.sv
    top=xpic_scan_view_tb
    plusargs=""
fi

# shift mode from X, cells without timing
printf '%s\n' "${models[@]}" "$work/xpic.v" "$bench" > "$work/files.f"
status=0
timeout 1200 poppy sim -f "$work/files.f" --top "$top" -nospecify --threads "$threads" --seed 1 \
    $plusargs > "$work/sim.log" 2>&1 || status=$?
grep -E '^scan_chain[0-9]_(mismatches|checks)|^scan_chains_failed|^chain [0-9]' "$work/sim.log" || true
last=$(grep -v '^[[:space:]]*$' "$work/sim.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$last" != "SCAN SHIFT PASS" ] || ! grep -q '^scan_chains_failed 0$' "$work/sim.log"; then
    grep -iE 'error|fatal' "$work/sim.log" | head -n 10 || true
    echo "scan_shift: FAIL (exit $status, log $work/sim.log)"
    exit 1
fi
if [ -n "$view" ]; then
    echo "scan_shift: every chain shifts as the view gives it, cell by cell"
else
    echo "scan_shift: every chain shifts its length"
fi
