// ===========================================================================
// egress_port.v : egress FIFO and GMII transmit MAC
// ===========================================================================

module egress_port (
    input  wire        clk,
    input  wire        rst_n,

    // frame words from the demapper
    input  wire        eg_valid,
    input  wire [63:0] eg_data,
    input  wire        eg_first,
    input  wire        eg_last,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [10:0] eg_length,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        eg_errored,
    input  wire        eg_abort,
    output reg  [11:0] eg_free,
    output reg         eg_overrun,

    // GMII towards rgmii_tx_io
    output reg  [7:0]  gmii_data,
    output reg         gmii_en,

    // counters
    output reg  [31:0] tx_frames,
    output reg  [47:0] tx_bytes,
    output reg  [31:0] tx_errored,
    output reg  [11:0] high_water,
    input  wire        high_water_write,
    input  wire [11:0] high_water_data
);

    localparam DEPTH_LOG2 = 11;
    localparam DEPTH      = 1 << DEPTH_LOG2;
    localparam PTR        = DEPTH_LOG2 + 1;
    localparam [3:0] GAP_BYTES = 4'd12;

    // ------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------
    // Entry [68] last word, [67] errored frame, [66:64] valid bytes - 1.
    // The reader stays behind the committed pointer and the writer ahead
    // of it, so the two never meet on one address.
    (* no_rw_check *) reg [68:0] mem [0:DEPTH-1];

    // ------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------
    reg  [PTR-1:0] wr_ptr;
    reg  [PTR-1:0] commit_ptr;
    reg  [PTR-1:0] rd_ptr;
    reg            writing;
    reg            discarding;
    reg            frame_errored;
    reg  [2:0]     last_size;

    // A first word always starts at the committed pointer, so a frame left
    // open without eg_last or eg_abort is dropped by the next one.
    wire [PTR-1:0] used        = wr_ptr - rd_ptr;
    wire [PTR-1:0] used_commit = commit_ptr - rd_ptr;
    wire           full        = used[PTR-1];
    wire           full_commit = used_commit[PTR-1];
    wire [PTR-1:0] write_at    = eg_first ? commit_ptr : wr_ptr;
    wire           word_in     = eg_valid & ~eg_abort & (writing | eg_first);
    wire           word_drop   = eg_first ? full_commit : (discarding | full);
    wire           word_write  = word_in & ~word_drop;
    wire           errored_in  = eg_first ? eg_errored : frame_errored;
    wire [2:0]     length_less = eg_length[2:0] - 3'd1;
    wire [2:0]     size_in     = eg_first ? length_less : last_size;
    wire [PTR-1:0] write_after = write_at + 1'b1;

    reg  [PTR-1:0] wr_next;
    reg  [PTR-1:0] commit_next;

    always @(posedge clk) begin
        if (word_write)
            mem[write_at[DEPTH_LOG2-1:0]] <= {eg_last, errored_in,
                                              eg_last ? size_in : 3'd7, eg_data};
    end

    // A word that finds the FIFO full discards the rest of its frame.
    always @* begin
        wr_next     = wr_ptr;
        commit_next = commit_ptr;
        if (eg_abort)
            wr_next = commit_ptr;
        else if (word_in && word_drop)
            wr_next = eg_last ? commit_ptr : write_at;
        else if (word_write) begin
            wr_next = write_after;
            if (eg_last)
                commit_next = write_after;
        end
    end

    // ------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------
    reg            head_valid;
    reg  [68:0]    head;
    wire           head_pop;
    wire           ram_read = (rd_ptr != commit_ptr) & (~head_valid | head_pop);
    wire [PTR-1:0] rd_next  = rd_ptr + {{(PTR-1){1'b0}}, ram_read};

    always @(posedge clk) begin
        if (ram_read)
            head <= mem[rd_ptr[DEPTH_LOG2-1:0]];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr        <= {PTR{1'b0}};
            commit_ptr    <= {PTR{1'b0}};
            rd_ptr        <= {PTR{1'b0}};
            writing       <= 1'b0;
            discarding    <= 1'b0;
            frame_errored <= 1'b0;
            last_size     <= 3'd0;
            head_valid    <= 1'b0;
            eg_free       <= 12'd0;
            eg_overrun    <= 1'b0;
        end else begin
            wr_ptr     <= wr_next;
            commit_ptr <= commit_next;
            rd_ptr     <= rd_next;
            head_valid <= ram_read | (head_valid & ~head_pop);
            // one word short, so it never exceeds the room seen by a write
            eg_free    <= full ? 12'd0 : {1'b0, ~used[DEPTH_LOG2-1:0]};
            eg_overrun <= word_in & eg_last & word_drop;

            if (eg_abort) begin
                writing    <= 1'b0;
                discarding <= 1'b0;
            end else if (word_in) begin
                writing    <= ~eg_last;
                discarding <= ~eg_last & word_drop;
                if (eg_first) begin
                    frame_errored <= eg_errored;
                    last_size     <= length_less;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Transmit sequencer
    // ------------------------------------------------------------------
    localparam [1:0] TX_IDLE = 2'd0, TX_PREAMBLE = 2'd1, TX_DATA = 2'd2, TX_GAP = 2'd3;

    reg  [1:0]  tx_state;
    reg  [3:0]  tx_count;
    reg  [63:0] cur_data;
    reg  [2:0]  cur_size;
    reg         cur_last;
    reg         cur_errored;
    reg  [2:0]  byte_index;

    wire        word_done  = tx_state == TX_DATA && byte_index == cur_size;
    wire        frame_done = word_done && cur_last;
    wire        load_word  = (tx_state == TX_PREAMBLE && tx_count == 4'd7) ||
                             (word_done && !cur_last);
    wire        gap_done   = tx_state == TX_GAP && tx_count == GAP_BYTES - 4'd1;

    assign head_pop = load_word;

    reg         stream_en;
    reg  [7:0]  stream_data;

    always @* begin
        stream_en   = 1'b0;
        stream_data = 8'h00;
        case (tx_state)
            TX_PREAMBLE: begin
                stream_en   = 1'b1;
                stream_data = tx_count == 4'd7 ? 8'hD5 : 8'h55;
            end
            TX_DATA: begin
                stream_en   = 1'b1;
                stream_data = cur_data[8*byte_index +: 8];
            end
            default: ;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_state    <= TX_IDLE;
            tx_count    <= 4'd0;
            cur_data    <= 64'd0;
            cur_size    <= 3'd0;
            cur_last    <= 1'b0;
            cur_errored <= 1'b0;
            byte_index  <= 3'd0;
        end else begin
            case (tx_state)
                TX_IDLE: begin
                    tx_count <= 4'd0;
                    if (head_valid)
                        tx_state <= TX_PREAMBLE;
                end
                TX_PREAMBLE: begin
                    tx_count <= tx_count + 4'd1;
                    if (tx_count == 4'd7)
                        tx_state <= TX_DATA;
                end
                TX_DATA: begin
                    byte_index <= byte_index + 3'd1;
                    if (frame_done) begin
                        tx_state <= TX_GAP;
                        tx_count <= 4'd0;
                    end
                end
                default: begin
                    tx_count <= tx_count + 4'd1;
                    if (gap_done) begin
                        tx_count <= 4'd0;
                        tx_state <= head_valid ? TX_PREAMBLE : TX_IDLE;
                    end
                end
            endcase

            if (load_word) begin
                cur_data    <= head[63:0];
                cur_size    <= head[66:64];
                cur_last    <= head[68];
                cur_errored <= head[67];
                byte_index  <= 3'd0;
            end
        end
    end

    // ------------------------------------------------------------------
    // FCS inversion
    // ------------------------------------------------------------------
    // Bytes pass a four-stage delay so that the last four of an errored
    // frame are still held when its last word shows where the FCS lies.
    reg  [3:0]  delay_en;
    reg  [31:0] delay_data;
    reg  [3:0]  delay_invert;
    wire        mark_fcs = frame_done & cur_errored;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_en     <= 4'd0;
            delay_data   <= 32'd0;
            delay_invert <= 4'd0;
            gmii_en      <= 1'b0;
            gmii_data    <= 8'd0;
        end else begin
            delay_en     <= {delay_en[2:0], stream_en};
            delay_data   <= {delay_data[23:0], stream_data};
            delay_invert <= {delay_invert[2:0] | {3{mark_fcs}}, mark_fcs};
            gmii_en      <= delay_en[3];
            gmii_data    <= delay_data[31:24] ^ {8{delay_invert[3]}};
        end
    end

    // ------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------
    reg  [PTR-1:0] fill;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill       <= {PTR{1'b0}};
            tx_frames  <= 32'd0;
            tx_bytes   <= 48'd0;
            tx_errored <= 32'd0;
            high_water <= 12'd0;
        end else begin
            fill <= used;
            if (frame_done)
                tx_frames <= tx_frames + 32'd1;
            if (frame_done && cur_errored)
                tx_errored <= tx_errored + 32'd1;
            if (tx_state == TX_DATA)
                tx_bytes <= tx_bytes + 48'd1;

            // a host write lands first, then a larger level
            if (high_water_write)
                high_water <= fill > high_water_data ? fill : high_water_data;
            else if (fill > high_water)
                high_water <= fill;
        end
    end

endmodule
