#!/bin/sh
# ===========================================================================
# ooc_ports.sh : per-module timing of the port units
# ===========================================================================
# Usage: flow/ooc_ports.sh [module...]   (default: every port unit)
# SEED selects the placer seed (default 1), OUT_DIR the build folder.
set -eu

export TMPDIR=/tmp
root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT_DIR:-$root/build/ports/ooc}
seed=${SEED:-1}
modules=${*:-mac_rx rx_fifo ingress egress_port rgmii_rx_io rgmii_tx_io}
mkdir -p "$out"

sources=""
for file in reset_sync sync_bits crc32 rgmii_rx_io mac_rx rx_fifo ingress rgmii_tx_io; do
    sources="$sources $root/rtl/$file.v"
done

# one third above the 125 MHz clocks
target=${OOC_TARGET_MHZ:-167}

# ---------------------------------------------------------------------------
# Synthesis and place and route of one module
# ---------------------------------------------------------------------------
# The DDR wrappers cannot be placed out of context, because nextpnr packs
# IDDRX1F and ODDRX1F only next to constrained pins. They are placed in
# context on port 0's pins from constraints/mapper.lpf, and their fabric
# side ports, which are no chip pins, are left to the placer.
run_module() {
    top=$1
    mode=$2
    rm -f "$out/$top.json" "$out/$top.report.json"

    yosys -q -l "$out/$top.yosys.log" \
        -p "read_verilog $sources" \
        -p "synth_ecp5 -nowidelut -top $top -json $out/$top.json"

    if [ "$mode" = ooc ]; then
        placement="--out-of-context"
    else
        grep -E '"rgmii_(rxc|rx_ctl|txc|tx_ctl)\[0\]"|"rgmii_(rxd|txd)\[[0-3]\]"' \
            "$root/constraints/mapper.lpf" | grep -v FREQUENCY |
            sed -e 's/rgmii_rxc\[0\]/rx_clk/' -e 's/rgmii_rx_ctl\[0\]/rgmii_rx_ctl/' \
                -e 's/rgmii_txc\[0\]/rgmii_txc/' -e 's/rgmii_tx_ctl\[0\]/rgmii_tx_ctl/' \
                > "$out/$top.lpf"
        placement="--lpf $out/$top.lpf --lpf-allow-unconstrained"
    fi

    # shellcheck disable=SC2086
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --freq "$target" \
        --placer static --seed "$seed" --threads 2 $placement \
        --json "$out/$top.json" --report "$out/$top.report.json" \
        --log "$out/$top.nextpnr.log" --quiet 2> "$out/$top.nextpnr.err" || true
}

# ---------------------------------------------------------------------------
# Modules
# ---------------------------------------------------------------------------
for module in $modules; do
    case $module in
        mac_rx|rx_fifo|ingress)             run_module "$module" ooc ;;
        rgmii_rx_io|rgmii_tx_io)            run_module "$module" pins ;;
        *) echo "ooc_ports.sh: unknown module $module"; exit 1 ;;
    esac
done

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
python3 - "$out" "$target" $modules <<'EOF'
import json, os, sys

out, target = sys.argv[1], float(sys.argv[2])
modules = sys.argv[3:]
failed = False
lines = ["%-12s %-10s %9s %7s %6s %4s" % ("module", "clock", "Fmax MHz", "LUT4", "FF", "EBR")]
for module in modules:
    path = os.path.join(out, module + ".report.json")
    if not os.path.exists(path):
        lines.append("%-12s no report, see %s.nextpnr.log" % (module, module))
        failed = True
        continue
    report = json.load(open(path))
    used = {name: cell["used"] for name, cell in report["utilization"].items()}
    clocks = report.get("fmax", {})
    if not clocks:
        lines.append("%-12s no clock timed" % module)
        failed = True
    for clock, figures in sorted(clocks.items()):
        achieved = figures["achieved"]
        name = clock.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
        lines.append("%-12s %-10s %9.1f %7d %6d %4d%s" % (
            module, name, achieved, used.get("TRELLIS_COMB", 0), used.get("TRELLIS_FF", 0),
            used.get("DP16KD", 0), "" if achieved >= target else "  below %.0f" % target))
        failed |= achieved < target
text = "\n".join(lines)
print(text)
open(os.path.join(out, "summary.txt"), "w").write(text + "\n")
sys.exit(1 if failed else 0)
EOF
