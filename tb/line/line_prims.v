// ===========================================================================
// line_prims.v : behavioural ECP5 gearing stand-ins for the line bench
// ===========================================================================

// D0 leaves first, one bit per edge clock edge. The word captured on a
// divided clock edge starts at the next falling edge clock edge.
module ODDRX2F (
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    input  wire D2,
    input  wire D3,
    output reg  Q
);
    reg [3:0] hold;
    reg [3:0] shift;

    always @(posedge SCLK)
        hold <= {D3, D2, D1, D0};

    always @(negedge ECLK) begin
        if (RST)
            Q <= 1'b0;
        else if (SCLK) begin
            shift <= hold;
            Q     <= hold[0];
        end else
            Q <= shift[2];
    end

    always @(posedge ECLK) begin
        if (RST)
            Q <= 1'b0;
        else
            Q <= SCLK ? shift[1] : shift[3];
    end
endmodule

// One bit is taken on every edge clock edge, and Q0 is the oldest of the
// four bits presented on the divided clock.
module IDDRX2F (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q0,
    output reg  Q1,
    output reg  Q2,
    output reg  Q3
);
    reg [3:0] shift;

    always @(posedge ECLK or negedge ECLK)
        shift <= {D, shift[3:1]};

    always @(posedge SCLK) begin
        if (RST | ALIGNWD)
            {Q3, Q2, Q1, Q0} <= 4'd0;
        else
            {Q3, Q2, Q1, Q0} <= shift;
    end
endmodule

module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);
    assign Z = A;
endmodule
