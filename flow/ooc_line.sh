#!/bin/sh
# ===========================================================================
# ooc_line.sh : out-of-context timing of the line and drop units
# ===========================================================================
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT_DIR:-$root/build/line/ooc}
freq=${FREQ:-167}
speed=${SPEED:-8}
seed=${SEED:-1}
export TMPDIR=/tmp
mkdir -p "$out"

# ---------------------------------------------------------------------------
# Gearing stand-ins
# ---------------------------------------------------------------------------
# An out-of-context run has no pads, so the edge-clock gearing cells are
# replaced by registers on the divided clock. The fabric paths into and out
# of the gearing are then timed up to those registers.
cat > "$out/ooc_gearing.v" <<'EOF'
module ooc_oddrx2f (input SCLK, input ECLK, input RST,
                    input D0, input D1, input D2, input D3, output Q);
    reg [3:0] word;
    always @(posedge SCLK) word <= {D3, D2, D1, D0};
    assign Q = ^word;
endmodule

module ooc_iddrx2f (input D, input SCLK, input ECLK, input RST, input ALIGNWD,
                    output Q0, output Q1, output Q2, output Q3);
    reg [3:0] word;
    always @(posedge SCLK) word <= {word[2:0], D};
    assign {Q3, Q2, Q1, Q0} = word;
endmodule

module ooc_delayg #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0) (input A, output Z);
    assign Z = A;
endmodule
EOF

# ---------------------------------------------------------------------------
# Synthesis and place and route per unit
# ---------------------------------------------------------------------------
# nextpnr exits with an error when a clock misses its target, so its exit
# status is kept and the log is still read below.
units=${UNITS:-"encapsulator line_tx line_rx demapper"}

for unit in $units; do
    rm -f "$out/$unit.json" "$out/$unit.pnr.log"

    yosys -q -l "$out/$unit.synth.log" -p "
        read_verilog -lib +/ecp5/cells_bb.v
        read_verilog $out/ooc_gearing.v
        read_verilog $root/rtl/$unit.v $root/rtl/crc16.v $root/rtl/cdc_fifo.v
        read_verilog $root/rtl/sync_bits.v $root/rtl/reset_sync.v
        chtype -map ODDRX2F ooc_oddrx2f
        chtype -map IDDRX2F ooc_iddrx2f
        chtype -map DELAYG ooc_delayg
        hierarchy -check -top $unit
        synth_ecp5 -nowidelut -top $unit -json $out/$unit.json
        tee -q -o $out/$unit.stat.txt stat
    " > /dev/null || echo "$unit: synthesis failed"

    [ -s "$out/$unit.json" ] || continue

    nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed "$speed" \
        --freq "$freq" --placer static --seed "$seed" \
        --json "$out/$unit.json" --log "$out/$unit.pnr.log" \
        > /dev/null 2>&1 || echo "$unit: nextpnr exit status $?"
done

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
# The last report of each clock is the routed one. A unit without a routed
# report counts as a failure.
status=0
printf '%-14s %-14s %9s %7s %7s %5s  %s\n' unit clock fmax_mhz lut ff ebr result

for unit in $units; do
    log="$out/$unit.pnr.log"
    if [ ! -s "$log" ] || ! grep -q "Routing complete" "$log"; then
        printf '%-14s %s\n' "$unit" "not routed"
        status=1
        continue
    fi

    lut=$(sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p' "$log" | head -n 1)
    ff=$(sed -n 's/.*TRELLIS_FF: *\([0-9]*\)\/.*/\1/p' "$log" | head -n 1)
    ebr=$(sed -n 's/.*DP16KD: *\([0-9]*\)\/.*/\1/p' "$log" | head -n 1)
    clocks=$(sed -n "s/.*Max frequency for clock *'\([^']*\)'.*/\1/p" "$log" | sort -u)

    for clock in $clocks; do
        line=$(grep "Max frequency for clock *'$clock'" "$log" | tail -n 1)
        fmax=$(echo "$line" | sed -n 's/.*: \([0-9.]*\) MHz.*/\1/p')
        result=$(echo "$line" | sed -n 's/.*(\(PASS\|FAIL\) at.*/\1/p')
        printf '%-14s %-14s %9s %7s %7s %5s  %s\n' "$unit" "$clock" "$fmax" "$lut" "$ff" "${ebr:-0}" "$result"
        [ "$result" = PASS ] || status=1
    done
done

exit $status
