// ===========================================================================
// sync_bits.v : two-register synchronizer for level signals
// ===========================================================================

module sync_bits #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    (* async_reg = "true" *) reg [WIDTH-1:0] meta;
    (* async_reg = "true" *) reg [WIDTH-1:0] sync;

    always @(posedge clk) begin
        meta <= d;
        sync <= meta;
    end

    assign q = sync;

endmodule
