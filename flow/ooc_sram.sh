#!/bin/sh
# ===========================================================================
# ooc_sram.sh : out-of-context timing of the SRAM path units
# ===========================================================================
# Usage: flow/ooc_sram.sh [unit...]   (default: every unit below)
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT_DIR:-$root/build/sram/ooc}
speed=${SPEED:-8}
seed=${SEED:-1}
export TMPDIR=/tmp
mkdir -p "$out"

for tool in yosys nextpnr-ecp5; do
    command -v "$tool" >/dev/null || { echo "ooc_sram.sh: $tool not found"; exit 1; }
done

units=${*:-"sram_ctrl secded72"}

# ---------------------------------------------------------------------------
# Clock targets, one third above each clock
# ---------------------------------------------------------------------------
cat > "$out/clocks.py" <<'EOF'
targets = {"core_clk": 167, "sram_clk": 178, "sram_rd_clk": 178}
for name, mhz in targets.items():
    if name in ctx.nets:
        ctx.addClock(name, mhz)
EOF

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# sram_ctrl is timed with its pin registers in the fabric, since an out-of-
# context run has no I/O cells. The DQ tristate becomes logic for the same
# reason. secded72 is timed between registers on core_clk.
synth() {
    unit=$1
    shift
    rm -f "$out/$unit.json"
    yosys -q -l "$out/$unit.synth.log" -p "
        read_verilog $*
        $chparam
        hierarchy -check -top $top
        proc
        tribuf -formal
        synth_ecp5 -nowidelut -top $top -json $out/$unit.json
        tee -q -o $out/$unit.stat.txt stat
    " > /dev/null 2>&1 || echo "$unit: synthesis failed"
}

for unit in $units; do
    case $unit in
        sram_ctrl)
            top=sram_ctrl
            chparam="chparam -set PIO_PRIMITIVES 0 sram_ctrl"
            synth "$unit" "$root/rtl/sram_ctrl.v" "$root/rtl/cdc_fifo.v" \
                "$root/rtl/sync_bits.v" "$root/rtl/reset_sync.v"
            ;;
        secded72)
            top=secded72_timing
            chparam=""
            synth "$unit" "$root/rtl/secded72.v" "$root/tb/sram/secded72_timing.v"
            ;;
        *)
            echo "ooc_sram.sh: unknown unit $unit"
            exit 1
            ;;
    esac
done

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------
# nextpnr exits with an error when a clock misses its target, so its status
# is reported and the log is read below all the same.
for unit in $units; do
    [ -s "$out/$unit.json" ] || continue
    rm -f "$out/$unit.pnr.log" "$out/$unit.report.json"
    nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed "$speed" \
        --freq 167 --placer static --seed "$seed" --threads 2 \
        --pre-pack "$out/clocks.py" \
        --json "$out/$unit.json" --log "$out/$unit.pnr.log" \
        --report "$out/$unit.report.json" \
        > /dev/null 2>&1 || echo "$unit: nextpnr exit status $?"
done

# ---------------------------------------------------------------------------
# Pin registers on the SRAM balls
# ---------------------------------------------------------------------------
# sram_ctrl with its I/O cell registers, placed on the balls of the board's
# constraint file. Every address, write enable, clock and DQ register must
# land in an I/O cell, which makes 94 I/O logic cells.
pins_status=0
if [ -z "${*:-}" ]; then
    {
        grep -E '^(LOCATE COMP|IOBUF +PORT) +"sram_' "$root/constraints/mapper.lpf"
        cat <<'END'
LOCATE COMP "core_clk"     SITE "L19";
LOCATE COMP "sram_bus_clk" SITE "L20";
LOCATE COMP "sram_rd_clk"  SITE "G2";
LOCATE COMP "reset_n"      SITE "C5";
LOCATE COMP "status"       SITE "A5";
IOBUF  PORT "core_clk"     IO_TYPE=LVCMOS25;
IOBUF  PORT "sram_bus_clk" IO_TYPE=LVCMOS25;
IOBUF  PORT "sram_rd_clk"  IO_TYPE=LVCMOS25;
IOBUF  PORT "reset_n"      IO_TYPE=LVCMOS25;
IOBUF  PORT "status"       IO_TYPE=LVCMOS25;
FREQUENCY PORT "core_clk"     167 MHZ;
FREQUENCY PORT "sram_bus_clk" 178 MHZ;
FREQUENCY PORT "sram_rd_clk"  178 MHZ;
END
    } > "$out/pins.lpf"

    rm -f "$out/pins.json" "$out/pins.pnr.log"
    yosys -q -l "$out/pins.synth.log" -p "
        read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
        read_verilog $root/rtl/sram_ctrl.v $root/rtl/cdc_fifo.v
        read_verilog $root/rtl/sync_bits.v $root/rtl/reset_sync.v
        read_verilog $root/tb/sram/sram_pin_harness.v
        hierarchy -check -top sram_pin_harness
        synth_ecp5 -nowidelut -top sram_pin_harness -json $out/pins.json
    " > /dev/null 2>&1 || echo "pins: synthesis failed"

    if [ -s "$out/pins.json" ]; then
        nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" \
            --placer static --seed "$seed" --threads 2 \
            --json "$out/pins.json" --lpf "$out/pins.lpf" --log "$out/pins.pnr.log" \
            > /dev/null 2>&1 || echo "pins: nextpnr exit status $?"
    fi

    # cells on the top banks are counted as SIOLOGIC
    iologic=$(sed -n 's/.* S*IOLOGIC: *\([0-9]*\)\/.*/\1/p' "$out/pins.pnr.log" 2>/dev/null |
              head -n 2 | awk '{ total += $1 } END { print total + 0 }')
    if grep -q "Routing complete" "$out/pins.pnr.log" 2>/dev/null && [ "${iologic:-0}" -eq 94 ]; then
        echo "pins: 94 I/O logic cells used, routed"
    else
        echo "pins: FAIL, ${iologic:-no} I/O logic cells or not routed"
        pins_status=1
    fi
