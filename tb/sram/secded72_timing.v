// ===========================================================================
// secded72_timing.v : registered SECDED encoder and two-step decoder
// ===========================================================================

module secded72_timing (
    input  wire        core_clk,
    input  wire [63:0] data_in,
    input  wire [71:0] code_in,
    output reg  [71:0] code_out,
    output reg  [63:0] data_out,
    output reg  [7:0]  syndrome_out,
    output reg         corrected_out,
    output reg         uncorrectable_out
);

    reg  [63:0] data_q;
    reg  [71:0] code_q;
    reg  [63:0] code_data_q;
    reg  [7:0]  syndrome_q;
    wire [71:0] code;
    wire [7:0]  syndrome;
    wire [63:0] data;
    wire        corrected;
    wire        uncorrectable;

    secded72_enc encoder (.data(data_q), .code(code));
    secded72_syndrome check (.code(code_q), .syndrome(syndrome));
    secded72_correct fix (.code_data(code_data_q), .syndrome(syndrome_q), .data(data),
                          .corrected(corrected), .uncorrectable(uncorrectable));

    always @(posedge core_clk) begin
        data_q            <= data_in;
        code_q            <= code_in;
        code_data_q       <= code_q[63:0];
        syndrome_q        <= syndrome;
        code_out          <= code;
        data_out          <= data;
        syndrome_out      <= syndrome_q;
        corrected_out     <= corrected;
        uncorrectable_out <= uncorrectable;
    end

endmodule
