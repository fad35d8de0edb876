# ===========================================================================
# synth.tcl : whole-design synthesis for the LFE5U-85F
# ===========================================================================
# Usage: TMPDIR=/tmp yosys -c flow/synth.tcl -- BUILD_DIR

yosys -import

if {$argc != 1} {
    puts stderr "usage: yosys -c flow/synth.tcl -- BUILD_DIR"
    exit 1
}
set build [lindex $argv 0]
set repo  [file normalize [file dirname [info script]]/..]
file mkdir $build

read_verilog {*}[lsort [glob $repo/rtl/*.v]]

synth_ecp5 -top mapper_top -nowidelut -json $build/mapper.json

tee -o $build/synth_stat.txt stat
