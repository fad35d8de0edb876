// ===========================================================================
// sched_link_ram.v : scheduler block RAM, two read and write ports
// ===========================================================================

// Read data appears two cycles after the address on either port, as in
// sched_ram. The users never write one address from both ports in the same
// cycle, and never read an address in the cycle it is written.

module sched_link_ram #(
    parameter WIDTH      = 10,
    parameter ADDR_WIDTH = 10
) (
    input  wire                  clk,
    input  wire [ADDR_WIDTH-1:0] a_addr,
    input  wire                  a_wr_en,
    input  wire [WIDTH-1:0]      a_wr_data,
    output reg  [WIDTH-1:0]      a_rd_data,
    input  wire [ADDR_WIDTH-1:0] b_addr,
    input  wire                  b_wr_en,
    input  wire [WIDTH-1:0]      b_wr_data,
    output reg  [WIDTH-1:0]      b_rd_data
);

    (* no_rw_check *)
    reg [WIDTH-1:0] mem [0:(1 << ADDR_WIDTH) - 1];
    reg [WIDTH-1:0] a_q, b_q;

    always @(posedge clk) begin
        if (a_wr_en)
            mem[a_addr] <= a_wr_data;
        a_q       <= mem[a_addr];
        a_rd_data <= a_q;
    end

    always @(posedge clk) begin
        if (b_wr_en)
            mem[b_addr] <= b_wr_data;
        b_q       <= mem[b_addr];
        b_rd_data <= b_q;
    end

endmodule
