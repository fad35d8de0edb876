// ===========================================================================
// demapper.v : drop direction delineation, flow lookup, line registers
// ===========================================================================

module demapper (
    input  wire          clk,
    input  wire          rst_n,

    // Line receiver
    input  wire          dw_valid,
    input  wire [63:0]   dw_word,
    input  wire          dw_frame_start,
    input  wire [8:0]    dw_fho,
    input  wire          line_ok,

    // Egress ports, port p at bit p or at field p
    output reg  [3:0]    eg_valid,
    output reg  [63:0]   eg_data,
    output reg           eg_first,
    output reg           eg_last,
    output reg  [10:0]   eg_length,
    output reg           eg_errored,
    output reg  [9:0]    eg_flow,
    output reg           eg_hold,
    output reg           eg_barrier,
    output reg           eg_stamp_ok,
    output reg  [17:0]   eg_playout,
    output reg  [3:0]    eg_abort,
    output reg  [17:0]   sender_now,
    input  wire [51:0]   eg_free,
    input  wire [3:0]    eg_overrun,
    input  wire [127:0]  eg_tx_frames,
    input  wire [191:0]  eg_tx_bytes,
    input  wire [127:0]  eg_tx_errored,
    input  wire [51:0]   eg_high_water,
    output reg  [3:0]    eg_high_water_write,
    output reg  [12:0]   eg_high_water_data,
    input  wire [127:0]  eg_held_frames,
    input  wire [127:0]  eg_held_late,
    input  wire [127:0]  eg_hold_queue_full,

    // Line transmitter and receiver
    output wire          tx_rdi,
    input  wire          tx_rdi_sent,
    output reg  [4:0]    line_stat_addr,
    input  wire [31:0]   line_stat_data,

    // Register bus, block 8'h07 (line_bus) and block 8'h08 (bus)
    input  wire [7:0]    bus_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]   bus_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire          line_bus_we,
    input  wire          line_bus_re,
    input  wire          bus_we,
    input  wire          bus_re,
    output reg  [31:0]   bus_rdata,
    output reg           bus_ack,

    // Status
    output wire          clearing,
    output reg           discard_event
);

    integer fit_port;
    integer count_port;

    // =======================================================================
    // Tables
    // =======================================================================
    // Both tables are cleared after reset. The flow-to-port table has one
    // read port, used by the word in stage 1 and otherwise by the host. Host
    // reads and writes take cycles without a word in stage 1, so a lookup
    // never meets a write and sees the whole old or the whole new entry.
    // A port entry is {enable, hold, port}.
    (* no_rw_check *)
    reg  [3:0]  port_table [0:1023];
    // A header is read and its sequence written back at least nine words
    // before the next header, so read and write never meet on one entry. An
    // entry is {previous header held, expected sequence}.
    (* no_rw_check *)
    reg  [12:0] sequence_table [0:1023];
    reg  [10:0] clear_index;

    assign clearing = ~clear_index[10];

    reg         port_write;
    reg  [9:0]  port_write_addr;
    reg  [3:0]  port_write_data;
    reg  [9:0]  port_read_addr;
    reg  [3:0]  port_entry;
    reg         seq_write;
    reg  [9:0]  seq_write_addr;
    reg  [12:0] seq_write_data;
    reg  [12:0] seq_expected;

    always @(posedge clk) begin
        if (port_write)
            port_table[port_write_addr] <= port_write_data;
        port_entry <= port_table[port_read_addr];
    end

    // =======================================================================
    // Stage 1, input
    // =======================================================================
    reg         valid1;
    reg  [63:0] word1;
    reg         start1;
    reg  [8:0]  fho1;
    reg         line_ok1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1   <= 1'b0;
            word1    <= 64'd0;
            start1   <= 1'b0;
            fho1     <= 9'd0;
            line_ok1 <= 1'b0;
        end else begin
            valid1   <= dw_valid;
            word1    <= dw_word;
            start1   <= dw_frame_start;
            fho1     <= dw_fho;
            line_ok1 <= line_ok;
        end
    end

    always @(posedge clk)
        seq_expected <= sequence_table[word1[25:16]];

    // =======================================================================
    // Received line time
    // =======================================================================
    // Payload word w of a line frame was formed by the sender 8 + 16w/5 line
    // words after the frame start (rounded down), so the offset grows by
    // 3, 3, 3, 3, 4. time1 is that time for the word in stage 1, counted
    // modulo 2^18 from any origin, and sender_now runs on from it.
    reg  [17:0] frame_base;
    reg  [2:0]  word_phase;
    reg  [17:0] time1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_base <= 18'd0;
            word_phase <= 3'd0;
            time1      <= 18'd0;
            sender_now <= 18'd0;
        end else begin
            if (dw_valid) begin
                if (dw_frame_start) begin
                    frame_base <= frame_base + 18'd1000;
                    time1      <= frame_base + 18'd1008;
                    word_phase <= 3'd1;
                end else begin
                    time1      <= time1 + ((word_phase == 3'd0) ? 18'd4 : 18'd3);
                    word_phase <= (word_phase == 3'd4) ? 3'd0 : word_phase + 3'd1;
                end
            end
            sender_now <= valid1 ? time1 + 18'd1 : sender_now + 18'd1;
        end
    end

    always @(posedge clk) begin
        if (seq_write)
            sequence_table[seq_write_addr] <= seq_write_data;
    end

    // =======================================================================
    // Stage 2, header checks
    // =======================================================================
    wire [15:0] crc_high1;
    wire [15:0] crc_low1;
    wire [10:0] length1 = word1[36:26];

    // The CRC is linear, so the upper and lower halves of the fields are
    // taken apart, from the initial value and from zero, and combined in
    // the next stage
    crc16 #(.WIDTH(48)) crc_upper (
        .seed (16'hFFFF),
        .data ({word1[63:40], 24'd0}),
        .crc  (crc_high1)
    );

    crc16 #(.WIDTH(48)) crc_lower (
        .seed (16'h0000),
        .data ({24'd0, word1[39:16]}),
        .crc  (crc_low1)
    );

    reg         valid2;
    reg  [63:0] word2;
    reg         start2;
    reg  [8:0]  fho2;
    reg  [15:0] crc_high2;
    reg  [15:0] crc_low2;
    reg         zero2;
    reg         length_ok2;
    reg  [8:0]  words2;
    reg  [17:0] time2;

    always @(posedge clk)
        time2 <= time1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid2     <= 1'b0;
            word2      <= 64'd0;
            start2     <= 1'b0;
            fho2       <= 9'd0;
            crc_high2  <= 16'd0;
            crc_low2   <= 16'd0;
            zero2      <= 1'b0;
            length_ok2 <= 1'b0;
            words2     <= 9'd0;
        end else begin
            valid2     <= valid1;
            word2      <= word1;
            start2     <= start1;
            fho2       <= fho1;
            crc_high2  <= crc_high1;
            crc_low2   <= crc_low1;
            zero2      <= word1 == 64'd0;
            length_ok2 <= (length1 >= 11'd64) & (length1 <= 11'd1522);
            words2     <= {1'b0, length1[10:3]} + {8'd0, length1[2:0] != 3'd0};
        end
    end

    // =======================================================================
    // Stage 3, lookups
    // =======================================================================
    // Free space is checked against the frame, its descriptor word and four
    // words more, because eg_free trails the words already written by up to
    // three cycles.
    reg         valid3;
    reg  [63:0] word3;
    reg         start3;
    reg  [8:0]  fho3;
    reg         zero3;
    reg         length_ok3;
    reg         crc_ok3;
    reg         header_ok3;
    reg         fho_zero3;
    reg         fho_one3;
    reg  [8:0]  words3;
    reg  [3:0]  entry3;
    reg  [12:0] seq_expected3;
    reg  [3:0]  fits3;
    reg  [17:0] time_delay3;
    reg  [15:0] hold_delay;

    // Playout time without the stamp, Tr of the word plus H
    always @(posedge clk)
        time_delay3 <= time2 + {2'd0, hold_delay};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid3     <= 1'b0;
            word3      <= 64'd0;
            start3     <= 1'b0;
            fho3       <= 9'd0;
            zero3      <= 1'b0;
            length_ok3 <= 1'b0;
            crc_ok3    <= 1'b0;
            header_ok3 <= 1'b0;
            fho_zero3  <= 1'b0;
            fho_one3   <= 1'b0;
            words3     <= 9'd0;
            entry3     <= 4'd0;
            seq_expected3 <= 13'd0;
            fits3      <= 4'd0;
        end else begin
            valid3     <= valid2 & ~clearing;
            word3      <= word2;
            start3     <= start2;
            fho3       <= fho2;
            zero3      <= zero2;
            length_ok3 <= length_ok2;
            crc_ok3    <= (crc_high2 ^ crc_low2) == word2[15:0];
            header_ok3 <= ((crc_high2 ^ crc_low2) == word2[15:0]) & length_ok2 & ~zero2;
            fho_zero3  <= fho2 == 9'd0;
            fho_one3   <= fho2 == 9'd1;
            words3     <= words2;
            entry3     <= port_entry;
            seq_expected3 <= seq_expected;
            for (fit_port = 0; fit_port < 4; fit_port = fit_port + 1)
                fits3[fit_port] <= eg_free[13*fit_port +: 13] >= {4'd0, words2} + 13'd5;
        end
    end

    // =======================================================================
    // Stage 4, delineation and delivery
    // =======================================================================
    reg         delineated;
    reg         restart;
    reg  [8:0]  words_left;
    reg         words_zero;
    reg         delivering;
    reg  [1:0]  deliver_port;
    reg         first_pending;
    reg         line_ok4;

    // Delineation starts afresh at a line frame start after hunting, and
    // after any time with line_ok low. Words that arrive while the tables
    // are cleared are dropped in stage 3.
    wire        take      = valid3;
    wire        fresh     = take & start3 & line_ok4 & (~delineated | restart);
    wire        boundary  = fresh ? fho_zero3 : (take & delineated & words_zero);
    wire        skipped   = take & delineated & ~fresh & ~words_zero;
    wire        is_header = boundary & header_ok3;
    wire [1:0]  head_port = entry3[1:0];
    wire        head_hold = entry3[2];
    wire [13:0] stamp3    = word3[63:50];
    wire        stamp_ok3 = stamp3 != 14'h2000;
    wire        cut       = delivering & ~line_ok4;

    // Counter events
    reg         received_event;
    reg         crc_event;
    reg         length_event;
    reg         sequence_event;
    reg         disabled_event;
    reg         stamp_event;
    reg  [3:0]  full_event;
    reg  [3:0]  squelch_event;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_ok4       <= 1'b0;
            delineated     <= 1'b0;
            restart        <= 1'b0;
            words_left     <= 9'd0;
            words_zero     <= 1'b1;
            delivering     <= 1'b0;
            deliver_port   <= 2'd0;
            first_pending  <= 1'b0;
            eg_valid       <= 4'd0;
            eg_data        <= 64'd0;
            eg_first       <= 1'b0;
            eg_last        <= 1'b0;
            eg_length      <= 11'd0;
            eg_errored     <= 1'b0;
            eg_flow        <= 10'd0;
            eg_hold        <= 1'b0;
            eg_barrier     <= 1'b0;
            eg_stamp_ok    <= 1'b0;
            eg_playout     <= 18'd0;
            eg_abort       <= 4'd0;
            seq_write      <= 1'b0;
            seq_write_addr <= 10'd0;
            seq_write_data <= 13'd0;
            stamp_event    <= 1'b0;
            received_event <= 1'b0;
            crc_event      <= 1'b0;
            length_event   <= 1'b0;
            sequence_event <= 1'b0;
            disabled_event <= 1'b0;
            full_event     <= 4'd0;
            squelch_event  <= 4'd0;
            discard_event  <= 1'b0;
            clear_index    <= 11'd0;
        end else begin
            line_ok4       <= line_ok1;
            eg_valid       <= 4'd0;
            eg_abort       <= 4'd0;
            seq_write      <= 1'b0;
            received_event <= 1'b0;
            crc_event      <= 1'b0;
            length_event   <= 1'b0;
            sequence_event <= 1'b0;
            disabled_event <= 1'b0;
            stamp_event    <= 1'b0;
            full_event     <= 4'd0;
            squelch_event  <= 4'd0;
            discard_event  <= 1'b0;

            if (clearing) begin
                clear_index    <= clear_index + 11'd1;
                seq_write      <= 1'b1;
                seq_write_addr <= clear_index[9:0];
                seq_write_data <= 13'd0;
            end

            if (!line_ok4)
                restart <= 1'b1;

            // A frame being delivered is cut when line_ok falls
            if (cut) begin
                delivering    <= 1'b0;
                eg_abort[deliver_port]      <= 1'b1;
                squelch_event[deliver_port] <= 1'b1;
                discard_event <= 1'b1;
            end

            if (clearing) begin
                delineated <= 1'b0;
            end else if (fresh) begin
                restart    <= 1'b0;
                delineated <= 1'b1;
                if (!fho_zero3) begin
                    words_left <= fho3 - 9'd1;
                    words_zero <= fho_one3;
                end
            end else if (take && !delineated) begin
                words_left <= 9'd0;
                words_zero <= 1'b1;
            end

            // Data word
            if (skipped) begin
                words_left <= words_left - 9'd1;
                words_zero <= words_left == 9'd1;
                if (delivering && !cut) begin
                    eg_valid[deliver_port] <= 1'b1;
                    eg_data       <= word3;
                    eg_first      <= first_pending;
                    eg_last       <= words_left == 9'd1;
                    first_pending <= 1'b0;
                    if (words_left == 9'd1)
                        delivering <= 1'b0;
                end
            end

            // Boundary word: idle, header or delineation loss
            if (boundary && !zero3) begin
                if (!crc_ok3) begin
                    crc_event  <= 1'b1;
                    delineated <= 1'b0;
                end else if (!length_ok3) begin
                    length_event <= 1'b1;
                    delineated   <= 1'b0;
                end
            end

            if (is_header) begin
                received_event <= 1'b1;
                words_left     <= words3;
                words_zero     <= 1'b0;
                seq_write      <= 1'b1;
                seq_write_addr <= word3[25:16];
                seq_write_data <= {head_hold, word3[48:37] + 12'd1};
                sequence_event <= seq_expected3[11:0] != word3[48:37];
                if (!entry3[3]) begin
                    disabled_event <= 1'b1;
                    discard_event  <= 1'b1;
                end else if (!line_ok4) begin
                    squelch_event[head_port] <= 1'b1;
                    discard_event <= 1'b1;
                end else if (!fits3[head_port]) begin
                    full_event[head_port] <= 1'b1;
                    discard_event <= 1'b1;
                end else begin
                    delivering    <= 1'b1;
                    deliver_port  <= head_port;
                    first_pending <= 1'b1;
                    eg_length     <= word3[36:26];
                    eg_errored    <= word3[49];
                    eg_flow       <= word3[25:16];
                    eg_hold       <= head_hold;
                    eg_barrier    <= head_hold & ~seq_expected3[12];
                    eg_stamp_ok   <= stamp_ok3;
                    eg_playout    <= time_delay3 + {{2{stamp3[13]}}, stamp3, 2'b00};
                    stamp_event   <= head_hold & ~stamp_ok3;
                end
            end

            if (eg_overrun != 4'd0)
                discard_event <= 1'b1;
        end
    end

    // =======================================================================
    // Counters
    // =======================================================================
    reg [31:0]  received_count;
    reg [31:0]  crc_count;
    reg [31:0]  length_count;
    reg [31:0]  sequence_count;
    reg [31:0]  disabled_count;
    reg [31:0]  stamp_count;
    reg [127:0] full_count;
    reg [127:0] squelch_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            received_count <= 32'd0;
            crc_count      <= 32'd0;
            length_count   <= 32'd0;
            sequence_count <= 32'd0;
            disabled_count <= 32'd0;
            stamp_count    <= 32'd0;
            full_count     <= 128'd0;
            squelch_count  <= 128'd0;
        end else begin
            received_count <= received_count + {31'd0, received_event};
            crc_count      <= crc_count      + {31'd0, crc_event};
            length_count   <= length_count   + {31'd0, length_event};
            sequence_count <= sequence_count + {31'd0, sequence_event};
            disabled_count <= disabled_count + {31'd0, disabled_event};
            stamp_count    <= stamp_count    + {31'd0, stamp_event};
            for (count_port = 0; count_port < 4; count_port = count_port + 1) begin
                full_count[32*count_port +: 32]    <= full_count[32*count_port +: 32] +
                    {31'd0, full_event[count_port] | eg_overrun[count_port]};
                squelch_count[32*count_port +: 32] <= squelch_count[32*count_port +: 32] +
                    {31'd0, squelch_event[count_port]};
            end
        end
    end

    // =======================================================================
    // Register access
    // =======================================================================
    localparam ACCESS_IDLE  = 3'd0;
    localparam ACCESS_READ  = 3'd1;
    localparam ACCESS_LINE  = 3'd2;
    localparam ACCESS_TABLE = 3'd3;
    localparam ACCESS_DATA  = 3'd4;
    localparam ACCESS_ENTRY = 3'd5;
    localparam ACCESS_ACK   = 3'd6;

    reg  [2:0]  access_state;
    reg         access_line;
    reg         access_write;
    reg  [7:0]  access_addr;
    reg         access_enable;
    reg  [15:0] access_value;
    reg  [9:0]  flow_index;
    reg  [1:0]  tx_control;
    reg  [15:0] bytes_high;
    reg  [31:0] direct_data;
    reg         table_read;
    reg  [3:0]  table_entry;

    // Egress port p has eight registers from 8'h10 + 8p and three held
    // queue counters from 8'h30 + 4p
    wire [1:0]  access_port  = {access_addr[5], access_addr[3]};
    wire [1:0]  held_port    = access_addr[3:2];
    wire        table_access = ~access_line & (access_addr == 8'h01);
    wire        port_space   = ~access_line & (access_addr[7:6] == 2'b00) &
                               (access_addr[5:4] != 2'b00) & (access_addr[5:4] != 2'b11);
    wire        held_space   = ~access_line & (access_addr[7:4] == 4'h3);

    assign tx_rdi = (tx_control[0] & ~line_ok) | tx_control[1];

    // Table reads wait for a cycle without a word in stage 1
    always @(*) begin
        port_read_addr = word1[25:16];
        table_read     = (access_state == ACCESS_TABLE) & ~access_write & ~valid1;
        if (table_read)
            port_read_addr = flow_index;
    end

    // Reads are selected in two registered steps: a field of every egress
    // port and of the block, then the final source. The upper byte count is
    // taken at the same edge as the lower one, so a _LO and _HI pair agrees.
    reg [127:0] port_field;
    reg [127:0] held_field;
    reg [63:0]  port_high;
    reg [31:0]  block_field;
    integer     field_port;

    always @(posedge clk) begin
        for (field_port = 0; field_port < 4; field_port = field_port + 1) begin
            port_high[16*field_port +: 16] <= eg_tx_bytes[48*field_port + 32 +: 16];
            case (access_addr[2:0])
                3'd0:    port_field[32*field_port +: 32] <= eg_tx_frames[32*field_port +: 32];
                3'd1:    port_field[32*field_port +: 32] <= eg_tx_bytes[48*field_port +: 32];
                3'd2:    port_field[32*field_port +: 32] <= {16'd0, bytes_high};
                3'd3:    port_field[32*field_port +: 32] <= eg_tx_errored[32*field_port +: 32];
                3'd4:    port_field[32*field_port +: 32] <= full_count[32*field_port +: 32];
                3'd5:    port_field[32*field_port +: 32] <= squelch_count[32*field_port +: 32];
                3'd6:    port_field[32*field_port +: 32] <= {19'd0,
                                                             eg_high_water[13*field_port +: 13]};
                default: port_field[32*field_port +: 32] <= 32'd0;
            endcase
            case (access_addr[1:0])
                2'd0:    held_field[32*field_port +: 32] <= eg_held_frames[32*field_port +: 32];
                2'd1:    held_field[32*field_port +: 32] <= eg_held_late[32*field_port +: 32];
                2'd2:    held_field[32*field_port +: 32] <= eg_hold_queue_full[32*field_port +: 32];
                default: held_field[32*field_port +: 32] <= 32'd0;
            endcase
        end

        case (access_addr)
            8'h00:   block_field <= {22'd0, flow_index};
            8'h02:   block_field <= received_count;
            8'h03:   block_field <= crc_count;
            8'h04:   block_field <= length_count;
            8'h05:   block_field <= sequence_count;
            8'h06:   block_field <= disabled_count;
            8'h07:   block_field <= {16'd0, hold_delay};
            8'h08:   block_field <= stamp_count;
            default: block_field <= 32'd0;
        endcase
    end

    always @(*) begin
        if (access_line) begin
            case (access_addr)
                8'h00:   direct_data = {30'd0, tx_control};
                8'h01:   direct_data = {31'd0, tx_rdi_sent};
                default: direct_data = (access_addr[7:5] == 3'd0) ? line_stat_data : 32'd0;
            endcase
        end else if (port_space)
            direct_data = port_field[32*access_port +: 32];
        else if (held_space)
            direct_data = held_field[32*held_port +: 32];
        else
            direct_data = block_field;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_state        <= ACCESS_IDLE;
            access_line         <= 1'b0;
            access_write        <= 1'b0;
            access_addr         <= 8'd0;
            access_enable       <= 1'b0;
            access_value        <= 16'd0;
            hold_delay          <= 16'd6500;
            flow_index          <= 10'd0;
            tx_control          <= 2'b01;
            bytes_high          <= 16'd0;
            bus_rdata           <= 32'd0;
            bus_ack             <= 1'b0;
            table_entry         <= 4'd0;
            port_write          <= 1'b0;
            port_write_addr     <= 10'd0;
            port_write_data     <= 4'd0;
            line_stat_addr      <= 5'd0;
            eg_high_water_write <= 4'd0;
            eg_high_water_data  <= 13'd0;
        end else begin
            bus_ack             <= 1'b0;
            port_write          <= 1'b0;
            eg_high_water_write <= 4'd0;

            if (clearing) begin
                port_write      <= 1'b1;
                port_write_addr <= clear_index[9:0];
                port_write_data <= 4'd0;
            end

            case (access_state)
                ACCESS_IDLE:
                    if (bus_we | bus_re | line_bus_we | line_bus_re) begin
                        access_line   <= line_bus_we | line_bus_re;
                        access_write  <= bus_we | line_bus_we;
                        access_addr   <= bus_addr;
                        access_enable <= bus_wdata[15];
                        access_value  <= bus_wdata[15:0];
                        access_state  <= ACCESS_READ;
                    end

                // Line receiver registers and the read fields arrive a cycle
                // later
                ACCESS_READ: begin
                    line_stat_addr <= access_addr[4:0];
                    if (table_access)
                        access_state <= clearing ? ACCESS_IDLE : ACCESS_TABLE;
                    else
                        access_state <= ACCESS_LINE;
                end

                ACCESS_LINE:
                    access_state <= ACCESS_ACK;

                ACCESS_TABLE:
                    if (access_write && !valid1) begin
                        port_write      <= 1'b1;
                        port_write_addr <= flow_index;
                        port_write_data <= {access_enable, access_value[2:0]};
                        flow_index      <= flow_index + 10'd1;
                        bus_rdata       <= 32'd0;
                        bus_ack         <= 1'b1;
                        access_state    <= ACCESS_IDLE;
                    end else if (table_read) begin
                        access_state <= ACCESS_DATA;
                    end

                // The entry is registered before it reaches the bus
                ACCESS_DATA: begin
                    table_entry  <= port_entry;
                    access_state <= ACCESS_ENTRY;
                end

                ACCESS_ENTRY: begin
                    bus_rdata    <= {16'd0, table_entry[3], 12'd0, table_entry[2:0]};
                    bus_ack      <= 1'b1;
                    flow_index   <= flow_index + 10'd1;
                    access_state <= ACCESS_IDLE;
                end

                default: begin
                    bus_ack      <= 1'b1;
                    access_state <= ACCESS_IDLE;
                    bus_rdata    <= access_write ? 32'd0 : direct_data;
                    if (access_write) begin
                        if (access_line && access_addr == 8'h00)
                            tx_control <= access_value[1:0];
                        if (!access_line && access_addr == 8'h00)
                            flow_index <= access_value[9:0];
                        if (!access_line && access_addr == 8'h07)
                            hold_delay <= access_value;
                        if (port_space && access_addr[2:0] == 3'd6) begin
                            eg_high_water_write[access_port] <= 1'b1;
                            eg_high_water_data <= access_value[12:0];
                        end
                    end else if (port_space && access_addr[2:0] == 3'd1) begin
                        bytes_high <= port_high[16*access_port +: 16];
                    end
                end
            endcase
        end
    end

endmodule
