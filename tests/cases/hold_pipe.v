// ===========================================================================
// hold_pipe.v : small design for the hold check self-test
// ===========================================================================

module hold_pipe (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  data_in,
    input  wire [3:0]  select,
    output reg  [17:0] data_out
);

    // Input registers and shift chain
    reg [7:0] stage_0;
    reg [7:0] stage_1;
    reg [7:0] stage_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_0 <= 8'd0;
            stage_1 <= 8'd0;
            stage_2 <= 8'd0;
        end else begin
            stage_0 <= data_in;
            stage_1 <= stage_0;
            stage_2 <= stage_1 ^ {stage_1[6:0], stage_1[7]};
        end
    end

    // Counter on a carry chain
    reg [15:0] count;

    always @(posedge clk)
        count <= count + {8'd0, stage_2};

    // Distributed RAM
    reg [7:0] small_ram [0:15];
    reg [7:0] small_read;

    always @(posedge clk) begin
        small_ram[count[3:0]] <= stage_2;
        small_read <= small_ram[select];
    end

    // Block RAM
    reg [17:0] large_ram [0:1023];
    reg [17:0] large_read;

    always @(posedge clk) begin
        large_ram[count[9:0]] <= {count[9:0], small_read};
        large_read <= large_ram[{select, count[15:10]}];
    end

    // Falling-edge capture and output
    reg [17:0] falling;

    always @(negedge clk)
        falling <= large_read;

`ifdef HOLD_UNKNOWN_CELL
    // A multiplier has no model in the check
    reg [17:0] operand;
    reg [35:0] product;

    always @(posedge clk) begin
        operand <= falling;
        product <= operand * {stage_2, count[9:0]};
        data_out <= product[35:18];
    end
`else
    always @(posedge clk)
        data_out <= falling;
`endif

endmodule
