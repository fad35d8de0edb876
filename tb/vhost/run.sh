#!/bin/sh
# ===========================================================================
# run.sh : build and run the host, clock and crossing benches
# ===========================================================================
# covers: host_if spi_slave mdio_master clock_reset cdc_fifo reset_sync sync_bits
#
# Usage: tb/vhost/run.sh BUILD_DIR
# RTL_DIR selects the RTL (default rtl/), BENCHES a subset of
# "host clock mdio cdc".
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/vhost}
rtl=${RTL_DIR:-$root/rtl}
benches=${BENCHES:-host clock mdio cdc}
tb=$root/tb/vhost
prims=$root/tb/prims/ecp5_prims.v
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out/failed_builds"

for tool in verilator make timeout; do
    command -v "$tool" >/dev/null 2>&1 || { echo "run.sh: $tool not found"; exit 1; }
done

sources() {
    case $1 in
        host)  echo "$tb/host_tb.sv $rtl/host_if.v $rtl/spi_slave.v $rtl/sync_bits.v" ;;
        mdio)  echo "$tb/mdio_tb.sv $rtl/mdio_master.v $rtl/sync_bits.v" ;;
        clock) echo "$tb/clock_tb.sv $prims $rtl/clock_reset.v $rtl/host_if.v $rtl/spi_slave.v $rtl/reset_sync.v $rtl/sync_bits.v" ;;
        cdc)   echo "$tb/cdc_tb.sv $rtl/cdc_fifo.v $rtl/reset_sync.v $rtl/sync_bits.v" ;;
        *)     echo "" ;;
    esac
}

# The host and MDIO benches spend less time running unoptimized than the
# optimizer takes to compile them.
optimization() {
    case $1 in
        host|mdio) echo "-O0" ;;
        *)         echo "-O1" ;;
    esac
}

# ---------------------------------------------------------------------------
# Verilation
# ---------------------------------------------------------------------------
first=""
for name in $benches; do
    files=$(sources "$name")
    [ -n "$files" ] || { echo "run.sh: unknown bench $name"; exit 1; }
    for file in $files; do
        [ -f "$file" ] || { echo "run.sh: missing $file"; exit 1; }
    done
    rm -rf "$out/$name" "$out/$name.log" "$out/$name.status"
    # shellcheck disable=SC2086
    if verilator --cc --exe --timing -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps -I"$tb" --top-module "${name}_tb" \
        -Mdir "$out/$name" -o "${name}_tb" \
        $files "$tb/bench_main.cpp" > "$out/$name.build.log" 2>&1; then
        printf '#include "V%s_tb.h"\nusing BenchTop = V%s_tb;\n' "$name" "$name" > "$out/$name/bench_top.h"
        [ -n "$first" ] || first=$name
    else
        echo "$name" >> "$out/failed_builds"
    fi
done

# ---------------------------------------------------------------------------
# Run-time library, compiled once
# ---------------------------------------------------------------------------
library="verilated.o verilated_timing.o verilated_threads.o verilated_dpi.o"
if [ -n "$first" ]; then
    # shellcheck disable=SC2086
    make -C "$out/$first" -f "V${first}_tb.mk" -j 2 OPT_GLOBAL=-O1 $library \
        >> "$out/$first.build.log" 2>&1 \
        || { echo "run.sh: Verilator run-time library did not build"; tail -n 20 "$out/$first.build.log"; exit 1; }
fi

# ---------------------------------------------------------------------------
# Compile and run, two lanes of one core each
# ---------------------------------------------------------------------------
bench() {
    name=$1
    if [ -f "$out/failed_builds" ] && grep -qx "$name" "$out/failed_builds"; then
        return
    fi
    if [ "$name" != "$first" ]; then
        for object in $library; do
            cp "$out/$first/$object" "$out/$first/${object%.o}.d" "$out/$name/"
        done
    fi
    if ! make -C "$out/$name" -f "V${name}_tb.mk" -j 1 OPT_FAST="$(optimization "$name")" \
        OPT_SLOW=-O0 OPT_GLOBAL=-O1 >> "$out/$name.build.log" 2>&1; then
        echo "$name" >> "$out/failed_builds"
        return
    fi
    timeout 120 "$out/$name/${name}_tb" > "$out/$name.log" 2>&1
    echo $? > "$out/$name.status"
}

lane() {
    for name in "$@"; do
        bench "$name"
    done
}

# benches dealt to the lanes in turn
set -- $benches
odd=""
even=""
while [ $# -gt 0 ]; do
    odd="$odd $1"
    [ $# -gt 1 ] && even="$even $2"
    shift
    [ $# -gt 0 ] && shift
done
# shellcheck disable=SC2086
lane $odd &
# shellcheck disable=SC2086
lane $even &
wait

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
# A bench passes only with exit status zero and a summary of no failures as
# its last line. A bench that does not build or gives no summary counts as
# one failed case.
status=0
summary=""
passed=0
failed=0
for name in $benches; do
    log=$out/$name.log
    if [ -f "$out/failed_builds" ] && grep -qx "$name" "$out/failed_builds"; then
        echo "$name: build failed"
        grep -E "%Error|error:" "$out/$name.build.log" | head -n 20
        summary="$summary
$name: build failed"
        failed=$((failed + 1))
        status=1
        continue
    fi

    code=$(cat "$out/$name.status" 2>/dev/null || echo missing)
    grep -E "^(pass|FAIL) " "$log"
    result=$(tail -n 1 "$log" | grep -E "^[0-9]+ passed, [0-9]+ failed$")
    bench_passed=0
    bench_failed=1
    if [ -n "$result" ]; then
        bench_passed=${result%% *}
        bench_failed=${result#* passed, }
        bench_failed=${bench_failed%% *}
    fi
    if [ "$code" != 0 ] && [ "$bench_failed" -eq 0 ]; then
        bench_failed=1
    fi
    passed=$((passed + bench_passed))
    failed=$((failed + bench_failed))

    if [ "$code" != 0 ] || [ "$bench_failed" -ne 0 ]; then
        status=1
        tail -n 3 "$log" | grep -vE "^(pass|FAIL) |^[0-9]+ passed"
        summary="$summary
$name: ${result:-no summary} (exit $code)"
    else
        summary="$summary
$name: $result"
    fi
done
rm -f "$out/failed_builds"

echo "$summary" | sed '/^$/d'
echo "$passed passed, $failed failed"
exit $status
