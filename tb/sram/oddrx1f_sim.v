// ===========================================================================
// oddrx1f_sim.v : ECP5 ODDRX1F behaviour for simulation only
// ===========================================================================

`timescale 1ps/1ps

module ODDRX1F (
    input  wire D0,
    input  wire D1,
    input  wire SCLK,
    input  wire RST,
    output wire Q
);

    reg first = 1'b0;
    reg second = 1'b0;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end
    end

    // D0 in the high half of SCLK, D1 in the low half
    assign Q = SCLK ? first : second;

endmodule
