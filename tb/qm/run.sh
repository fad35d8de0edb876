#!/bin/sh
# ===========================================================================
# run.sh : queue manager smoke bench
# ===========================================================================
# Usage: tb/qm/run.sh [BUILD_DIR]   (OUT_DIR and SEED may be set)
# covers: queue_manager qm_fifo secded72
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-${OUT_DIR:-$root/build/qm/sim}}
seed=${SEED:-1}
mkdir -p "$out"

for tool in iverilog vvp; do
    command -v "$tool" >/dev/null || { echo "run.sh: $tool not found"; exit 1; }
done

iverilog -g2012 -o "$out/qm_tb.vvp" -s qm_tb \
    "$root/tb/qm/qm_tb.sv" "$root/tb/sram/zbt_sram_model.sv" \
    "$root/rtl/queue_manager.v" "$root/rtl/qm_fifo.v" "$root/rtl/secded72.v" \
    "$root/rtl/sram_ctrl.v" "$root/rtl/cdc_fifo.v" "$root/rtl/sync_bits.v" \
    "$root/rtl/reset_sync.v"

# A run passes only on its own pass line.
log="$out/qm_tb.log"
timeout 900 vvp -n "$out/qm_tb.vvp" +seed="$seed" > "$log" 2>&1 || true
grep -E "^(options|mixed|hazard|errors|minimum|maximum|SRAM reset|frames)" "$log" || true
if grep -q "^PASS qm_tb" "$log" && ! grep -q "ERROR" "$log"; then
    echo "pass  qm_tb"
else
    grep -E "ERROR|FAIL" "$log" | head -n 20
    echo "FAIL  qm_tb"
    exit 1
fi
