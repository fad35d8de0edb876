#!/bin/sh
# ===========================================================================
# pnr.sh : place, route and pack for the LFE5U-85F
# ===========================================================================
# Usage: flow/pnr.sh SYNTH_DIR BUILD_DIR [SEED] [SPEED_GRADE]
# SYNTH_DIR holds mapper.json from flow/synth.tcl, BUILD_DIR receives the
# reports, the textual configuration and the bitstream.

set -eu

synth=${1:?usage: flow/pnr.sh SYNTH_DIR BUILD_DIR [SEED] [SPEED_GRADE]}
shift
build=${1:?usage: flow/pnr.sh SYNTH_DIR BUILD_DIR [SEED] [SPEED_GRADE]}
seed=${2:-1}
speed=${3:-8}
repo=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$build"

python3 "$repo/scripts/check_pins.py" \
    --lpf "$repo/constraints/mapper.lpf" \
    --top "$repo/rtl/mapper_top.v" \
    --netlist "$synth/mapper.json" > "$build/check_pins.txt"

# A timing failure still leaves the routed design, so the picture is drawn,
# the checks and the I/O timing report run, and the status of nextpnr is
# returned at the end.
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" \
    --json "$synth/mapper.json" \
    --lpf "$repo/constraints/mapper.lpf" \
    --placer static --seed "$seed" --threads 2 \
    --textcfg "$build/mapper.config" \
    --write "$build/routed.json" \
    --report "$build/pnr_report.json" --detailed-timing-report \
    --log "$build/pnr.log" || status=$?

checks=0
if [ -f "$build/routed.json" ]; then
    python3 "$repo/scripts/placement_png.py" --config "$build/mapper.config" \
        --netlist "$build/routed.json" --out "$build/placement.png" > "$build/placement.txt"
    python3 "$repo/scripts/hold_check.py" --json "$build/routed.json" --speed "$speed" \
        --report "$build/hold_report.txt" --log "$build/hold.log" || checks=1
    python3 "$repo/scripts/cdc_check.py" --json "$build/routed.json" \
        --netlist "$synth/mapper.json" --list "$repo/constraints/crossings.txt" \
        --lpf "$repo/constraints/mapper.lpf" --pnr-log "$build/pnr.log" --speed "$speed" \
        --report "$build/cdc_report.txt" --log "$build/cdc.log" || checks=1
    python3 "$repo/scripts/io_timing.py" --json "$build/routed.json" \
        --lpf "$repo/constraints/mapper.lpf" --speed "$speed" \
        --report "$build/io_timing.txt" --log "$build/io_timing.log" || checks=1
    python3 "$repo/scripts/check_io_config.py" --config "$build/mapper.config" \
        --lpf "$repo/constraints/mapper.lpf" --report "$build/io_config.txt" \
        > "$build/io_config.log" || checks=1
fi

[ "$status" -eq 0 ] || exit "$status"
[ "$checks" -eq 0 ] || exit 1
ecppack --compress "$build/mapper.config" "$build/mapper.bit"
