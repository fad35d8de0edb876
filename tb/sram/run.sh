#!/bin/sh
# ===========================================================================
# run.sh : SECDED and SRAM controller smoke benches
# ===========================================================================
# Usage: tb/sram/run.sh [BUILD_DIR]   (OUT_DIR, CDC_FIFO and SEED may be set)
# covers: sram_ctrl secded72
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-${OUT_DIR:-$root/build/sram/sim}}
cdc_fifo=${CDC_FIFO:-$root/rtl/cdc_fifo.v}
seed=${SEED:-1}
cells=$(yosys-config --datdir 2>/dev/null)/ecp5
mkdir -p "$out"

for tool in iverilog vvp yosys-config; do
    command -v "$tool" >/dev/null || { echo "run.sh: $tool not found"; exit 1; }
done
[ -f "$cells/cells_sim.v" ] || { echo "run.sh: $cells/cells_sim.v not found"; exit 1; }

# ---------------------------------------------------------------------------
# Builds
# ---------------------------------------------------------------------------
iverilog -g2012 -o "$out/secded72_tb.vvp" -s secded72_tb \
    "$root/tb/sram/secded72_tb.sv" "$root/rtl/secded72.v"

common="$root/tb/sram/sram_ctrl_tb.sv $root/tb/sram/zbt_sram_model.sv $root/rtl/sram_ctrl.v \
        $cdc_fifo $root/rtl/sync_bits.v $root/rtl/reset_sync.v"

iverilog -g2012 -o "$out/sram_fabric.vvp" -s sram_ctrl_tb $common

# the ECP5 I/O cell models include their helper files twice unless told not to
iverilog -g2012 -DPIO -DNO_INCLUDES -I"$cells" -o "$out/sram_pio.vvp" -s sram_ctrl_tb $common \
    "$root/tb/sram/oddrx1f_sim.v" "$cells/cells_sim.v" "$cells/cells_ff.vh" "$cells/cells_io.vh"

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# Corners: FPGA clock to pad 2.5 and 4.0 ns, pad skew -0.6 and +0.6 ns, as in
# the SRAM timing budget. A run passes only on its own pass line.
passed=0
failed=0

run() {
    name=$1
    shift
    log="$out/$name.log"
    timeout 600 vvp -n "$@" +seed="$seed" > "$log" 2>&1 || true
    if grep -q "^PASS" "$log" && ! grep -q "ERROR" "$log"; then
        passed=$((passed + 1))
        echo "pass  $name  $(grep -E '^(efficiency|clean)' "$log" | head -n 1)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name"
        grep -E "ERROR|FAIL" "$log" | head -n 5
    fi
}

run secded72            "$out/secded72_tb.vvp"
run sram_nominal        "$out/sram_fabric.vvp" +commands=20000
run sram_fast_early     "$out/sram_fabric.vvp" +commands=8000 +t_out=2500 +t_skew=-600
run sram_fast_late      "$out/sram_fabric.vvp" +commands=8000 +t_out=2500 +t_skew=600
run sram_slow_early     "$out/sram_fabric.vvp" +commands=8000 +t_out=4000 +t_skew=-600
run sram_slow_late      "$out/sram_fabric.vvp" +commands=8000 +t_out=4000 +t_skew=600
run sram_saturated      "$out/sram_fabric.vvp" +commands=20000 +saturate +core_half=3000 +load_pct=100
run sram_saturated_reads "$out/sram_fabric.vvp" +commands=8000 +saturate +core_half=3000 +load_pct=100 +write_pct=20
run sram_resets         "$out/sram_fabric.vvp" +commands=8000 +write_pct=58 +resets=4
run sram_pio_cells      "$out/sram_pio.vvp" +commands=8000

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
