#!/bin/sh
# ===========================================================================
# run.sh : flow engine bench on the model-checking cases
# ===========================================================================
# covers: flow_engine flow_stats rate_rom
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-${OUT_DIR:-$root/build/fse/tb}}
mkdir -p "$out"
out=$(cd "$out" && pwd)

make -C "$root/tb/flow_engine" run BUILD="$out"
