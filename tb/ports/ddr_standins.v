// ===========================================================================
// ddr_standins.v : bench models of IDDRX1F and ODDRX1F
// ===========================================================================

`timescale 1ps/100fs

// Q0 and Q1 carry the rising-edge sample and the falling-edge sample that
// follows it, both presented at the next rising edge.
module IDDRX1F (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rise_sample;
    reg fall_sample;

    always @(posedge SCLK) rise_sample <= D;
    always @(negedge SCLK) fall_sample <= D;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise_sample;
            Q1 <= fall_sample;
        end
    end

endmodule

// D0 is driven while SCLK is high and D1 while it is low.
module ODDRX1F (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    reg first;
    reg second;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end
    end

    assign Q = SCLK ? first : second;

endmodule
