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
    output reg          line_ok,
    output wire         in_frame_core,
    output wire         far_rdi_core,
    input  wire [4:0]   stat_addr,
    output reg  [31:0]  stat_data
);

    localparam [15:0] FAW = 16'hF628;

    localparam HUNT     = 2'd0;
    localparam DESKEW   = 2'd1;
    localparam PRESYNC  = 2'd2;
    localparam IN_FRAME = 2'd3;

    integer history_lane;
    integer window_lane;
    integer align_lane;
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
    // Bits enter at the top of each 20-bit history, oldest at bit 0. A FAW
    // ending s bits below the newest nibble is found at offset s, and the
    // lane slipped by s then carries history bits s + 12 to s + 15.
    reg [19:0]  raw_bits;
    reg [99:0]  history;
    reg [19:0]  faw_hit;
    reg [19:0]  slipped;
    reg [9:0]   rx_position;
    reg [9:0]   candidate_slip;

    always @(posedge line_rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            raw_bits    <= 20'd0;
            history     <= 100'd0;
            faw_hit     <= 20'd0;
            slipped     <= 20'd0;
            rx_position <= 10'd0;
        end else begin
            raw_bits    <= pad_bits;
            rx_position <= (rx_position == 10'd999) ? 10'd0 : rx_position + 10'd1;
            for (history_lane = 0; history_lane < 5; history_lane = history_lane + 1) begin
                history[20*history_lane +: 20] <= {raw_bits[4*history_lane +: 4],
                                                   history[20*history_lane+4 +: 16]};
                faw_hit[4*history_lane]        <= history[20*history_lane     +: 16] == FAW;
                faw_hit[4*history_lane+1]      <= history[20*history_lane + 1 +: 16] == FAW;
                faw_hit[4*history_lane+2]      <= history[20*history_lane + 2 +: 16] == FAW;
                faw_hit[4*history_lane+3]      <= history[20*history_lane + 3 +: 16] == FAW;
                case (candidate_slip[2*history_lane +: 2])
                    2'd0:    slipped[4*history_lane +: 4] <= history[20*history_lane + 12 +: 4];
                    2'd1:    slipped[4*history_lane +: 4] <= history[20*history_lane + 13 +: 4];
                    2'd2:    slipped[4*history_lane +: 4] <= history[20*history_lane + 14 +: 4];
                    default: slipped[4*history_lane +: 4] <= history[20*history_lane + 15 +: 4];
                endcase
            end
        end
    end

    // =======================================================================
    // Deskew
    // =======================================================================
    // Lane 0 is delayed by 8 line words and lane l by 8 less its lateness
    // against lane 0, so all lanes reach the frame window together. Delays
    // of 1 to 15 words cover a lane from 7 words early to 7 words late,
    // which is at least 25 bit periods either way.
    reg  [19:0] lane_delay;
    reg  [3:0]  delay_write;
    reg  [19:0] deskewed;

    generate
        for (pad = 0; pad < 5; pad = pad + 1) begin : delay_line
            reg  [3:0] nibbles [0:15];
            wire [3:0] read_index = delay_write - lane_delay[4*pad +: 4];

            always @(posedge line_rx_clk) begin
                nibbles[delay_write] <= slipped[4*pad +: 4];
                deskewed[4*pad +: 4] <= nibbles[read_index];
            end
        end
    endgenerate

    // =======================================================================
    // Frame window
    // =======================================================================
    // Each lane keeps its last four deskewed nibbles. The newest nibbles of
    // the five lanes form the line word numbered frame_word.
    reg  [79:0] window;
    reg  [9:0]  frame_word;
    wire [4:0]  faw_match;
    wire [19:0] rx_word;

    generate
        for (pad = 0; pad < 5; pad = pad + 1) begin : lane_view
            assign faw_match[pad]      = window[16*pad +: 16] == FAW;
            assign rx_word[4*pad +: 4] = window[16*pad + 12 +: 4];
        end
    endgenerate

    // The FAW check is registered, so its result refers to the window of the
    // previous cycle, when the newest word was one lower
    reg  faw_all;
    wire word_last = frame_word == 10'd999;
    wire word_faw  = frame_word == 10'd4;
    wire word_ovh  = frame_word == 10'd7;

    always @(posedge line_rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            delay_write <= 4'd0;
            window      <= 80'd0;
            faw_all     <= 1'b0;
        end else begin
            delay_write <= delay_write + 4'd1;
            faw_all     <= &faw_match;
            for (window_lane = 0; window_lane < 5; window_lane = window_lane + 1)
                window[16*window_lane +: 16] <= {deskewed[4*window_lane +: 4],
                                                 window[16*window_lane+4 +: 12]};
        end
    end

    // =======================================================================
    // Frame alignment
    // =======================================================================
    // Every lane takes the first FAW it finds as its candidate. Once all
    // five have one, the lanes are deskewed from the candidates, and the
    // next FAW must then appear on all lanes at once.
    reg  [1:0]  align_state;
    reg  [4:0]  candidate;
    reg  [49:0] candidate_position;
    reg  [49:0] lateness;
    reg  [10:0] presync_timer;
    reg  [2:0]  errored_frames;
    reg  [31:0] lane_skew;
    reg  [4:1]  lane_fits;
    reg  [31:0] oof_count;
    wire        in_frame = align_state == IN_FRAME;

    // Signed lateness in words, exact for the small values that deskew
    // accepts (1,000 is 40 modulo 64)
    reg  [29:0] lane_words;

    always @(*) begin
        for (word_lane = 0; word_lane < 5; word_lane = word_lane + 1)
            lane_words[6*word_lane +: 6] = lateness[10*word_lane +: 6] -
                ((lateness[10*word_lane +: 10] >= 10'd500) ? 6'd40 : 6'd0);
    end

    always @(posedge line_rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            align_state        <= HUNT;
            candidate          <= 5'd0;
            candidate_slip     <= 10'd0;
            candidate_position <= 50'd0;
            lateness           <= 50'd0;
            lane_delay         <= {5{4'd8}};
            lane_skew          <= 32'd0;
            lane_fits          <= 4'd0;
            presync_timer      <= 11'd0;
            errored_frames     <= 3'd0;
            frame_word         <= 10'd0;
            oof_count          <= 32'd0;
        end else begin
            frame_word <= word_last ? 10'd0 : frame_word + 10'd1;

            case (align_state)
                HUNT: begin
                    for (align_lane = 0; align_lane < 5; align_lane = align_lane + 1) begin
                        if (!candidate[align_lane] && faw_hit[4*align_lane +: 4] != 4'd0) begin
                            candidate[align_lane] <= 1'b1;
                            candidate_position[10*align_lane +: 10] <= rx_position;
                            if (faw_hit[4*align_lane])
                                candidate_slip[2*align_lane +: 2] <= 2'd0;
                            else if (faw_hit[4*align_lane+1])
                                candidate_slip[2*align_lane +: 2] <= 2'd1;
                            else if (faw_hit[4*align_lane+2])
                                candidate_slip[2*align_lane +: 2] <= 2'd2;
                            else
                                candidate_slip[2*align_lane +: 2] <= 2'd3;
                        end
                    end
                    if (candidate == 5'b11111) begin
                        for (align_lane = 0; align_lane < 5; align_lane = align_lane + 1)
                            lateness[10*align_lane +: 10] <=
                                candidate_position[10*align_lane +: 10] - candidate_position[9:0] +
                                ((candidate_position[10*align_lane +: 10] < candidate_position[9:0])
                                     ? 10'd1000 : 10'd0);
                        align_state <= DESKEW;
                    end
                end

                // Lateness is taken modulo 1,000, so an early lane reads as
                // 1,000 less the words it is early by
                DESKEW: begin
                    align_state   <= PRESYNC;
                    presync_timer <= 11'd0;
                    for (align_lane = 1; align_lane < 5; align_lane = align_lane + 1) begin
                        lane_skew[8*(align_lane-1) +: 8] <= {lane_words[6*align_lane +: 6], 2'b00} +
                                                      {6'd0, candidate_slip[2*align_lane +: 2]} -
                                                      {6'd0, candidate_slip[1:0]};
                        lane_fits[align_lane] <= (lateness[10*align_lane +: 10] <= 10'd7) |
                                                 (lateness[10*align_lane +: 10] >= 10'd993);
                        if (lateness[10*align_lane +: 10] <= 10'd7)
                            lane_delay[4*align_lane +: 4] <= 4'd8 - lateness[10*align_lane +: 4];
                        else
                            lane_delay[4*align_lane +: 4] <= 4'd0 - lateness[10*align_lane +: 4];
                    end
                end

                // A lane beyond the deskew range sends the search back to
                // the start
                PRESYNC: begin
                    presync_timer <= presync_timer + 11'd1;
                    if (lane_fits[4:1] != 4'b1111) begin
                        align_state <= HUNT;
                        candidate   <= 5'd0;
                    end else if (faw_all) begin
                        align_state    <= IN_FRAME;
                        frame_word     <= 10'd5;
                        errored_frames <= 3'd0;
                    end else if (presync_timer == 11'd1100) begin
                        align_state <= HUNT;
                        candidate   <= 5'd0;
                    end
                end

                default:
                    if (word_faw) begin
                        if (faw_all)
                            errored_frames <= 3'd0;
                        else if (errored_frames == 3'd3) begin
                            align_state <= HUNT;
                            candidate   <= 5'd0;
                            oof_count   <= oof_count + 32'd1;
                        end else
                            errored_frames <= errored_frames + 3'd1;
                    end
            endcase
        end
    end

    // =======================================================================
    // Overhead and BIP-8
    // =======================================================================
    // At word 7 the window holds overhead bits 16 to 31 of every lane.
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
            received_rdi[bip_lane] = window[16*bip_lane + 3];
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
                bip_difference[8*check_lane +: 8] <= window[16*check_lane + 4 +: 8] ^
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
                frame_fho <= {window[76], window[63:60], window[47:44]};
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
    wire        payload     = in_frame & (frame_word >= 10'd8);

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

    sync_bits #(.WIDTH(3)) status_sync (
        .clk (core_clk),
        .d   ({in_frame, ~rx_rst_n, copy_toggle}),
        .q   ({in_frame_sync, rx_reset_core, copy_toggle_core})
    );

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            copy_last <= 1'b0;
            copy_core <= 226'd0;
            line_ok   <= 1'b0;
        end else begin
            copy_last <= copy_toggle_core;
            if (rx_reset_core)
                copy_core <= 226'd0;
            else if (copy_toggle_core != copy_last)
                copy_core <= copy;
            line_ok <= in_frame_sync & line_clk_ok & ~rx_reset_core;
        end
    end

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
    // Skews are sign-extended from 8 bits and read as zero out of frame.
    reg [7:0] skew_byte;

    always @(*) begin
        skew_byte = 8'd0;
        for (count_lane = 1; count_lane < 5; count_lane = count_lane + 1)
            if (stat_addr[2:0] == count_lane[2:0])
                skew_byte = copy_core[192 + 8*(count_lane-1) +: 8];
        if (!copy_core[224])
            skew_byte = 8'd0;
    end

    always @(posedge core_clk) begin
        case (stat_addr)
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
