#!/bin/sh
# ===========================================================================
# four_state.sh : Icarus run of mapper_top through every reset
# ===========================================================================
# Usage: tb/fourstate/four_state.sh BUILD_DIR

set -eu

repo=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:?usage: four_state.sh BUILD_DIR}
mkdir -p "$out/plant"

command -v iverilog >/dev/null || { echo "four-state: iverilog not found"; exit 1; }
command -v vvp >/dev/null || { echo "four-state: vvp not found"; exit 1; }

# Design as committed
iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb "$repo/tb/fourstate/fourstate_tb.v" \
    "$repo/tb/sram/zbt_sram_model.sv" "$repo/tb/prims/ecp5_prims.v" "$repo"/rtl/*.v
start=$(date +%s)
timeout 1800 vvp -n "$out/fourstate.vvp" > "$out/fourstate.txt" 2>&1 || true
grep -v "warning: @\* found no sensitivities" "$out/fourstate.txt"
echo "four-state: the run took $(( $(date +%s) - start )) s"
grep -q "^four-state: PASS" "$out/fourstate.txt" || { echo "four-state: FAIL"; exit 1; }

# Planted fault: the LED stretch counter loses its reset, so status_led[1]
# is unknown after reset. The run must find it.
cp "$repo"/rtl/*.v "$out/plant/"
python3 - "$out/plant/host_if.v" <<'PLANT'
import sys
path = sys.argv[1]
text = open(path).read()
old = ("    always @(posedge clk or negedge rst_n) begin\n"
       "        if (!rst_n)\n"
       "            activity_count <= {LED_STRETCH{1'b0}};\n"
       "        else if (traffic_seen)\n")
new = ("    always @(posedge clk) begin\n"
       "        if (traffic_seen)\n")
if text.count(old) != 1:
    sys.exit("four-state: the planted fault's anchor is not in host_if.v")
open(path, "w").write(text.replace(old, new))
PLANT
iverilog -g2012 -o "$out/plant/fourstate.vvp" -s fourstate_tb "$repo/tb/fourstate/fourstate_tb.v" \
    "$repo/tb/sram/zbt_sram_model.sv" "$repo/tb/prims/ecp5_prims.v" "$out"/plant/*.v
timeout 900 vvp -n "$out/plant/fourstate.vvp" +power_up_only > "$out/plant/fourstate.txt" 2>&1 || true
if grep -q "unknown on status_led" "$out/plant/fourstate.txt" &&
   grep -q "^four-state: FAIL" "$out/plant/fourstate.txt"; then
    echo "four-state: planted register without reset on status_led found"
else
    echo "four-state: FAIL, the planted register without reset was not found"
    exit 1
fi
echo "four-state: PASS"
