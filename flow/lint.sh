#!/bin/sh
# ===========================================================================
# lint.sh : Verilator lint of the whole design
# ===========================================================================
# Usage: flow/lint.sh BUILD_DIR

set -eu

build=${1:?usage: flow/lint.sh BUILD_DIR}
repo=$(cd "$(dirname "$0")/.." && pwd)
cells=/usr/local/share/yosys/ecp5
mkdir -p "$build"

# The I/O register and buffer cells of sram_ctrl are declared only in the
# simulation library, so their ports are taken from it as black boxes.
TMPDIR=/tmp yosys -q -p "read_verilog -lib -nowb +/ecp5/cells_sim.v; write_verilog -blackboxes $build/ecp5_sim_cells.v"

verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module mapper_top \
    "$repo/flow/lint.vlt" "$repo"/rtl/*.v \
    "$cells/cells_bb.v" "$build/ecp5_sim_cells.v"
