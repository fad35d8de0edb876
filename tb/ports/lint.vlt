`verilator_config
// primitive declarations of the ECP5 library are outside the design
lint_off -file "*/cells_bb.v"
