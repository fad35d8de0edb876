#!/bin/sh
# ===========================================================================
# ooc_egress.sh : egress port out of context on three seeds
# ===========================================================================
set -eu

export TMPDIR=/tmp
root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT_DIR:-$root/build/ports/ooc_egress}
freq=${FREQ:-167}
speed=${SPEED:-8}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$out"

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
rm -f "$out/egress_port.json"
yosys -q -l "$out/synth.log" \
    -p "read_verilog $root/rtl/egress_port.v" \
    -p "synth_ecp5 -nowidelut -top egress_port -json $out/egress_port.json" \
    -p "tee -q -o $out/stat.txt stat" > /dev/null
[ -s "$out/egress_port.json" ] || { echo "egress_port: synthesis failed"; exit 1; }

# ---------------------------------------------------------------------------
# Place and route, one process per seed
# ---------------------------------------------------------------------------
# nextpnr exits with an error when the clock misses its target, so its exit
# status is kept apart and the routed report decides. A run is stopped after
# 20 minutes and then counts as missed.
for seed in $seeds; do
    rm -f "$out/seed$seed.log" "$out/seed$seed.json"
    ( timeout 1200 nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed "$speed" \
          --freq "$freq" --placer static --seed "$seed" --threads 1 \
          --json "$out/egress_port.json" --report "$out/seed$seed.json" \
          --log "$out/seed$seed.log" > /dev/null 2>&1
      echo $? > "$out/seed$seed.rc" ) &
done
wait

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
# The port passes when two seeds of three meet the target. A seed without a
# routed report counts as missed.
met=0
count=0
printf '%-6s %9s %7s %7s %5s  %s\n' seed fmax_mhz lut ff ebr result
for seed in $seeds; do
    count=$((count + 1))
    log="$out/seed$seed.log"
    if [ ! -s "$log" ] || ! grep -q "Routing complete" "$log"; then
        printf '%-6s %s\n' "$seed" "not routed"
        continue
    fi
    line=$(grep "Max frequency for clock" "$log" | tail -n 1)
    fmax=$(echo "$line" | sed -n 's/.*: \([0-9.]*\) MHz.*/\1/p')
    lut=$(sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p' "$log" | head -n 1)
    ff=$(sed -n 's/.*TRELLIS_FF: *\([0-9]*\)\/.*/\1/p' "$log" | head -n 1)
    ebr=$(sed -n 's/.*DP16KD: *\([0-9]*\)\/.*/\1/p' "$log" | head -n 1)
    result=$(echo "$line" | sed -n 's/.*(\(PASS\|FAIL\) at.*/\1/p')
    [ -n "$fmax" ] || result=unparsed
    printf '%-6s %9s %7s %7s %5s  %s\n' "$seed" "$fmax" "$lut" "$ff" "${ebr:-0}" "$result"
    [ "$result" = PASS ] && met=$((met + 1))
done

echo "egress_port: $met of $count seeds meet $freq MHz at grade $speed"
[ $met -ge 2 ]
