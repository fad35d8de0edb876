#!/bin/sh
# ===========================================================================
# run.sh : build and run the line path unit benches
# ===========================================================================
# covers: encapsulator line_tx line_rx demapper crc16
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tb/vline
if [ $# -ne 1 ]; then
    echo "usage: $0 BUILD_DIR" >&2
    exit 2
fi
mkdir -p "$1" || exit 1
out=$(cd "$1" && pwd)
start=$(date +%s)

# RTL_DIR replaces rtl/ for runs on a copy with a planted fault
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd) || exit 1

# ---------------------------------------------------------------------------
# Reference model and bench
# ---------------------------------------------------------------------------
make -C "$root/model" -j2 BUILD="$out/model" "$out/model/libmapper_model.a" \
    > "$out/model_build.txt" 2>&1 || { tail -n 20 "$out/model_build.txt"; exit 1; }

sources=""
for unit in encapsulator line_tx line_rx demapper crc16 cdc_fifo sync_bits reset_sync; do
    if [ ! -f "$rtl/$unit.v" ]; then
        echo "missing $rtl/$unit.v" >&2
        exit 1
    fi
    sources="$sources $rtl/$unit.v"
done

verilator --cc --exe --build -O3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module vline_top -j 2 -Mdir "$out/obj" -o vline_bench \
    -CFLAGS "-std=c++17 -O2 -I$root/model/src -I$here" \
    -LDFLAGS "$out/model/libmapper_model.a" \
    "$root/tb/prims/ecp5_prims.v" "$here/vline_top.sv" $sources \
    "$here/main.cpp" "$here/bench.cpp" "$here/traffic.cpp" "$here/scoreboard.cpp" \
    "$here/tx_bench.cpp" "$here/rx_bench.cpp" "$here/demapper_bench.cpp" \
    > "$out/verilator.txt" 2>&1 || { tail -n 30 "$out/verilator.txt"; exit 1; }
echo "build: $(( $(date +%s) - start )) s, RTL from $rtl"

# ---------------------------------------------------------------------------
# Benches, each under a time limit
# ---------------------------------------------------------------------------
status=0
# The demapper bench runs the received time over 2^14 line frames, about
# a minute alone, so the limit leaves room for a loaded machine.
for bench in tx rx demapper stamp; do
    timeout 300 "$out/obj/vline_bench" "$bench" > "$out/$bench.txt" 2>&1
    code=$?
    cat "$out/$bench.txt"
    if [ $code -ne 0 ]; then
        status=1
        [ $code -eq 124 ] && echo "$bench bench: timed out"
    fi
    if ! tail -n 1 "$out/$bench.txt" | grep -Eq '^[0-9]+ passed, [0-9]+ failed$'; then
        echo "$bench bench: no result line"
        status=1
    fi
done
echo "total: $(( $(date +%s) - start )) s"
exit $status
