// ===========================================================================
// sched_ram.v : scheduler block RAM with registered read data
// ===========================================================================

// Read data appears two cycles after the read address. The second register
// is in the fabric, because the block RAM output alone uses most of a cycle.
// The FSM never reads and writes one address in the same cycle, so no
// collision logic is generated.

module sched_ram #(
    parameter WIDTH      = 10,
    parameter ADDR_WIDTH = 10
) (
    input  wire                  clk,
    input  wire [ADDR_WIDTH-1:0] rd_addr,
    output reg  [WIDTH-1:0]      rd_data,
    input  wire                  wr_en,
    input  wire [ADDR_WIDTH-1:0] wr_addr,
    input  wire [WIDTH-1:0]      wr_data
);

    (* no_rw_check *)
    reg [WIDTH-1:0] mem [0:(1 << ADDR_WIDTH) - 1];
    reg [WIDTH-1:0] mem_q;

    always @(posedge clk) begin
        if (wr_en)
            mem[wr_addr] <= wr_data;
        mem_q   <= mem[rd_addr];
        rd_data <= mem_q;
    end

endmodule
