// ===========================================================================
// crc16.v : line header CRC-16 step, x^16 + x^12 + x^5 + 1
// ===========================================================================

module crc16 #(
    parameter WIDTH = 48
) (
    input  wire [15:0]      seed,
    input  wire [WIDTH-1:0] data,
    output wire [15:0]      crc
);

    // Serial reference, most significant data bit first, no final inversion
    function [15:0] serial;
        input [15:0]      start;
        input [WIDTH-1:0] bits;
        integer           n;
        reg               feedback;
        begin
            serial = start;
            for (n = WIDTH - 1; n >= 0; n = n - 1) begin
                feedback = serial[15] ^ bits[n];
                serial   = {serial[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
            end
        end
    endfunction

    // Masks of the linear map, taken from the serial CRC of single bits
    function [WIDTH-1:0] data_mask;
        input [3:0]   out_bit;
        integer       n;
        reg [15:0]    column;
        begin
            for (n = 0; n < WIDTH; n = n + 1) begin
                column       = serial(16'd0, {{(WIDTH-1){1'b0}}, 1'b1} << n);
                data_mask[n] = column[out_bit];
            end
        end
    endfunction

    function [15:0] seed_mask;
        input [3:0]   out_bit;
        integer       n;
        reg [15:0]    column;
        begin
            for (n = 0; n < 16; n = n + 1) begin
                column       = serial(16'd1 << n, {WIDTH{1'b0}});
                seed_mask[n] = column[out_bit];
            end
        end
    endfunction

    // Each output bit as one flat XOR, so synthesis builds a balanced tree
    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : out_bit
            localparam [WIDTH-1:0] DATA_MASK = data_mask(bit_index);
            localparam [15:0]      SEED_MASK = seed_mask(bit_index);

            assign crc[bit_index] = (^(data & DATA_MASK)) ^ (^(seed & SEED_MASK));
        end
    endgenerate

endmodule
