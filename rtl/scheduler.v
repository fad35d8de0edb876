// ===========================================================================
// scheduler.v : slot scheduler, calendars and two-level port arbiter
// ===========================================================================

module scheduler (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [31:0]  now,

    // Flow state engine
    input  wire         hd_valid,
    input  wire [9:0]   hd_flow,
    input  wire [1:0]   hd_port,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  hd_release,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  hd_deadline,
    input  wire [10:0]  hd_length,
    input  wire         hd_remove,
    output reg          gr_valid,
    input  wire         gr_ready,
    output reg  [9:0]   gr_flow,
    output wire [23:0]  gr_deadline,
    input  wire [39:0]  port_rate,

    // Encapsulator
    input  wire         enc_start,

    // Register bus, block 8'h06
    input  wire [7:0]   bus_addr,
    input  wire [31:0]  bus_wdata,
    input  wire         bus_we,
    input  wire         bus_re,
    output reg  [31:0]  bus_rdata,
    output reg          bus_ack,

    // Host interface events
    output reg          late_frame,
    output wire         clearing
);

    // =======================================================================
    // Constants
    // =======================================================================
    localparam [1:0] LIST_NONE     = 2'd0;
    localparam [1:0] LIST_FINE     = 2'd1;
    localparam [1:0] LIST_COARSE   = 2'd2;
    localparam [1:0] LIST_DEADLINE = 2'd3;

    localparam [1:0] RET_HEAD      = 2'd0;
    localparam [1:0] RET_GRANT     = 2'd1;
    localparam [1:0] RET_RELEASE   = 2'd2;
    localparam [1:0] RET_MIGRATE   = 2'd3;

    localparam [5:0] S_INIT        = 6'd0;
    localparam [5:0] S_IDLE        = 6'd1;
    localparam [5:0] S_HEAD_WAIT   = 6'd2;
    localparam [5:0] S_HEAD_CHECK  = 6'd3;
    localparam [5:0] S_PLACE       = 6'd4;
    localparam [5:0] S_LINK_READ   = 6'd5;
    localparam [5:0] S_LINK_WAIT   = 6'd6;
    localparam [5:0] S_LINK_CHECK  = 6'd7;
    localparam [5:0] S_TAIL_WAIT   = 6'd8;
    localparam [5:0] S_TAIL_WRITE  = 6'd9;
    localparam [5:0] S_UNLINK_WAIT = 6'd10;
    localparam [5:0] S_UNLINK      = 6'd11;
    localparam [5:0] S_CAND_WAIT   = 6'd12;
    localparam [5:0] S_CAND_LOAD   = 6'd13;
    localparam [5:0] S_SEARCH      = 6'd14;
    localparam [5:0] S_SEARCH_PICK = 6'd15;
    localparam [5:0] S_SEARCH_WORD = 6'd16;
    localparam [5:0] S_MAP_READ    = 6'd17;
    localparam [5:0] S_MAP_WAIT    = 6'd18;
    localparam [5:0] S_MAP_SCAN    = 6'd19;
    localparam [5:0] S_FIRST_READ  = 6'd20;
    localparam [5:0] S_FIRST_WAIT  = 6'd21;
    localparam [5:0] S_FIRST_LOAD  = 6'd22;
    localparam [5:0] S_SCAN_WAIT   = 6'd23;
    localparam [5:0] S_SCAN_CHECK  = 6'd24;
    localparam [5:0] S_PLACE_LOAD  = 6'd25;
    localparam [5:0] S_SEARCH_SUM  = 6'd26;
    localparam [5:0] S_UNLINK_TEST = 6'd27;
    localparam [5:0] S_SEARCH_FOUND = 6'd28;
    localparam [5:0] S_SEARCH_NEXT = 6'd29;
    localparam [5:0] S_MIGRATE_START = 6'd30;
    localparam [5:0] S_MIGRATE_READ  = 6'd31;
    localparam [5:0] S_PLACE_HOLD    = 6'd32;
    localparam [5:0] S_SCAN_READ     = 6'd33;
    localparam [5:0] S_PLACE_TAKE    = 6'd34;
    localparam [5:0] S_CAND_READ     = 6'd35;
    localparam [5:0] S_SEARCH_TEST   = 6'd36;

    localparam [10:0] LAYER1_EXTRA = 11'd20;

    // =======================================================================
    // Functions
    // =======================================================================
    // Index of a one-hot word
    function [5:0] index_of;
        input [63:0] one_hot;
        reg   [63:0] pattern;
        integer b, i;
        begin
            for (b = 0; b < 6; b = b + 1) begin
                for (i = 0; i < 64; i = i + 1)
                    pattern[i] = i[b];
                index_of[b] = |(one_hot & pattern);
            end
        end
    endfunction

    // Bits above a position, from 3-bit predecodes
    function [63:0] above;
        input [5:0] position;
        reg   [7:0] group_above, group_at, bit_above;
        integer i;
        begin
            for (i = 0; i < 8; i = i + 1) begin
                group_above[i] = (i[2:0] > position[5:3]);
                group_at[i]    = (i[2:0] == position[5:3]);
                bit_above[i]   = (i[2:0] > position[2:0]);
            end
            for (i = 0; i < 64; i = i + 1)
                above[i] = group_above[i / 8] | (group_at[i / 8] & bit_above[i % 8]);
        end
    endfunction

    function [63:0] bit_of;
        input [5:0] position;
        reg   [7:0] group_at, bit_at;
        integer i;
        begin
            for (i = 0; i < 8; i = i + 1) begin
                group_at[i] = (i[2:0] == position[5:3]);
                bit_at[i]   = (i[2:0] == position[2:0]);
            end
            for (i = 0; i < 64; i = i + 1)
                bit_of[i] = group_at[i / 8] & bit_at[i % 8];
        end
    endfunction

    // =======================================================================
    // Input register
    // =======================================================================
    // The head is registered without logic in front, because the flow state
    // engine's outputs reach it across the die.
    reg         in_valid;
    reg  [9:0]  in_flow;
    reg         in_remove;
    reg  [1:0]  in_port;
    reg  [10:0] in_length;
    reg  [31:0] in_deadline;
    reg  [31:0] in_release_time;

    // A head is released at the first granule boundary at or after R, so
    // its release granule is R / 256 rounded up. The gap from there to the
    // deadline granule is kept as a signed field. A head whose release
    // granule lies more than one after its deadline granule is released one
    // after it, and one more than 4,095 granules (8.4 ms) before its
    // deadline is released at that distance.
    wire        release_odd = |in_release_time[7:0];
    wire [23:0] release_up  = in_release_time[31:8] + {23'd0, release_odd};

    // Deadline granule less the rounded-up release granule, in one carry
    // chain
    /* verilator lint_off UNUSEDSIGNAL */
    wire [24:0] gap_wide    = {in_deadline[31:8], ~release_odd} - {in_release_time[31:8], 1'b1};
    /* verilator lint_on UNUSEDSIGNAL */

    // Second register, with the sums for the release granule and gap. A head
    // of the flow whose grant is taken is marked void on its way to the FIFO.
    reg         timed_valid;
    reg         timed_void;
    reg  [9:0]  timed_flow;
    reg         timed_remove;
    reg  [1:0]  timed_port;
    reg  [10:0] timed_length;
    reg  [31:0] timed_deadline;
    reg  [23:0] timed_gap_wide;
    reg  [23:0] timed_release_up;
    reg  [23:0] timed_after_deadline;
    reg  [23:0] timed_before_deadline;

    always @(posedge clk) begin
        timed_flow            <= in_flow;
        timed_remove          <= in_remove;
        timed_port            <= in_port;
        timed_length          <= in_length;
        timed_deadline        <= in_deadline;
        timed_gap_wide        <= gap_wide[24:1];
        timed_release_up      <= release_up;
        timed_after_deadline  <= in_deadline[31:8] + 24'd1;
        timed_before_deadline <= in_deadline[31:8] - 24'd4095;
    end

    // Third register, with the release granule and gap chosen
    wire        gap_below = timed_gap_wide[23] & ~(&timed_gap_wide[22:0]);
    wire        gap_above = ~timed_gap_wide[23] & (|timed_gap_wide[22:12]);

    reg         ready_valid;
    reg         ready_void;
    reg  [9:0]  ready_flow;
    reg         ready_remove;
    reg  [1:0]  ready_port;
    reg  [10:0] ready_length;
    reg  [31:0] ready_deadline;
    reg  [23:0] ready_release;
    reg  [12:0] ready_gap;

    always @(posedge clk) begin
        ready_flow     <= timed_flow;
        ready_remove   <= timed_remove;
        ready_port     <= timed_port;
        ready_length   <= timed_length;
        ready_deadline <= timed_deadline;
        ready_release  <= gap_below ? timed_after_deadline :
                          gap_above ? timed_before_deadline : timed_release_up;
        ready_gap      <= gap_below ? 13'h1FFF : gap_above ? 13'd4095 : timed_gap_wide[12:0];
    end

    // The handshake is registered once and everything but gr_valid itself
    // follows the registered copy, taken, one cycle later
    wire        grant_taken = gr_valid & gr_ready;
    reg         taken;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            taken <= 1'b0;
        else
            taken <= grant_taken;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid    <= 1'b0;
            timed_valid <= 1'b0;
            timed_void  <= 1'b0;
            ready_valid <= 1'b0;
            ready_void  <= 1'b0;
        end else begin
            in_valid    <= hd_valid;
            timed_valid <= in_valid;
            timed_void  <= taken & (in_flow == gr_flow);
            ready_valid <= timed_valid;
            ready_void  <= timed_void | (taken & (timed_flow == gr_flow));
        end
    end

    always @(posedge clk) begin
        in_flow         <= hd_flow;
        in_remove       <= hd_remove;
        in_port         <= hd_port;
        in_length       <= hd_length;
        in_deadline     <= hd_deadline;
        in_release_time <= hd_release;
    end

    // =======================================================================
    // Head FIFO
    // =======================================================================
    // Eight entries and an output stage. An entry of the flow whose grant
    // is taken is voided, because the flow state engine issued it before
    // the grant and it describes the frame just granted. The voiding acts
    // in the cycle after the handshake, on the entries held in that cycle,
    // which include the one offered in the handshake cycle. Whether a FIFO
    // entry is of the granted flow is registered a cycle ahead; gr_flow is
    // set at least a cycle before its grant can be taken and held after it.
    reg  [82:0] fifo_mem  [0:7];
    reg  [9:0]  fifo_flow [0:7];
    reg  [7:0]  fifo_void;
    reg  [2:0]  fifo_wr;
    reg  [2:0]  fifo_rd;
    reg  [3:0]  fifo_count;
    reg         fifo_full;
    reg         fifo_any;
    wire        fifo_push  = ready_valid & ~fifo_full;

    reg         stage_valid;
    reg         stage_settled;
    reg         stage_void;
    reg  [9:0]  stage_flow;
    reg  [82:0] stage_data;

    wire        stage_remove   = stage_data[82];
    wire [1:0]  stage_port     = stage_data[81:80];
    wire [31:0] stage_deadline = stage_data[68:37];
    wire [23:0] stage_release  = stage_data[36:13];

    wire        stage_pop;
    // The stage is refilled in the cycle after a pop, so that the refill
    // does not wait for the sequencer's decision
    wire        stage_load = ~stage_valid & fifo_any;
    wire [3:0]  fifo_count_next = fifo_count + {3'd0, fifo_push} - {3'd0, stage_load};

    reg         overflow;
    integer     f;

    wire        ready_of_grant = (ready_flow == gr_flow);
    reg  [7:0]  fifo_of_grant;

    always @(posedge clk) begin
        for (f = 0; f < 8; f = f + 1)
            fifo_of_grant[f] <= (fifo_push && fifo_wr == f[2:0]) ? ready_of_grant
                                                                  : (fifo_flow[f] == gr_flow);
    end

    always @(posedge clk) begin
        if (fifo_push) begin
            fifo_mem[fifo_wr]  <= {ready_remove, ready_port, ready_length, ready_deadline,
                                   ready_release, ready_gap};
            fifo_flow[fifo_wr] <= ready_flow;
        end
        if (stage_load)
            stage_data <= fifo_mem[fifo_rd];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_wr     <= 3'd0;
            fifo_rd     <= 3'd0;
            fifo_count  <= 4'd0;
            fifo_full   <= 1'b0;
            fifo_any    <= 1'b0;
            fifo_void   <= 8'd0;
            stage_valid <= 1'b0;
            stage_settled <= 1'b0;
            stage_void  <= 1'b0;
            stage_flow  <= 10'd0;
            overflow    <= 1'b0;
        end else begin
            if (taken)
                fifo_void <= fifo_void | fifo_of_grant;
            fifo_count <= fifo_count_next;
            fifo_full  <= fifo_count_next[3];
            fifo_any   <= (fifo_count_next != 4'd0);
            if (fifo_push) begin
                fifo_wr                  <= fifo_wr + 3'd1;
                fifo_void[fifo_wr]  <= ready_void | (taken & ready_of_grant);
            end
            if (ready_valid & fifo_full)
                overflow <= 1'b1;
            else if (bus_we && bus_addr == 8'h13 && bus_wdata[0])
                overflow <= 1'b0;

            stage_settled <= ~stage_load;
            if (stage_load) begin
                fifo_rd     <= fifo_rd + 3'd1;
                stage_valid <= 1'b1;
                stage_flow  <= fifo_flow[fifo_rd];
                stage_void  <= fifo_void[fifo_rd] | (taken & fifo_of_grant[fifo_rd]);
            end else begin
                if (stage_pop)
                    stage_valid <= 1'b0;
                if (taken && stage_flow == gr_flow)
                    stage_void <= 1'b1;
            end
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (ready_valid && fifo_full)
            $display("%t scheduler: head FIFO overflow, flow %0d lost", $time, ready_flow);
`endif

    // =======================================================================
    // List RAMs
    // =======================================================================
    // Every calendar granule is a circular doubly linked list of flows, and a
    // flow is in at most one list. NEXT and PREV hold the links, INFO the
    // entry, and the head RAMs the first flow of each granule.
    reg  [9:0]  next_a_addr, next_a_data, next_b_addr, next_b_data;
    reg         next_a_write, next_b_write;
    reg  [9:0]  prev_a_addr, prev_a_data, prev_b_addr, prev_b_data;
    reg         prev_a_write, prev_b_write;
    wire [9:0]  next_q, prev_q;

    reg  [9:0]  info_rd_addr, info_wr_addr;
    reg         info_write;
    reg  [71:0] info_data;
    wire [71:0] info_q;

    reg  [9:0]  fine_rd_addr, fine_wr_addr;
    reg         fine_write;
    reg  [10:0] fine_data;
    wire [10:0] fine_q;

    reg  [13:0] first_wr_addr;
    wire [13:0] first_rd_addr;
    reg         first_write;
    reg  [9:0]  first_data;
    wire [9:0]  first_q;

    reg  [7:0]  map_wr_addr;
    wire [7:0]  map_rd_addr;
    reg         map_write;
    reg  [63:0] map_data;
    wire [63:0] map_q;

    sched_link_ram u_next (
        .clk       (clk),
        .a_addr    (next_a_addr),
        .a_wr_en   (next_a_write),
        .a_wr_data (next_a_data),
        .a_rd_data (next_q),
        .b_addr    (next_b_addr),
        .b_wr_en   (next_b_write),
        .b_wr_data (next_b_data)
    );

    sched_link_ram u_prev (
        .clk       (clk),
        .a_addr    (prev_a_addr),
        .a_wr_en   (prev_a_write),
        .a_wr_data (prev_a_data),
        .a_rd_data (prev_q),
        .b_addr    (prev_b_addr),
        .b_wr_en   (prev_b_write),
        .b_wr_data (prev_b_data)
    );

    // Entry: list kind, list index, port, length, release gap, deadline
    sched_ram #(.WIDTH(72), .ADDR_WIDTH(10)) u_info (
        .clk     (clk),
        .rd_addr (info_rd_addr),
        .rd_data (info_q),
        .wr_en   (info_write),
        .wr_addr (info_wr_addr),
        .wr_data (info_data)
    );

    // Eligibility calendar, fine wheel: valid and first flow per granule
    sched_ram #(.WIDTH(11), .ADDR_WIDTH(10)) u_fine (
        .clk     (clk),
        .rd_addr (fine_rd_addr),
        .rd_data (fine_q),
        .wr_en   (fine_write),
        .wr_addr (fine_wr_addr),
        .wr_data (fine_data)
    );

    // Deadline calendars: first flow per granule, port in the upper bits
    sched_ram #(.WIDTH(10), .ADDR_WIDTH(14)) u_first (
        .clk     (clk),
        .rd_addr (first_rd_addr),
        .rd_data (first_q),
        .wr_en   (first_write),
        .wr_addr (first_wr_addr),
        .wr_data (first_data)
    );

    // Deadline calendars: occupied granules, 64 per word
    sched_ram #(.WIDTH(64), .ADDR_WIDTH(8)) u_map (
        .clk     (clk),
        .rd_addr (map_rd_addr),
        .rd_data (map_q),
        .wr_en   (map_write),
        .wr_addr (map_wr_addr),
        .wr_data (map_data)
    );

    wire [1:0]  info_kind     = info_q[71:70];
    wire [11:0] info_index    = info_q[69:58];
    wire [1:0]  info_port     = info_q[57:56];
    wire [10:0] info_length   = info_q[55:45];
    wire [12:0] info_gap      = info_q[44:32];
    wire [31:0] info_deadline = info_q[31:0];

    // =======================================================================
    // Sequencer state
    // =======================================================================
    (* fsm_encoding = "one-hot" *)
    reg  [5:0]  state;
    reg  [9:0]  init_count;
    reg         init_last;

    // Operation and its entry
    reg  [9:0]  op_flow;
    reg         op_remove;
    reg  [1:0]  op_port;
    reg  [10:0] op_length;
    reg  [31:0] op_deadline;
    reg  [23:0] op_release;
    reg  [12:0] op_gap;

    // Target list of a link
    reg  [1:0]  target_kind;
    reg  [11:0] target_index;
    reg  [23:0] target_key;
    reg  [63:0] target_bit;
    reg  [9:0]  link_first;

    // Source list of an unlink
    reg  [1:0]  unlink_kind;
    reg  [1:0]  unlink_port;
    reg  [11:0] unlink_index;
    reg  [63:0] unlink_bit;
    reg  [1:0]  unlink_return;
    reg         unlink_candidate;

    // Search for the next occupied granule
    reg  [63:0] search_word;
    reg  [5:0]  search_bit;
    reg  [5:0]  search_word_index;
    reg  [63:0] search_masked;
    reg         search_found;
    reg  [63:0] summary_all;
    reg  [63:0] summary_pick;
    reg         summary_any;
    reg  [11:0] search_granule;

    // Eligibility calendar. Slot s of 512 granules is in the coarse wheel at
    // s mod 16 until it is moved to the fine wheel, one slot ahead of the
    // scan.
    reg  [23:0] release_pointer;
    reg         migrated;
    reg  [15:0] coarse_valid;
    reg  [9:0]  coarse_first  [0:15];
    reg  [9:0]  coarse_source [0:15];

    // Deadline calendars, per port
    reg  [255:0] map_summary;
    reg  [3:0]   cand_valid;
    reg  [9:0]   cand_flow     [0:3];
    reg  [23:0]  cand_key      [0:3];
    reg  [31:0]  cand_deadline [0:3];
    reg  [10:0]  cand_length   [0:3];

    wire [23:0] now_granule = now[31:8];
    reg  [3:0]  slot_next;
    reg         scan_moved;
    wire        idle        = (state == S_IDLE);

    assign clearing = (state == S_INIT);

    // =======================================================================
    // Placement
    // =======================================================================
    // In idle cycles the head at the FIFO output is placed, and the result is
    // used in the next cycle if nothing moved in between. Otherwise the
    // operation's own entry is placed.
    wire        place_op       = (state == S_PLACE);
    wire [23:0] place_release  = place_op ? op_release : stage_release;
    wire [23:0] place_deadline = place_op ? op_deadline[31:8] : stage_deadline[31:8];

    // Deadline keys are kept between 256 granules before and 3,071 after the
    // current granule. A head inserted into a deadline calendar lies at most
    // P or W after its release, 3,013 granules at most, so the window leaves
    // 768 granules (1.6 ms) of lateness before two keys could share an
    // index in the 4,096-granule calendar.
    reg  [23:0] key_low, key_high;
    reg  [23:0] op_cand_key;
    reg         op_busy;

    wire [1:0]  place_kind;
    wire [11:0] place_index;
    wire [23:0] place_key;
    reg  [1:0]  pre_kind;
    reg  [11:0] pre_index;
    reg  [23:0] pre_key;
    reg         pre_ready;
    reg         pre_quiet;

    // A release or migration takes its port from the entry in the unlink
    wire [1:0]  op_port_next = (state == S_UNLINK && (unlink_return == RET_RELEASE ||
                                                     unlink_return == RET_MIGRATE)) ? info_port : op_port;

    // Slots one and 17 ahead of the scan, for the placement's compares
    reg  [14:0] slot_plus_one, slot_plus_far;

    always @(posedge clk) begin
        slot_plus_one <= release_pointer[23:9] + 15'd1;
        slot_plus_far <= release_pointer[23:9] + 15'd17;
        key_low     <= now_granule - 24'd256;
        key_high    <= now_granule + 24'd3071;
        op_busy     <= cand_valid[op_port_next];
        op_cand_key <= cand_key[op_port_next];
    end

    sched_place u_place (
        .clk              (clk),
        .release_granule  (place_release),
        .deadline_granule (place_deadline),
        .release_pointer  (release_pointer),
        .slot_plus_one    (slot_plus_one),
        .slot_plus_far    (slot_plus_far),
        .next_slot_fine   (migrated | (place_op & (unlink_return == RET_MIGRATE))),
        .key_low          (key_low),
        .key_high         (key_high),
        .kind             (place_kind),
        .index            (place_index),
        .key              (place_key)
    );

    // A released head always goes to its deadline calendar, so its key is
    // clamped here from the entry read for the unlink, and the release skips
    // the placement
    reg  [23:0] release_granule, release_low, release_high;
    reg         release_clamp_low, release_clamp_high;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] release_above_low  = info_deadline[31:8] - key_low;
    wire [23:0] release_below_high = key_high - info_deadline[31:8];
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        release_granule    <= info_deadline[31:8];
        release_low        <= key_low;
        release_high       <= key_high;
        release_clamp_low  <= release_above_low[23];
        release_clamp_high <= release_below_high[23];
    end

    wire [23:0] release_key = release_clamp_low  ? release_low  :
                              release_clamp_high ? release_high : release_granule;

    // =======================================================================
    // Arbiter
    // =======================================================================
    // later[n] is set when the second port of pair n has the strictly
    // earlier deadline. Pairs: 0-1, 0-2, 0-3, 1-2, 1-3, 2-3.
    wire [3:0]  guaranteed_credit, cap_credit;
    reg  [5:0]  later;
    reg  [3:0]  winner;
    reg  [1:0]  arb_port;
    reg         arb_any;
    reg  [2:0]  quiet;
    reg  [6:0]  outstanding;
    reg  [9:0]  granted_words;
    reg  [3:0]  grant_room;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] pair_01 = cand_deadline[1] - cand_deadline[0];
    wire [31:0] pair_02 = cand_deadline[2] - cand_deadline[0];
    wire [31:0] pair_03 = cand_deadline[3] - cand_deadline[0];
    wire [31:0] pair_12 = cand_deadline[2] - cand_deadline[1];
    wire [31:0] pair_13 = cand_deadline[3] - cand_deadline[1];
    wire [31:0] pair_23 = cand_deadline[3] - cand_deadline[2];
    /* verilator lint_on UNUSEDSIGNAL */

    // A port's first entry is due when its deadline has passed
    reg  [3:0]  due;
    genvar      due_port;
    generate
        for (due_port = 0; due_port < 4; due_port = due_port + 1) begin : g_due
            /* verilator lint_off UNUSEDSIGNAL */
            wire [31:0] left = now - cand_deadline[due_port];
            /* verilator lint_on UNUSEDSIGNAL */
            always @(posedge clk)
                due[due_port] <= ~left[31];
        end
    endgenerate

    wire [3:0]  level_one = cand_valid & cap_credit & (guaranteed_credit | due);
    wire [3:0]  level_two = cand_valid & cap_credit;
    reg  [3:0]  eligible;
    reg         eligible_first;

    always @(posedge clk) begin
        eligible       <= (level_one != 4'd0) ? level_one : level_two;
        eligible_first <= (level_one != 4'd0);
    end

    always @* begin
        winner[0] = eligible[0] & (~eligible[1] | ~later[0]) & (~eligible[2] | ~later[1]) &
                    (~eligible[3] | ~later[2]);
        winner[1] = eligible[1] & (~eligible[0] |  later[0]) & (~eligible[2] | ~later[3]) &
                    (~eligible[3] | ~later[4]);
        winner[2] = eligible[2] & (~eligible[0] |  later[1]) & (~eligible[1] |  later[3]) &
                    (~eligible[3] | ~later[5]);
        winner[3] = eligible[3] & (~eligible[0] |  later[2]) & (~eligible[1] |  later[4]) &
                    (~eligible[2] |  later[5]);
    end

    wire [1:0]  winner_port = winner[0] ? 2'd0 : winner[1] ? 2'd1 : winner[2] ? 2'd2 : 2'd3;
    reg  [9:0]  arb_flow;
    reg  [11:0] arb_index;
    reg         arb_first;
    reg         arb_room;

    // The winner is registered once more beside grant_go, so that a grant
    // takes the port whose room was tested. The winner can change in any
    // cycle with the bucket credits.
    reg  [1:0]  go_port;
    reg  [9:0]  go_flow;
    reg  [11:0] go_index;
    reg         go_first;

    // Encapsulated words of each candidate, a header and the frame words,
    // registered
    reg  [8:0]  cand_words [0:3];
    genvar      word_port;
    generate
        for (word_port = 0; word_port < 4; word_port = word_port + 1) begin : g_words
            wire [8:0] frame_words = cand_length[word_port][10:3] + {7'd0, |cand_length[word_port][2:0]};
            always @(posedge clk)
                cand_words[word_port] <= frame_words + 9'd1;
        end
    endgenerate

    always @(posedge clk) begin
        later     <= {pair_23[31], pair_13[31], pair_12[31], pair_03[31], pair_02[31], pair_01[31]};
        arb_any   <= (winner != 4'd0);
        arb_port  <= winner_port;
        arb_flow  <= ({10{winner[0]}} & cand_flow[0]) | ({10{winner[1]}} & cand_flow[1]) |
                     ({10{winner[2]}} & cand_flow[2]) | ({10{winner[3]}} & cand_flow[3]);
        arb_index <= ({12{winner[0]}} & cand_key[0][11:0]) | ({12{winner[1]}} & cand_key[1][11:0]) |
                     ({12{winner[2]}} & cand_key[2][11:0]) | ({12{winner[3]}} & cand_key[3][11:0]);
        arb_first <= eligible_first;
        arb_room  <= |(winner & grant_room);
        go_port   <= arb_port;
        go_flow   <= arb_flow;
        go_index  <= arb_index;
        go_first  <= arb_first;
    end

    // =======================================================================
    // Operation select
    // =======================================================================
    // A grant needs four idle cycles without a grant in flight, so that the
    // registered arbitration matches the candidates and the bucket charges.
    // The scan is due when the release pointer has reached the current
    // granule, registered, and not decided in the cycle after the pointer
    // moved
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] scan_lag = now_granule - release_pointer;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         scan_due;
    always @(posedge clk)
        scan_due <= ~scan_lag[23];

    // Flow comparisons for the stage entry, one cycle old. The stage and the
    // operation registers are stable for longer than that when they count.
    reg  stage_of_grant, stage_of_op, stage_port_busy, stage_fine_busy;
    always @(posedge clk) begin
        stage_of_grant  <= (stage_flow == gr_flow);
        stage_of_op     <= (stage_flow == op_flow);
        stage_port_busy <= (stage_port == op_port) & (target_kind == LIST_DEADLINE);
        stage_fine_busy <= (stage_release[9:0] == target_index[9:0]) & (target_kind == LIST_FINE);
    end

    wire stage_drop    = stage_valid & stage_settled & (stage_void | ((gr_valid | taken) & stage_of_grant));
    reg         target_was_empty;
    wire        unlink_now = (state == S_UNLINK);
    wire        link_empty_now = (state == S_TAIL_WAIT) & target_was_empty;
    reg  grant_go;
    wire start_grant   = idle & grant_go;
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            grant_go <= 1'b0;
        else
            grant_go <= arb_any & (quiet == 3'd4) & ~gr_valid & ~start_grant & arb_room;
    wire head_go       = stage_valid & ~stage_drop & pre_ready;
    wire scan_blocked  = (release_pointer[8:0] == 9'h1FF) & ~migrated;
    // The scan and migration conditions are registered as well, so a move of
    // the scan blocks decisions for two cycles and a change of a coarse list
    // for one
    reg  scan_ready, scan_moved_before, coarse_next_valid, coarse_changed;
    always @(posedge clk) begin
        scan_ready        <= scan_due & ~scan_blocked;
        scan_moved_before <= scan_moved;
        coarse_next_valid <= coarse_valid[slot_next];
        coarse_changed    <= (link_empty_now & (target_kind == LIST_COARSE)) |
                             (unlink_now & (unlink_kind == LIST_COARSE));
    end
    wire scan_settling = scan_moved | scan_moved_before;

    wire scan_go       = scan_ready & ~scan_settling;

    wire start_head    = idle & ~grant_go & head_go;
    wire start_drop    = idle & ~grant_go & stage_drop;
    wire idle_free     = idle & ~grant_go & ~stage_valid;
    wire start_scan    = idle_free & scan_go;
    // The next slot and the scan due flag are registers, one cycle behind the
    // scan position
    wire migrate_due   = idle_free & ~scan_go & ~migrated & ~scan_settling & ~coarse_changed;
    wire start_migrate = migrate_due & coarse_next_valid;
    wire mark_migrated = migrate_due & ~coarse_next_valid;

    // The next head may start in the tail write of an insert, unless it is
    // the same flow, a grant is waiting, or the insert can still change the
    // candidate of the head's port. A head whose release granule is the fine
    // list being linked waits too, because its read of the list head meets
    // the write that fills an empty list and returns the old contents.
    wire grant_wanted  = arb_any & ~gr_valid & arb_room;
    wire link_last     = (state == S_TAIL_WRITE) | ((state == S_TAIL_WAIT) & target_was_empty);
    wire link_reads    = (state == S_TAIL_WRITE) | (state == S_TAIL_WAIT);
    wire start_overlap = link_last & head_go & ~grant_wanted & ~stage_of_op & ~stage_port_busy &
                         ~stage_fine_busy;
    wire start_any_head = start_head | start_overlap;

    assign stage_pop = start_any_head | start_drop;

    // The placement takes two cycles. Its result for the stage entry is used
    // once two cycles have passed without a change of the entry or the scan
    // position. The pointer moves at the end of the scan check, so that cycle
    // counts as a change as well as the one after it. Without it a head that
    // arrives during the release scan of its own granule is linked into that
    // granule after the scan has left it, and is never released. A move of
    // the key window by one granule meanwhile changes nothing for a valid
    // head.
    wire place_quiet = stage_valid & ~stage_load & ~stage_pop & ~scan_moved & ~place_op &
                       (state != S_SCAN_CHECK);

    wire [9:0]  grant_flow  = go_flow;
    wire [11:0] grant_index = go_index;

    // One-hot masks of the target and unlink granules in their map words,
    // a cycle behind the indices, which are set two cycles before their use
    always @(posedge clk) begin
        target_bit <= bit_of(target_index[5:0]);
        unlink_bit <= bit_of(unlink_index[5:0]);
    end

    // =======================================================================
    // Link and unlink decisions
    // =======================================================================
    // Two read copies of the coarse heads: one for the link target and one
    // for the list an unlink starts from, captured when the unlink starts
    // The head of the target's coarse list, a cycle behind the target
    reg  [9:0]  coarse_q;
    always @(posedge clk)
        coarse_q <= coarse_first[target_index[3:0]];
    wire [9:0]  coarse_source_q = coarse_source[(state == S_HEAD_CHECK) ? info_index[3:0] : slot_next];
    reg  [9:0]  coarse_head;

    always @(posedge clk) begin
        slot_next       <= release_pointer[12:9] + 4'd1;
        // The release pointer or the migrated flag changed in the last cycle
        scan_moved      <= (state == S_SCAN_CHECK) | mark_migrated | (state == S_INIT);
        if (state == S_HEAD_CHECK || state == S_MIGRATE_START)
            coarse_head <= coarse_source_q;
    end

    reg         target_empty;
    reg  [9:0]  target_first;
    always @* begin
        case (target_kind)
            LIST_FINE: begin
                target_empty = ~fine_q[10];
                target_first = fine_q[9:0];
            end
            LIST_COARSE: begin
                target_empty = ~coarse_valid[target_index[3:0]];
                target_first = coarse_q;
            end
            default: begin
                target_empty = 1'b1;
                target_first = first_q;
            end
        endcase
    end

    wire [71:0] link_entry = {target_kind, target_index, op_port, op_length, op_gap, op_deadline};

    reg  [9:0]  unlink_first;
    always @* begin
        case (unlink_kind)
            LIST_FINE:   unlink_first = fine_q[9:0];
            LIST_COARSE: unlink_first = coarse_head;
            default:     unlink_first = first_q;
        endcase
    end

    // Which candidates are the operation's flow, registered
    reg  [3:0]  cand_is_op;
    integer     g;
    always @(posedge clk)
        for (g = 0; g < 4; g = g + 1)
            cand_is_op[g] <= (cand_flow[g] == op_flow);

    // The reads of an unlink are tested and kept in one cycle, and the
    // writes follow in the next. The flow of a new candidate, from the unlink
    // or from the search, is kept for its entry read.
    reg         unlink_alone;
    reg         unlink_is_head;
    reg  [63:0] unlink_word;
    reg  [9:0]  unlink_next;
    reg  [9:0]  unlink_after;
    reg  [9:0]  unlink_before;
    reg  [9:0]  cand_read_flow;

    always @(posedge clk)
        if (state == S_UNLINK)
            cand_read_flow <= unlink_next;
        else if (state == S_FIRST_LOAD)
            cand_read_flow <= first_q;

    always @(posedge clk) begin
        if (state == S_UNLINK_TEST) begin
            unlink_alone   <= (next_q == op_flow);
            unlink_is_head <= (unlink_first == op_flow);
            unlink_word    <= map_q & ~unlink_bit;
            unlink_next    <= (first_q == op_flow) ? next_q : first_q;
            unlink_after   <= next_q;
            unlink_before  <= prev_q;
        end
    end
    wire        present        = (info_kind != LIST_NONE);

    // The tail of the target list is read in any case, and an empty target
    // is written one cycle later from the registered test
    // The occupancy of a deadline granule, from its map word, is registered
    // in the check
    wire        target_occupied = |(map_q & target_bit);
    wire        target_empty_now = (target_kind == LIST_DEADLINE) ? ~target_occupied : target_empty;
    wire        link_now       = (state == S_HEAD_CHECK & ~present & ~op_remove) | (state == S_LINK_CHECK);
    wire        link_done      = link_empty_now | (state == S_TAIL_WRITE);
    wire        link_deadline  = link_done & (target_kind == LIST_DEADLINE);

    // Occupied words of the deadline calendars
    reg         summary_set;
    reg  [7:0]  summary_set_index;
    // A word that a link fills is marked one cycle later, before any search
    // can read it. A word that an unlink empties is cleared one cycle later;
    // the search, which may read the summary in that cycle, masks it.
    reg         summary_clear;
    reg  [7:0]  summary_clear_index;
    wire [7:0]  summary_index  = summary_clear ? summary_clear_index : summary_set_index;
    wire [63:0] summary_word_hit;
    wire [63:0] summary_word   = map_summary[64 * unlink_port +: 64] &
                                 ~((summary_clear && summary_clear_index[7:6] == unlink_port) ?
                                   summary_word_hit : 64'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            summary_clear       <= 1'b0;
            summary_clear_index <= 8'd0;
            summary_set         <= 1'b0;
            summary_set_index   <= 8'd0;
        end else begin
            summary_set         <= link_empty_now & (target_kind == LIST_DEADLINE);
            summary_set_index   <= {op_port, target_index[11:6]};
            summary_clear       <= unlink_now & (unlink_kind == LIST_DEADLINE) & unlink_alone &
                                   (unlink_word == 64'd0);
            summary_clear_index <= {unlink_port, unlink_index[11:6]};
        end
    end

    // =======================================================================
    // RAM control
    // =======================================================================
    always @* begin
        next_a_addr  = op_flow;    next_a_write = 1'b0; next_a_data = op_flow;
        next_b_addr  = op_flow;    next_b_write = 1'b0; next_b_data = link_first;
        prev_a_addr  = op_flow;    prev_a_write = 1'b0; prev_a_data = op_flow;
        prev_b_addr  = link_first; prev_b_write = 1'b0; prev_b_data = op_flow;
        info_rd_addr = op_flow;    info_wr_addr = op_flow; info_write = 1'b0; info_data = link_entry;
        fine_rd_addr = target_index[9:0]; fine_wr_addr = target_index[9:0];
        fine_write   = 1'b0;       fine_data = {1'b1, op_flow};
        first_wr_addr = {op_port, target_index};
        first_write  = 1'b0;       first_data = op_flow;
        map_wr_addr  = {op_port, target_index[11:6]};
        map_write    = 1'b0;       map_data = map_q | target_bit;

        case (state)
            S_INIT: begin
                info_wr_addr = init_count;
                info_write   = 1'b1;
                info_data    = 72'd0;
                fine_wr_addr = init_count;
                fine_write   = 1'b1;
                fine_data    = 11'd0;
                map_wr_addr  = init_count[7:0];
                map_write    = 1'b1;
                map_data     = 64'd0;
            end

            // Reads have no effect, so idle issues those of every operation
            // it may start, chosen by registered conditions only
            S_IDLE: begin
                next_a_addr   = grant_flow;
                prev_a_addr   = grant_flow;
                info_rd_addr  = stage_flow;
                fine_rd_addr  = stage_valid ? pre_index[9:0] : release_pointer[9:0];
            end

            S_SCAN_READ: begin
                fine_rd_addr = release_pointer[9:0];
            end

            // Only an unlink uses these reads
            S_HEAD_CHECK: begin
                fine_rd_addr  = info_index[9:0];
            end

            S_TAIL_WRITE: begin
                next_a_addr  = prev_q;     next_a_write = 1'b1; next_a_data = op_flow;
                next_b_write = 1'b1;
                prev_a_write = 1'b1;       prev_a_data  = prev_q;
                prev_b_write = 1'b1;
                info_write   = 1'b1;
            end

            S_UNLINK: begin
                if (!unlink_alone) begin
                    next_a_addr  = unlink_before; next_a_write = 1'b1; next_a_data = unlink_after;
                    prev_a_addr  = unlink_after;  prev_a_write = 1'b1; prev_a_data = unlink_before;
                end
                if (unlink_return == RET_HEAD || unlink_return == RET_GRANT) begin
                    info_write = 1'b1;
                    info_data  = 72'd0;
                end
                case (unlink_kind)
                    LIST_FINE: begin
                        fine_wr_addr = unlink_index[9:0];
                        fine_write   = unlink_alone | unlink_is_head;
                        fine_data    = {~unlink_alone, unlink_after};
                    end
                    LIST_DEADLINE: begin
                        first_wr_addr = {unlink_port, unlink_index};
                        first_write   = ~unlink_alone & unlink_is_head;
                        first_data    = unlink_after;
                        map_wr_addr   = {unlink_port, unlink_index[11:6]};
                        map_write     = unlink_alone;
                        map_data      = unlink_word;
                    end
                    default: ;
                endcase
            end

            // The new candidate's entry, from either source, is read here
            S_CAND_READ: begin
                info_rd_addr = cand_read_flow;
            end

            default: ;
        endcase

        // Reads of a head that may start in the last cycle of a link. They
        // are issued in both link cycles, because a read in the first is
        // never used, and this keeps the address select short.
        if (link_reads) begin
            info_rd_addr  = stage_flow;
            fine_rd_addr  = pre_index[9:0];
        end

        // Link writes, the same for every caller
        if (link_empty_now) begin
            next_a_write = 1'b1;
            prev_a_write = 1'b1;
            info_write   = 1'b1;
            case (target_kind)
                LIST_FINE:     fine_write = 1'b1;
                LIST_DEADLINE: begin
                    first_write = 1'b1;
                    map_write   = 1'b1;
                end
                default: ;
            endcase
        end
        if (link_now)
            prev_a_addr = target_first;
    end

    // First-flow and map read addresses, as a flat select on the one-hot
    // state. They reach every block RAM of their tables, so the select is
    // kept flat and apart, and the granule of a grant, read in its start
    // cycle, comes last.
    wire       read_stage  = idle | link_reads;
    wire       read_info   = (state == S_HEAD_CHECK);
    wire       read_search = (state == S_FIRST_READ);
    wire       read_map    = (state == S_MAP_READ);

    (* keep *) wire [13:0] first_read_kept = read_stage  ? {stage_port, pre_index} :
                                             read_info   ? {info_port, info_index} :
                                             read_search ? {unlink_port, search_granule} :
                                                           {op_port, target_index};
    (* keep *) wire [7:0]  map_read_kept   = read_stage  ? {stage_port, pre_index[11:6]} :
                                             read_info   ? {info_port, info_index[11:6]} :
                                             read_map    ? {unlink_port, search_word_index} :
                                                           {op_port, target_index[11:6]};

    assign first_rd_addr = start_grant ? {go_port, grant_index} : first_read_kept;
    assign map_rd_addr   = start_grant ? {go_port, grant_index[11:6]} : map_read_kept;

    // Coarse wheel heads
    wire       coarse_write   = (link_empty_now & (target_kind == LIST_COARSE)) |
                                (unlink_now & (unlink_kind == LIST_COARSE) & ~unlink_alone & unlink_is_head);
    wire [3:0] coarse_address = unlink_now ? unlink_index[3:0] : target_index[3:0];
    wire [9:0] coarse_data    = unlink_now ? unlink_after : op_flow;

    always @(posedge clk) begin
        if (coarse_write) begin
            coarse_first[coarse_address]  <= coarse_data;
            coarse_source[coarse_address] <= coarse_data;
        end
    end

    // One mask and one priority encoder serve the steps of the search
    wire [63:0] search_above  = above(state == S_SEARCH ? search_bit : search_word_index);
    reg  [63:0] summary_above;
    // The lowest set bit is isolated with the carry chain in one cycle and
    // encoded in the next
    wire [63:0] lowest_input  = (state == S_SEARCH_WORD) ? summary_pick : search_masked;
    reg  [63:0] lowest_bit;
    always @(posedge clk)
        lowest_bit <= lowest_input & (~lowest_input + 64'd1);
    wire [5:0]  search_lowest = index_of(lowest_bit);

    // Occupied words, one enable per bit from the port and word decodes
    assign summary_word_hit = bit_of(summary_index[5:0]);
    genvar word;
    generate
        for (word = 0; word < 256; word = word + 1) begin : g_summary
            localparam integer WORD_PORT = word / 64;
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    map_summary[word] <= 1'b0;
                else if ((summary_set | summary_clear) && summary_index[7:6] == WORD_PORT[1:0] &&
                         summary_word_hit[word % 64])
                    map_summary[word] <= summary_set;
            end
        end
    endgenerate

    // =======================================================================
    // Candidates
    // =======================================================================
    // The first entry of each port's earliest granule, with its deadline and
    // length, and the key bounds that keep the port's entries within one
    // calendar turn. Every update goes through one write port.
    // The key of a granule found by the search, in two steps while its head
    // is read
    reg  [23:0] search_base;
    reg  [11:0] search_offset;
    reg  [23:0] search_key;
    always @(posedge clk) begin
        search_base   <= cand_key[unlink_port];
        search_offset <= search_granule - cand_key[unlink_port][11:0];
        search_key    <= search_base + {12'd0, search_offset};
    end
    // A link into a deadline calendar updates the candidate in the cycle
    // after it, from comparisons made while the link waited for its reads
    reg         cand_link;
    reg         link_first_cand;
    reg  [1:0]  link_port;
    reg  [9:0]  link_flow;
    reg  [23:0] link_key;
    reg  [31:0] link_deadline_time;
    reg  [10:0] link_length;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_link       <= 1'b0;
            link_first_cand <= 1'b0;
        end else begin
            cand_link       <= link_deadline;
            link_first_cand <= ~op_busy | key_before(target_key, op_cand_key);
        end
    end

    always @(posedge clk) begin
        if (link_deadline) begin
            link_port          <= op_port;
            link_flow          <= op_flow;
            link_key           <= target_key;
            link_deadline_time <= op_deadline;
            link_length        <= op_length;
        end
    end

    reg  [1:0]  cand_port;
    reg         cand_valid_en, cand_valid_d;
    reg         cand_flow_en,  cand_key_en, cand_entry_en;
    reg  [9:0]  cand_flow_d;
    reg  [23:0] cand_key_d;
    reg  [31:0] cand_deadline_d;
    reg  [10:0] cand_length_d;

    always @* begin
        cand_port       = unlink_port;
        cand_valid_en   = 1'b0;
        cand_valid_d    = 1'b1;
        cand_flow_en    = 1'b0;
        cand_key_en     = 1'b0;
        cand_entry_en   = 1'b0;
        cand_flow_d     = first_q;
        cand_key_d      = search_key;
        cand_deadline_d = info_deadline;
        cand_length_d   = info_length;
        if (cand_link) begin
            cand_port       = link_port;
            cand_valid_en   = link_first_cand;
            cand_flow_en    = link_first_cand;
            cand_key_en     = link_first_cand;
            cand_entry_en   = link_first_cand;
            cand_flow_d     = link_flow;
            cand_key_d      = link_key;
            cand_deadline_d = link_deadline_time;
            cand_length_d   = link_length;
        end else begin
            case (state)
                S_UNLINK: begin
                    cand_flow_en = (unlink_kind == LIST_DEADLINE) & unlink_candidate & ~unlink_alone;
                    cand_flow_d  = unlink_next;
                end
                S_SEARCH_WORD: begin
                    cand_valid_en = ~summary_any;
                    cand_valid_d  = 1'b0;
                end
                S_FIRST_LOAD: begin
                    cand_flow_en = 1'b1;
                    cand_key_en  = 1'b1;
                end
                S_CAND_LOAD:  cand_entry_en = 1'b1;
                default: ;
            endcase
        end
    end



    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_cand
            localparam [1:0] SLOT_PORT = slot;
            wire selected = (cand_port == SLOT_PORT);
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    cand_valid[slot]    <= 1'b0;
                    cand_flow[slot]     <= 10'd0;
                    cand_key[slot]      <= 24'd0;
                    cand_deadline[slot] <= 32'd0;
                    cand_length[slot]   <= 11'd0;
                end else if (selected) begin
                    if (cand_valid_en)
                        cand_valid[slot] <= cand_valid_d;
                    if (cand_flow_en)
                        cand_flow[slot] <= cand_flow_d;
                    if (cand_key_en)
                        cand_key[slot] <= cand_key_d;
                    if (cand_entry_en) begin
                        cand_deadline[slot] <= cand_deadline_d;
                        cand_length[slot]   <= cand_length_d;
                    end
                end
            end
        end
    endgenerate

    // =======================================================================
    // Sequencer
    // =======================================================================
    wire finish_to_idle = (unlink_return == RET_GRANT) | ((unlink_return == RET_HEAD) & op_remove);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= S_INIT;
            init_count        <= 10'd0;
            init_last         <= 1'b0;
            op_flow           <= 10'd0;
            op_remove         <= 1'b0;
            op_port           <= 2'd0;
            op_length         <= 11'd0;
            op_deadline       <= 32'd0;
            op_release        <= 24'd0;
            op_gap            <= 13'd0;
            target_kind       <= LIST_NONE;
            target_index      <= 12'd0;
            target_key        <= 24'd0;
            link_first        <= 10'd0;
            target_was_empty  <= 1'b0;
            unlink_kind       <= LIST_NONE;
            unlink_port       <= 2'd0;
            unlink_index      <= 12'd0;
            unlink_return     <= RET_HEAD;
            unlink_candidate  <= 1'b0;
            search_word       <= 64'd0;
            search_bit        <= 6'd0;
            search_word_index <= 6'd0;
            search_masked     <= 64'd0;
            search_found      <= 1'b0;
            summary_all       <= 64'd0;
            summary_above     <= 64'd0;
            summary_pick      <= 64'd0;
            summary_any       <= 1'b0;
            search_granule    <= 12'd0;
            release_pointer   <= 24'd0;
            migrated          <= 1'b1;
            coarse_valid      <= 16'd0;
            pre_kind          <= LIST_NONE;
            pre_index         <= 12'd0;
            pre_key           <= 24'd0;
            pre_ready         <= 1'b0;
            pre_quiet         <= 1'b0;
            quiet             <= 3'd0;
            gr_valid          <= 1'b0;
            gr_flow           <= 10'd0;
        end else begin
            pre_kind  <= place_kind;
            pre_index <= place_index;
            pre_key   <= place_key;
            pre_quiet <= place_quiet;
            pre_ready <= pre_quiet & place_quiet;

            if (grant_taken)
                gr_valid <= 1'b0;

            // A head operation may start in any idle cycle and in the last
            // cycle of a link, so its registers are loaded in all of them.
            // The other operations started from idle override op_flow.
            if (idle || link_last) begin
                op_flow       <= stage_flow;
                op_remove     <= stage_remove;
                op_port       <= stage_port;
                op_length     <= stage_data[79:69];
                op_deadline   <= stage_deadline;
                op_release    <= stage_release;
                op_gap        <= stage_data[12:0];
                target_kind   <= pre_kind;
                target_index  <= pre_index;
                target_key    <= pre_key;
                unlink_return <= RET_HEAD;
            end

            case (state)
                // -----------------------------------------------------------
                S_INIT: begin
                    init_count <= init_count + 10'd1;
                    init_last  <= (init_count == 10'd1022);
                    if (init_last) begin
                        state           <= S_IDLE;
                        release_pointer <= now_granule;
                        migrated        <= 1'b1;
                    end
                end

                // -----------------------------------------------------------
                S_IDLE: begin
                    if (start_grant) begin
                        op_flow          <= grant_flow;
                        unlink_kind      <= LIST_DEADLINE;
                        unlink_port      <= go_port;
                        unlink_index     <= grant_index;
                        unlink_return    <= RET_GRANT;
                        gr_valid         <= 1'b1;
                        gr_flow          <= grant_flow;
                        state            <= S_UNLINK_WAIT;
                    end else if (start_head) begin
                        state <= S_HEAD_WAIT;
                    end else if (start_scan) begin
                        state <= S_SCAN_WAIT;
                    end else if (start_migrate) begin
                        state <= S_MIGRATE_START;
                    end else if (mark_migrated) begin
                        migrated <= 1'b1;
                    end
                end

                // -----------------------------------------------------------
                // The entry is read from op_flow, the default address, in the
                // next cycle
                S_MIGRATE_START: begin
                    op_flow          <= coarse_source_q;
                    unlink_kind      <= LIST_COARSE;
                    unlink_index     <= {8'd0, slot_next};
                    unlink_return    <= RET_MIGRATE;
                    state            <= S_MIGRATE_READ;
                end

                S_MIGRATE_READ: state <= S_UNLINK_WAIT;

                // The entry is read from op_flow in this cycle
                S_SCAN_READ: state <= S_UNLINK_WAIT;

                // -----------------------------------------------------------
                S_SCAN_WAIT: state <= S_SCAN_CHECK;

                S_SCAN_CHECK: begin
                    if (!fine_q[10]) begin
                        release_pointer <= release_pointer + 24'd1;
                        if (release_pointer[8:0] == 9'h1FF)
                            migrated <= 1'b0;
                        state <= S_IDLE;
                    end else begin
                        op_flow          <= fine_q[9:0];
                        unlink_kind      <= LIST_FINE;
                        unlink_index     <= {2'b00, release_pointer[9:0]};
                        unlink_return    <= RET_RELEASE;
                        state            <= S_SCAN_READ;
                    end
                end

                // -----------------------------------------------------------
                S_HEAD_WAIT: state <= S_HEAD_CHECK;

                S_HEAD_CHECK: begin
                    if (present) begin
                        unlink_kind      <= info_kind;
                        unlink_port      <= info_port;
                        unlink_index     <= info_index;
                        state            <= S_UNLINK_WAIT;
                    end else if (op_remove) begin
                        state <= S_IDLE;
                    end else begin
                        link_first       <= target_first;
                        target_was_empty <= target_empty_now;
                        state            <= S_TAIL_WAIT;
                    end
                end

                // -----------------------------------------------------------
                S_PLACE: state <= S_PLACE_LOAD;

                // The placement reaches the pre registers at the end of this
                // cycle and the target in the next
                S_PLACE_LOAD: state <= S_PLACE_TAKE;

                S_PLACE_TAKE: begin
                    target_kind  <= pre_kind;
                    target_index <= pre_index;
                    target_key   <= pre_key;
                    state        <= S_LINK_READ;
                end

                S_LINK_READ: state <= S_LINK_WAIT;
                S_LINK_WAIT: state <= S_LINK_CHECK;

                S_LINK_CHECK: begin
                    link_first       <= target_first;
                    target_was_empty <= target_empty_now;
                    state            <= S_TAIL_WAIT;
                end

                S_TAIL_WAIT:  state <= ~target_was_empty ? S_TAIL_WRITE :
                                       start_overlap     ? S_HEAD_WAIT  : S_IDLE;
                S_TAIL_WRITE: state <= start_overlap ? S_HEAD_WAIT : S_IDLE;

                // -----------------------------------------------------------
                // Whether the entry is its port's candidate. A granted entry
                // is by construction; for a head the flow has been in
                // op_flow for long enough for the registered match.
                S_UNLINK_WAIT: begin
                    unlink_candidate <= (unlink_return == RET_GRANT) |
                                        ((unlink_kind == LIST_DEADLINE) & cand_valid[unlink_port] &
                                         cand_is_op[unlink_port]);
                    state            <= S_UNLINK_TEST;
                end
                S_UNLINK_TEST: state <= S_UNLINK;

                S_UNLINK: begin
                    if (unlink_kind == LIST_COARSE && unlink_alone)
                        coarse_valid[unlink_index[3:0]] <= 1'b0;

                    if (unlink_return == RET_RELEASE || unlink_return == RET_MIGRATE) begin
                        op_port     <= info_port;
                        op_length   <= info_length;
                        op_deadline <= info_deadline;
                        op_gap      <= info_gap;
                        op_release  <= info_deadline[31:8] - {{11{info_gap[12]}}, info_gap};
                        op_remove   <= 1'b0;
                    end

                    if (unlink_kind == LIST_DEADLINE && unlink_candidate) begin
                        if (!unlink_alone) begin
                            state <= S_CAND_READ;
                        end else begin
                            search_word       <= unlink_word;
                            search_bit        <= unlink_index[5:0];
                            search_word_index <= unlink_index[11:6];
                            state             <= S_SEARCH;
                        end
                    end else begin
                        state <= finish_to_idle                 ? S_IDLE      :
                                 (unlink_return == RET_RELEASE) ? S_LINK_READ : S_PLACE;
                    end
                end

                // -----------------------------------------------------------
                // Next occupied granule after the emptied one, in circular
                // order: the rest of its word, then the following words
                S_SEARCH: begin
                    search_masked <= search_word & search_above;
                    summary_all   <= summary_word;
                    state         <= S_SEARCH_TEST;
                end

                S_SEARCH_TEST: begin
                    search_found <= (search_masked != 64'd0);
                    state        <= S_SEARCH_PICK;
                end

                S_SEARCH_PICK: begin
                    if (search_found) begin
                        state <= S_SEARCH_FOUND;
                    end else begin
                        summary_above <= summary_all & search_above;
                        state         <= S_SEARCH_SUM;
                    end
                end

                S_SEARCH_SUM: begin
                    summary_pick <= (summary_above != 64'd0) ? summary_above : summary_all;
                    summary_any  <= (summary_all != 64'd0);
                    state        <= S_SEARCH_WORD;
                end

                S_SEARCH_FOUND: begin
                    search_granule <= {search_word_index, search_lowest};
                    state          <= S_FIRST_READ;
                end

                S_SEARCH_WORD: begin
                    if (summary_any)
                        state <= S_SEARCH_NEXT;
                    else
                        state <= finish_to_idle ? S_IDLE : S_PLACE_HOLD;
                end

                S_PLACE_HOLD: state <= S_PLACE;

                S_SEARCH_NEXT: begin
                    search_word_index <= search_lowest;
                    state             <= S_MAP_READ;
                end

                S_MAP_READ: state <= S_MAP_WAIT;
                S_MAP_WAIT: state <= S_MAP_SCAN;

                S_MAP_SCAN: begin
                    search_masked <= map_q;
                    state         <= S_SEARCH_TEST;
                end

                S_FIRST_READ: state <= S_FIRST_WAIT;
                S_FIRST_WAIT: state <= S_FIRST_LOAD;

                S_FIRST_LOAD: state <= S_CAND_READ;
                S_CAND_READ:  state <= S_CAND_WAIT;
                S_CAND_WAIT:  state <= S_CAND_LOAD;
                S_CAND_LOAD:  state <= finish_to_idle ? S_IDLE : S_PLACE;

                default: state <= S_IDLE;
            endcase


            // A released head takes its clamped deadline key here, apart from
            // the unlink's other branches, to keep the key's load enable short
            if (unlink_now && unlink_return == RET_RELEASE) begin
                target_kind  <= LIST_DEADLINE;
                target_index <= release_key[11:0];
                target_key   <= release_key;
            end

            // List heads kept in registers
            if (link_empty_now && target_kind == LIST_COARSE)
                coarse_valid[target_index[3:0]] <= 1'b1;

            // Quiet cycles for the arbiter
            if (!idle || gr_valid || taken || cand_link)
                quiet <= 3'd0;
            else if (quiet != 3'd4)
                quiet <= quiet + 3'd1;
        end
    end

    function key_before;
        input [23:0] first_key;
        input [23:0] second_key;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [23:0] difference;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            difference = first_key - second_key;
            key_before = difference[23];
        end
    endfunction

    // =======================================================================
    // Port buckets
    // =======================================================================
    // The guaranteed bucket is charged only for a grant of the first level
    reg  [1:0]  gr_port;
    reg  [10:0] gr_charge;
    reg  [31:0] grant_deadline;
    reg         gr_first;
    reg  [8:0]  gr_words;

    wire signed [13:0] guaranteed_level [0:3];
    wire signed [13:0] cap_level        [0:3];
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [13:0] guaranteed_state [0:3];
    wire signed [13:0] cap_state        [0:3];
    /* verilator lint_on UNUSEDSIGNAL */

    assign gr_deadline = grant_deadline[23:0];

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            wire charge = taken & (gr_port == port);

            sched_bucket #(.DEPTH(1542), .FLOOR(1542)) u_guaranteed (
                .clk       (clk),
                .rst_n     (rst_n),
                .rate      (port_rate[10 * port +: 10]),
                .charge_en (charge & gr_first),
                .charge    (gr_charge),
                .level     (guaranteed_state[port]),
                .reading   (guaranteed_level[port]),
                .credit    (guaranteed_credit[port])
            );

            sched_bucket #(.FIXED_RATE(1), .DEPTH(3084)) u_cap (
                .clk       (clk),
                .rst_n     (rst_n),
                .rate      (10'd500),
                .charge_en (charge),
                .charge    (gr_charge),
                .level     (cap_state[port]),
                .reading   (cap_level[port]),
                .credit    (cap_credit[port])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (start_grant) begin
            gr_port     <= go_port;
            gr_charge   <= cand_length[go_port] + LAYER1_EXTRA;
            grant_deadline <= cand_deadline[go_port];
            gr_first    <= go_first;
            gr_words    <= cand_words[go_port];
        end
    end

    // =======================================================================
    // Grant accounting
    // =======================================================================
    reg  [31:0] late_threshold;
    reg  [31:0] lateness_max;
    reg         start_error;

    // Frames granted and not started, with their encapsulated words in
    // grant order. Frames start in grant order, so a start returns the words
    // of the oldest grant. Grants also stop at 64 frames, which 384 words
    // reach only with frames of 40 bytes or less. A start is registered.
    // The frame and word counts change in the same cycle, so OUTSTANDING
    // never shows one without the other. Whether each port's candidate fits
    // is registered, and arbitration picks the port's flag.
    reg  [5:0]  granted_write, granted_read;
    reg  [8:0]  granted_fifo [0:63];

    reg  [9:0]  room_left;
    always @(posedge clk)
        room_left <= 10'd384 - granted_words;

    genvar room_port;
    generate
        for (room_port = 0; room_port < 4; room_port = room_port + 1) begin : g_room
            always @(posedge clk)
                grant_room[room_port] <= (outstanding == 7'd0) |
                                         (({1'b0, cand_words[room_port]} <= room_left) &
                                          (outstanding != 7'd64));
        end
    endgenerate
    reg         start_seen;
    reg         outstanding_any;
    wire        frame_start   = start_seen & outstanding_any;
    wire [8:0]  started_words = granted_fifo[granted_read];

    always @(posedge clk)
        if (taken)
            granted_fifo[granted_write] <= gr_words;

    // Lateness is taken for the handshake cycle and judged in the cycles after
    reg         sample_valid, judge_valid;
    reg  [1:0]  sample_port, judge_port;
    reg  [31:0] sample_lateness, judge_lateness;
    reg         judge_late;
    reg  [31:0] now_last;

    always @(posedge clk) begin
        now_last        <= now;
        sample_lateness <= now_last - grant_deadline;
        sample_port     <= gr_port;
        judge_lateness  <= sample_lateness;
        judge_port      <= sample_port;
        judge_late      <= ~sample_lateness[31] & (sample_lateness > late_threshold);
    end

    // Host writes are decoded here and applied a cycle later, which keeps
    // the address decode out of the lateness compare
    reg         max_write, threshold_write, status_write;
    reg  [31:0] write_data;

    always @(posedge clk)
        write_data <= bus_wdata;

    // A host write and a larger value in the same cycle: the write applies
    // first, then the larger value
    wire        max_above = judge_valid & ~judge_lateness[31] &
                            (judge_lateness > (max_write ? write_data : lateness_max));

    // Grant and late frame counters, GRANTS_p at p and LATE_FRAMES_p at 4 + p.
    // A counter is read in one cycle and written in the next. Two copies give
    // the increment and the bus their own read port, so a read in the cycle
    // of an increment returns the old value. The two increments of a grant
    // are two cycles apart and grants at least eight, so they never meet.
    reg         read_strobe, access_strobe;
    reg  [7:0]  read_address;
    reg  [31:0] count_inc [0:7];
    reg  [31:0] count_bus [0:7];
    reg         count_write;
    reg  [2:0]  count_index_q;
    reg  [31:0] count_value;
    wire        count_late  = judge_valid & judge_late;
    wire [2:0]  count_index = taken ? {1'b0, gr_port} : {1'b1, judge_port};
    wire [2:0]  count_target = clearing ? init_count[2:0] : count_index_q;
    wire [31:0] count_data   = clearing ? 32'd0 : count_value + 32'd1;
    wire [31:0] count_read   = count_bus[read_address[2:0]];

    always @(posedge clk) begin
        count_write   <= taken | count_late;
        count_index_q <= count_index;
        count_value   <= count_inc[count_index];
        if (count_write || clearing) begin
            count_inc[count_target] <= count_data;
            count_bus[count_target] <= count_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid   <= 1'b0;
            judge_valid    <= 1'b0;
            outstanding    <= 7'd0;
            outstanding_any <= 1'b0;
            start_seen     <= 1'b0;
            granted_words  <= 10'd0;
            granted_write  <= 6'd0;
            granted_read   <= 6'd0;
            late_threshold <= 32'd0;
            lateness_max   <= 32'd0;
            late_frame     <= 1'b0;
            start_error    <= 1'b0;
            max_write       <= 1'b0;
            threshold_write <= 1'b0;
            status_write    <= 1'b0;
        end else begin
            max_write       <= bus_we && bus_addr == 8'h11;
            threshold_write <= bus_we && bus_addr == 8'h10;
            status_write    <= bus_we && bus_addr == 8'h13;

            sample_valid <= taken;
            judge_valid  <= sample_valid;

            granted_words <= granted_words + (taken ? {1'b0, gr_words} : 10'd0) -
                             (frame_start ? {1'b0, started_words} : 10'd0);
            start_seen <= enc_start;
            if (taken & ~frame_start) begin
                outstanding     <= outstanding + 7'd1;
                outstanding_any <= 1'b1;
            end else if (frame_start & ~taken) begin
                outstanding     <= outstanding - 7'd1;
                outstanding_any <= (outstanding != 7'd1);
            end
            if (taken)
                granted_write <= granted_write + 6'd1;
            if (frame_start)
                granted_read <= granted_read + 6'd1;

            if (start_seen && !taken && !outstanding_any)
                start_error <= 1'b1;
            else if (status_write && write_data[1])
                start_error <= 1'b0;

            late_frame <= count_late;

            if (threshold_write)
                late_threshold <= write_data;

            if (max_above)
                lateness_max <= judge_lateness;
            else if (max_write)
                lateness_max <= write_data;
        end
    end

    // =======================================================================
    // Register bus
    // =======================================================================
    // 8'h13 is a status word: bit 0 head FIFO overflow, bit 1 encapsulator
    // start without a grant, both cleared by writing 1. Every access is
    // acknowledged two cycles after its strobe, and a read takes its value
    // in the cycle after the strobe, when the bucket readings of that cycle
    // are registered.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_strobe   <= 1'b0;
            access_strobe <= 1'b0;
            read_address  <= 8'd0;
            bus_ack       <= 1'b0;
            bus_rdata     <= 32'd0;
        end else begin
            read_strobe   <= bus_re;
            access_strobe <= bus_re | bus_we;
            if (bus_re)
                read_address <= bus_addr;
            bus_ack <= access_strobe;

            bus_rdata <= 32'd0;
            if (read_strobe) begin
                case (read_address)
                    8'h00, 8'h01, 8'h02, 8'h03:
                        bus_rdata <= {{18{guaranteed_level[read_address[1:0]][13]}},
                                      guaranteed_level[read_address[1:0]]};
                    8'h04, 8'h05, 8'h06, 8'h07:
                        bus_rdata <= {{18{cap_level[read_address[1:0]][13]}}, cap_level[read_address[1:0]]};
                    8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F:
                        bus_rdata <= count_read;
                    8'h10:   bus_rdata <= late_threshold;
                    8'h11:   bus_rdata <= lateness_max;
                    8'h12:   bus_rdata <= {6'd0, granted_words, 9'd0, outstanding};
                    8'h13:   bus_rdata <= {30'd0, start_error, overflow};
                    default: bus_rdata <= 32'd0;
                endcase
            end
        end
    end

endmodule
