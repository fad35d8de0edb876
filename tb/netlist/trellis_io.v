// ===========================================================================
// trellis_io.v : ECP5 I/O buffer for netlist simulation
// ===========================================================================
// Stands in for the installed model, which tests T against z and so cannot
// drive a top-level pin in Verilator. T high releases the pad.
module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);
    generate
        if (DIR == "INPUT") begin : input_pad
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_pad
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else begin : bidir_pad
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate
endmodule
