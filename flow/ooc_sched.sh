#!/bin/sh
# ===========================================================================
# ooc_sched.sh : out-of-context synthesis and timing of the scheduler
# ===========================================================================
#
# Usage: flow/ooc_sched.sh [build directory] [seed]
# The scheduler runs on the 125 MHz core clock and is closed here at 167 MHz,
# one third faster. A missed clock fails the script.

set -eu

ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=${1:-$ROOT/build/sched/ooc}
SEED=${2:-1}
mkdir -p "$OUT"
export TMPDIR=/tmp

# Synthesis
yosys -q -l "$OUT/yosys.log" -p "
    read_verilog $ROOT/rtl/sched_ram.v $ROOT/rtl/sched_link_ram.v \
                 $ROOT/rtl/sched_bucket.v $ROOT/rtl/sched_place.v $ROOT/rtl/scheduler.v;
    synth_ecp5 -nowidelut -top scheduler -json $OUT/scheduler.json;
    tee -o $OUT/utilisation.txt stat"

# Place and route
nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 \
    --freq 167 --placer static --seed "$SEED" --threads 2 \
    --json "$OUT/scheduler.json" --report "$OUT/report.json" \
    -l "$OUT/nextpnr.log"

# Figures
grep -E "Max frequency for clock" "$OUT/nextpnr.log" | tail -n 1
grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW|CCU2C" "$OUT/nextpnr.log" | tail -n 6
