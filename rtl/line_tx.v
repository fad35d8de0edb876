// ===========================================================================
// line_tx.v : container mapper and LVDS line transmitter
// ===========================================================================

module line_tx (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        tx_eclk,
    input  wire        tx_eclk90,
    input  wire        io_rst,

    // Encapsulator
    output reg         pw_ready,
    input  wire [63:0] pw_word,
    input  wire        pw_boundary,

    // Remote defect
    input  wire        rdi,
    output wire        rdi_sent,

    // LVDS pads
    output wire [4:0]  line_tx_data,
    output wire        line_tx_clk
);

    localparam [15:0] FAW        = 16'hF628;
    localparam [9:0]  LAST_WORD  = 10'd999;

    // =======================================================================
    // Line word position
    // =======================================================================
    reg  [9:0] word_index;
    reg        overhead;
    reg        payload_take;
    reg        frame_end;

    wire       overhead_next = frame_end | (word_index < 10'd7);

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_index   <= 10'd0;
            overhead     <= 1'b1;
            payload_take <= 1'b0;
            frame_end    <= 1'b0;
        end else begin
            word_index   <= frame_end ? 10'd0 : word_index + 10'd1;
            overhead     <= overhead_next;
            payload_take <= (word_index >= 10'd7) & (word_index < 10'd997);
            frame_end    <= word_index == LAST_WORD - 10'd1;
        end
    end

    // =======================================================================
    // Gearbox, 64 to 20 bits
    // =======================================================================
    // The first payload word is taken in line word 7, and the rest whenever
    // fewer than 20 bits would remain after the current line word. This
    // takes exactly 310 words per frame, at least three cycles apart, and
    // empties the buffer in line word 999. gear_left counts the bits left
    // once the current line word has been sent, so a taken word is placed
    // from that bit (0, 4, 8, 12 or 16).
    reg  [79:0] gear_bits;
    reg  [6:0]  gear_left;
    reg  [79:0] gear_insert;

    wire [79:0] gear_shifted = overhead ? gear_bits : {20'd0, gear_bits[79:20]};

    always @(*) begin
        case (gear_left[4:2])
            3'd1:    gear_insert = {12'd0, pw_word, 4'd0};
            3'd2:    gear_insert = {8'd0,  pw_word, 8'd0};
            3'd3:    gear_insert = {4'd0,  pw_word, 12'd0};
            3'd4:    gear_insert = {       pw_word, 16'd0};
            default: gear_insert = {16'd0, pw_word};
        endcase
    end

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            gear_bits <= 80'd0;
            gear_left <= 7'd0;
            pw_ready  <= 1'b0;
        end else begin
            gear_bits <= pw_ready ? (gear_shifted | gear_insert) : gear_shifted;
            gear_left <= gear_left + (pw_ready ? 7'd64 : 7'd0) - (overhead_next ? 7'd0 : 7'd20);
            pw_ready  <= (word_index == 10'd6) |
                         (payload_take & ~pw_ready & (gear_left < 7'd40));
        end
    end

    // =======================================================================
    // First-header offset
    // =======================================================================
    // The mapper follows the encapsulated frames itself: a header announces
    // ceil(L/8) data words and an idle word announces none. The count left
    // when the payload starts is the FHO of the next line frame.
    reg [7:0] data_words_left;

    wire [10:0] taken_length = pw_word[36:26];

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n)
            data_words_left <= 8'd0;
        else if (pw_ready) begin
            if (pw_boundary)
                data_words_left <= taken_length[10:3] + {7'd0, taken_length[2:0] != 3'd0};
            else
                data_words_left <= data_words_left - 8'd1;
        end
    end

    // =======================================================================
    // Overhead
    // =======================================================================
    reg [8:0]  frame_fho;
    reg [7:0]  frame_count;
    reg        frame_rdi;
    reg [39:0] bip_sum;
    reg [39:0] bip_sent;
    reg [19:0] line_word;
    reg [19:0] next_word;

    wire [8:0] fho_next = {1'b0, data_words_left};

    integer lane;
    integer bip_lane;

    always @(*) begin
        for (lane = 0; lane < 5; lane = lane + 1) begin
            case (word_index[2:0])
                3'd0: next_word[4*lane +: 4] = FAW[3:0];
                3'd1: next_word[4*lane +: 4] = FAW[7:4];
                3'd2: next_word[4*lane +: 4] = FAW[11:8];
                3'd3: next_word[4*lane +: 4] = FAW[15:12];
                3'd4: next_word[4*lane +: 4] = {frame_rdi, lane[2:0]};
                3'd5: next_word[4*lane +: 4] = bip_sent[8*lane +: 4];
                3'd6: next_word[4*lane +: 4] = bip_sent[8*lane+4 +: 4];
                default:
                    case (lane)
                        0:       next_word[4*lane +: 4] = frame_count[3:0];
                        1:       next_word[4*lane +: 4] = frame_count[7:4];
                        2:       next_word[4*lane +: 4] = frame_fho[3:0];
                        3:       next_word[4*lane +: 4] = frame_fho[7:4];
                        default: next_word[4*lane +: 4] = {3'b000, frame_fho[8]};
                    endcase
            endcase
        end
        if (!overhead)
            next_word = gear_bits[19:0];
    end

    // Even line words cover BIP bits 0 to 3 of each lane, odd ones bits 4 to
    // 7. The parity is taken from a registered copy of the line word, a
    // cycle behind the word select, and the frame end is delayed to match.
    // bip_sent is first sent in word 5 of the next frame, well after it is
    // updated.
    reg [39:0] bip_next;
    reg [19:0] bip_word;
    reg        word_odd;
    reg        bip_end;

    always @(*) begin
        for (bip_lane = 0; bip_lane < 5; bip_lane = bip_lane + 1) begin
            bip_next[8*bip_lane +: 8] = bip_sum[8*bip_lane +: 8] ^
                (word_odd ? {bip_word[4*bip_lane +: 4], 4'd0}
                          : {4'd0, bip_word[4*bip_lane +: 4]});
        end
    end

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_word   <= 20'd0;
            bip_word    <= 20'd0;
            word_odd    <= 1'b0;
            bip_end     <= 1'b0;
            bip_sum     <= 40'd0;
            bip_sent    <= 40'd0;
            frame_count <= 8'd0;
            frame_fho   <= 9'd0;
            frame_rdi   <= 1'b0;
        end else begin
            line_word <= next_word;
            bip_word  <= next_word;
            word_odd  <= word_index[0];
            bip_end   <= frame_end;
            if (frame_end) begin
                frame_count <= frame_count + 8'd1;
                frame_fho   <= fho_next;
                frame_rdi   <= rdi;
            end
            if (bip_end) begin
                bip_sum  <= 40'd0;
                bip_sent <= bip_next;
            end else begin
                bip_sum <= bip_next;
            end
        end
    end

    assign rdi_sent = frame_rdi;

    // =======================================================================
    // LVDS output gearing
    // =======================================================================
    // D0 leaves first. The forwarded clock runs on the edge clock delayed by
    // 90 degrees, which centres its edges in the data bits.
    genvar pad;

    generate
        for (pad = 0; pad < 5; pad = pad + 1) begin : data_lane
            ODDRX2F data_out (
                .SCLK (core_clk),
                .ECLK (tx_eclk),
                .RST  (io_rst),
                .D0   (line_word[4*pad]),
                .D1   (line_word[4*pad+1]),
                .D2   (line_word[4*pad+2]),
                .D3   (line_word[4*pad+3]),
                .Q    (line_tx_data[pad])
            );
        end
    endgenerate

    ODDRX2F clock_out (
        .SCLK (core_clk),
        .ECLK (tx_eclk90),
        .RST  (io_rst),
        .D0   (1'b1),
        .D1   (1'b0),
        .D2   (1'b1),
        .D3   (1'b0),
        .Q    (line_tx_clk)
    );

endmodule
