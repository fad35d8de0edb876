// ===========================================================================
// encapsulator.v : frame FIFO, line header and payload word source
// ===========================================================================

module encapsulator (
    input  wire        clk,
    input  wire        rst_n,

    // Frame words from the queue manager
    input  wire        fw_valid,
    output reg         fw_ready,
    input  wire [63:0] fw_data,
    input  wire        fw_first,
    input  wire        fw_last,
    input  wire [9:0]  fw_flow,
    input  wire [10:0] fw_length,
    input  wire        fw_errored,

    // Scheduler and core time
    input  wire        gr_take,
    input  wire [23:0] gr_deadline,
    output reg         enc_start,
    input  wire [23:0] now,

    // Container mapper
    input  wire        pw_ready,
    output reg  [63:0] pw_word,
    output reg         pw_boundary,

    // Sequence table being cleared after reset
    output wire        clearing
);

    // =======================================================================
    // Frame FIFO
    // =======================================================================
    // Reads only address words written in earlier cycles, so the memory needs
    // no collision logic
    (* no_rw_check *)
    reg  [63:0] frame_mem [0:511];
    reg  [9:0]  mem_wr_ptr;
    reg  [9:0]  mem_rd_ptr;
    wire [9:0]  mem_used = mem_wr_ptr - mem_rd_ptr;

    // Header fields of complete frames
    reg  [21:0] info_mem [0:7];
    reg  [3:0]  info_wr_ptr;
    reg  [3:0]  info_rd_ptr;
    wire [3:0]  info_used = info_wr_ptr - info_rd_ptr;

    // Every fw_* input goes straight into a register, so the path from the
    // queue manager carries routing only and no logic ahead of the frame
    // memory
    reg         in_valid;
    reg  [63:0] in_data;
    reg         in_first;
    reg         in_last;
    reg  [9:0]  in_flow;
    reg  [10:0] in_length;
    reg         in_errored;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= fw_valid & fw_ready;

    always @(posedge clk) begin
        in_data    <= fw_data;
        in_first   <= fw_first;
        in_last    <= fw_last;
        in_flow    <= fw_flow;
        in_length  <= fw_length;
        in_errored <= fw_errored;
    end

    // Fields of the frame being received
    reg  [9:0]  rx_flow;
    reg  [10:0] rx_length;

    wire [9:0]  take_flow   = in_first ? in_flow   : rx_flow;
    wire [10:0] take_length = in_first ? in_length : rx_length;

    // Bytes past the frame length in the last word are zeroed on the way in
    reg [63:0] in_bytes;

    always @(*) begin
        case (take_length[2:0])
            3'd1:    in_bytes = 64'h0000_0000_0000_00FF;
            3'd2:    in_bytes = 64'h0000_0000_0000_FFFF;
            3'd3:    in_bytes = 64'h0000_0000_00FF_FFFF;
            3'd4:    in_bytes = 64'h0000_0000_FFFF_FFFF;
            3'd5:    in_bytes = 64'h0000_00FF_FFFF_FFFF;
            3'd6:    in_bytes = 64'h0000_FFFF_FFFF_FFFF;
            3'd7:    in_bytes = 64'h00FF_FFFF_FFFF_FFFF;
            default: in_bytes = 64'hFFFF_FFFF_FFFF_FFFF;
        endcase
        if (!in_last)
            in_bytes = 64'hFFFF_FFFF_FFFF_FFFF;
    end

    always @(posedge clk) begin
        if (in_valid)
            frame_mem[mem_wr_ptr[8:0]] <= in_data & in_bytes;
        if (in_valid & in_last)
            info_mem[info_wr_ptr[2:0]] <= {in_errored, take_length, take_flow};
        if (in_valid & in_first) begin
            rx_flow   <= in_flow;
            rx_length <= in_length;
        end
    end

    // Ready is registered from the levels of the cycle before, so it leaves
    // room for the word in the input register and the words taken in this
    // cycle and the next

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_wr_ptr  <= 10'd0;
            info_wr_ptr <= 4'd0;
            fw_ready    <= 1'b0;
        end else begin
            mem_wr_ptr  <= mem_wr_ptr + {9'd0, in_valid};
            info_wr_ptr <= info_wr_ptr + {3'd0, in_valid & in_last};
            fw_ready    <= (mem_used < 10'd509) & (info_used < 4'd6);
        end
    end

    // =======================================================================
    // Read prefetch
    // =======================================================================
    // The memory output is registered before any logic, because its clock
    // to output time leaves no room for a multiplexer. Reads are issued from
    // registered levels only, without the pop of the current cycle, so with
    // two cycles in flight four words are held ahead of the output for the
    // mapper to take a data word in every cycle.
    reg  [63:0] head_first;
    reg  [63:0] head_second;
    reg  [63:0] head_third;
    reg  [63:0] head_fourth;
    reg  [2:0]  head_count;
    reg         read_issued;
    reg         read_fetched;
    reg  [63:0] mem_read_data;
    reg  [63:0] fetched_data;
    wire        head_pop;

    wire [2:0]  head_level = head_count + {2'd0, read_issued} + {2'd0, read_fetched};
    wire        mem_read   = (mem_wr_ptr != mem_rd_ptr) & (head_level < 3'd4);
    wire [2:0]  fill_slot  = head_count - {2'd0, head_pop};

    always @(posedge clk) begin
        if (mem_read)
            mem_read_data <= frame_mem[mem_rd_ptr[8:0]];
        if (read_issued)
            fetched_data <= mem_read_data;
    end

    // A word arriving into a slot overrides the shift of a pop
    always @(posedge clk) begin
        if (head_pop) begin
            head_first  <= head_second;
            head_second <= head_third;
            head_third  <= head_fourth;
        end
        if (read_fetched) begin
            case (fill_slot)
                3'd0:    head_first  <= fetched_data;
                3'd1:    head_second <= fetched_data;
                3'd2:    head_third  <= fetched_data;
                default: head_fourth <= fetched_data;
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_rd_ptr   <= 10'd0;
            read_issued  <= 1'b0;
            read_fetched <= 1'b0;
            head_count   <= 3'd0;
        end else begin
            mem_rd_ptr   <= mem_rd_ptr + {9'd0, mem_read};
            read_issued  <= mem_read;
            read_fetched <= read_issued;
            head_count   <= head_count + {2'd0, read_fetched} - {2'd0, head_pop};
        end
    end

    // =======================================================================
    // Deadline FIFO
    // =======================================================================
    // One deadline per grant, in grant order. Frames start in grant order and
    // at most 64 grants are outstanding, so the head belongs to the oldest
    // frame not yet started.
    (* no_rw_check *)
    reg  [23:0] deadline_mem [0:63];
    reg  [6:0]  deadline_wr_ptr;
    reg  [6:0]  deadline_rd_ptr;
    reg  [23:0] deadline_head;
    wire        header_taken;

    // A frame started without a deadline pops nothing, and its header
    // carries the out-of-range stamp. The head is read at the pointer after
    // the pop, so it is ready in the cycle after a start.
    wire       deadline_any  = deadline_wr_ptr != deadline_rd_ptr;
    wire [6:0] deadline_next = deadline_rd_ptr + {6'd0, header_taken & deadline_any};

    always @(posedge clk) begin
        if (gr_take)
            deadline_mem[deadline_wr_ptr[5:0]] <= gr_deadline;
        deadline_head <= deadline_mem[deadline_next[5:0]];
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            deadline_wr_ptr <= 7'd0;
            deadline_rd_ptr <= 7'd0;
        end else begin
            deadline_wr_ptr <= deadline_wr_ptr + {6'd0, gr_take};
            deadline_rd_ptr <= deadline_next;
        end

    // =======================================================================
    // Sequence table
    // =======================================================================
    // Every entry is cleared after reset before the first header is built.
    (* no_rw_check *)
    reg  [11:0] sequence_mem [0:1023];
    reg  [10:0] clear_index;

    assign clearing = ~clear_index[10];

    reg         prep_read;
    reg  [11:0] prep_sequence;
    reg  [21:0] prep_info;

    reg         seq_write;
    reg  [9:0]  seq_write_addr;
    reg  [11:0] seq_write_data;

    wire [21:0] info_head = info_mem[info_rd_ptr[2:0]];

    always @(posedge clk) begin
        if (seq_write)
            sequence_mem[seq_write_addr] <= seq_write_data;
        prep_sequence <= sequence_mem[prep_info[9:0]];
    end

    // =======================================================================
    // Header build
    // =======================================================================
    // One header is built at a time, from the oldest complete frame, into a
    // single slot that the output empties when it starts the frame. The
    // fields below the stamp are fixed here, and the stamp is added by the
    // free-running pipeline that follows.
    localparam PREP_IDLE  = 3'd0;
    localparam PREP_READ  = 3'd1;
    localparam PREP_CRC   = 3'd2;
    localparam PREP_WORD  = 3'd3;
    localparam PREP_READY = 3'd4;

    reg  [2:0]  prep_state;
    reg  [33:0] prep_fields;
    reg  [23:0] prep_deadline;
    reg         prep_deadline_ok;
    reg  [33:0] header_fields;
    reg  [15:0] header_crc;
    reg  [7:0]  header_words;
    wire [15:0] crc_fixed;

    // The CRC of the fixed fields counts the stamp bits as zero, and the
    // stamp's share is added later, because the CRC is linear
    crc16 #(.WIDTH(48)) crc_fields (
        .seed (16'hFFFF),
        .data ({14'd0, prep_fields}),
        .crc  (crc_fixed)
    );

    wire [10:0] prep_length = prep_info[20:10];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prep_state       <= PREP_IDLE;
            prep_read        <= 1'b0;
            prep_info        <= 22'd0;
            prep_fields      <= 34'd0;
            prep_deadline    <= 24'd0;
            prep_deadline_ok <= 1'b0;
            info_rd_ptr      <= 4'd0;
            clear_index      <= 11'd0;
            seq_write        <= 1'b0;
            seq_write_addr   <= 10'd0;
            seq_write_data   <= 12'd0;
            header_fields    <= 34'd0;
            header_crc       <= 16'd0;
            header_words     <= 8'd0;
        end else begin
            prep_read <= 1'b0;
            seq_write <= 1'b0;

            if (clearing) begin
                clear_index    <= clear_index + 11'd1;
                seq_write      <= 1'b1;
                seq_write_addr <= clear_index[9:0];
                seq_write_data <= 12'd0;
            end

            case (prep_state)
                // The deadline enters the stamp pipeline here, five cycles
                // ahead of the first header it serves
                PREP_IDLE:
                    if (!clearing && info_used != 4'd0) begin
                        prep_read        <= 1'b1;
                        prep_info        <= info_head;
                        prep_deadline    <= deadline_head;
                        prep_deadline_ok <= deadline_any;
                        prep_state       <= PREP_READ;
                    end
                PREP_READ:
                    if (!prep_read) begin
                        prep_fields <= {prep_info[21], prep_sequence, prep_length,
                                        prep_info[9:0]};
                        info_rd_ptr <= info_rd_ptr + 4'd1;
                        prep_state  <= PREP_CRC;
                    end
                PREP_CRC: begin
                    seq_write      <= 1'b1;
                    seq_write_addr <= prep_fields[9:0];
                    seq_write_data <= prep_fields[32:21] + 12'd1;
                    header_fields  <= prep_fields;
                    header_crc     <= crc_fixed;
                    header_words   <= prep_length[10:3] + {7'd0, prep_length[2:0] != 3'd0};
                    prep_state     <= PREP_WORD;
                end
                // header_live takes the new fields
                PREP_WORD:
                    prep_state <= PREP_READY;
                default:
                    if (header_taken)
                        prep_state <= PREP_IDLE;
            endcase
        end
    end

    wire header_ready = prep_state == PREP_READY;

    // =======================================================================
    // Stamp
    // =======================================================================
    // The header on show is rebuilt in every cycle for a take in the cycle
    // it is shown, so no look-ahead of pw_ready is needed. The pipeline is
    // free-running: time_ahead leads now by the six registers from it to
    // pw_word and one more, because the line word that carries the header's
    // first bit is formed in the cycle after the take.
    localparam [23:0] TIME_LEAD   = 24'd7;
    localparam [13:0] STAMP_RANGE = 14'h2000;

    reg  [23:0] time_ahead;
    reg  [23:0] stamp_diff;
    reg         stamp_diff_ok;
    reg  [13:0] stamp_quarter;
    reg         stamp_quarter_ok;
    reg         diff_high_zero;
    reg         diff_high_one;
    reg         diff_low_top;
    reg         diff_low_bottom;
    reg  [13:0] stamp;
    reg  [63:0] header_live;
    wire [15:0] stamp_crc;

    // Within -32,764 to +32,764 cycles the quarter fits 14 bits without the
    // out-of-range code
    wire diff_in_range = stamp_quarter_ok & ((diff_high_zero & diff_low_top) |
                                             (diff_high_one & diff_low_bottom));

    crc16 #(.WIDTH(48)) crc_stamp (
        .seed (16'h0000),
        .data ({stamp, 34'd0}),
        .crc  (stamp_crc)
    );

    always @(posedge clk) begin
        time_ahead       <= now + TIME_LEAD;
        stamp_diff       <= prep_deadline - time_ahead;
        stamp_diff_ok    <= prep_deadline_ok;
        stamp_quarter    <= stamp_diff[15:2];
        stamp_quarter_ok <= stamp_diff_ok;
        diff_high_zero   <= stamp_diff[23:15] == 9'h000;
        diff_high_one    <= stamp_diff[23:15] == 9'h1FF;
        diff_low_top     <= stamp_diff[14:0] <= 15'd32764;
        diff_low_bottom  <= stamp_diff[14:0] >= 15'd4;
        stamp            <= diff_in_range ? stamp_quarter : STAMP_RANGE;
        header_live      <= {stamp, header_fields, header_crc ^ stamp_crc};
    end

    // =======================================================================
    // Payload word output
    // =======================================================================
    // on_last marks that the data word on show is the last of its frame.
    reg        sending;
    reg        showing_header;
    reg        on_last;
    reg [7:0]  words_left;

    wire       taken        = pw_ready;
    assign     header_taken = taken & showing_header;
    wire       frame_done   = taken & sending & on_last;
    assign     head_pop     = header_taken | (taken & sending & ~on_last);
    wire       show_next    = frame_done | (~sending & ~showing_header);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pw_word        <= 64'd0;
            pw_boundary    <= 1'b1;
            sending        <= 1'b0;
            showing_header <= 1'b0;
            on_last        <= 1'b0;
            words_left     <= 8'd0;
            enc_start      <= 1'b0;
        end else begin
            enc_start <= header_taken;

            // Word on show, a header refreshed with its stamp in every cycle
            if (head_pop) begin
                pw_word     <= head_first;
                pw_boundary <= 1'b0;
            end else if (show_next) begin
                pw_word     <= header_ready ? header_live : 64'd0;
                pw_boundary <= 1'b1;
            end else if (showing_header) begin
                pw_word     <= header_live;
            end

            // Frame position
            if (header_taken) begin
                sending        <= 1'b1;
                showing_header <= 1'b0;
                words_left     <= header_words;
                on_last        <= header_words == 8'd1;
            end else if (taken && sending) begin
                words_left <= words_left - 8'd1;
                on_last    <= words_left == 8'd2;
                if (on_last)
                    sending <= 1'b0;
            end

            // An idle word on show is replaced by a header once one is ready
            if (show_next)
                showing_header <= header_ready;
        end
    end

endmodule
