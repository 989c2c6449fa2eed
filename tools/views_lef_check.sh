#!/usr/bin/env bash
# The views' LEF read back in laypnr against the netlist's ports and the outline:
# tools/views_lef_check.sh OUTLINE.env LEF NETLIST [--spoil SED]
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: tools/views_lef_check.sh OUTLINE.env LEF NETLIST [--spoil SED]"
[ $# -eq 3 ] || [ $# -eq 5 ] || { echo "$usage"; exit 1; }
outline=$1
lef=$2
netlist=$3
spoil=""
if [ $# -eq 5 ]; then
    [ "$4" = "--spoil" ] || { echo "views_lef_check: unknown option $4"; exit 1; }
    spoil=$5
    [ -f "$spoil" ] || { echo "views_lef_check: no such case: $spoil"; exit 1; }
fi

command -v laypnr >/dev/null || { echo "views_lef_check: laypnr not found"; exit 1; }
kit_lef="${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef"
sram_lef="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
for file in "$outline" "$lef" "$netlist" "$kit_lef/sg13g2_tech.lef" "$kit_lef/sg13g2_stdcell.lef" "$sram_lef"; do
    [ -f "$file" ] || { echo "views_lef_check: file not found: $file"; exit 1; }
done
notch=$(. "$outline" && echo "${XPIC_NOTCH:-}")
[ -n "$notch" ] || { echo "views_lef_check: $outline gives no XPIC_NOTCH"; exit 1; }

# a spoiled copy of the LEF for the bad-input cases
if [ -n "$spoil" ]; then
    work="${CHECKS_DIR:-/var/cache/xpic/checks}/views/$(basename "$spoil" .sed)"
    rm -rf "$work"
    mkdir -p "$work"
    sed -f "$spoil" "$lef" > "$work/xpic.lef"
    if cmp -s "$lef" "$work/xpic.lef"; then
        echo "views_lef_check: the case changed nothing in the LEF"
        exit 1
    fi
    lef=$work/xpic.lef
fi

XPIC_KIT_LEFS="$kit_lef/sg13g2_tech.lef $kit_lef/sg13g2_stdcell.lef $sram_lef" XPIC_VIEW_LEF=$lef \
    XPIC_NETLIST=$netlist XPIC_NOTCH=$notch timeout 600 laypnr -exit flow/views_lef_check.tcl 2>&1 |
    grep -E '^views_lef_check|^Error|ERROR'
