// ===========================================================================
// bus_stage.v : register slice of one register bus block
// ===========================================================================

module bus_stage #(
    parameter STROBES = 1
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire [7:0]         in_addr,
    input  wire [31:0]        in_wdata,
    input  wire [STROBES-1:0] in_we,
    input  wire [STROBES-1:0] in_re,
    output reg  [7:0]         out_addr,
    output reg  [31:0]        out_wdata,
    output reg  [STROBES-1:0] out_we,
    output reg  [STROBES-1:0] out_re
);

    // The address and data are taken only with this block's strobes. The
    // enables then differ from block to block, so synthesis keeps one copy
    // per block, which is placed beside its unit.
    always @(posedge clk) begin
        if (|{in_we, in_re})
            out_addr <= in_addr;
        if (|in_we)
            out_wdata <= in_wdata;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_we <= {STROBES{1'b0}};
            out_re <= {STROBES{1'b0}};
        end else begin
            out_we <= in_we;
            out_re <= in_re;
        end
    end

endmodule
