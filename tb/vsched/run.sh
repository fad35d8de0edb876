#!/bin/sh
# ===========================================================================
# run.sh : build and run the independent scheduler bench
# ===========================================================================
# covers: scheduler sched_bucket sched_link_ram sched_place sched_ram
#
# Usage: tb/vsched/run.sh BUILD_DIR [seed ...]
# RTL_DIR selects the RTL (default rtl/). The directed cases run once, and
# the random case once for every seed (default 1, 2 and 5).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
tb=$root/tb/vsched
out=${1:?usage: run.sh BUILD_DIR [seed ...]}
shift
seeds=${*:-1 2 5}
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd) || exit 1
mkdir -p "$out" || exit 1
out=$(cd "$out" && pwd)

for tool in verilator timeout; do
    command -v "$tool" >/dev/null 2>&1 || { echo "run.sh: $tool not found"; exit 1; }
done

sources="$rtl/sched_ram.v $rtl/sched_link_ram.v $rtl/sched_bucket.v $rtl/sched_place.v
         $rtl/scheduler.v $rtl/rate_rom.v $tb/vsched_tb.sv"
for file in $sources $tb/cases.svh $tb/random.svh; do
    [ -f "$file" ] || { echo "run.sh: missing $file"; exit 1; }
done

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
# shellcheck disable=SC2086
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module vsched_tb -I"$tb" -Mdir "$out/obj" -o vsched_tb \
    $sources > "$out/build.log" 2>&1 || {
    echo "run.sh: build failed"
    tail -n 30 "$out/build.log"
    exit 1
}

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# The directed cases and the first seed run side by side, later seeds in
# turn, so that two cores are busy at most.
run_bench() {
    timeout 150 "$out/obj/vsched_tb" "$@" > "$out/$name.log" 2>&1
    echo $? > "$out/$name.status"
}

name=directed
run_bench +case=directed &
status=0
for seed in $seeds; do
    name=seed_$seed
    run_bench +case=random +seed="$seed"
done
wait

for name in directed $(for seed in $seeds; do echo "seed_$seed"; done); do
    grep -E "^(PASS|FAIL) |^  " "$out/$name.log"
    result=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/$name.log" | tail -n 1)
    code=$(cat "$out/$name.status" 2>/dev/null || echo missing)
    echo "$name: ${result:-no summary line} (exit $code)"
    if [ "$code" != 0 ] || [ -z "$result" ] || [ "${result#* passed, }" != "0 failed" ]; then
        status=1
    fi
done
exit $status
