#!/bin/sh
# ===========================================================================
# run.sh : build and run the independent egress port bench
# ===========================================================================
# covers: egress_port
#
# Usage: tb/vegress/run.sh BUILD_DIR [seed ...]
# RTL_DIR selects the RTL (default rtl/). The directed cases run once, and
# the random case once for every seed (default 1, 2 and 3).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
tb=$root/tb/vegress
out=${1:?usage: run.sh BUILD_DIR [seed ...]}
shift
seeds=${*:-1 2 3}
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd) || exit 1
mkdir -p "$out" || exit 1
out=$(cd "$out" && pwd)

for tool in verilator timeout; do
    command -v "$tool" >/dev/null 2>&1 || { echo "run.sh: $tool not found"; exit 1; }
done

# Units that egress_port instantiates are found in rtl/ by module name.
for file in "$rtl/egress_port.v" $tb/vegress_tb.sv $tb/cases.svh $tb/random.svh; do
    [ -f "$file" ] || { echo "run.sh: missing $file"; exit 1; }
done

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module vegress_tb -I"$tb" -y "$rtl" -Mdir "$out/obj" -o vegress_tb \
    "$rtl/egress_port.v" "$tb/vegress_tb.sv" > "$out/build.log" 2>&1 || {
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
    timeout 300 "$out/obj/vegress_tb" "$@" > "$out/$name.log" 2>&1
    echo $? > "$out/$name.status"
}

name=directed
run_bench +case=directed &
for seed in $seeds; do
    name=seed_$seed
    run_bench +case=random +seed="$seed"
done
wait

status=0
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
