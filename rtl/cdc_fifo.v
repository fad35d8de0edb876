// ===========================================================================
// cdc_fifo.v : asynchronous FIFO with Gray pointers
// ===========================================================================

module cdc_fifo #(
    parameter WIDTH      = 72,
    parameter DEPTH_LOG2 = 9
) (
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,

    input  wire             rd_clk,
    input  wire             rd_rst_n,
    output wire             rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    // ------------------------------------------------------------------
    // Joint reset
    // ------------------------------------------------------------------
    // Each side is reset while either side is, asserted at once from
    // the other domain's reset and released in its own clock. Both
    // pointers therefore clear together and neither side sees a stale
    // pointer from the other.
    wire both_rst_n = wr_rst_n & rd_rst_n;
    wire wr_side_rst_n;
    wire rd_side_rst_n;

    reset_sync wr_reset (.clk(wr_clk), .arst_n(both_rst_n), .rst_n(wr_side_rst_n));
    reset_sync rd_reset (.clk(rd_clk), .arst_n(both_rst_n), .rst_n(rd_side_rst_n));

    // ------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------
    reg [WIDTH-1:0] mem [0:DEPTH-1];

    reg [DEPTH_LOG2:0] wr_gray;
    reg [DEPTH_LOG2:0] rd_gray;

    // ------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------
    // The next pointer and its Gray code are kept in registers, so a push
    // only enables them and no adder sits between full and the pointers.
    reg  [DEPTH_LOG2-1:0] wr_bin;
    reg  [DEPTH_LOG2:0] wr_bin_inc;
    reg  [DEPTH_LOG2:0] wr_gray_inc;
    (* async_reg = "true" *) reg [DEPTH_LOG2:0] rd_gray_meta;
    (* async_reg = "true" *) reg [DEPTH_LOG2:0] rd_gray_sync;

    // Full is a register, formed from the pointer after this cycle's push
    // and the read pointer as last seen. The read pointer only advances, so
    // the flag can stay set a cycle longer than needed but never clears
    // early, and the push needs no compare in front of the memory enables.
    reg  wr_full;
    wire wr_push = wr_valid & wr_ready;
    wire [DEPTH_LOG2:0] wr_gray_next = wr_push ? wr_gray_inc : wr_gray;
    wire [DEPTH_LOG2:0] wr_bin_inc_next = wr_bin_inc + 1'b1;

    assign wr_ready = wr_side_rst_n & ~wr_full;

    always @(posedge wr_clk) begin
        if (wr_push)
            mem[wr_bin] <= wr_data;
    end

    always @(posedge wr_clk or negedge wr_side_rst_n) begin
        if (!wr_side_rst_n) begin
            wr_bin       <= {DEPTH_LOG2{1'b0}};
            wr_gray      <= {(DEPTH_LOG2+1){1'b0}};
            wr_bin_inc   <= {{DEPTH_LOG2{1'b0}}, 1'b1};
            wr_gray_inc  <= {{DEPTH_LOG2{1'b0}}, 1'b1};
            rd_gray_meta <= {(DEPTH_LOG2+1){1'b0}};
            rd_gray_sync <= {(DEPTH_LOG2+1){1'b0}};
            wr_full      <= 1'b0;
        end else begin
            rd_gray_meta <= rd_gray;
            rd_gray_sync <= rd_gray_meta;
            wr_full      <= wr_gray_next == {~rd_gray_sync[DEPTH_LOG2:DEPTH_LOG2-1],
                                             rd_gray_sync[DEPTH_LOG2-2:0]};
            if (wr_push) begin
                wr_bin      <= wr_bin_inc[DEPTH_LOG2-1:0];
                wr_gray     <= wr_gray_inc;
                wr_bin_inc  <= wr_bin_inc_next;
                wr_gray_inc <= (wr_bin_inc_next >> 1) ^ wr_bin_inc_next;
            end
        end
    end

    // ------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------
    reg  [DEPTH_LOG2-1:0] rd_bin;
    reg  [DEPTH_LOG2:0] rd_bin_inc;
    reg  [DEPTH_LOG2:0] rd_gray_inc;
    (* async_reg = "true" *) reg [DEPTH_LOG2:0] wr_gray_meta;
    (* async_reg = "true" *) reg [DEPTH_LOG2:0] wr_gray_sync;
    reg                 out_valid;
    reg [WIDTH-1:0]     out_data;

    wire mem_empty = rd_gray == wr_gray_sync;
    wire out_load  = ~mem_empty & (~out_valid | rd_ready);
    wire [DEPTH_LOG2:0] rd_bin_inc_next = rd_bin_inc + 1'b1;

    always @(posedge rd_clk) begin
        if (out_load)
            out_data <= mem[rd_bin];
    end

    always @(posedge rd_clk or negedge rd_side_rst_n) begin
        if (!rd_side_rst_n) begin
            rd_bin       <= {DEPTH_LOG2{1'b0}};
            rd_gray      <= {(DEPTH_LOG2+1){1'b0}};
            rd_bin_inc   <= {{DEPTH_LOG2{1'b0}}, 1'b1};
            rd_gray_inc  <= {{DEPTH_LOG2{1'b0}}, 1'b1};
            wr_gray_meta <= {(DEPTH_LOG2+1){1'b0}};
            wr_gray_sync <= {(DEPTH_LOG2+1){1'b0}};
            out_valid    <= 1'b0;
        end else begin
            wr_gray_meta <= wr_gray;
            wr_gray_sync <= wr_gray_meta;
            if (out_load) begin
                rd_bin      <= rd_bin_inc[DEPTH_LOG2-1:0];
                rd_gray     <= rd_gray_inc;
                rd_bin_inc  <= rd_bin_inc_next;
                rd_gray_inc <= (rd_bin_inc_next >> 1) ^ rd_bin_inc_next;
            end
            if (out_load)
                out_valid <= 1'b1;
            else if (rd_ready)
                out_valid <= 1'b0;
        end
    end

    assign rd_valid = out_valid;
    assign rd_data  = out_data;

endmodule