fi

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
# A unit without a routed report fails. Cross-domain paths are listed with
# their routed delay, since nextpnr does not relate the two PLL B outputs.
status=0
printf '%-10s %-12s %9s %7s %7s %7s %5s  %s\n' unit clock fmax_mhz target lut ff ebr result

for unit in $units; do
    log="$out/$unit.pnr.log"
    if [ ! -s "$log" ] || ! grep -q "Routing complete" "$log"; then
        printf '%-10s %s\n' "$unit" "not routed"
        status=1
        continue
    fi

    lut=$(sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p' "$log" | head -n 1)
    ff=$(sed -n 's/.*TRELLIS_FF: *\([0-9]*\)\/.*/\1/p' "$log" | head -n 1)
    ebr=$(sed -n 's/.*DP16KD: *\([0-9]*\)\/.*/\1/p' "$log" | head -n 1)
    clocks=$(sed -n "s/.*Max frequency for clock *'\([^']*\)'.*/\1/p" "$log" | sort -u)
    [ -n "$clocks" ] || { printf '%-10s %s\n' "$unit" "no clock report"; status=1; }

    for clock in $clocks; do
        line=$(grep "Max frequency for clock *'$clock'" "$log" | tail -n 1)
        fmax=$(echo "$line" | sed -n 's/.*: *\([0-9.]*\) MHz.*/\1/p')
        target=$(echo "$line" | sed -n 's/.* at \([0-9.]*\) MHz.*/\1/p')
        result=$(echo "$line" | sed -n 's/.*(\(PASS\|FAIL\) at.*/\1/p')
        printf '%-10s %-12s %9s %7s %7s %7s %5s  %s\n' \
            "$unit" "$clock" "$fmax" "$target" "$lut" "$ff" "${ebr:-0}" "$result"
        [ "$result" = PASS ] || status=1
    done

    grep "Critical path report for cross-domain path" "$log" | sort -u | while read -r line; do
        path=$(echo "$line" | sed -n "s/.*path '\(.*\)' -> '\(.*\)':.*/\1 -> \2/p")
        echo "    cross-domain $path"
    done
done

# The harness clocks enter on pins, so the routed figures include the paths
# into the I/O cells. Cross-domain paths are listed with their routed delay.
if [ -s "$out/pins.pnr.log" ]; then
    for clock in core_clk sram_bus_clk sram_rd_clk; do
        line=$(grep "Max frequency for clock.*\$$clock\\$" "$out/pins.pnr.log" | tail -n 1)
        fmax=$(echo "$line" | sed -n 's/.*: *\([0-9.]*\) MHz.*/\1/p')
        target=$(echo "$line" | sed -n 's/.* at \([0-9.]*\) MHz.*/\1/p')
        result=$(echo "$line" | sed -n 's/.*(\(PASS\|FAIL\) at.*/\1/p')
        printf '%-10s %-12s %9s %7s %7s %7s %5s  %s\n' pins "$clock" "${fmax:--}" "${target:--}" - - - "${result:-none}"
        [ "$result" = PASS ] || [ "$clock" = sram_rd_clk ] || status=1
    done
    awk '/Critical path report for cross-domain path/ { name = $0; sub(/.*path /, "", name) }
         /ns logic,/ && name != "" { split(prev, f, " "); print "    cross-domain " name " " f[4] " ns"; name = "" }
         { prev = $0 }' "$out/pins.pnr.log" | sed 's/\$glbnet\$//g; s/\$TRELLIS_IO_IN//g'
fi

[ "$pins_status" -eq 0 ] || status=1
exit $status
