// ===========================================================================
// qm_fifo.v : synchronous FIFO with registered output and flags
// ===========================================================================

module qm_fifo #(
    parameter WIDTH      = 8,
    parameter DEPTH_LOG2 = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                flush,

    input  wire                in_valid,
    output reg                 in_ready,
    input  wire [WIDTH-1:0]    in_data,

    output reg                 out_valid,
    input  wire                out_ready,
    output reg  [WIDTH-1:0]    out_data,

    output wire [DEPTH_LOG2:0] level,
    output wire                empty
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    // A read and a write never meet on one entry, since a word is read only
    // while the memory holds one and written only while it has room. Without
    // the attribute yosys puts collision logic behind the block RAM output.
    (* no_rw_check *)
    reg [WIDTH-1:0]      mem [0:DEPTH-1];
    reg [DEPTH_LOG2-1:0] wr_ptr;
    reg [DEPTH_LOG2-1:0] rd_ptr;
    reg [DEPTH_LOG2:0]   stored;
    reg                  has_word;

    wire                 push       = in_valid & in_ready;
    wire                 load       = has_word & (~out_valid | out_ready);

    // Push and load both come late in the cycle, so every flag is formed
    // from the stored count alone and they only select the result.
    wire [DEPTH_LOG2:0]  last_free  = DEPTH[DEPTH_LOG2:0] - 1'b1;
    wire                 below_last = stored < last_free;
    wire                 above_one  = stored > {{DEPTH_LOG2{1'b0}}, 1'b1};

    assign level = stored + {{DEPTH_LOG2{1'b0}}, out_valid};
    assign empty = ~has_word & ~out_valid;

    // The output register is the memory's read register, so a block RAM
    // keeps it and no separate output stage is needed.
    always @(posedge clk) begin
        if (push)
            mem[wr_ptr] <= in_data;
        if (load)
            out_data <= mem[rd_ptr];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr    <= {DEPTH_LOG2{1'b0}};
            rd_ptr    <= {DEPTH_LOG2{1'b0}};
            stored    <= {(DEPTH_LOG2+1){1'b0}};
            has_word  <= 1'b0;
            out_valid <= 1'b0;
            in_ready  <= 1'b1;
        end else if (flush) begin
            wr_ptr    <= {DEPTH_LOG2{1'b0}};
            rd_ptr    <= {DEPTH_LOG2{1'b0}};
            stored    <= {(DEPTH_LOG2+1){1'b0}};
            has_word  <= 1'b0;
            out_valid <= 1'b0;
            in_ready  <= 1'b1;
        end else begin
            wr_ptr    <= wr_ptr + {{(DEPTH_LOG2-1){1'b0}}, push};
            rd_ptr    <= rd_ptr + {{(DEPTH_LOG2-1){1'b0}}, load};
            case ({push, load})
                2'b10: begin
                    stored   <= stored + 1'b1;
                    has_word <= 1'b1;
                    in_ready <= below_last;
                end
                2'b01: begin
                    stored   <= stored - 1'b1;
                    has_word <= above_one;
                    in_ready <= 1'b1;
                end
                default: begin
                    in_ready <= ~stored[DEPTH_LOG2];
                end
            endcase
            out_valid <= load | (out_valid & ~out_ready);
        end
    end

endmodule
