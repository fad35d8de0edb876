`verilator_config
// the ECP5 primitive declarations are outside the design
lint_off -file "*/cells_bb.v"
lint_off -file "*/ecp5_sim_cells.v"

// sram_ctrl resets its pin registers synchronously from the same reset that
// cdc_fifo uses asynchronously for its pointers; both uses are intended
lint_off -rule SYNCASYNCNET -file "*/rtl/cdc_fifo.v"
