`verilator_config
// ECP5 primitive declarations are outside the design
lint_off -file "*/cells_bb.v"
