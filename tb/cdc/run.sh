#!/bin/sh
# ===========================================================================
# run.sh : build and run the cdc_fifo bench
# ===========================================================================
# covers: cdc_fifo reset_sync
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${1:-$root/build/lead/cdc}
mkdir -p "$out"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module cdc_fifo_tb -Mdir "$out/obj" -o cdc_fifo_tb \
    "$root/tb/cdc/cdc_fifo_tb.sv" "$rtl/cdc_fifo.v" "$rtl/reset_sync.v" > "$out/build.log" 2>&1 || {
    tail -30 "$out/build.log"
    exit 1
}

"$out/obj/cdc_fifo_tb" > "$out/run.log" 2>&1 || true
grep -v "^-" "$out/run.log"
tail -n 5 "$out/run.log" | grep -q "^1 passed, 0 failed$"
