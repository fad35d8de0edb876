// ===========================================================================
// vports_if.sv : clock and register bus interfaces of the port benches
// ===========================================================================

interface clock_if (input logic clk);
endinterface

// Register bus of one unit, block strobes as in the host interface
interface bus_if (input logic clk);
    logic [7:0]  addr;
    logic [31:0] wdata;
    logic [1:0]  we;
    logic [1:0]  re;
    logic [31:0] rdata;
    logic        ack;
endinterface
