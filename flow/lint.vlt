`verilator_config
// the ECP5 primitive declarations are outside the design
lint_off -file "*/cells_bb.v"
lint_off -file "*/ecp5_sim_cells.v"
