// ===========================================================================
// line_rx.v : LVDS line receiver, deframer and core crossing
// ===========================================================================

module line_rx (
    // Line receive domain
    input  wire         line_rx_eclk,
    input  wire         line_rx_clk,
    input  wire         rx_rst_n,
    input  wire         io_rst,
    input  wire [4:0]   line_rx_data,

    // Core domain
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         line_clk_ok,
    output wire         dw_valid,
    output wire [63:0]  dw_word,
    output wire         dw_frame_start,
    output wire [8:0]   dw_fho,
    output wire         line_ok,
    output wire         in_frame_core,
    output wire         far_rdi_core,
    input  wire [4:0]   stat_addr,
    output reg  [31:0]  stat_data
);

    localparam [15:0] FAW = 16'hF628;
    localparam [94:0] LANE_FAW = {3'd4, FAW, 3'd3, FAW, 3'd2, FAW, 3'd1, FAW, 3'd0, FAW};

    localparam HUNT     = 2'd0;
    localparam DESKEW   = 2'd1;
    localparam PRESYNC  = 2'd2;
    localparam IN_FRAME = 2'd3;

    integer history_lane;
    integer window_lane;
    integer align_lane;
    integer lateness_lane;
    integer word_lane;
    integer bip_lane;
    integer check_lane;
    integer count_lane;
    genvar  pad;

    // =======================================================================
    // LVDS input gearing
    // =======================================================================
    // The framer's clock is assumed centred in the data bits, so the data
    // delay keeps the factory zero-hold setting for a centred edge clock.
    wire [19:0] pad_bits;

    generate
        for (pad = 0; pad < 5; pad = pad + 1) begin : data_lane
            wire delayed;

            DELAYG #(
                .DEL_MODE ("ECLK_CENTERED")
            ) data_delay (
                .A (line_rx_data[pad]),
                .Z (delayed)
            );

            IDDRX2F data_in (
                .D       (delayed),
                .SCLK    (line_rx_clk),
                .ECLK    (line_rx_eclk),
                .RST     (io_rst),
                .ALIGNWD (1'b0),
                .Q0      (pad_bits[4*pad]),
                .Q1      (pad_bits[4*pad+1]),
                .Q2      (pad_bits[4*pad+2]),
                .Q3      (pad_bits[4*pad+3])
            );
        end
    endgenerate

    // =======================================================================
    // Bit history and FAW search per lane
    // =======================================================================
    // Bits enter at the top of each 24-bit history, oldest at bit 0. The FAW
    // and lane number (19 bits) starting s bits above the oldest are found
    // at offset s. History bits 16 to 22 go on to the deskew, where the lane
    // slipped by s takes bits s to s + 3 of them, so the hit and line word 4
    // leave in the same cycle.
    reg [19:0]  raw_bits;
    reg [119:0] history;
    reg [19:0]  faw_hit;
    reg [34:0]  captured;
    reg [9:0]   rx_position;

    always @(posedge line_rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            raw_bits    <= 20'd0;
            history     <= 120'd0;
            faw_hit     <= 20'd0;
            captured    <= 35'd0;
            rx_position <= 10'd0;
        end else begin
            raw_bits    <= pad_bits;
            rx_position <= (rx_position == 10'd999) ? 10'd0 : rx_position + 10'd1;
            for (history_lane = 0; history_lane < 5; history_lane = history_lane + 1) begin
                history[24*history_lane +: 24] <= {raw_bits[4*history_lane +: 4],
                                                   history[24*history_lane+4 +: 20]};
                faw_hit[4*history_lane]   <= history[24*history_lane     +: 19] ==
                                             LANE_FAW[19*history_lane +: 19];
                faw_hit[4*history_lane+1] <= history[24*history_lane + 1 +: 19] ==
                                             LANE_FAW[19*history_lane +: 19];
                faw_hit[4*history_lane+2] <= history[24*history_lane + 2 +: 19] ==
                                             LANE_FAW[19*history_lane +: 19];
                faw_hit[4*history_lane+3] <= history[24*history_lane + 3 +: 19] ==
                                             LANE_FAW[19*history_lane +: 19];
                captured[7*history_lane +: 7] <= history[24*history_lane + 16 +: 7];
            end
        end
    end

    // =======================================================================
    // Candidate queue per lane
    // =======================================================================
    // Every match on a lane is queued, up to four, while the head waits for
    // its second FAW one line frame later. A head that fails is dropped and
    // the next match found after it takes its place, so a FAW pattern in the
    // payload costs no time beyond the frame in which it was seen. A
    // confirmed head keeps being checked and takes no further matches.
    reg         search_clear;
    wire [4:0]  head_valid;
    wire [4:0]  head_confirmed;
    wire [4:0]  head_changed;
    wire [49:0] head_position;
    wire [9:0]  head_slip;

    // The head's result is registered with the hits, so the queue acts one
    // cycle after the hit and judges the head of that cycle. This is safe
    // because a new head is never due within four cycles of taking over.
    reg  [9:0]  hit_position;

    always @(posedge line_rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n)
            hit_position <= 10'd0;
        else
            hit_position <= rx_position;
    end

    generate
        for (pad = 0; pad < 5; pad = pad + 1) begin : lane_search
            reg  [47:0] entries;
            reg  [2:0]  count;
            reg         confirmed;
            reg         changed;
            reg         found;
            reg  [1:0]  found_slip;
            reg         pass;
            reg         fail;
            integer     slot;

            wire [3:0]  hits = faw_hit[4*pad +: 4];
            wire        due  = (count != 3'd0) && (rx_position == entries[9:0]);
            wire [2:0]  kept = !fail ? count : confirmed ? 3'd0 : count - 3'd1;
            wire        take = found & ~pass & (~confirmed | fail) & (kept != 3'd4);

            always @(posedge line_rx_clk or negedge rx_rst_n) begin
                if (!rx_rst_n) begin
                    found      <= 1'b0;
                    found_slip <= 2'd0;
                    pass       <= 1'b0;
                    fail       <= 1'b0;
                end else begin
                    found      <= hits != 4'd0;
                    found_slip <= hits[0] ? 2'd0 : hits[1] ? 2'd1 : hits[2] ? 2'd2 : 2'd3;
                    pass       <= due & hits[entries[11:10]] & ~search_clear;
                    fail       <= due & ~hits[entries[11:10]] & ~search_clear;
                end
            end

            always @(posedge line_rx_clk or negedge rx_rst_n) begin
                if (!rx_rst_n) begin
                    entries   <= 48'd0;
                    count     <= 3'd0;
                    confirmed <= 1'b0;
                    changed   <= 1'b0;
                end else if (search_clear) begin
                    count     <= 3'd0;
                    confirmed <= 1'b0;
                    changed   <= 1'b0;
                end else begin
                    if (fail)
                        entries <= {12'd0, entries[47:12]};
                    for (slot = 0; slot < 4; slot = slot + 1)
                        if (take && kept == slot[2:0])
                            entries[12*slot +: 12] <= {found_slip, hit_position};

                    count     <= pass ? 3'd1 : kept + {2'd0, take};
                    confirmed <= pass | (confirmed & ~fail);
                    changed   <= fail | (take & (kept == 3'd0));
                end
            end

            assign head_valid[pad]             = count != 3'd0;
            assign head_confirmed[pad]         = confirmed;
            assign head_changed[pad]           = changed;
            assign head_position[10*pad +: 10] = entries[9:0];
            assign head_slip[2*pad +: 2]       = entries[11:10];
        end
    endgenerate

    // =======================================================================
    // Deskew
    // =======================================================================
    // Lane 0 is delayed by 16 line words and lane l by 16 less its lateness
    // against lane 0, so all lanes reach the frame window together. Delays
    // of 9 to 23 words cover a lane from 7 words early to 7 words late,
    // which is at least 25 bit periods either way.
    //
    // The slip is applied after the delay, and the delay is twice the skew
    // range, so that a head replaced up to a line frame after a false match
    // still sets slip and delay before its own FAW leaves the delay line.
    reg  [24:0] lane_delay;
    reg  [4:0]  delay_write;
    reg  [19:0] deskewed;
    reg  [9:0]  candidate_slip;

    generate
        for (pad = 0; pad < 5; pad = pad + 1) begin : delay_line
            reg  [6:0] stored [0:31];
            reg  [4:0] read_index;
            wire [6:0] delayed = stored[read_index];

            // The read index runs one ahead, so that it can be registered
            always @(posedge line_rx_clk) begin
                stored[delay_write] <= captured[7*pad +: 7];
                read_index          <= delay_write + 5'd1 - lane_delay[5*pad +: 5];
                case (candidate_slip[2*pad +: 2])
                    2'd0:    deskewed[4*pad +: 4] <= delayed[3:0];
                    2'd1:    deskewed[4*pad +: 4] <= delayed[4:1];
                    2'd2:    deskewed[4*pad +: 4] <= delayed[5:2];
                    default: deskewed[4*pad +: 4] <= delayed[6:3];
                endcase
            end
        end
    endgenerate

    // =======================================================================
    // Frame window
    // =======================================================================
    // Each lane keeps its last five deskewed nibbles. The newest nibbles of
    // the five lanes form the line word numbered frame_word.
    reg  [99:0] window;
    reg  [9:0]  frame_word;
    reg         payload_word;
    wire [4:0]  faw_match;
    wire [19:0] rx_word;

    generate
        for (pad = 0; pad < 5; pad = pad + 1) begin : lane_view
            assign faw_match[pad]      = window[20*pad +: 19] == LANE_FAW[19*pad +: 19];
            assign rx_word[4*pad +: 4] = window[20*pad + 16 +: 4];
        end
    endgenerate

    // The FAW check is registered, so its result refers to the window of the
    // previous cycle, when the newest word was one lower
    reg  faw_all;
    wire word_last = frame_word == 10'd999;
    wire word_faw  = frame_word == 10'd5;
    wire word_ovh  = frame_word == 10'd7;

    always @(posedge line_rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            delay_write <= 5'd0;
            window      <= 100'd0;
            faw_all     <= 1'b0;
        end else begin
            delay_write <= delay_write + 5'd1;
            faw_all     <= &faw_match;
            for (window_lane = 0; window_lane < 5; window_lane = window_lane + 1)
                window[20*window_lane +: 20] <= {deskewed[4*window_lane +: 4],
                                                 window[20*window_lane+4 +: 16]};
        end
    end

    // =======================================================================
    // Frame alignment
    // =======================================================================
    // Once every lane has a head, the lanes are deskewed from the heads. The
    // frame is taken when every head has seen its second FAW and the window
    // shows FAW and lane number on all lanes at lane 0's position.
    reg  [1:0]  align_state;
    reg  [49:0] lateness;
    reg  [9:0]  check_position;
    reg  [10:0] presync_timer;
    reg  [2:0]  errored_frames;
    reg  [31:0] lane_skew;
    reg  [4:1]  lane_fits;
    reg  [31:0] oof_count;
    reg         check_due;
    wire        in_frame = align_state == IN_FRAME;

    // Signed lateness in words, exact for the small values that deskew
    // accepts (1,000 is 40 modulo 64)
    reg  [29:0] lane_words;

    always @(*) begin
        for (word_lane = 0; word_lane < 5; word_lane = word_lane + 1)
            lane_words[6*word_lane +: 6] = lateness[10*word_lane +: 6] -
                ((lateness[10*word_lane +: 10] >= 10'd500) ? 6'd40 : 6'd0);
    end

    // Lateness and the check position follow the heads a cycle late, and
    // deskew takes them only when the heads did not change in that cycle.
    // The window shows lane 0's FAW 19 cycles after its hit, and check_due
    // is registered, so the position is taken 18 cycles after the hit.
    always @(posedge line_rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            lateness       <= 50'd0;
            check_position <= 10'd0;
            check_due      <= 1'b0;
        end else begin
            check_due <= rx_position == check_position;
            for (lateness_lane = 0; lateness_lane < 5; lateness_lane = lateness_lane + 1)
                lateness[10*lateness_lane +: 10] <=
                    head_position[10*lateness_lane +: 10] - head_position[9:0] +
                    ((head_position[10*lateness_lane +: 10] < head_position[9:0]) ? 10'd1000 : 10'd0);
            check_position <= (head_position[9:0] >= 10'd982) ?
                              head_position[9:0] - 10'd982 : head_position[9:0] + 10'd18;
        end
    end

    always @(posedge line_rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            align_state    <= HUNT;
            search_clear   <= 1'b0;
            candidate_slip <= 10'd0;
            lane_delay     <= {5{5'd16}};
            lane_skew      <= 32'd0;
            lane_fits      <= 4'd0;
            presync_timer  <= 11'd0;
            errored_frames <= 3'd0;
            frame_word     <= 10'd0;
            payload_word   <= 1'b0;
            oof_count      <= 32'd0;
        end else begin
            frame_word   <= word_last ? 10'd0 : frame_word + 10'd1;
            search_clear <= 1'b0;

            // Payload in words 8 to 999
            if (word_last)
                payload_word <= 1'b0;
            else if (frame_word == 10'd7)
                payload_word <= 1'b1;

            // Slip follows the head
            for (align_lane = 0; align_lane < 5; align_lane = align_lane + 1)
                if (!in_frame && head_valid[align_lane])
                    candidate_slip[2*align_lane +: 2] <= head_slip[2*align_lane +: 2];

            case (align_state)
                HUNT:
                    if (head_valid == 5'b11111 && !search_clear)
                        align_state <= DESKEW;

                // Lateness is taken modulo 1,000, so an early lane reads as
                // 1,000 less the words it is early by, and its delay of 1,016
                // less its lateness is 24 less it modulo 32
                DESKEW:
                    if (head_changed != 5'd0)
                        align_state <= HUNT;
                    else begin
                        align_state   <= PRESYNC;
                        presync_timer <= 11'd0;
                        for (align_lane = 1; align_lane < 5; align_lane = align_lane + 1) begin
                            lane_skew[8*(align_lane-1) +: 8] <= {lane_words[6*align_lane +: 6], 2'b00} +
                                                          {6'd0, head_slip[2*align_lane +: 2]} -
                                                          {6'd0, head_slip[1:0]};
                            lane_fits[align_lane] <= (lateness[10*align_lane +: 10] <= 10'd7) |
                                                     (lateness[10*align_lane +: 10] >= 10'd993);
                            if (lateness[10*align_lane +: 10] <= 10'd7)
                                lane_delay[5*align_lane +: 5] <= 5'd16 - lateness[10*align_lane +: 5];
                            else
                                lane_delay[5*align_lane +: 5] <= 5'd24 - lateness[10*align_lane +: 5];
                        end
                    end

                // Confirmed heads beyond the deskew range, or no frame within
                // 1,100 cycles, clear the queues and start the search again.
                // A window miss with every head confirmed and in range keeps
                // the queues and sends the lanes through deskew again.
                PRESYNC: begin
                    presync_timer <= presync_timer + 11'd1;
                    if (head_changed != 5'd0)
                        align_state <= HUNT;
                    else if (check_due && head_confirmed == 5'b11111) begin
                        if (lane_fits == 4'b1111 && faw_all) begin
                            align_state    <= IN_FRAME;
                            search_clear   <= 1'b1;
                            frame_word     <= 10'd6;
                            payload_word   <= 1'b0;
                            errored_frames <= 3'd0;
                        end else begin
                            align_state  <= HUNT;
                            search_clear <= lane_fits != 4'b1111;
                        end
                    end else if (presync_timer == 11'd1100) begin
                        align_state  <= HUNT;
                        search_clear <= 1'b1;
                    end
                end

                default: begin
                    search_clear <= 1'b1;
                    if (word_faw) begin
                        if (faw_all)
                            errored_frames <= 3'd0;
                        else if (errored_frames == 3'd3) begin
                            align_state <= HUNT;
                            oof_count   <= oof_count + 32'd1;
                        end else
                            errored_frames <= errored_frames + 3'd1;
                    end
                end
            endcase
        end
    end

    // =======================================================================
    // Overhead and BIP-8
    // =======================================================================
    // At word 7 the window holds overhead bits 12 to 31 of every lane.
    reg  [39:0] bip_sum;
    reg  [39:0] bip_frame;
    reg  [1:0]  bip_frames;
    reg  [39:0] bip_difference;
    reg         bip_check;
    reg  [19:0] bip_ones;
    reg         bip_add;
    reg  [8:0]  frame_fho;
    reg         far_rdi;
    reg  [159:0] bip_errors;
    reg  [39:0] bip_next;
    reg  [4:0]  received_rdi;

    always @(*) begin
        for (bip_lane = 0; bip_lane < 5; bip_lane = bip_lane + 1) begin
            bip_next[8*bip_lane +: 8] = bip_sum[8*bip_lane +: 8] ^
                (frame_word[0] ? {rx_word[4*bip_lane +: 4], 4'd0}
                               : {4'd0, rx_word[4*bip_lane +: 4]});
            received_rdi[bip_lane] = window[20*bip_lane + 7];
        end
    end

    // Far-end RDI by majority of the five lanes
    wire rdi_majority = (received_rdi[0] & received_rdi[1] & received_rdi[2]) |
                        (received_rdi[0] & received_rdi[1] & received_rdi[3]) |
                        (received_rdi[0] & received_rdi[1] & received_rdi[4]) |
                        (received_rdi[0] & received_rdi[2] & received_rdi[3]) |
                        (received_rdi[0] & received_rdi[2] & received_rdi[4]) |
                        (received_rdi[0] & received_rdi[3] & received_rdi[4]) |
                        (received_rdi[1] & received_rdi[2] & received_rdi[3]) |
                        (received_rdi[1] & received_rdi[2] & received_rdi[4]) |
                        (received_rdi[1] & received_rdi[3] & received_rdi[4]) |
                        (received_rdi[2] & received_rdi[3] & received_rdi[4]);

    function [3:0] ones;
        input [7:0] bits;
        integer b;
        begin
            ones = 4'd0;
            for (b = 0; b < 8; b = b + 1)
                ones = ones + {3'd0, bits[b]};
        end
    endfunction

    always @(posedge line_rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            bip_sum        <= 40'd0;
            bip_frame      <= 40'd0;
            bip_frames     <= 2'd0;
            bip_difference <= 40'd0;
            bip_check      <= 1'b0;
            bip_ones       <= 20'd0;
            bip_add        <= 1'b0;
            bip_errors     <= 160'd0;
            frame_fho      <= 9'd0;
            far_rdi        <= 1'b0;
        end else begin
            if (word_last) begin
                bip_sum   <= 40'd0;
                bip_frame <= bip_next;
                if (bip_frames != 2'd2)
                    bip_frames <= bip_frames + 2'd1;
            end else begin
                bip_sum <= bip_next;
            end

            if (!in_frame)
                bip_frames <= 2'd0;

            // The first full frame after in-frame is the first one checked
            bip_check <= in_frame & word_ovh & (bip_frames == 2'd2);
            for (check_lane = 0; check_lane < 5; check_lane = check_lane + 1)
                bip_difference[8*check_lane +: 8] <= window[20*check_lane + 8 +: 8] ^
                                                   bip_frame[8*check_lane +: 8];
            bip_add <= bip_check;
            for (check_lane = 0; check_lane < 5; check_lane = check_lane + 1)
                bip_ones[4*check_lane +: 4] <= ones(bip_difference[8*check_lane +: 8]);
            if (bip_add) begin
                for (check_lane = 0; check_lane < 5; check_lane = check_lane + 1)
                    bip_errors[32*check_lane +: 32] <= bip_errors[32*check_lane +: 32] +
                                                       {28'd0, bip_ones[4*check_lane +: 4]};
            end

            if (in_frame && word_ovh) begin
                frame_fho <= {window[96], window[79:76], window[59:56]};
                far_rdi   <= rdi_majority;
            end
            if (!in_frame)
                far_rdi <= 1'b0;
        end
    end

    // =======================================================================
    // Gearbox, 20 to 64 bits
    // =======================================================================
    // Bits above the fill level are kept at zero, so each line word is ORed
    // in at the fill position. The fill is counted in nibbles.
    reg  [63:0] gear_bits;
    reg  [3:0]  gear_fill;
    reg         gear_first;
    reg         fifo_write;
    reg  [73:0] fifo_entry;

    wire [83:0] gear_joined = ({64'd0, rx_word} << {gear_fill, 2'b00}) | {20'd0, gear_bits};
    wire        gear_full   = gear_fill >= 4'd11;
    wire        payload     = in_frame & payload_word;

    always @(posedge line_rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            gear_bits  <= 64'd0;
            gear_fill  <= 4'd0;
            gear_first <= 1'b0;
            fifo_write <= 1'b0;
            fifo_entry <= 74'd0;
        end else begin
            fifo_write <= 1'b0;

            if (!payload) begin
                gear_bits <= 64'd0;
                gear_fill <= 4'd0;
            end else if (gear_full) begin
                gear_bits  <= {44'd0, gear_joined[83:64]};
                gear_fill  <= gear_fill - 4'd11;
                fifo_write <= 1'b1;
                fifo_entry <= {gear_first, frame_fho, gear_joined[63:0]};
                gear_first <= 1'b0;
            end else begin
                gear_bits <= gear_joined[63:0];
                gear_fill <= gear_fill + 4'd5;
            end

            if (in_frame && word_ovh)
                gear_first <= 1'b1;
        end
    end

    // =======================================================================
    // Payload crossing
    // =======================================================================
    // The core reads every cycle and a word is written at most every third
    // cycle, so the FIFO never fills while both sides run. Words offered
    // while the core side is in reset are dropped.
    wire [73:0] fifo_out;

    /* verilator lint_off PINCONNECTEMPTY */
    cdc_fifo #(
        .WIDTH      (74),
        .DEPTH_LOG2 (3)
    ) payload_fifo (
        .wr_clk   (line_rx_clk),
        .wr_rst_n (rx_rst_n),
        .wr_valid (fifo_write),
        .wr_ready (),
        .wr_data  (fifo_entry),
        .rd_clk   (core_clk),
        .rd_rst_n (core_rst_n),
        .rd_valid (dw_valid),
        .rd_ready (1'b1),
        .rd_data  (fifo_out)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign dw_word        = fifo_out[63:0];
    assign dw_fho         = fifo_out[72:64];
    assign dw_frame_start = fifo_out[73];

    // =======================================================================
    // Counter copy to the core
    // =======================================================================
    // The receive counters are copied once per line frame with a toggle. The
    // copy is held for 1,000 cycles, far longer than the synchronizer, so
    // the core samples it whole.
    reg         copy_toggle;
    reg  [225:0] copy;

    always @(posedge line_rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            copy_toggle <= 1'b0;
            copy        <= 226'd0;
        end else if (frame_word == 10'd500) begin
            copy_toggle <= ~copy_toggle;
            copy        <= {in_frame & far_rdi, in_frame, lane_skew, bip_errors, oof_count};
        end
    end

    // =======================================================================
    // Core side status
    // =======================================================================
    wire        copy_toggle_core;
    wire        in_frame_sync;
    wire        rx_reset_core;
    reg         copy_last;
    reg  [225:0] copy_core;
    reg         line_ok_held;

    sync_bits #(.WIDTH(3)) status_sync (
        .clk (core_clk),
        .d   ({in_frame, ~rx_rst_n, copy_toggle}),
        .q   ({in_frame_sync, rx_reset_core, copy_toggle_core})
    );

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            copy_last    <= 1'b0;
            copy_core    <= 226'd0;
            line_ok_held <= 1'b0;
        end else begin
            copy_last <= copy_toggle_core;
            if (rx_reset_core)
                copy_core <= 226'd0;
            else if (copy_toggle_core != copy_last)
                copy_core <= copy;
            line_ok_held <= in_frame_sync & line_clk_ok & ~rx_reset_core;
        end
    end

    // A lost clock drops line_ok without the register, because the clock
    // monitor's toggle period already takes up to 32 ns of the alarm time
    assign line_ok = line_ok_held & line_clk_ok;

    assign in_frame_core = in_frame_sync & ~rx_reset_core;
    assign far_rdi_core  = copy_core[225];

    // =======================================================================
    // Core domain counters
    // =======================================================================
    reg [31:0] clock_loss_count;
    reg [31:0] alarm_count;
    reg        clock_ok_last;
    reg        line_ok_last;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            clock_loss_count <= 32'd0;
            alarm_count      <= 32'd0;
            clock_ok_last    <= 1'b0;
            line_ok_last     <= 1'b0;
        end else begin
            clock_ok_last <= line_clk_ok;
            line_ok_last  <= line_ok;
            if (clock_ok_last & ~line_clk_ok)
                clock_loss_count <= clock_loss_count + 32'd1;
            if (line_ok_last & ~line_ok)
                alarm_count <= alarm_count + 32'd1;
        end
    end

    // =======================================================================
    // Register read
    // =======================================================================
    // The address comes from the demapper across the die, so it is
    // registered here and the demapper waits a cycle more for the data.
    // Skews are sign-extended from 8 bits and read as zero out of frame.
    reg [4:0] stat_addr_q;
    reg [7:0] skew_byte;

    always @(posedge core_clk)
        stat_addr_q <= stat_addr;

    always @(*) begin
        skew_byte = 8'd0;
        for (count_lane = 1; count_lane < 5; count_lane = count_lane + 1)
            if (stat_addr_q[2:0] == count_lane[2:0])
                skew_byte = copy_core[192 + 8*(count_lane-1) +: 8];
        if (!copy_core[224])
            skew_byte = 8'd0;
    end

    always @(posedge core_clk) begin
        case (stat_addr_q)
            5'h04:   stat_data <= {27'd0, rx_reset_core, far_rdi_core, ~line_ok,
                                   line_clk_ok, in_frame_core};
            5'h05:   stat_data <= copy_core[31:0];
            5'h06:   stat_data <= clock_loss_count;
            5'h07:   stat_data <= alarm_count;
            5'h08:   stat_data <= copy_core[63:32];
            5'h09:   stat_data <= copy_core[95:64];
            5'h0A:   stat_data <= copy_core[127:96];
            5'h0B:   stat_data <= copy_core[159:128];
            5'h0C:   stat_data <= copy_core[191:160];
            5'h11, 5'h12, 5'h13, 5'h14:
                     stat_data <= {{24{skew_byte[7]}}, skew_byte};
            default: stat_data <= 32'd0;
        endcase
    end

endmodule
