#!/bin/sh
# ===========================================================================
# ooc_fse.sh : out-of-context timing of the flow state engine
# ===========================================================================
# Usage: flow/ooc_fse.sh [unit...]   (default: flow_engine flow_stats)
# Each unit runs on the 125 MHz core clock and is closed here at 167 MHz, one
# third faster. A missed clock fails the script.

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT_DIR:-$root/build/fse/ooc}
speed=${SPEED:-8}
seed=${SEED:-1}
export TMPDIR=/tmp
mkdir -p "$out"

for tool in yosys nextpnr-ecp5; do
    command -v "$tool" >/dev/null || { echo "ooc_fse.sh: $tool not found"; exit 1; }
done

status=0
for unit in ${*:-flow_engine flow_stats}; do
    case $unit in
        flow_engine) sources="$root/rtl/rate_rom.v $root/rtl/flow_engine.v" ;;
        flow_stats)  sources="$root/rtl/flow_stats.v" ;;
        *) echo "ooc_fse.sh: unknown unit $unit"; exit 1 ;;
    esac
    rm -f "$out/$unit.json"

    # Synthesis
    yosys -q -l "$out/$unit.yosys.log" -p "
        read_verilog $sources;
        synth_ecp5 -nowidelut -top $unit -json $out/$unit.json;
        tee -q -o $out/$unit.stat.txt stat"

    # Place and route
    nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed "$speed" \
        --freq 167 --placer static --seed "$seed" --threads 2 \
        --json "$out/$unit.json" --report "$out/$unit.report.json" \
        -l "$out/$unit.nextpnr.log" > /dev/null 2>&1 || status=1

    # Figures
    echo "== $unit"
    grep -E "Max frequency for clock|ERROR" "$out/$unit.nextpnr.log" | tail -n 1
    grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D):" "$out/$unit.nextpnr.log" | tail -n 4
done
exit $status
