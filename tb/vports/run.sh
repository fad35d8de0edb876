#!/bin/sh
# ===========================================================================
# run.sh : build and run the receive, ingress and egress port benches
# ===========================================================================
# covers: rgmii_rx_io mac_rx rx_fifo ingress egress_port rgmii_tx_io crc32
#
# Usage: tb/vports/run.sh BUILD_DIR
# RTL_DIR selects the RTL (default rtl/), BENCHES a subset of
# "rx ingress egress".
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:?usage: run.sh BUILD_DIR}
rtl=${RTL_DIR:-$root/rtl}
benches=${BENCHES:-rx ingress egress}
tb=$root/tb/vports
mkdir -p "$out" || exit 1
out=$(cd "$out" && pwd)

for tool in verilator make timeout; do
    command -v "$tool" >/dev/null 2>&1 || { echo "run.sh: $tool not found"; exit 1; }
done

sources="$tb/vports_if.sv $tb/vports_pkg.sv $root/tb/prims/ecp5_prims.v
         $rtl/reset_sync.v $rtl/sync_bits.v $rtl/crc32.v $rtl/rgmii_rx_io.v
         $rtl/mac_rx.v $rtl/rx_fifo.v $rtl/ingress.v $rtl/egress_port.v
         $rtl/rgmii_tx_io.v $tb/rgmii_phy.sv $tb/rx_tb.sv $tb/ingress_tb.sv
         $tb/egress_tb.sv $tb/vports_tb.sv"
for file in $sources; do
    [ -f "$file" ] || { echo "run.sh: missing $file"; exit 1; }
done

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
# One simulator holds all three benches. The model code is compiled at -O1
# and the start-up code at -O0, which halves the build against the default.
# shellcheck disable=SC2086
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1fs -I"$tb" --top-module vports_tb \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    -Mdir "$out/obj" -o vports_tb $sources > "$out/build.log" 2>&1 || {
    echo "run.sh: build failed"
    tail -n 30 "$out/build.log"
    exit 1
}

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# The first bench runs beside the others, which run in turn, so that two
# cores are busy at most. A bench passes only with exit status zero and a
# summary line of no failures.
for name in $benches; do
    case $name in
        rx|ingress|egress) ;;
        *) echo "run.sh: unknown bench $name"; exit 1 ;;
    esac
done

run_bench() {
    timeout 120 "$out/obj/vports_tb" +"$1" +verilator+seed+"${SEED:-1}" > "$out/$1.log" 2>&1
    echo $? > "$out/$1.status"
}

# shellcheck disable=SC2086
set -- $benches
run_bench "$1" &
shift
for name in "$@"; do
    run_bench "$name"
done
wait

status=0
for name in $benches; do
    echo "--- $name"
    grep -E "^(pass|FAIL) |^      " "$out/$name.log"
    result=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/$name.log" | tail -n 1)
    code=$(cat "$out/$name.status" 2>/dev/null || echo missing)
    echo "$name: ${result:-no summary line} (exit $code)"
    if [ "$code" != 0 ] || [ -z "$result" ] || [ "${result#* passed, }" != "0 failed" ]; then
        status=1
    fi
done
exit $status
