#!/bin/sh
# ===========================================================================
# run.sh : build and run the scheduler benches in Verilator
# ===========================================================================
#
# Usage: tb/scheduler/run.sh [build directory] [seed ...]
# covers: scheduler sched_bucket sched_link_ram sched_place sched_ram

set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:-$ROOT/build/sched/tb}
[ $# -gt 0 ] && shift
SEEDS=${*:-1}
mkdir -p "$OUT"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_scheduler -Mdir "$OUT/obj" -o tb_scheduler \
    "$ROOT/rtl/sched_ram.v" "$ROOT/rtl/sched_link_ram.v" "$ROOT/rtl/sched_bucket.v" \
    "$ROOT/rtl/sched_place.v" "$ROOT/rtl/scheduler.v" \
    "$ROOT/tb/scheduler/tb_scheduler.sv" > "$OUT/build.log" 2>&1 ||
    { cat "$OUT/build.log"; exit 1; }

status=0

# Port buckets against the exact model, rate-driven and fixed at k = 500
for cap in 0 1; do
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GCAP=$cap \
        --top-module tb_sched_bucket -Mdir "$OUT/bucket_$cap" -o tb_sched_bucket \
        "$ROOT/rtl/sched_bucket.v" "$ROOT/tb/scheduler/tb_sched_bucket.sv" \
        > "$OUT/bucket_$cap.log" 2>&1 || { cat "$OUT/bucket_$cap.log"; exit 1; }
    for seed in $SEEDS; do
        "$OUT/bucket_$cap/tb_sched_bucket" +seed="$seed" > "$OUT/bucket_${cap}_$seed.log" 2>&1 || true
        if grep -q "^PASS" "$OUT/bucket_${cap}_$seed.log"; then
            echo "seed $seed: $(grep 'bucket bench' "$OUT/bucket_${cap}_$seed.log")"
        else
            echo "seed $seed: bucket bench FAIL"
            grep -E "ERROR|Error|error" "$OUT/bucket_${cap}_$seed.log" | head -n 10
            status=1
        fi
    done
done

# Scheduler
for seed in $SEEDS; do
    "$OUT/obj/tb_scheduler" +seed="$seed" > "$OUT/seed_$seed.log" 2>&1 || true
    if grep -q "^PASS" "$OUT/seed_$seed.log"; then
        echo "seed $seed: $(grep 'scheduler bench' "$OUT/seed_$seed.log")"
    else
        echo "seed $seed: FAIL"
        grep -E "ERROR|FAIL|Error|error" "$OUT/seed_$seed.log" | head -n 20
        status=1
    fi
done
exit $status
