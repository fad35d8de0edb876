#!/bin/sh
# ===========================================================================
# run.sh : host interface and clock/reset smoke benches
# ===========================================================================
# Usage: tb/host/run.sh [BUILD_DIR]
# covers: host_if spi_slave mdio_master clock_reset

set -eu

repo=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$repo/build/top/tb}
mkdir -p "$out"

command -v iverilog >/dev/null || { echo "run.sh: iverilog not found"; exit 1; }
command -v vvp >/dev/null || { echo "run.sh: vvp not found"; exit 1; }

iverilog -g2012 -o "$out/host_tb.vvp" \
    "$repo/tb/host/host_tb.sv" \
    "$repo/rtl/host_if.v" "$repo/rtl/spi_slave.v" "$repo/rtl/mdio_master.v" \
    "$repo/rtl/sync_bits.v"

iverilog -g2012 -o "$out/clock_tb.vvp" \
    "$repo/tb/host/clock_tb.sv" "$repo/tb/host/ecp5_clock_models.v" \
    "$repo/rtl/clock_reset.v" "$repo/rtl/reset_sync.v" "$repo/rtl/sync_bits.v"

status=0
for bench in host_tb clock_tb; do
    timeout 300 vvp -n "$out/$bench.vvp" > "$out/$bench.log" 2>&1 || true
    grep -E "^(FAIL|$bench:)" "$out/$bench.log" || true
    grep -q "^$bench: PASS" "$out/$bench.log" || status=1
done
exit $status
