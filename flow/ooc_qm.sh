#!/bin/sh
# ===========================================================================
# ooc_qm.sh : out-of-context timing of the queue manager
# ===========================================================================
# Usage: flow/ooc_qm.sh   (OUT_DIR, SPEED and SEED may be set)
# The queue manager runs on the 125 MHz core clock and is closed here at
# 167 MHz, one third faster. A missed clock or a missing figure fails.

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT_DIR:-$root/build/qm/ooc}
speed=${SPEED:-8}
seed=${SEED:-1}
export TMPDIR=/tmp
mkdir -p "$out"

for tool in yosys nextpnr-ecp5; do
    command -v "$tool" >/dev/null || { echo "ooc_qm.sh: $tool not found"; exit 1; }
done

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
rm -f "$out/queue_manager.json" "$out/queue_manager.nextpnr.log"
yosys -q -l "$out/queue_manager.yosys.log" -p "
    read_verilog $root/rtl/secded72.v $root/rtl/qm_fifo.v $root/rtl/queue_manager.v
    synth_ecp5 -nowidelut -top queue_manager -json $out/queue_manager.json
    tee -q -o $out/queue_manager.stat.txt stat"

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------
# nextpnr exits with an error when the clock misses its target, so the log
# is read below either way.
nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed "$speed" \
    --freq 167 --placer static --seed "$seed" --threads 2 \
    --json "$out/queue_manager.json" --report "$out/queue_manager.report.json" \
    -l "$out/queue_manager.nextpnr.log" > /dev/null 2>&1 || echo "nextpnr exit status $?"

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
log=$out/queue_manager.nextpnr.log
grep -q "Routing complete" "$log" || { echo "queue_manager: not routed"; exit 1; }

line=$(grep "Max frequency for clock" "$log" | tail -n 1)
[ -n "$line" ] || { echo "queue_manager: no clock report"; exit 1; }
fmax=$(echo "$line" | sed -n 's/.*: *\([0-9.]*\) MHz.*/\1/p')
result=$(echo "$line" | sed -n 's/.*(\(PASS\|FAIL\) at.*/\1/p')
lut=$(sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p' "$log" | head -n 1)
ff=$(sed -n 's/.*TRELLIS_FF: *\([0-9]*\)\/.*/\1/p' "$log" | head -n 1)
ebr=$(sed -n 's/.*DP16KD: *\([0-9]*\)\/.*/\1/p' "$log" | head -n 1)
ram=$(sed -n 's/.*TRELLIS_RAMW: *\([0-9]*\)\/.*/\1/p' "$log" | head -n 1)

printf '%-14s %9s %7s %7s %5s %6s  %s\n' unit fmax_mhz lut ff ebr ramw result
printf '%-14s %9s %7s %7s %5s %6s  %s\n' queue_manager "$fmax" "$lut" "$ff" "${ebr:-0}" "${ram:-0}" "$result"

# worst path, for the record
sed -n '/Critical path report for clock/,/^Info: *$/p' "$log" | grep -E "Source|Sink|ns logic" | head -n 3

[ "$result" = PASS ]
