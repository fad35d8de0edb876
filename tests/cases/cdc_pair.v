// ===========================================================================
// cdc_pair.v : small two-clock design for the crossing check self-test
// ===========================================================================

module cdc_pair (
    input  wire       clk_a,
    input  wire       clk_b,
    input  wire       rst_n,
    input  wire [3:0] data_in,
    output reg  [7:0] data_out
);

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------
    // Each side is held while the other is, as in the project's FIFOs.
    wire rst_a_n;
    wire rst_b_n;
    wire joint_a_n;
    wire joint_b_n;

    reset_sync reset_a (.clk(clk_a), .arst_n(rst_n), .rst_n(rst_a_n));
    reset_sync reset_b (.clk(clk_b), .arst_n(rst_n), .rst_n(rst_b_n));
    reset_sync joint_a (.clk(clk_a), .arst_n(rst_a_n & rst_b_n), .rst_n(joint_a_n));
    reset_sync joint_b (.clk(clk_b), .arst_n(rst_a_n & rst_b_n), .rst_n(joint_b_n));

    // -----------------------------------------------------------------------
    // Write side (clk_a)
    // -----------------------------------------------------------------------
    reg [15:0] write_data;
    reg [4:0]  write_bin;
    reg [4:0]  write_gray;
    reg        level;

    wire       push = data_in[0];
    wire [4:0] write_next = write_bin + 5'd1;

    always @(posedge clk_a or negedge joint_a_n) begin
        if (!joint_a_n) begin
            write_bin  <= 5'd0;
            write_gray <= 5'd0;
            write_data <= 16'd0;
            level      <= 1'b0;
        end else begin
            write_data <= {write_data[11:0], data_in};
            level      <= data_in[3];
            if (push) begin
                write_bin  <= write_next;
                write_gray <= write_next ^ (write_next >> 1);
            end
        end
    end

    // Distributed RAM, written on clk_a and read on clk_b
    reg [7:0] storage [0:15];

    always @(posedge clk_a) begin
        if (push)
            storage[write_bin[3:0]] <= write_data[7:0];
    end

    // -----------------------------------------------------------------------
    // Read side (clk_b)
    // -----------------------------------------------------------------------
    (* async_reg = "true" *) reg [4:0] gray_meta;
    (* async_reg = "true" *) reg [4:0] gray_sync;
    (* async_reg = "true" *) reg       level_meta;
    (* async_reg = "true" *) reg       level_sync;
    reg  [4:0] read_bin;
    reg  [7:0] read_data;

    wire [4:0] read_next = read_bin + 5'd1;
    wire [4:0] read_gray = read_bin ^ (read_bin >> 1);
    wire       pop       = read_gray != gray_sync;

`ifdef CDC_SLOW_BIT
    // One pointer bit passes a chain of kept inverters, which skews the bus.
    wire [20:0] slow;
    assign slow[0] = write_gray[4];
    genvar stage;
    generate
        for (stage = 0; stage < 20; stage = stage + 1) begin : chain
            (* keep *) LUT4 #(.INIT(16'h5555)) invert (
                .A(slow[stage]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(slow[stage + 1]));
        end
    endgenerate
    wire [4:0] gray_in = {slow[20], write_gray[3:0]};
`else
    wire [4:0] gray_in = write_gray;
`endif

    always @(posedge clk_b or negedge joint_b_n) begin
        if (!joint_b_n) begin
            gray_meta  <= 5'd0;
            gray_sync  <= 5'd0;
            level_meta <= 1'b0;
            level_sync <= 1'b0;
            read_bin   <= 5'd0;
        end else begin
            gray_meta  <= gray_in;
            gray_sync  <= gray_meta;
            level_meta <= level;
            level_sync <= level_meta;
            if (pop)
                read_bin <= read_next;
        end
    end

`ifdef CDC_READ_ADDRESS
    // The distributed RAM read with a write-side address
    always @(posedge clk_b) begin
        if (pop)
            read_data <= storage[write_bin[3:0]];
    end
`else
    always @(posedge clk_b) begin
        if (pop)
            read_data <= storage[read_bin[3:0]];
    end
`endif

`ifdef CDC_UNLISTED
    // A write-side register sampled without a synchronizer
    reg peek;

    always @(posedge clk_b)
        peek <= write_data[15];

    always @(posedge clk_b)
        data_out <= {read_data[7:1] ^ {6'd0, level_sync}, peek};
`else
    always @(posedge clk_b)
        data_out <= {read_data[7:1], read_data[0] ^ level_sync};
`endif

endmodule
