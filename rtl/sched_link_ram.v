// ===========================================================================
// sched_link_ram.v : list pointer RAM, two write ports
// ===========================================================================

// Port A reads or writes, port B only writes. Read data appears two cycles
// after the address, as in sched_ram. The two ports never write one address
// in the same cycle.

module sched_link_ram (
    input  wire       clk,
    input  wire [9:0] a_addr,
    input  wire       a_wr_en,
    input  wire [9:0] a_wr_data,
    output reg  [9:0] a_rd_data,
    input  wire [9:0] b_addr,
    input  wire       b_wr_en,
    input  wire [9:0] b_wr_data
);

    (* no_rw_check *)
    reg [9:0] mem [0:1023];
    reg [9:0] mem_q;

    always @(posedge clk) begin
        if (a_wr_en)
            mem[a_addr] <= a_wr_data;
        mem_q     <= mem[a_addr];
        a_rd_data <= mem_q;
    end

    always @(posedge clk) begin
        if (b_wr_en)
            mem[b_addr] <= b_wr_data;
    end

endmodule
