#!/bin/sh
# ===========================================================================
# run.sh : build and run the line smoke benches
# ===========================================================================
# covers: encapsulator line_tx line_rx demapper crc16
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
cdc_fifo=${CDC_FIFO:-$root/rtl/cdc_fifo.v}
prims=${PRIMS:-$root/tb/line/line_prims.v}
out=${1:-${OUT_DIR:-$root/build/line/smoke}}
mkdir -p "$out"
status=0

# ---------------------------------------------------------------------------
# Encapsulator under random pw_ready
# ---------------------------------------------------------------------------
iverilog -g2012 -o "$out/encapsulator_stress.vvp" -s encapsulator_stress_tb \
    "$root/tb/line/encapsulator_stress_tb.sv" "$rtl/encapsulator.v" "$rtl/crc16.v"

vvp -n "$out/encapsulator_stress.vvp" > "$out/encapsulator_stress.log" 2>&1 || true
tail -n 3 "$out/encapsulator_stress.log"
grep -q '^STRESS PASS' "$out/encapsulator_stress.log" &&
    ! grep -q '^ERROR' "$out/encapsulator_stress.log" || status=1

# ---------------------------------------------------------------------------
# Line loopback, encapsulator to egress
# ---------------------------------------------------------------------------
iverilog -g2012 -o "$out/line_smoke.vvp" -s line_smoke_tb \
    "$root/tb/line/line_smoke_tb.sv" \
    "$prims" \
    "$rtl/encapsulator.v" "$rtl/line_tx.v" "$rtl/line_rx.v" "$rtl/demapper.v" \
    "$rtl/crc16.v" "$cdc_fifo" "$root/rtl/sync_bits.v" "$root/rtl/reset_sync.v"

vvp -n "$out/line_smoke.vvp" > "$out/line_smoke.log" 2>&1 || true
cat "$out/line_smoke.log"
grep -q '^SMOKE PASS' "$out/line_smoke.log" &&
    ! grep -q '^ERROR' "$out/line_smoke.log" || status=1

exit $status
