#!/bin/sh
# ===========================================================================
# run.sh : build and run the port smoke bench in Verilator
# ===========================================================================
# covers: mac_rx rx_fifo ingress egress_port crc32 rgmii_rx_io rgmii_tx_io
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${1:-${OUT_DIR:-$root/build/ports/bench}}
mkdir -p "$out"

# lint, warnings are errors
for top in crc32 rgmii_rx_io mac_rx rx_fifo ingress egress_port rgmii_tx_io; do
    verilator --lint-only -Wall -I"$rtl" "$root/tb/ports/lint.vlt" "$rtl/$top.v" \
        /usr/local/share/yosys/ecp5/cells_bb.v --top-module $top
done

# the design must also parse as plain Verilog-2005
iverilog -g2005 -tnull "$rtl/reset_sync.v" "$rtl/sync_bits.v" "$rtl/crc32.v" \
    "$rtl/rgmii_rx_io.v" "$rtl/mac_rx.v" "$rtl/rx_fifo.v" "$rtl/ingress.v" \
    "$rtl/egress_port.v" "$rtl/rgmii_tx_io.v" "$root/tb/ports/ddr_standins.v"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module ports_tb -Mdir "$out/obj" -o ports_tb \
    "$root/tb/ports/ddr_standins.v" \
    "$rtl/reset_sync.v" "$rtl/sync_bits.v" "$rtl/crc32.v" \
    "$rtl/rgmii_rx_io.v" "$rtl/mac_rx.v" "$rtl/rx_fifo.v" \
    "$rtl/ingress.v" "$rtl/egress_port.v" "$rtl/rgmii_tx_io.v" \
    "$root/tb/ports/ports_tb.sv" > "$out/build.log" 2>&1 || {
    tail -40 "$out/build.log"
    exit 1
}

"$out/obj/ports_tb" +verilator+seed+${SEED:-1} | tee "$out/run.log"
# the smoke bench's verdict as a case line, so a listed miss of the playout
# bench below cannot hide it
status=0
if grep -q '^PASS$' "$out/run.log"; then
    echo "PASS ports_smoke"
else
    echo "FAIL ports_smoke"
    status=1
fi

# ---------------------------------------------------------------------------
# Egress buffer and playout queues
# ---------------------------------------------------------------------------
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module playout_tb -Mdir "$out/playout" -o playout_tb \
    "$rtl/egress_port.v" "$root/tb/ports/playout_tb.sv" > "$out/playout_build.log" 2>&1 || {
    tail -40 "$out/playout_build.log"
    exit 1
}

timeout 300 "$out/playout/playout_tb" +verilator+seed+${SEED:-1} > "$out/playout.log" 2>&1 || status=1
grep -E "^(PASS|FAIL|ERROR)|^[0-9]+ passed" "$out/playout.log"
grep -Eq '^[0-9]+ passed, 0 failed$' "$out/playout.log" || status=1
exit $status
