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
    input  wire [31:0]  hd_release,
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

    // Declared ahead of their first use, for simulators that need it
    reg  [9:0]  op_flow;
    reg  [1:0]  op_port;
    reg  [10:0] op_length;
    reg  [31:0] op_deadline;
    reg  [9:0]  op_index;
    reg  [3:0]  record_index;
    wire [13:0] pop_granule;
    wire        ins_next_hit;
    wire        inject;
    wire [41:0] unlink_record;
    reg         none_pending;
    reg  [31:0] grant_deadline;

    // =======================================================================
    // Constants
    // =======================================================================
    localparam [1:0] LIST_PAST      = 2'd0;
    localparam [1:0] LIST_FINE      = 2'd1;
    localparam [1:0] LIST_COARSE    = 2'd2;

    localparam [2:0] LOC_NONE       = 3'd0;
    localparam [2:0] LOC_FINE       = 3'd1;
    localparam [2:0] LOC_COARSE     = 3'd2;
    localparam [2:0] LOC_PAST       = 3'd3;
    localparam [2:0] LOC_DEADLINE   = 3'd4;

    localparam [2:0] SOURCE_NONE    = 3'd0;
    localparam [2:0] SOURCE_FINE    = 3'd1;
    localparam [2:0] SOURCE_COARSE  = 3'd2;
    localparam [2:0] SOURCE_PENDING = 3'd3;
    localparam [2:0] SOURCE_WALK    = 3'd4;

    localparam [4:0] C_INIT            = 5'd0;
    localparam [4:0] C_IDLE            = 5'd1;
    localparam [4:0] C_HEAD_WAIT       = 5'd2;
    localparam [4:0] C_HEAD_CHECK      = 5'd3;
    localparam [4:0] C_EXCL_DRAIN      = 5'd4;
    localparam [4:0] C_EXCL_READ       = 5'd5;
    localparam [4:0] C_EXCL_WAIT       = 5'd6;
    localparam [4:0] C_EXCL_CHECK      = 5'd7;
    localparam [4:0] C_EXCL_DEADLINE   = 5'd8;
    localparam [4:0] C_UNLINK_READ     = 5'd9;
    localparam [4:0] C_UNLINK_WAIT     = 5'd10;
    localparam [4:0] C_UNLINK_NEAR     = 5'd11;
    localparam [4:0] C_UNLINK_WAIT_FAR = 5'd12;
    localparam [4:0] C_UNLINK_FAR      = 5'd13;
    localparam [4:0] C_PLACE           = 5'd15;
    localparam [4:0] C_PLACE_TAKE      = 5'd16;
    localparam [4:0] C_PLACE_WAIT      = 5'd17;
    localparam [4:0] C_PLACE_CHECK     = 5'd18;
    localparam [4:0] C_SPLICE_WAIT     = 5'd19;
    localparam [4:0] C_SPLICE_JOIN     = 5'd20;
    localparam [4:0] C_SPLICE_SECOND   = 5'd21;
    localparam [4:0] C_MIGRATE_WAIT    = 5'd22;
    localparam [4:0] C_MIGRATE_TAKE    = 5'd23;
    localparam [4:0] C_UNLINK_FOUND    = 5'd24;

    localparam [10:0] LAYER1_EXTRA = 11'd20;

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
    // its release granule is R / 256 rounded up. A head whose release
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

    // Second register, with the sums for the release granule. A head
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

    // Third register, with the release granule chosen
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

    always @(posedge clk) begin
        ready_flow     <= timed_flow;
        ready_remove   <= timed_remove;
        ready_port     <= timed_port;
        ready_length   <= timed_length;
        ready_deadline <= timed_deadline;
        ready_release  <= gap_below ? timed_after_deadline :
                          gap_above ? timed_before_deadline : timed_release_up;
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
    // Sixteen entries and an output stage. An entry of the flow whose grant
    // is taken is voided, because the flow state engine issued it before
    // the grant and it describes the frame just granted. The voiding acts
    // in the cycle after the handshake, on the entries held in that cycle,
    // which include the one offered in the handshake cycle. Whether a FIFO
    // entry is of the granted flow is registered a cycle ahead; gr_flow is
    // set at least a cycle before its grant can be taken and held after it.
    reg  [79:0] fifo_mem  [0:15];
    reg  [9:0]  fifo_flow [0:15];
    reg  [15:0] fifo_void;
    reg  [3:0]  fifo_wr;
    reg  [3:0]  fifo_rd;
    reg  [4:0]  fifo_count;
    reg         fifo_full;
    reg         fifo_any;
    wire        fifo_push  = ready_valid & ~fifo_full;

    reg         stage_valid;
    reg         stage_settled;
    reg         stage_void;
    reg  [79:0] stage_data;

    wire [9:0]  stage_flow     = stage_data[79:70];
    wire        stage_remove   = stage_data[69];
    wire [1:0]  stage_port     = stage_data[68:67];
    wire [10:0] stage_length   = stage_data[66:56];
    wire [31:0] stage_deadline = stage_data[55:24];
    wire [23:0] stage_release  = stage_data[23:0];

    wire        stage_pop;
    // The stage is refilled in the cycle after a pop, so that the refill
    // does not wait for the sequencer's decision
    wire        stage_load = ~stage_valid & fifo_any;
    wire [4:0]  fifo_count_next = fifo_count + {4'd0, fifo_push} - {4'd0, stage_load};

    reg         overflow;
    integer     f;

    wire        ready_of_grant = (ready_flow == gr_flow);
    reg  [15:0] fifo_of_grant;

    always @(posedge clk) begin
        for (f = 0; f < 16; f = f + 1)
            fifo_of_grant[f] <= (fifo_push && fifo_wr == f[3:0]) ? ready_of_grant
                                                                  : (fifo_flow[f] == gr_flow);
    end

    always @(posedge clk) begin
        if (fifo_push) begin
            fifo_mem[fifo_wr]  <= {ready_flow, ready_remove, ready_port, ready_length, ready_deadline,
                                   ready_release};
            fifo_flow[fifo_wr] <= ready_flow;
        end
        if (stage_load)
            stage_data <= fifo_mem[fifo_rd];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_wr     <= 4'd0;
            fifo_rd     <= 4'd0;
            fifo_count  <= 5'd0;
            fifo_full   <= 1'b0;
            fifo_any    <= 1'b0;
            fifo_void   <= 16'd0;
            stage_valid <= 1'b0;
            stage_settled <= 1'b0;
            stage_void  <= 1'b0;
            overflow    <= 1'b0;
        end else begin
            if (taken)
                fifo_void <= fifo_void | fifo_of_grant;
            fifo_count <= fifo_count_next;
            fifo_full  <= fifo_count_next[4];
            fifo_any   <= (fifo_count_next != 5'd0);
            if (fifo_push) begin
                fifo_wr                  <= fifo_wr + 4'd1;
                fifo_void[fifo_wr]  <= ready_void | (taken & ready_of_grant);
            end
            if (ready_valid & fifo_full)
                overflow <= 1'b1;
            else if (bus_we && bus_addr == 8'h13 && bus_wdata[0])
                overflow <= 1'b0;

            stage_settled <= ~stage_load;
            if (stage_load) begin
                fifo_rd     <= fifo_rd + 4'd1;
                stage_valid <= 1'b1;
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
    // Eligibility lists
    // =======================================================================
    // Every list of the eligibility calendar, and the two release lists, is
    // kept in arrival order with a record of its first, second, last and
    // second last flow. NEXT of a flow holds the flow two places behind it
    // and PREV the flow one place before it, so that a walk of the list
    // issues one NEXT read in every cycle although each read takes two.
    // Record: {two or more, valid, first, second, last, second last}. The
    // first bit spares the compare of first and last wherever a record is
    // used.
    reg  [9:0]  enext_addr, enext_data;
    reg         enext_write;
    wire [9:0]  enext_q;
    wire [9:0]  walk_next_q;
    wire [9:0]  walk_address;

    reg  [9:0]  eprev_rd_addr, eprev_wr_addr, eprev_data;
    reg         eprev_write;
    wire [9:0]  eprev_q;

    reg  [9:0]  fine_rd_addr, fine_wr_addr;
    reg         fine_write;
    reg  [41:0] fine_data;
    wire [41:0] fine_q;

    reg  [9:0]  loc_addr;
    reg         loc_write;
    reg  [16:0] loc_data;
    wire [16:0] loc_q;

    reg         entry_write;
    wire [44:0] entry_q;

    sched_link_ram #(.WIDTH(10), .ADDR_WIDTH(10)) u_next (
        .clk       (clk),
        .a_addr    (enext_addr),
        .a_wr_en   (enext_write),
        .a_wr_data (enext_data),
        .a_rd_data (enext_q),
        .b_addr    (walk_address),
        .b_wr_en   (1'b0),
        .b_wr_data (10'd0),
        .b_rd_data (walk_next_q)
    );

    sched_ram #(.WIDTH(10), .ADDR_WIDTH(10)) u_prev (
        .clk     (clk),
        .rd_addr (eprev_rd_addr),
        .rd_data (eprev_q),
        .wr_en   (eprev_write),
        .wr_addr (eprev_wr_addr),
        .wr_data (eprev_data)
    );

    // Fine wheel records, one per granule of the current and next slot
    sched_ram #(.WIDTH(42), .ADDR_WIDTH(10)) u_fine (
        .clk     (clk),
        .rd_addr (fine_rd_addr),
        .rd_data (fine_q),
        .wr_en   (fine_write),
        .wr_addr (fine_wr_addr),
        .wr_data (fine_data)
    );

    // Where each flow's entry is: {state, granule}. Port A takes the
    // deadline calendar placements, port B the sequencer.
    wire        placed_valid;
    wire [9:0]  placed_flow;
    wire [13:0] placed_granule;

    sched_link_ram #(.WIDTH(17), .ADDR_WIDTH(10)) u_loc (
        .clk       (clk),
        .a_addr    (placed_flow),
        .a_wr_en   (placed_valid),
        .a_wr_data ({LOC_DEADLINE, placed_granule}),
        .a_rd_data (),
        .b_addr    (loc_addr),
        .b_wr_en   (loc_write),
        .b_wr_data (loc_data),
        .b_rd_data (loc_q)
    );

    // Port, deadline and length of each entry, for the release walk
    sched_ram #(.WIDTH(45), .ADDR_WIDTH(10)) u_entry (
        .clk     (clk),
        .rd_addr (walk_address),
        .rd_data (entry_q),
        .wr_en   (entry_write),
        .wr_addr (op_flow),
        .wr_data ({op_port, op_deadline, op_length})
    );

    // Coarse wheel records, in distributed RAM. The record of the next
    // slot is read into a register for its migration, and the sequencer
    // reads the others at a register address.
    reg  [41:0] coarse_record [0:15];
    reg  [3:0]  coarse_addr;
    reg         coarse_write;
    reg  [41:0] coarse_data;
    wire [41:0] coarse_q      = coarse_record[op_index[3:0]];
    wire [41:0] coarse_unlink = coarse_record[record_index];
    reg  [41:0] coarse_head;
    reg         coarse_head_ok;
    wire [3:0]  slot_next_read;

    always @(posedge clk) begin
        if (coarse_write)
            coarse_record[coarse_addr] <= coarse_data;
        coarse_head <= coarse_record[slot_next_read];
    end

    // =======================================================================
    // Sequencer state
    // =======================================================================
    (* fsm_encoding = "one-hot" *)
    reg  [4:0]  state;
    reg  [9:0]  init_count;
    reg         init_last;

    // Operation and its entry
    reg         op_remove;
    reg  [23:0] op_release;
    reg         op_void;
    reg         op_migrate;
    reg  [1:0]  op_kind;
    reg  [13:0] op_granule;
    reg         exclusive;
    reg         unlink_sent;
    reg         unlink_finished;
    reg         deadline_op;
    reg         placed_seen;
    reg  [13:0] placed_at;
    reg         splice_resume;
    reg         splice_deadline;

    // Record of an unlink and its neighbours of the flow, two before,
    // one before, one behind and two behind
    reg  [2:0]  record_source;
    reg  [41:0] record;
    reg  [9:0]  near_before, near_behind;

    // Second NEXT write of a splice
    reg  [9:0]  splice_address, splice_data;

    // Release pointer: the next granule of the fine wheel to be released.
    // Slot s of 512 granules is in the coarse wheel at s mod 16 until it is
    // moved to the fine wheel, one slot ahead of the pointer.
    reg  [23:0] release_pointer;
    reg         migrated;

    // Release lists: pending holds heads released while the walk is busy,
    // in release order, and the walk takes it whole once its own list ends
    reg  [41:0] pending;

    wire [23:0] now_granule = now[31:8];
    wire        idle        = (state == C_IDLE);

    // =======================================================================
    // Placement
    // =======================================================================
    // The head at the FIFO output is placed while it waits, and an
    // operation's own entry is placed in C_PLACE
    wire        place_op      = (state == C_PLACE);
    wire [23:0] place_release = place_op ? op_release : stage_release;
    wire [1:0]  place_kind;
    wire [9:0]  place_index;
    wire [13:0] place_granule;

    reg  [14:0] slot_plus_one, slot_plus_far;
    reg  [23:0] key_low, key_high;

    // Deadline keys are kept between 256 granules before and 3,071 after the
    // current granule. A head released into a deadline calendar lies at most
    // P or W before its deadline, 3,013 granules at most, so the window
    // leaves 768 granules (1.6 ms) of lateness before two keys could share
    // an index in the 4,096-granule calendar.
    always @(posedge clk) begin
        slot_plus_one <= release_pointer[23:9] + 15'd1;
        slot_plus_far <= release_pointer[23:9] + 15'd17;
        key_low       <= now_granule - 24'd256;
        key_high      <= now_granule + 24'd3071;
    end

    sched_place u_place (
        .clk             (clk),
        .release_granule (place_release),
        .release_pointer (release_pointer),
        .slot_plus_one   (slot_plus_one),
        .slot_plus_far   (slot_plus_far),
        .next_slot_fine  (migrated | (place_op & op_migrate)),
        .kind            (place_kind),
        .index           (place_index),
        .granule         (place_granule)
    );

    // The result for the stage entry is used once the entry and the pointer
    // have been stable for the cycle that the placement registers, and the
    // cycle before it, in which the slot compares follow the pointer
    wire        pointer_moving;
    reg         pointer_moved;
    reg         place_ready;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pointer_moved <= 1'b1;
            place_ready   <= 1'b0;
        end else begin
            pointer_moved <= pointer_moving;
            place_ready   <= stage_valid & ~stage_load & ~place_op & ~pointer_moving & ~pointer_moved;
        end

    // =======================================================================
    // Deadline calendars
    // =======================================================================
    wire        walk_valid;
    reg  [9:0]  walk_flow;

    reg         ins_valid;
    reg  [9:0]  ins_flow;
    reg  [1:0]  ins_port;
    reg  [23:0] ins_key;
    reg  [31:0] ins_deadline;
    reg  [10:0] ins_length;
    wire        ins_idle;

    wire        pop_ready;
    wire        unlink_accepted, unlink_done, deadline_quiet, deadline_clearing, refreshing;
    wire        unlink_waiting = deadline_op & ~unlink_sent & ~op_void;

    wire [3:0]  cand_valid, cand_ready;
    wire [39:0] cand_flow_bits;
    wire [95:0] cand_key_bits;
    reg  [9:0]  grant_flow;
    reg  [23:0] grant_key;
    wire [127:0] cand_deadline_bits;
    wire [43:0] cand_length_bits;
    wire [35:0] cand_words_bits;
    wire        start_grant;
    reg         grant_go;
    wire        release_quiet;
    wire [1:0]  go_port;

    sched_deadline u_deadline (
        .clk            (clk),
        .rst_n          (rst_n),
        .clearing       (deadline_clearing),
        .ins_valid      (ins_valid),
        .ins_flow       (ins_flow),
        .ins_port       (ins_port),
        .ins_key        (ins_key),
        .ins_deadline   (ins_deadline),
        .ins_length     (ins_length),
        .ins_next_hit   (ins_next_hit),
        .pop_granule    (pop_granule),
        .ins_idle       (ins_idle),
        .placed_valid   (placed_valid),
        .placed_flow    (placed_flow),
        .placed_granule (placed_granule),
        .info_write     (entry_write),
        .info_flow      (op_flow),
        .info_deadline  (op_deadline),
        .info_length    (op_length),
        .pop_ready      (pop_ready),
        .pop_start      (start_grant),
        .pop_soon       (grant_go),
        .pop_port       (go_port),
        .pop_flow       (grant_flow),
        .pop_key        (grant_key),
        .unlink_waiting (unlink_waiting),
        .release_quiet  (release_quiet),
        .unlink_accepted(unlink_accepted),
        .unlink_flow    (op_flow),
        .unlink_granule (op_granule),
        .unlink_done    (unlink_done),
        .quiet          (deadline_quiet),
        .refreshing     (refreshing),
        .cand_valid     (cand_valid),
        .cand_ready     (cand_ready),
        .cand_flow      (cand_flow_bits),
        .cand_key       (cand_key_bits),
        .cand_deadline  (cand_deadline_bits),
        .cand_length    (cand_length_bits),
        .cand_words     (cand_words_bits)
    );

    wire [9:0]  cand_flow     [0:3];
    wire [31:0] cand_deadline [0:3];
    wire [10:0] cand_length   [0:3];
    wire [8:0]  cand_words    [0:3];
    genvar      cand_port;
    generate
        for (cand_port = 0; cand_port < 4; cand_port = cand_port + 1) begin : g_cand
            assign cand_flow[cand_port]     = cand_flow_bits[10 * cand_port +: 10];
            assign cand_deadline[cand_port] = cand_deadline_bits[32 * cand_port +: 32];
            assign cand_length[cand_port]   = cand_length_bits[11 * cand_port +: 11];
            assign cand_words[cand_port]    = cand_words_bits[9 * cand_port +: 9];
        end
    endgenerate

    // =======================================================================
    // Release walk
    // =======================================================================
    // The walk list is read one flow per cycle: the first two from its
    // record, and every later one from the NEXT read that its predecessor
    // two places ahead issued. Up to two flows that are already known wait
    // in ahead_first and ahead_second, while the walk stops or starts.
    // A read is useful when its flow is not one of the last two.
    reg         walk_list;
    reg  [9:0]  ahead_first, ahead_second, walk_last, walk_last_prev;
    reg  [1:0]  ahead_count;
    reg         useful_one, useful_two;
    wire        walk_pause;
    wire        pending_busy;
    wire        walk_drained = ~useful_one & ~useful_two;

    wire        walk_from_ahead = walk_list & ~walk_pause & (ahead_count != 2'd0);
    wire        walk_from_read  = walk_list & ~walk_pause & (ahead_count == 2'd0) & useful_two;
    assign      walk_valid      = walk_from_ahead | walk_from_read;
    always @* walk_flow = walk_from_ahead ? ahead_first : walk_next_q;
    assign      walk_address    = walk_flow;

    // Compares of both sources of the walk's flow, selected after
    wire        walk_end      = walk_from_ahead ? (ahead_first == walk_last) :
                                walk_from_read & (walk_next_q == walk_last);
    wire        walk_not_prev = walk_from_ahead ? (ahead_first != walk_last_prev) :
                                (walk_next_q != walk_last_prev);
    wire        walk_take = ~walk_list & pending[40] & ~pending_busy & ~walk_pause;

    // Writes of the sequencer into the release lists
    reg         pending_write, walk_write;
    reg  [41:0] pending_new;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_list      <= 1'b0;
            ahead_first    <= 10'd0;
            ahead_second   <= 10'd0;
            ahead_count    <= 2'd0;
            walk_last      <= 10'd0;
            walk_last_prev <= 10'd0;
            useful_one     <= 1'b0;
            useful_two     <= 1'b0;
            pending        <= 42'd0;
        end else begin
            useful_one <= walk_valid & ~walk_end & walk_not_prev;
            useful_two <= useful_one & ~walk_end;

            if (walk_from_ahead) begin
                ahead_first  <= (ahead_count == 2'd2) ? ahead_second : walk_next_q;
                ahead_second <= walk_next_q;
                ahead_count  <= ahead_count - 2'd1 + {1'b0, useful_two};
            end else if (!walk_from_read && useful_two) begin
                if (ahead_count == 2'd0)
                    ahead_first <= walk_next_q;
                else
                    ahead_second <= walk_next_q;
                ahead_count <= ahead_count + 2'd1;
            end
            if (walk_end) begin
                walk_list   <= 1'b0;
                ahead_count <= 2'd0;
            end

            if (walk_write) begin
                walk_list      <= unlink_record[40];
                ahead_first    <= unlink_record[39:30];
                ahead_second   <= unlink_record[29:20];
                ahead_count    <= ~unlink_record[40] ? 2'd0 : unlink_record[41] ? 2'd2 : 2'd1;
                walk_last      <= unlink_record[19:10];
                walk_last_prev <= unlink_record[9:0];
            end else if (walk_take) begin
                walk_list      <= 1'b1;
                ahead_first    <= pending[39:30];
                ahead_second   <= pending[29:20];
                ahead_count    <= pending[41] ? 2'd2 : 2'd1;
                walk_last      <= pending[19:10];
                walk_last_prev <= pending[9:0];
            end

            if (pending_write)
                pending <= pending_new;
            else if (walk_take)
                pending <= 42'd0;
        end
    end

    wire [41:0] walk_record = {walk_list & (ahead_first != walk_last), walk_list, ahead_first, ahead_second,
                               walk_last, walk_last_prev};

    // Whether the flow of an exclusive operation is named in a release
    // list's record, a cycle before its check. The walk is stopped and the
    // pending list unchanged then.
    reg         in_pending, in_walk;
    always @(posedge clk) begin
        in_pending <= pending[40] & ((pending[39:30] == op_flow) | (pending[29:20] == op_flow) |
                                     (pending[19:10] == op_flow) | (pending[9:0] == op_flow));
        in_walk    <= walk_list & ((ahead_first == op_flow) | (ahead_second == op_flow) |
                                   (walk_last == op_flow) | (walk_last_prev == op_flow));
    end

    // Entry of each walked flow, and its deadline key kept within the window
    reg         walk_one_valid, walk_two_valid;
    reg  [9:0]  walk_one_flow, walk_two_flow;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] walk_above_low  = entry_q[42:19] - key_low;
    wire [23:0] walk_below_high = key_high - entry_q[42:19];
    /* verilator lint_on UNUSEDSIGNAL */

    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] op_above_low  = op_deadline[31:8] - key_low;
    wire [23:0] op_below_high = key_high - op_deadline[31:8];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [23:0] walk_key = walk_above_low[23]  ? key_low  :
                           walk_below_high[23] ? key_high : entry_q[42:19];
    wire [23:0] op_key   = op_above_low[23]  ? key_low  :
                           op_below_high[23] ? key_high : op_deadline[31:8];
    wire        ins_next_valid   = walk_two_valid | inject;

    // Whether the next head is of the granule being popped, with the three
    // keys compared before the clamp picks one
    wire        walk_hit = walk_above_low[23]  ? ({entry_q[44:43], key_low[11:0]}  == pop_granule) :
                           walk_below_high[23] ? ({entry_q[44:43], key_high[11:0]} == pop_granule) :
                                                 ({entry_q[44:43], entry_q[30:19]} == pop_granule);
    wire        op_hit   = op_above_low[23]  ? ({op_port, key_low[11:0]}  == pop_granule) :
                           op_below_high[23] ? ({op_port, key_high[11:0]} == pop_granule) :
                                               ({op_port, op_deadline[19:8]} == pop_granule);
    assign ins_next_hit = walk_two_valid ? walk_hit : (inject & op_hit);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_one_valid <= 1'b0;
            walk_two_valid <= 1'b0;
            ins_valid      <= 1'b0;
        end else begin
            walk_one_valid <= walk_valid;
            walk_two_valid <= walk_one_valid;
            ins_valid      <= ins_next_valid;
        end
    end

    // The two sources never meet, so the walk's register picks the data
    always @(posedge clk) begin
        walk_one_flow <= walk_flow;
        walk_two_flow <= walk_one_flow;
        if (!walk_two_valid) begin
            ins_flow     <= op_flow;
            ins_port     <= op_port;
            ins_deadline <= op_deadline;
            ins_length   <= op_length;
            ins_key      <= op_key;
        end else begin
            ins_flow     <= walk_two_flow;
            ins_port     <= entry_q[44:43];
            ins_deadline <= entry_q[42:11];
            ins_length   <= entry_q[10:0];
            ins_key      <= walk_key;
        end
    end

    assign      release_quiet   = walk_drained & ~walk_one_valid & ~walk_two_valid;
    // Registered, with the walk's output and an injection of the same
    // cycle, because nothing enters the pipeline while the sequencer waits
    // for it to drain
    reg         release_drained;
    always @(posedge clk)
        release_drained <= release_quiet & ins_idle & ~walk_valid & ~inject;

    // =======================================================================
    // Operation select
    // =======================================================================
    // The scan is due when the release pointer has reached the current
    // granule. The last granule of a slot waits until the next slot has
    // moved to the fine wheel.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] scan_lag = now_granule - release_pointer;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         scan_ready;
    always @(posedge clk)
        scan_ready <= ~scan_lag[23] & ~((release_pointer[8:0] == 9'h1FF) & ~migrated);

    // A head of the flow offered a grant is dropped. The compare is made
    // in the cycle itself, because drops are taken in any state.
    wire        stage_of_grant     = (gr_valid | taken) & (gr_flow == stage_flow);


    // A head of the flow being granted in this cycle still starts, and its
    // operation is void from the start
    wire stage_drop   = stage_valid & stage_settled & (stage_void | stage_of_grant);
    wire head_go      = stage_valid & ~stage_void & place_ready;
    wire start_splice = idle & scan_ready & ~pointer_moved;

    // A splice may also run while the sequencer waits for a drain or an
    // unlink, and returns to the wait
    wire unlink_over  = unlink_done | unlink_finished;
    wire wait_splice  = scan_ready & ~pointer_moved &
                        (((state == C_EXCL_DRAIN) & ~(release_drained & ~none_pending)) |
                         ((state == C_EXCL_DEADLINE) & ~(unlink_over & ~none_pending) & ~(op_void & ~unlink_sent)));
    // The reads issued in idle are chosen by registers only, so a head
    // starts only when no splice is due and no LOC write waits
    wire start_head   = idle & ~scan_ready & head_go & ~none_pending;
    wire migrate_due  = idle & ~scan_ready & ~stage_valid & ~migrated & ~pointer_moved & ~none_pending &
                        coarse_head_ok;
    reg  [3:0]  slot_next;
    always @(posedge clk)
        slot_next <= release_pointer[12:9] + 4'd1;
    assign slot_next_read = slot_next;

    // The next slot's record is read in the cycle after a move of the
    // pointer and after every state that may write a record
    wire        coarse_writer = (state == C_INIT) | (state == C_HEAD_CHECK) | (state == C_PLACE_CHECK) |
                                (state == C_EXCL_DEADLINE) | (state == C_UNLINK_FAR) |
                                (state == C_MIGRATE_TAKE);
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            coarse_head_ok <= 1'b0;
        else
            coarse_head_ok <= ~coarse_writer & ~pointer_moving & ~pointer_moved;

    assign stage_pop = start_head | stage_drop;

    // The sequencer's operation is void once its flow is offered a grant.
    // A grant that starts in the cycle is seen in the next one, which is in
    // time, because an append needs LOC to show no entry, and a grant of a
    // flow needs its entry
    wire        op_of_grant = (gr_valid | taken) & (gr_flow == op_flow);

    // =======================================================================
    // Decisions
    // =======================================================================
    // The pop of a grant leaves LOC of its flow to be written; it waits for
    // a cycle in which the sequencer does not use the port, and a read in
    // between sees it
    reg         none_written;
    reg  [9:0]  none_flow, none_written_flow;
    // A pop's LOC write takes every cycle in which the sequencer leaves the
    // port, chosen by the state alone
    wire        loc_used = (state == C_INIT) | (state == C_HEAD_CHECK) | (state == C_PLACE_CHECK) |
                           (state == C_UNLINK_FAR) | (state == C_EXCL_READ);
    wire        none_now = none_pending & ~loc_used;

    // A NONE write of the operation's flow since its LOC read, taken from
    // the cycle before. A grant of the flow that starts in the last cycle
    // voids the operation instead.
    reg         loc_cleared;
    always @(posedge clk)
        loc_cleared <= (none_pending & (none_flow == op_flow)) |
                       (none_written & (none_written_flow == op_flow));
    wire [2:0]  loc_state   = loc_cleared ? LOC_NONE : placed_seen ? LOC_DEADLINE : loc_q[16:14];
    wire        loc_none    = loc_cleared | (~placed_seen & (loc_q[16:14] == LOC_NONE));
    wire [13:0] loc_granule = placed_seen ? placed_at : loc_q[13:0];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] loc_ahead   = loc_granule - release_pointer[13:0];
    /* verilator lint_on UNUSEDSIGNAL */
    wire        loc_released = loc_ahead[13];

    // Target record of an append, from the fine wheel, the coarse wheel or
    // the pending list
    // A coarse or pending target is taken in the cycle before the append,
    // and the walk leaves the pending list alone meanwhile. The deadline
    // exclusive path appends to the pending list as it stands.
    reg  [41:0] target_early;
    always @(posedge clk)
        if (state == C_HEAD_WAIT || state == C_PLACE_WAIT)
            target_early <= (op_kind == LIST_COARSE) ? coarse_q : pending;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [41:0] target = (op_kind == LIST_FINE)      ? fine_q  :
                         (state == C_EXCL_DEADLINE) ? pending : target_early;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        target_empty = ~target[40];
    wire        target_one   = target[40] & ~target[41];

    wire        head_commit  = (state == C_HEAD_CHECK) & ~op_void & ~op_remove & loc_none;
    wire        place_commit = ((state == C_PLACE_CHECK) & ~op_void) |
                               ((state == C_EXCL_DEADLINE) & unlink_over & ~op_remove &
                                (op_kind == LIST_PAST) & ~none_pending);
    wire        append_now   = head_commit | place_commit;
    wire [16:0] loc_commit   = {(op_kind == LIST_FINE)   ? LOC_FINE :
                                (op_kind == LIST_COARSE) ? LOC_COARSE : LOC_PAST, op_granule};

    // A released head goes straight to the deadline calendars while the
    // walk is idle
    wire        walk_idle    = ~walk_list & ~pending[40] & ~walk_valid & ~walk_one_valid & ~walk_two_valid;
    assign      inject       = append_now & (op_kind == LIST_PAST) & walk_idle;

    // Unlink: a fine record arrives with the reads of the flow one before,
    // and the flow's place in its list is found from it in the same cycle
    wire [41:0] record_view  = (record_source == SOURCE_FINE) ? fine_q : record;
    wire        record_one   = ~record_view[41];
    wire        found_first  = record_view[40] & (record_view[39:30] == op_flow);
    wire        found_second = record_view[40] & ~record_one & (record_view[29:20] == op_flow);
    wire        found_last   = record_view[40] & (record_view[19:10] == op_flow);
    wire        found_prev   = record_view[40] & ~record_one & (record_view[9:0] == op_flow);
    wire [9:0]  n1 = found_first ? record_view[29:20] : enext_q;

    // Whether the flow is first is known before its fine record arrives,
    // because PREV of the first flow of a fine list is the flow itself
    wire        early_first  = (record_source == SOURCE_FINE)   ? (near_before == op_flow) :
                               (record_source == SOURCE_COARSE) ? (coarse_unlink[40] & (coarse_unlink[39:30] == op_flow))
                                                                : (record[40] & (record[39:30] == op_flow));

    // The flow's place in its record is found in C_UNLINK_FOUND, and the
    // record and links after the unlink are written from registers in
    // C_UNLINK_FAR
    reg         unlink_first, unlink_second, unlink_last, unlink_prev, unlink_multi;
    reg  [9:0]  unlink_link, unlink_two_before;
    reg  [39:0] unlink_view;
    reg         early_first_q;

    always @(posedge clk) begin
        unlink_first      <= found_first;
        unlink_second     <= found_second;
        unlink_last       <= found_last;
        unlink_prev       <= found_prev;
        unlink_multi      <= record_view[41] & (record_view[29:20] != record_view[19:10]);
        unlink_link       <= n1;
        unlink_two_before <= eprev_q;
        unlink_view       <= record_view[39:0];
        early_first_q     <= early_first;
    end

    assign      unlink_record = (unlink_first & unlink_last) ? 42'd0 :
        {unlink_multi, 1'b1,
         unlink_first ? unlink_link : unlink_view[39:30],
         unlink_first ? near_behind : unlink_second ? unlink_link : unlink_view[29:20],
         unlink_last  ? near_before : unlink_view[19:10],
         unlink_last  ? unlink_two_before : unlink_prev ? near_before : unlink_view[9:0]};

    // Records to write, one set for each of the fine wheel, the coarse
    // wheel and the pending list. An append takes the target of its own
    // kind, which for the coarse wheel is the copy taken in the wait state.
    function [41:0] appended;
        input [41:10] list;
        input [9:0]   flow;
        begin
            appended = ~list[40] ? {2'b01, flow, flow, flow, flow} :
                       ~list[41] ? {2'b11, list[39:30], flow, flow, list[19:10]} :
                                   {2'b11, list[39:20], flow, list[19:10]};
        end
    endfunction

    wire        commit_state = (state == C_HEAD_CHECK) | (state == C_PLACE_CHECK) | (state == C_EXCL_DEADLINE);
    wire [41:0] fine_new     = commit_state ? appended(fine_q[41:10], op_flow) : unlink_record;
    wire [41:0] coarse_new   = commit_state ? appended(target_early[41:10], op_flow) : unlink_record;

    always @* begin
        pending_new = unlink_record;
        if (state == C_SPLICE_JOIN)
            pending_new = ~pending[40] ? fine_q :
                          {2'b11, pending[39:30],
                           pending[41] ? pending[29:20] : fine_q[39:30],
                           fine_q[19:10],
                           fine_q[41]  ? fine_q[9:0] : pending[19:10]};
        else if (commit_state)
            pending_new = appended(pending[41:10], op_flow);
    end

    // Writes of the release lists. The walk does not take the pending list
    // while a splice writes it.
    always @* begin
        pending_write = (append_now & (op_kind == LIST_PAST) & ~inject) |
                        ((state == C_SPLICE_JOIN) & fine_q[40]) |
                        ((state == C_UNLINK_FAR) & (record_source == SOURCE_PENDING));
        walk_write    = (state == C_UNLINK_FAR) & (record_source == SOURCE_WALK);
    end
    assign pending_busy   = (state == C_SPLICE_JOIN) | (state == C_SPLICE_SECOND) |
                            (state == C_HEAD_WAIT) | (state == C_PLACE_WAIT) | (state == C_HEAD_CHECK) |
                            (state == C_PLACE_CHECK) | (state == C_EXCL_DEADLINE) |
                            (state == C_UNLINK_FOUND) | (state == C_UNLINK_FAR);
    assign walk_pause     = exclusive | (state == C_INIT);
    assign pointer_moving = ((state == C_SPLICE_JOIN) | (state == C_INIT) |
                             (migrate_due & ~coarse_head[40]));

    // =======================================================================
    // RAM control
    // =======================================================================
    always @* begin
        enext_addr    = op_flow;
        enext_write   = 1'b0;
        enext_data    = op_flow;
        eprev_rd_addr = op_flow;
        eprev_write   = 1'b0;
        eprev_wr_addr = op_flow;
        eprev_data    = target_empty ? op_flow : target[19:10];
        fine_rd_addr  = place_index;
        fine_write    = 1'b0;
        fine_wr_addr  = op_index;
        fine_data     = fine_new;
        loc_addr      = op_flow;
        loc_write     = 1'b0;
        loc_data      = {LOC_NONE, 14'd0};
        coarse_addr   = op_index[3:0];
        coarse_write  = 1'b0;
        coarse_data   = coarse_new;
        entry_write   = 1'b0;

        case (state)
            C_INIT: begin
                fine_write   = 1'b1;
                fine_wr_addr = init_count;
                fine_data    = 42'd0;
                loc_addr     = init_count;
                loc_write    = 1'b1;
                coarse_addr  = init_count[3:0];
                coarse_write = 1'b1;
                coarse_data  = 42'd0;
            end

            // Reads for whichever operation may start: the splice's record
            // or the stage head's target record, and the head's LOC and
            // links or those of the next coarse list's first flow. The links
            // are read in case the entry must be unlinked.
            C_IDLE: begin
                fine_rd_addr  = scan_ready ? release_pointer[9:0] : place_index;
                loc_addr      = stage_valid ? stage_flow : coarse_head[39:30];
                enext_addr    = stage_valid ? stage_flow : coarse_head[39:30];
                eprev_rd_addr = stage_flow;
            end

            // An unlink reads the links of the flow one before and its
            // record. LOC alone chooses the NEXT address between them and
            // the append's.
            C_HEAD_CHECK: begin
                enext_addr    = loc_none ? target[9:0] : eprev_q;
                eprev_rd_addr = eprev_q;
                fine_rd_addr  = loc_granule[9:0];
                loc_data      = loc_commit;
            end

            C_PLACE_CHECK: begin
                enext_addr = target[9:0];
                loc_data   = loc_commit;
            end

            C_UNLINK_NEAR: begin
                enext_addr    = eprev_q;
                eprev_rd_addr = eprev_q;
                fine_rd_addr  = op_granule[9:0];
            end

            C_UNLINK_FOUND: begin
                // One before now links to two behind. If the flow is among
                // the last two, the link is not used.
                enext_addr  = near_before;
                enext_write = ~early_first_q;
                enext_data  = near_behind;
            end

            C_UNLINK_FAR: begin
                // Two before now links to one behind, which links back to
                // one before, or to itself as the new first
                enext_addr    = unlink_two_before;
                enext_write   = ~unlink_first & ~unlink_second & ~unlink_last;
                enext_data    = unlink_link;
                eprev_wr_addr = unlink_link;
                eprev_write   = ~unlink_last;
                eprev_data    = unlink_first ? unlink_link : near_before;
                fine_wr_addr  = op_granule[9:0];
                fine_write    = (record_source == SOURCE_FINE);
                coarse_addr   = record_index;
                coarse_write  = (record_source == SOURCE_COARSE);
                loc_write     = op_remove;
            end


            // The splice's record is read in case a splice is due
            C_EXCL_DEADLINE: begin
                enext_addr   = target[9:0];
                loc_data     = op_remove ? {LOC_NONE, 14'd0} : loc_commit;
                loc_write    = unlink_over & op_remove & ~none_pending;
                fine_rd_addr = release_pointer[9:0];
            end

            C_EXCL_DRAIN: fine_rd_addr = release_pointer[9:0];

            C_PLACE_TAKE: fine_rd_addr = place_index;

            C_SPLICE_JOIN: begin
                enext_addr    = pending[9:0];
                enext_write   = pending[40] & pending[41];
                enext_data    = fine_q[39:30];
                eprev_wr_addr = fine_q[39:30];
                eprev_write   = fine_q[40] & pending[40];
                eprev_data    = pending[19:10];
                fine_wr_addr  = release_pointer[9:0];
                fine_write    = 1'b1;
                fine_data     = 42'd0;
            end

            C_SPLICE_SECOND: begin
                enext_addr  = splice_address;
                enext_write = 1'b1;
                enext_data  = splice_data;
            end

            C_MIGRATE_TAKE: begin
                coarse_addr  = slot_next;
                coarse_write = 1'b1;
                coarse_data  = ~record[41] ? 42'd0 :
                               {record[29:20] != record[19:10], 1'b1, record[29:20], enext_q, record[19:0]};
            end

            default: ;
        endcase

        // Append: the old second last links to the flow, which links back
        // to the old last
        // The addresses and data of an append are set by its states, so the
        // decision drives the write enables only
        if (append_now) begin
            enext_write  = ~target_empty & ~target_one;
            eprev_write  = 1'b1;
            fine_write   = (op_kind == LIST_FINE);
            coarse_write = (op_kind == LIST_COARSE);
            loc_write    = 1'b1;
            entry_write  = ~op_migrate;
        end

        if (none_now) begin
            loc_addr  = none_flow;
            loc_write = 1'b1;
            loc_data  = {LOC_NONE, 14'd0};
        end
    end

    // =======================================================================
    // Sequencer
    // =======================================================================
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            none_pending      <= 1'b0;
            none_written      <= 1'b0;
            none_flow         <= 10'd0;
            none_written_flow <= 10'd0;
        end else begin
            none_written      <= none_now;
            none_written_flow <= none_flow;
            if (!none_pending)
                none_flow <= grant_flow;
            if (start_grant)
                none_pending <= 1'b1;
            else if (none_now)
                none_pending <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= C_INIT;
            init_count      <= 10'd0;
            init_last       <= 1'b0;
            op_flow         <= 10'd0;
            op_remove       <= 1'b0;
            op_port         <= 2'd0;
            op_length       <= 11'd0;
            op_deadline     <= 32'd0;
            op_release      <= 24'd0;
            op_void         <= 1'b0;
            op_migrate      <= 1'b0;
            op_kind         <= LIST_PAST;
            op_index        <= 10'd0;
            op_granule      <= 14'd0;
            exclusive       <= 1'b0;
            unlink_sent     <= 1'b0;
            unlink_finished <= 1'b0;
            deadline_op     <= 1'b0;
            placed_seen     <= 1'b0;
            placed_at       <= 14'd0;
            splice_resume   <= 1'b0;
            splice_deadline <= 1'b0;
            record_source   <= SOURCE_NONE;
            record_index    <= 4'd0;
            record          <= 42'd0;
            near_before     <= 10'd0;
            near_behind     <= 10'd0;
            splice_address  <= 10'd0;
            splice_data     <= 10'd0;
            release_pointer <= 24'd0;
            migrated        <= 1'b1;
        end else begin
            if (op_of_grant)
                op_void <= 1'b1;
            if (unlink_done && state != C_EXCL_DEADLINE)
                unlink_finished <= 1'b1;
            if (unlink_accepted)
                unlink_sent <= 1'b1;

            // The head's flow reaching a deadline calendar during its
            // operation, which starts from idle
            if (placed_valid && placed_flow == (idle ? stage_flow : op_flow) && (!idle || start_head)) begin
                placed_seen <= 1'b1;
                placed_at   <= placed_granule;
            end else if (idle) begin
                placed_seen <= 1'b0;
            end

            case (state)
                // -----------------------------------------------------------
                C_INIT: begin
                    init_count <= init_count + 10'd1;
                    init_last  <= (init_count == 10'd1022);
                    if (init_last) begin
                        state           <= C_IDLE;
                        release_pointer <= now_granule;
                        migrated        <= 1'b1;
                    end
                end

                // -----------------------------------------------------------
                C_IDLE: begin
                    if (start_splice) begin
                        state <= C_SPLICE_WAIT;
                    end else if (start_head) begin
                        op_flow     <= stage_flow;
                        op_remove   <= stage_remove;
                        op_port     <= stage_port;
                        op_length   <= stage_length;
                        op_deadline <= stage_deadline;
                        op_release  <= stage_release;
                        op_void     <= stage_of_grant;
                        op_migrate  <= 1'b0;
                        op_kind     <= place_kind;
                        op_index    <= place_index;
                        op_granule  <= place_granule;
                        state       <= C_HEAD_WAIT;
                    end else if (migrate_due) begin
                        if (!coarse_head[40]) begin
                            migrated <= 1'b1;
                        end else begin
                            op_flow    <= coarse_head[39:30];
                            op_remove  <= 1'b0;
                            op_void    <= 1'b0;
                            op_migrate <= 1'b1;
                            record     <= coarse_head;
                            state      <= C_MIGRATE_WAIT;
                        end
                    end
                end

                // -----------------------------------------------------------
                C_HEAD_WAIT: state <= C_HEAD_CHECK;

                // The granule of LOC is taken in any case, because the
                // operation no longer needs its placement after a commit
                C_HEAD_CHECK: begin
                    state      <= C_IDLE;
                    op_granule <= loc_granule;
                    if (!op_void) begin
                        case (loc_state)
                            LOC_FINE: begin
                                if (loc_released) begin
                                    exclusive <= 1'b1;
                                    state     <= C_EXCL_DRAIN;
                                end else begin
                                    record_source <= SOURCE_FINE;
                                    near_before   <= eprev_q;
                                    near_behind   <= enext_q;
                                    state         <= C_UNLINK_WAIT_FAR;
                                end
                            end
                            LOC_COARSE: begin
                                record_source <= SOURCE_COARSE;
                                record_index  <= loc_granule[12:9];
                                near_before   <= eprev_q;
                                near_behind   <= enext_q;
                                state         <= C_UNLINK_WAIT_FAR;
                            end
                            LOC_PAST: begin
                                exclusive <= 1'b1;
                                state     <= C_EXCL_DRAIN;
                            end
                            // The walk stops, and the unlink waits until the
                            // heads taken from it are in the calendars
                            LOC_DEADLINE: begin
                                exclusive   <= 1'b1;
                                deadline_op <= 1'b1;
                                unlink_sent <= 1'b0;
                                state       <= C_EXCL_DEADLINE;
                            end
                            default: ;
                        endcase
                    end
                end

                // -----------------------------------------------------------
                // The walk stops and every head already taken from it
                // reaches its deadline calendar before the entry is looked
                // up again
                C_EXCL_DRAIN: begin
                    if (wait_splice) begin
                        splice_resume   <= 1'b1;
                        splice_deadline <= 1'b0;
                        state           <= C_SPLICE_WAIT;
                    end else if (placed_seen && !op_void) begin
                        op_granule  <= placed_at;
                        deadline_op <= 1'b1;
                        unlink_sent <= 1'b0;
                        state       <= C_EXCL_DEADLINE;
                    end else if (release_drained && !none_pending) begin
                        state <= C_EXCL_READ;
                    end
                end
                C_EXCL_READ:  state <= C_EXCL_WAIT;
                C_EXCL_WAIT:  state <= C_EXCL_CHECK;

                C_EXCL_CHECK: begin
                    if (op_void) begin
                        exclusive <= 1'b0;
                        state     <= C_IDLE;
                    end else begin
                        case (loc_state)
                            LOC_DEADLINE: begin
                                op_granule  <= loc_granule;
                                deadline_op <= 1'b1;
                                unlink_sent <= 1'b0;
                                state       <= C_EXCL_DEADLINE;
                            end
                            LOC_FINE, LOC_PAST: begin
                                // The head waits in one of the release lists
                                // or in the fine wheel
                                if (loc_state == LOC_FINE && !loc_released) begin
                                    record_source <= SOURCE_FINE;
                                    op_granule    <= loc_granule;
                                    exclusive     <= 1'b0;
                                end else if (in_pending) begin
                                    record_source <= SOURCE_PENDING;
                                    record        <= pending;
                                end else if (in_walk) begin
                                    record_source <= SOURCE_WALK;
                                    record        <= walk_record;
                                end else begin
                                    record_source <= SOURCE_NONE;
                                    record        <= 42'd0;
                                end
                                state <= C_UNLINK_READ;
                            end
                            LOC_COARSE: begin
                                record_source <= SOURCE_COARSE;
                                record_index  <= loc_granule[12:9];
                                exclusive     <= 1'b0;
                                state         <= C_UNLINK_READ;
                            end
                            default: begin
                                exclusive <= 1'b0;
                                state     <= op_remove ? C_IDLE : C_PLACE;
                            end
                        endcase
                    end
                end

                C_EXCL_DEADLINE: begin
                    if (op_void && !unlink_sent && !unlink_accepted) begin
                        exclusive   <= 1'b0;
                        deadline_op <= 1'b0;
                        state       <= C_IDLE;
                    end else if (unlink_over && !none_pending) begin
                        exclusive       <= 1'b0;
                        deadline_op     <= 1'b0;
                        unlink_finished <= 1'b0;
                        state           <= (op_remove || op_kind == LIST_PAST) ? C_IDLE : C_PLACE;
                    end else if (wait_splice) begin
                        splice_resume   <= 1'b1;
                        splice_deadline <= 1'b1;
                        state           <= C_SPLICE_WAIT;
                    end
                end

                // -----------------------------------------------------------
                // Unlink from a list: reads of the flow's own links, then of
                // the flow one before it, then the writes
                C_UNLINK_READ: state <= C_UNLINK_WAIT;
                C_UNLINK_WAIT: state <= C_UNLINK_NEAR;

                C_UNLINK_NEAR: begin
                    near_before <= eprev_q;
                    near_behind <= enext_q;
                    state       <= C_UNLINK_WAIT_FAR;
                end

                C_UNLINK_WAIT_FAR: begin
                    if (record_source == SOURCE_COARSE)
                        record <= coarse_unlink;
                    state <= C_UNLINK_FOUND;
                end
                C_UNLINK_FOUND:    state <= C_UNLINK_FAR;

                C_UNLINK_FAR: begin
                    exclusive <= 1'b0;
                    state     <= op_remove ? C_IDLE : C_PLACE;
                end

                // -----------------------------------------------------------
                C_PLACE:      state <= C_PLACE_TAKE;

                C_PLACE_TAKE: begin
                    op_kind    <= place_kind;
                    op_index   <= place_index;
                    op_granule <= place_granule;
                    state      <= C_PLACE_WAIT;
                end

                C_PLACE_WAIT:  state <= C_PLACE_CHECK;
                C_PLACE_CHECK: state <= C_IDLE;

                // -----------------------------------------------------------
                // The fine list of the pointer joins the pending list. When
                // both hold two or more, the old last links to the new
                // second in a second cycle.
                C_SPLICE_WAIT: state <= C_SPLICE_JOIN;

                C_SPLICE_JOIN: begin
                    release_pointer <= release_pointer + 24'd1;
                    if (release_pointer[8:0] == 9'h1FF)
                        migrated <= 1'b0;
                    splice_address <= pending[19:10];
                    splice_data    <= fine_q[29:20];
                    if (fine_q[40] && pending[40] && fine_q[41]) begin
                        state <= C_SPLICE_SECOND;
                    end else begin
                        splice_resume <= 1'b0;
                        state         <= ~splice_resume  ? C_IDLE :
                                         splice_deadline ? C_EXCL_DEADLINE : C_EXCL_DRAIN;
                    end
                end

                C_SPLICE_SECOND: begin
                    splice_resume <= 1'b0;
                    state         <= ~splice_resume  ? C_IDLE :
                                     splice_deadline ? C_EXCL_DEADLINE : C_EXCL_DRAIN;
                end

                // -----------------------------------------------------------
                // The first head of the next slot's coarse list is placed
                // again, now with the fine wheel open to that slot
                C_MIGRATE_WAIT: state <= C_MIGRATE_TAKE;

                C_MIGRATE_TAKE: begin
                    op_release <= release_pointer +
                                  {10'd0, loc_q[13:0] - release_pointer[13:0]};
                    state      <= C_PLACE;
                end

                default: state <= C_IDLE;
            endcase
        end
    end

    assign clearing = (state == C_INIT) | deadline_clearing;

`ifndef SYNTHESIS
    // PREV of the first flow of a fine list is the flow itself
    always @(posedge clk)
        if (state == C_UNLINK_FAR && record_source == SOURCE_FINE && unlink_first != early_first_q)
            $display("%t scheduler: flow %0d found first %0d in its record, %0d from PREV", $time,
                     op_flow, unlink_first, early_first_q);
`endif

    // Everything placed and every release finished, for the benches
    /* verilator lint_off UNUSEDSIGNAL */
    wire settled = idle & ~stage_valid & ~fifo_any & ~walk_list & ~pending[40] & release_drained &
                   ~walk_one_valid & deadline_quiet & ~none_pending;
    /* verilator lint_on UNUSEDSIGNAL */


    // =======================================================================
    // Arbiter
    // =======================================================================
    // later[n] is set when the second port of pair n has the strictly
    // earlier deadline. Pairs: 0-1, 0-2, 0-3, 1-2, 1-3, 2-3.
    wire [3:0]  guaranteed_credit, cap_credit;
    reg  [5:0]  later;
    reg  [3:0]  winner;
    reg  [1:0]  arb_port;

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

    // A port's first entry is due when its deadline has passed. The test is
    // made in the cycle of the eligibility, so that it belongs to the
    // candidate it is combined with.
    wire [3:0]  due;
    genvar      due_port;
    generate
        for (due_port = 0; due_port < 4; due_port = due_port + 1) begin : g_due
            /* verilator lint_off UNUSEDSIGNAL */
            wire [31:0] left = now - cand_deadline[due_port];
            /* verilator lint_on UNUSEDSIGNAL */
            assign due[due_port] = ~left[31];
        end
    endgenerate

    wire [3:0]  level_one = cand_valid & cap_credit & (guaranteed_credit | due);
    wire [3:0]  level_two = cand_valid & cap_credit;
    reg  [3:0]  eligible;

    always @(posedge clk)
        eligible <= (level_one != 4'd0) ? level_one : level_two;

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

    // The grant takes the winner's candidate as it stands when the grant
    // starts, and checks its room and readiness again then, because a
    // candidate can change in any cycle while a release runs
    always @(posedge clk) begin
        later    <= {pair_23[31], pair_13[31], pair_12[31], pair_03[31], pair_02[31], pair_01[31]};
        arb_port <= winner_port;
    end

    // A grant needs four cycles without a grant in flight, so that the
    // registered arbitration follows the bucket charges, and two cycles
    // without a candidate being replaced, so that it follows every port's
    // candidate
    reg  [1:0]  refresh_quiet;
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            grant_go      <= 1'b0;
            refresh_quiet <= 2'd0;
        end else begin
            grant_go      <= (winner != 4'd0) & (quiet == 3'd4) & (refresh_quiet == 2'd2) &
                             ~gr_valid & ~start_grant & ~grant_taken & |(winner & grant_room);
            refresh_quiet <= refreshing ? 2'd0 : (refresh_quiet == 2'd2) ? 2'd2 : refresh_quiet + 2'd1;
        end
    assign      go_port = arb_port;

    // The candidate of the port to be granted, registered with the port.
    // A grant starts only from a candidate that has not changed for two
    // cycles, so the copies equal the candidate then.
    always @(posedge clk) begin
        grant_flow <= cand_flow[winner_port];
        grant_key  <= cand_key_bits[24 * winner_port +: 24];
    end
    assign      start_grant = grant_go & pop_ready & cand_ready[go_port] & grant_room[go_port] &
                              ~none_pending;
    assign      gr_deadline = grant_deadline[23:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gr_valid <= 1'b0;
            gr_flow  <= 10'd0;
            quiet    <= 3'd0;
        end else begin
            if (grant_go && !gr_valid)
                gr_flow <= grant_flow;
            if (start_grant)
                gr_valid <= 1'b1;
            else if (grant_taken)
                gr_valid <= 1'b0;
            if (gr_valid || taken)
                quiet <= 3'd0;
            else if (quiet != 3'd4)
                quiet <= quiet + 3'd1;
        end
    end

    // =======================================================================
    // Port buckets
    // =======================================================================
    // The guaranteed bucket is charged only for a grant of the first level
    reg  [1:0]  gr_port;
    reg  [10:0] gr_charge;
    reg         gr_first;
    reg  [8:0]  gr_words;

    wire signed [13:0] guaranteed_level [0:3];
    wire signed [13:0] cap_level        [0:3];
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [13:0] guaranteed_state [0:3];
    wire signed [13:0] cap_state        [0:3];
    /* verilator lint_on UNUSEDSIGNAL */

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

    // The grant's operands are taken in every cycle in which a grant may
    // start, and hold while it is offered
    always @(posedge clk) begin
        if (grant_go && !gr_valid) begin
            gr_port     <= go_port;
            gr_charge   <= cand_length[go_port] + LAYER1_EXTRA;
            grant_deadline <= cand_deadline[go_port];
            gr_first    <= level_one[go_port];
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
    // The counters sit in LUT RAM, which the start-up sweep clears one entry
    // per cycle. Reads during the sweep return the reset value instead.
    wire [31:0] count_read   = clearing ? 32'd0 : count_bus[read_address[2:0]];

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

// ===========================================================================
// Deadline calendars
// ===========================================================================
// The module is kept in this file so that every bench and flow of the
// scheduler builds from the same list of files.
/* verilator lint_off DECLFILENAME */
// Every port has 4,096 granules, each a singly linked list of flows with its
// first and last flow in FIRST and LAST. The earliest occupied granule of a
// port is its current granule, whose first flow is held in a register and
// is the port's candidate. Released heads are appended by a pipeline that
// takes one head in every cycle and never waits. Pops, searches and unlinks
// run in a sequencer beside it on their own RAM ports.
//
// A granule is occupied when its bits in SET and CLR differ. SET is written
// only by the append pipeline and CLR only by the sequencer, so neither
// waits for the other.

module sched_deadline (
    input  wire          clk,
    input  wire          rst_n,
    output wire          clearing,

    // Released heads, from registers of the caller
    input  wire          ins_valid,
    input  wire [9:0]    ins_flow,
    input  wire [1:0]    ins_port,
    input  wire [23:0]   ins_key,
    input  wire [31:0]   ins_deadline,
    input  wire [10:0]   ins_length,
    input  wire          ins_next_hit,
    output wire [13:0]   pop_granule,
    output wire          ins_idle,
    output wire          placed_valid,
    output wire [9:0]    placed_flow,
    output wire [13:0]   placed_granule,

    // Entry table
    input  wire          info_write,
    input  wire [9:0]    info_flow,
    input  wire [31:0]   info_deadline,
    input  wire [10:0]   info_length,

    // Grants and unlinks
    output wire          pop_ready,
    input  wire          pop_start,
    input  wire          pop_soon,
    input  wire [1:0]    pop_port,
    input  wire [9:0]    pop_flow,
    input  wire [23:0]   pop_key,
    input  wire          unlink_waiting,
    input  wire          release_quiet,
    output reg           unlink_accepted,
    input  wire [9:0]    unlink_flow,
    input  wire [13:0]   unlink_granule,
    output reg           unlink_done,
    output wire          quiet,
    output wire          refreshing,

    // Candidates. A candidate is ready two cycles after it changes, once
    // the caller's registers of its length and flow have followed.
    output wire [3:0]    cand_valid,
    output wire [3:0]    cand_ready,
    output wire [39:0]   cand_flow,
    output wire [95:0]   cand_key,
    output wire [127:0]  cand_deadline,
    output wire [43:0]   cand_length,
    output wire [35:0]   cand_words
);

    // Declared ahead of their first use, for simulators that need it
    reg  [63:0] start_above;
    reg  [63:0] word_bit;
    reg         unlink_current;

    // =======================================================================
    // Functions
    // =======================================================================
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

    // Lowest set bit within each group of four: {any, index}
    function [47:0] lowest_fours;
        input [63:0] bits;
        integer g;
        begin
            for (g = 0; g < 16; g = g + 1)
                lowest_fours[3 * g +: 3] = {|bits[4 * g +: 4],
                                            bits[4 * g]     ? 2'd0 :
                                            bits[4 * g + 1] ? 2'd1 :
                                            bits[4 * g + 2] ? 2'd2 : 2'd3};
        end
    endfunction

    // Index of the lowest set bit from the groups of four
    function [5:0] lowest_of;
        input [47:0] fours;
        reg   [2:0]  any_sixteen;
        reg   [15:0] low_sixteen;
        integer h;
        begin
            for (h = 0; h < 3; h = h + 1)
                any_sixteen[h] = fours[12 * h + 2] | fours[12 * h + 5] | fours[12 * h + 8] | fours[12 * h + 11];
            for (h = 0; h < 4; h = h + 1)
                low_sixteen[4 * h +: 4] = fours[12 * h + 2] ? {2'd0, fours[12 * h +: 2]}     :
                                          fours[12 * h + 5] ? {2'd1, fours[12 * h + 3 +: 2]} :
                                          fours[12 * h + 8] ? {2'd2, fours[12 * h + 6 +: 2]} :
                                                              {2'd3, fours[12 * h + 9 +: 2]};
            lowest_of = any_sixteen[0] ? {2'd0, low_sixteen[3:0]}  :
                        any_sixteen[1] ? {2'd1, low_sixteen[7:4]}  :
                        any_sixteen[2] ? {2'd2, low_sixteen[11:8]} : {2'd3, low_sixteen[15:12]};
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

    function [8:0] words_of;
        input [10:0] length;
        begin
            words_of = {1'b0, length[10:3]} + {8'd0, |length[2:0]} + 9'd1;
        end
    endfunction

    // =======================================================================
    // Append pipeline
    // =======================================================================
    // Stage 0 is the caller's register. LAST, SET and CLR are read there and
    // return in stage 2. Stage 3 decides from them and from the four older
    // heads whose writes the reads did not see, and stage 4 writes.
    reg  [7:1]  stage_valid;
    reg  [9:0]  stage_flow     [1:7];
    reg  [13:0] stage_granule  [1:7];
    reg  [23:0] stage_key      [1:4];
    reg  [31:0] stage_deadline [1:4];
    reg  [10:0] stage_length   [1:4];
    reg  [7:4]  stage_created;
    reg  [9:0]  stage_last     [4:6];
    reg  [63:0] stage_word     [4:7];
    reg  [8:0]  stage_words;
    reg  [63:0] append_word_bit;

    // Stage 3 copies of the reads, with the granule's bit decoded in stage 2
    reg  [63:0] raw_bit, decide_bit;
    reg         raw_occupied;
    reg  [9:0]  raw_last;
    reg  [63:0] raw_set;

    // Which older heads share the granule or the SET word, found in stage 2
    // against stages 3 to 6 and used in stage 3 against stages 4 to 7
    reg  [4:1]  granule_match, word_match;

    wire [9:0]  stage_flow_4 = stage_flow[4];
    integer     s;

    // =======================================================================
    // RAMs
    // =======================================================================
    reg  [13:0] last_wr_addr;
    reg  [9:0]  last_wr_data;
    reg         last_write;
    wire [9:0]  last_q;

    reg  [9:0]  prev_wr_addr, prev_wr_data;
    reg         prev_write;
    wire [9:0]  prev_q;

    reg  [7:0]  set_wr_addr;
    reg  [63:0] set_wr_data;
    reg         set_write;
    wire [63:0] set_q, set_search_q;
    reg  [7:0]  search_word_addr;

    reg  [7:0]  clear_wr_addr;
    reg  [63:0] clear_wr_data;
    reg         clear_write;
    wire [63:0] clear_q, clear_search_q;

    reg  [13:0] first_b_addr;
    reg         first_b_write;
    reg  [9:0]  first_b_data;
    wire [9:0]  first_q;
    reg  [13:0] first_a_addr;
    reg         first_a_write;

    reg  [9:0]  next_a_addr, next_b_addr;
    reg         next_a_write, next_b_write;
    reg  [10:0] next_a_data, next_b_data;
    wire [10:0] next_q;

    reg  [9:0]  info_rd_addr;
    wire [51:0] info_q;

    wire [13:0] ins_granule = {ins_port, ins_key[11:0]};
    wire [7:0]  ins_word    = {ins_port, ins_key[11:6]};

    sched_ram #(.WIDTH(10), .ADDR_WIDTH(14)) u_last (
        .clk     (clk),
        .rd_addr (ins_granule),
        .rd_data (last_q),
        .wr_en   (last_write),
        .wr_addr (last_wr_addr),
        .wr_data (last_wr_data)
    );

    sched_ram #(.WIDTH(10), .ADDR_WIDTH(10)) u_prev (
        .clk     (clk),
        .rd_addr (unlink_flow),
        .rd_data (prev_q),
        .wr_en   (prev_write),
        .wr_addr (prev_wr_addr),
        .wr_data (prev_wr_data)
    );

    // SET, one copy for the append pipeline and one for searches
    sched_ram #(.WIDTH(64), .ADDR_WIDTH(8)) u_set (
        .clk     (clk),
        .rd_addr (ins_word),
        .rd_data (set_q),
        .wr_en   (set_write),
        .wr_addr (set_wr_addr),
        .wr_data (set_wr_data)
    );

    sched_ram #(.WIDTH(64), .ADDR_WIDTH(8)) u_set_search (
        .clk     (clk),
        .rd_addr (search_word_addr),
        .rd_data (set_search_q),
        .wr_en   (set_write),
        .wr_addr (set_wr_addr),
        .wr_data (set_wr_data)
    );

    // CLR, the same two copies
    sched_ram #(.WIDTH(64), .ADDR_WIDTH(8)) u_clear (
        .clk     (clk),
        .rd_addr (ins_word),
        .rd_data (clear_q),
        .wr_en   (clear_write),
        .wr_addr (clear_wr_addr),
        .wr_data (clear_wr_data)
    );

    sched_ram #(.WIDTH(64), .ADDR_WIDTH(8)) u_clear_search (
        .clk     (clk),
        .rd_addr (search_word_addr),
        .rd_data (clear_search_q),
        .wr_en   (clear_write),
        .wr_addr (clear_wr_addr),
        .wr_data (clear_wr_data)
    );

    // FIRST: port A appends, port B the sequencer
    sched_link_ram #(.WIDTH(10), .ADDR_WIDTH(14)) u_first (
        .clk       (clk),
        .a_addr    (first_a_addr),
        .a_wr_en   (first_a_write),
        .a_wr_data (stage_flow_4),
        .a_rd_data (),
        .b_addr    (first_b_addr),
        .b_wr_en   (first_b_write),
        .b_wr_data (first_b_data),
        .b_rd_data (first_q)
    );

    // NEXT: valid bit and next flow. Port A appends, port B the sequencer.
    sched_link_ram #(.WIDTH(11), .ADDR_WIDTH(10)) u_next (
        .clk       (clk),
        .a_addr    (next_a_addr),
        .a_wr_en   (next_a_write),
        .a_wr_data (next_a_data),
        .a_rd_data (),
        .b_addr    (next_b_addr),
        .b_wr_en   (next_b_write),
        .b_wr_data (next_b_data),
        .b_rd_data (next_q)
    );

    // Deadline, length and words of every flow's entry
    sched_ram #(.WIDTH(52), .ADDR_WIDTH(10)) u_info (
        .clk     (clk),
        .rd_addr (info_rd_addr),
        .rd_data (info_q),
        .wr_en   (info_write),
        .wr_addr (info_flow),
        .wr_data ({info_deadline, info_length, words_of(info_length)})
    );


    // =======================================================================
    // Append pipeline stages
    // =======================================================================
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage_valid <= 7'd0;
        else
            stage_valid <= {stage_valid[6:1], ins_valid};
    end

    always @(posedge clk) begin
        stage_flow[1]     <= ins_flow;
        stage_granule[1]  <= ins_granule;
        stage_key[1]      <= ins_key;
        stage_deadline[1] <= ins_deadline;
        stage_length[1]   <= ins_length;
        for (s = 2; s <= 7; s = s + 1) begin
            stage_flow[s]    <= stage_flow[s - 1];
            stage_granule[s] <= stage_granule[s - 1];
        end
        for (s = 2; s <= 4; s = s + 1) begin
            stage_key[s]      <= stage_key[s - 1];
            stage_deadline[s] <= stage_deadline[s - 1];
            stage_length[s]   <= stage_length[s - 1];
        end
        for (s = 5; s <= 7; s = s + 1) begin
            stage_created[s] <= stage_created[s - 1];
            stage_word[s]    <= stage_word[s - 1];
        end
        stage_last[5] <= stage_last[4];
        stage_last[6] <= stage_last[5];

        raw_bit      <= bit_of(stage_key[1][5:0]);
        decide_bit   <= raw_bit;
        raw_occupied <= |((set_q ^ clear_q) & raw_bit);
        raw_last     <= last_q;
        raw_set      <= set_q;
        for (s = 1; s <= 4; s = s + 1) begin
            granule_match[s] <= stage_valid[2 + s] & (stage_granule[2 + s] == stage_granule[2]);
            word_match[s]    <= stage_valid[2 + s] &
                                (stage_granule[2 + s][13:6] == stage_granule[2][13:6]);
        end
    end

    // Stage 3: the youngest older head of the granule gives its last flow
    reg         decide_occupied;
    reg  [9:0]  decide_last;
    reg  [63:0] decide_word;

    always @* begin
        decide_occupied = raw_occupied | (|granule_match);
        decide_last     = granule_match[1] ? stage_flow[4] :
                          granule_match[2] ? stage_flow[5] :
                          granule_match[3] ? stage_flow[6] :
                          granule_match[4] ? stage_flow[7] : raw_last;
        decide_word     = (word_match[1] & stage_created[4]) ? stage_word[4] :
                          (word_match[2] & stage_created[5]) ? stage_word[5] :
                          (word_match[3] & stage_created[6]) ? stage_word[6] :
                          (word_match[4] & stage_created[7]) ? stage_word[7] : raw_set;
    end

    always @(posedge clk) begin
        stage_created[4] <= ~decide_occupied;
        stage_words      <= words_of(stage_length[3]);
        append_word_bit  <= bit_of(stage_granule[3][11:6]);
        stage_last[4]    <= decide_last;
        stage_word[4]    <= decide_word ^ decide_bit;
    end

    wire        append_valid   = stage_valid[4];
    wire        append_created = stage_created[4];
    wire [13:0] append_granule = stage_granule[4];
    wire [1:0]  append_port    = stage_granule[4][13:12];
    wire [23:0] append_key     = stage_key[4];

    assign ins_idle       = ~ins_valid & (stage_valid == 7'd0);
    assign placed_valid   = append_valid;
    assign placed_flow    = stage_flow[4];
    assign placed_granule = append_granule;

    // =======================================================================
    // Sequencer
    // =======================================================================
    localparam [4:0] D_INIT         = 5'd0;
    localparam [4:0] D_IDLE         = 5'd1;
    localparam [4:0] D_POP_WAIT     = 5'd2;
    localparam [4:0] D_POP_CHECK    = 5'd3;
    localparam [4:0] D_LOAD_WAIT    = 5'd4;
    localparam [4:0] D_LOAD_TAKE    = 5'd5;
    localparam [4:0] D_WORD_WAIT    = 5'd6;
    localparam [4:0] D_WORD_CHECK   = 5'd7;
    localparam [4:0] D_WORD_PICK    = 5'd8;
    localparam [4:0] D_SUMMARY      = 5'd9;
    localparam [4:0] D_SUMMARY_PICK = 5'd10;
    localparam [4:0] D_SUMMARY_NEXT = 5'd11;
    localparam [4:0] D_FIRST_WAIT   = 5'd12;
    localparam [4:0] D_FIRST_TAKE   = 5'd13;
    localparam [4:0] D_UNLINK_WAIT  = 5'd14;
    localparam [4:0] D_UNLINK_CHECK = 5'd15;
    localparam [4:0] D_UNLINK_CLEAR = 5'd16;
    localparam [4:0] D_FIRST_READ   = 5'd17;
    localparam [4:0] D_POP_RETRY    = 5'd18;
    localparam [4:0] D_UNLINK_APPLY = 5'd19;

    (* fsm_encoding = "one-hot" *)
    reg  [4:0]  state;
    reg  [9:0]  init_count;
    reg         init_last;

    // Per port
    reg  [3:0]  cur_valid;
    reg  [23:0] cur_key   [0:3];
    reg  [9:0]  cur_first [0:3];
    reg  [3:0]  searching;
    reg  [3:0]  loaded;
    reg  [1:0]  settle    [0:3];
    reg  [3:0]  best_valid;
    reg  [23:0] best_key      [0:3];
    reg  [9:0]  best_flow     [0:3];
    reg  [31:0] best_deadline [0:3];
    reg  [10:0] best_length   [0:3];
    reg  [8:0]  best_words    [0:3];
    reg  [31:0] entry_deadline [0:3];
    reg  [10:0] entry_length   [0:3];
    reg  [8:0]  entry_words    [0:3];
    reg  [63:0] summary [0:3];

    // Operation
    reg  [1:0]  op_port;
    reg  [9:0]  op_flow;
    reg  [13:0] op_granule;
    reg  [23:0] search_start;
    reg  [5:0]  search_word;
    reg         search_first;
    reg  [63:0] search_masked;
    reg  [5:0]  lowest_index;
    reg  [11:0] found_index;
    reg         unlink_first_q, unlink_last_q, unlink_current_q;
    reg  [10:0] unlink_next;
    reg  [9:0]  unlink_prev;
    reg         word_empty, best_wins, best_renewed, renewed_wins;
    reg  [63:0] summary_above, summary_all;
    reg  [23:0] found_key;

    // NEXT of a popped flow is cleared once the heads that may still append
    // behind it have passed the write stage
    reg         wipe_pending;
    reg         first_update;
    reg  [9:0]  wipe_flow;
    reg  [2:0]  wipe_wait;
    reg         wipe_elapsed;
    wire        wipe_now = wipe_elapsed & (state == D_IDLE);

    assign clearing     = (state == D_INIT);
    assign pop_ready    = (state == D_IDLE) & ~wipe_pending & ~unlink_accepted;

    // Work waiting for a port: a search, a better granule from the append
    // pipeline, or the entry of a new candidate
    // The key compare of a better granule is registered. It is used only
    // while neither key has changed for a cycle, which the settle count and
    // best_steady show.
    wire [3:0]  resolvable;
    reg  [3:0]  better, best_steady;
    genvar      port_index;
    generate
        for (port_index = 0; port_index < 4; port_index = port_index + 1) begin : g_work
            always @(posedge clk)
                better[port_index] <= key_before(best_key[port_index], cur_key[port_index]);
            assign resolvable[port_index] =
                best_valid[port_index] & ~searching[port_index] &
                (~cur_valid[port_index] | (better[port_index] & best_steady[port_index] &
                                           (settle[port_index] == 2'd2)));
        end
    endgenerate
    // An append to an earlier granule, or to a port without a current
    // granule, is remembered as the better granule. Each port compares the
    // append's key with its own keys, so no port select comes before the
    // compares.
    wire [3:0]  append_better;
    generate
        for (port_index = 0; port_index < 4; port_index = port_index + 1) begin : g_better
            assign append_better[port_index] =
                append_valid & (append_port == port_index) &
                (~cur_valid[port_index] | key_before(append_key, cur_key[port_index])) &
                (~best_valid[port_index] | key_before(append_key, best_key[port_index]));
        end
    endgenerate

    wire [3:0]  need_load = cur_valid & ~loaded & ~searching;
    wire [3:0]  work      = searching | need_load;

    // Ports take turns, so that one port's work cannot hold off the others
    reg  [1:0]  work_last;
    wire [2:0]  work_turn = {work[work_last + 2'd3], work[work_last + 2'd2], work[work_last + 2'd1]};
    wire [1:0]  work_step = work_turn[0] ? 2'd1 : work_turn[1] ? 2'd2 : work_turn[2] ? 2'd3 : 2'd0;
    wire [1:0]  work_port = work_last + work_step;

    // The sequencer takes the port chosen in the cycle before, and checks
    // that its work is still there
    // A searching port's key stays until its search ends. A load whose
    // flow moved in the cycle before is discarded by its check.
    reg  [1:0]  work_pick;
    reg  [23:0] work_key;
    reg  [9:0]  work_first;
    always @(posedge clk) begin
        work_pick  <= work_port;
        work_key   <= cur_key[work_port];
        work_first <= cur_first[work_port];
    end

    // A better granule is taken in the cycle it is found, beside the
    // sequencer, for every port that the sequencer does not hold. FIRST of
    // the current granule is kept up to date by the pops, so the switch
    // touches registers only. A candidate is replaced at most every third
    // cycle, so that it is ready to be granted in between even while a
    // release brings a better one in every cycle.
    // Ports the sequencer holds or may take in this cycle, from registers:
    // the port of its operation, the port of a grant about to start, the
    // port of an unlink that starts and ports with work of their own. An
    // unlink that waits for the pipeline to drain does not hold its port.
    reg  [3:0]  port_held;
    integer     held;
    always @* begin
        for (held = 0; held < 4; held = held + 1)
            port_held[held] = ((state != D_IDLE) & (op_port == held[1:0])) |
                              (pop_soon & (pop_port == held[1:0])) |
                              (unlink_accepted & (unlink_granule[13:12] == held[1:0])) |
                              ((state == D_IDLE) & work[held]);
    end

    // The choice is registered and confirmed in the next cycle. A port not
    // held then cannot be taken by the sequencer in that cycle, a switch
    // or an append in that cycle clears best_valid or best_steady, and a
    // grant about to start holds it again. A port without a current
    // granule takes the better granule in the cycle it may. It has no
    // candidate to grant and no entry to load.
    reg  [3:0]  resolve_early;
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            resolve_early <= 4'd0;
        else
            resolve_early <= resolvable & ~port_held;

    reg  [3:0]  resolve_ok;
    integer     confirm;
    always @*
        for (confirm = 0; confirm < 4; confirm = confirm + 1)
            resolve_ok[confirm] = cur_valid[confirm] ?
                                  (resolve_early[confirm] & best_valid[confirm] & best_steady[confirm] &
                                   ~(pop_soon & (pop_port == confirm[1:0]))) :
                                  (best_valid[confirm] & ~searching[confirm] &
                                   ~((state != D_IDLE) & (op_port == confirm[1:0])) &
                                   ~(unlink_accepted & (unlink_granule[13:12] == confirm[1:0])));

    // An unlink goes ahead of searches and entry loads that wait, which
    // take the state it leaves. It waits while its flow is the first of a
    // better granule not yet taken, and that port's work then goes ahead.
    wire [1:0]  unlink_port = unlink_granule[13:12];
    // Registered: while an unlink waits for the pipeline to drain, no
    // append changes the better granules
    reg         unlink_best;
    always @(posedge clk)
        unlink_best <= best_valid[unlink_port] & (best_flow[unlink_port] == unlink_flow);
    // The unlink is accepted from registers, in the cycle after its
    // conditions hold, and a grant waits meanwhile
    wire        unlink_start = unlink_accepted;
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            unlink_accepted <= 1'b0;
        else
            unlink_accepted <= (state == D_IDLE) & ~wipe_pending & unlink_waiting & ~unlink_best &
                               ins_idle & release_quiet & ~pop_start & ~unlink_accepted;
    assign quiet        = (state == D_IDLE) & (work == 4'd0) & (resolvable == 4'd0) & ~wipe_pending;

    // A candidate is being replaced after a pop, a search or an unlink of a
    // current granule. The switch to a better granule from a release is not
    // counted, so that releases never hold grants off.
    wire        unlinking   = (state == D_UNLINK_WAIT) | (state == D_UNLINK_CHECK) |
                              (state == D_UNLINK_APPLY) | (state == D_UNLINK_CLEAR);
    assign refreshing   = ((state != D_IDLE) & ~(unlinking & ~unlink_current)) |
                          (searching != 4'd0) | (need_load != 4'd0);

    // -----------------------------------------------------------------------
    // Forwarding from the append pipeline to the sequencer's reads, which
    // are issued two cycles before their data is used
    // -----------------------------------------------------------------------
    // NEXT of the popped flow: appends behind it that are in stages 4 to 6
    // at the check, found a cycle ahead in stages 3 to 5
    // The flow compares are made a cycle earlier still, against the flow
    // the pop takes when it starts
    wire [9:0]  flow_ahead = (state == D_IDLE) ? pop_flow : op_flow;
    reg  [7:4]  last_match;
    reg         raw_last_match;
    always @(posedge clk) begin
        last_match[4]  <= (stage_flow[3] == flow_ahead);
        last_match[5]  <= (stage_flow[4] == flow_ahead);
        last_match[6]  <= (stage_flow[5] == flow_ahead);
        last_match[7]  <= (stage_flow[6] == flow_ahead);
        raw_last_match <= (last_q == flow_ahead);
    end
    wire        behind_4 = stage_valid[3] & decide_occupied &
                           (granule_match[1] ? last_match[4] :
                            granule_match[2] ? last_match[5] :
                            granule_match[3] ? last_match[6] :
                            granule_match[4] ? last_match[7] : raw_last_match);
    wire        behind_5 = stage_valid[4] & ~stage_created[4] & (stage_last[4] == op_flow);
    wire        behind_6 = stage_valid[5] & ~stage_created[5] & (stage_last[5] == op_flow);
    reg         behind_any;
    reg  [9:0]  behind_flow;
    always @(posedge clk) begin
        behind_any  <= behind_4 | behind_5 | behind_6;
        behind_flow <= behind_4 ? stage_flow[3] : behind_5 ? stage_flow[4] : stage_flow[5];
    end
    wire [10:0] popped_next = behind_any ? {1'b1, behind_flow} : next_q;

    // Heads of the current granule still before the write stage. If the
    // popped flow was the last, the oldest of them appends behind it and
    // becomes the first.
    // Found a cycle ahead, for the heads then in stages 0 to 2 and the head
    // then entering stage 0, which the caller compares
    reg         pending_early, pending_entering;
    always @(posedge clk) begin
        pending_early    <= (stage_valid[2] & (stage_granule[2] == op_granule)) |
                            (stage_valid[1] & (stage_granule[1] == op_granule)) |
                            (ins_valid & (ins_granule == op_granule));
        pending_entering <= ins_next_hit;
    end
    assign pop_granule = op_granule;
    wire        pending_any = pending_early | pending_entering;
    reg         refill_now;
    always @(posedge clk)
        refill_now <= behind_4;

    // SET word of a search, with the appends since its read, found a cycle
    // ahead against the address read then
    reg  [7:0]  search_read_one;
    reg         word_forward;
    reg  [63:0] word_forwarded;
    wire        word_hit_4 = stage_valid[3] & ~decide_occupied & (stage_granule[3][13:6] == search_read_one);
    wire        word_hit_5 = stage_valid[4] & stage_created[4] & (stage_granule[4][13:6] == search_read_one);
    wire        word_hit_6 = stage_valid[5] & stage_created[5] & (stage_granule[5][13:6] == search_read_one);
    always @(posedge clk) begin
        search_read_one <= search_word_addr;
        word_forward    <= word_hit_4 | word_hit_5 | word_hit_6;
        word_forwarded  <= word_hit_4 ? (decide_word ^ decide_bit) :
                           word_hit_5 ? stage_word[4] : stage_word[5];
    end

    wire [63:0] search_set = word_forward ? word_forwarded : set_search_q;
    wire [63:0] search_occupied = search_set ^ clear_search_q;

    // After a pop empties the current granule, the rest of its word is
    // searched at once from the reads of the pop, without its own bit
    wire [63:0] summary_view    = summary[op_port] & ~(word_bit & {64{word_empty}});
    wire [63:0] masked_next     = search_first ? (search_occupied & start_above) : search_occupied;
    reg  [47:0] masked_fours, pick_fours;

    // Decodes of the search's start and word, a cycle after they are set
    reg  [63:0] start_bit;
    always @(posedge clk) begin
        start_bit   <= bit_of(search_start[5:0]);
        start_above <= above(search_start[5:0]);
        word_bit    <= bit_of(search_word);
    end

    // FIRST of a found granule
    // FIRST of a found granule, with creates of it since the read found a
    // cycle ahead
    wire [13:0] found_granule = {op_port, found_index};
    wire        found_hit_4 = stage_valid[3] & ~decide_occupied & (stage_granule[3] == found_granule);
    wire        found_hit_5 = stage_valid[4] & stage_created[4] & (stage_granule[4] == found_granule);
    wire        found_hit_6 = stage_valid[5] & stage_created[5] & (stage_granule[5] == found_granule);
    reg         found_forward;
    reg  [9:0]  found_forwarded;
    always @(posedge clk) begin
        found_forward   <= found_hit_4 | found_hit_5 | found_hit_6;
        found_forwarded <= found_hit_4 ? stage_flow[3] : found_hit_5 ? stage_flow[4] : stage_flow[5];
    end
    wire [9:0]  found_first = found_forward ? found_forwarded : first_q;

    // Lowest set bit, encoded into a register from the groups of four,
    // which are registered with the masked word and the summary pick
    always @(posedge clk)
        lowest_index <= lowest_of((state == D_SUMMARY_PICK) ? pick_fours : masked_fours);

    // -----------------------------------------------------------------------
    // Unlink decisions
    // -----------------------------------------------------------------------
    // Whether a loaded entry is still the candidate's, from the cycle before
    reg         load_current;
    always @(posedge clk)
        load_current <= (cur_first[op_port] == op_flow) & cur_valid[op_port] & ~searching[op_port];

    // Whether the unlinked flow is in the current granule, registered in
    // the wait. The sequencer holds the port, so the current granule stays.
    always @(posedge clk)
        unlink_current <= cur_valid[op_port] & (cur_key[op_port][11:0] == op_granule[11:0]);
    wire [9:0]  unlink_first   = unlink_current ? cur_first[op_port] : first_q;
    wire        unlink_is_first = (unlink_first == op_flow);
    wire        unlink_is_last  = ~next_q[10];

    // -----------------------------------------------------------------------
    // RAM control
    // -----------------------------------------------------------------------
    wire [63:0] op_bit = bit_of(op_granule[5:0]);

    always @* begin
        last_write    = append_valid;
        last_wr_addr  = append_granule;
        last_wr_data  = stage_flow[4];
        prev_write    = append_valid;
        prev_wr_addr  = stage_flow[4];
        prev_wr_data  = stage_last[4];
        set_write     = append_valid & append_created;
        set_wr_addr   = append_granule[13:6];
        set_wr_data   = stage_word[4];
        first_a_write = append_valid & append_created;
        first_a_addr  = append_granule;
        next_a_write  = append_valid & ~append_created;
        next_a_addr   = stage_last[4];
        next_a_data   = {1'b1, stage_flow[4]};

        clear_write   = 1'b0;
        clear_wr_addr = op_granule[13:6];
        clear_wr_data = clear_search_q ^ op_bit;
        first_b_addr  = op_granule;
        first_b_write = 1'b0;
        first_b_data  = op_flow;
        next_b_addr   = op_flow;
        next_b_write  = 1'b0;
        next_b_data   = 11'd0;
        info_rd_addr  = (state == D_POP_CHECK) ? popped_next[9:0] :
                        (state == D_POP_RETRY) ? stage_flow[4] : work_first;

        case (state)
            D_INIT: begin
                set_write     = 1'b1;
                set_wr_addr   = init_count[7:0];
                set_wr_data   = 64'd0;
                clear_write   = 1'b1;
                clear_wr_addr = init_count[7:0];
                clear_wr_data = 64'd0;
                next_a_write  = 1'b1;
                next_a_addr   = init_count;
                next_a_data   = 11'd0;
            end

            // The reads of a pop are issued whenever a grant is about to
            // start, from registers
            D_IDLE: begin
                if (unlink_start) begin
                    next_b_addr  = unlink_flow;
                    first_b_addr = unlink_granule;
                end else if (wipe_now) begin
                    next_b_addr  = wipe_flow;
                    next_b_write = 1'b1;
                end else begin
                    next_b_addr  = pop_flow;
                end
            end

            D_POP_CHECK: begin
                // An emptied granule is cleared here, where no head of it is
                // before the write stage
                clear_write   = ~popped_next[10] & ~pending_any;
                clear_wr_addr = op_granule[13:6];
                clear_wr_data = clear_search_q ^ bit_of(op_granule[5:0]);
            end

            D_UNLINK_APPLY: begin
                if (unlink_first_q & unlink_last_q) begin
                    clear_write = 1'b1;
                end else if (unlink_first_q) begin
                    first_b_write = 1'b1;
                    first_b_data  = unlink_next[9:0];
                end else if (unlink_last_q) begin
                    last_write    = 1'b1;
                    last_wr_addr  = op_granule;
                    last_wr_data  = unlink_prev;
                    next_b_addr   = unlink_prev;
                    next_b_write  = 1'b1;
                    next_b_data   = 11'd0;
                end else begin
                    next_b_addr   = unlink_prev;
                    next_b_write  = 1'b1;
                    next_b_data   = unlink_next;
                    prev_write    = 1'b1;
                    prev_wr_addr  = unlink_next[9:0];
                    prev_wr_data  = unlink_prev;
                end
            end

            D_UNLINK_CLEAR: begin
                next_b_addr  = op_flow;
                next_b_write = 1'b1;
            end

            D_FIRST_READ: first_b_addr = {op_port, search_word, lowest_index};

            // FIRST of the granule follows its pops
            D_LOAD_WAIT: first_b_write = first_update;

            default: ;
        endcase

    end

    // Search and CLR word reads
    always @* begin
        case (state)
            D_IDLE:         search_word_addr = unlink_start ? unlink_granule[13:6] :
                                               pop_soon     ? {pop_port, pop_key[11:6]} :
                                                              {work_pick, work_key[11:6]};
            D_SUMMARY_NEXT: search_word_addr = {op_port, lowest_index};
            default:        search_word_addr = {op_port, search_word};
        endcase
    end

    // -----------------------------------------------------------------------
    // State
    // -----------------------------------------------------------------------
    integer     p;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= D_INIT;
            init_count   <= 10'd0;
            init_last    <= 1'b0;
            op_port      <= 2'd0;
            work_last    <= 2'd3;
            op_flow      <= 10'd0;
            op_granule   <= 14'd0;
            search_start <= 24'd0;
            search_word  <= 6'd0;
            search_first <= 1'b0;
            search_masked <= 64'd0;
            masked_fours <= 48'd0;
            pick_fours   <= 48'd0;
            found_index  <= 12'd0;
            unlink_first_q <= 1'b0;
            unlink_last_q  <= 1'b0;
            unlink_current_q <= 1'b0;
            unlink_next    <= 11'd0;
            unlink_prev    <= 10'd0;
            word_empty     <= 1'b0;
            best_wins      <= 1'b0;
            best_renewed   <= 1'b0;
            renewed_wins   <= 1'b0;
            summary_above  <= 64'd0;
            summary_all    <= 64'd0;
            found_key    <= 24'd0;
            wipe_pending <= 1'b0;
            first_update <= 1'b0;
            wipe_flow    <= 10'd0;
            wipe_wait    <= 3'd0;
            wipe_elapsed <= 1'b0;
            unlink_done  <= 1'b0;
            for (p = 0; p < 4; p = p + 1)
                summary[p] <= 64'd0;
        end else begin
            unlink_done <= 1'b0;

            if (wipe_pending && wipe_wait != 3'd0)
                wipe_wait <= wipe_wait - 3'd1;
            wipe_elapsed <= wipe_pending & ~wipe_now & ((wipe_wait == 3'd1) | wipe_elapsed);
            if (wipe_now)
                wipe_pending <= 1'b0;

            case (state)
                // -----------------------------------------------------------
                D_INIT: begin
                    init_count <= init_count + 10'd1;
                    init_last  <= (init_count == 10'd1022);
                    if (init_last)
                        state <= D_IDLE;
                end

                // -----------------------------------------------------------
                D_IDLE: begin
                    if (unlink_start) begin
                        op_port      <= unlink_granule[13:12];
                        op_flow      <= unlink_flow;
                        op_granule   <= unlink_granule;
                        search_start <= cur_key[unlink_port];
                        search_word  <= unlink_granule[11:6];
                        search_first <= 1'b1;
                        state        <= D_UNLINK_WAIT;
                    end else if (wipe_now) begin
                        // NEXT port taken for the wipe
                    end else if (pop_soon) begin
                        // The pop's operands are taken while a grant is
                        // about to start, and the pop starts with it
                        op_port      <= pop_port;
                        op_flow      <= pop_flow;
                        op_granule   <= {pop_port, pop_key[11:0]};
                        search_start <= pop_key;
                        search_word  <= pop_key[11:6];
                        search_first <= 1'b1;
                        if (pop_start)
                            state <= D_POP_WAIT;
                    end else if (unlink_waiting && !unlink_best) begin
                        // Held for the unlink
                    end else if (searching[work_pick]) begin
                        work_last    <= work_pick;
                        op_port      <= work_pick;
                        search_start <= work_key;
                        search_word  <= work_key[11:6];
                        search_first <= 1'b1;
                        state        <= D_WORD_WAIT;
                    end else if (need_load[work_pick]) begin
                        work_last <= work_pick;
                        op_port   <= work_pick;
                        op_flow   <= work_first;
                        state   <= D_LOAD_WAIT;
                    end
                end

                // -----------------------------------------------------------
                D_POP_WAIT: state <= D_POP_CHECK;

                D_POP_CHECK: begin
                    wipe_pending <= 1'b1;
                    wipe_flow    <= op_flow;
                    wipe_wait    <= 3'd4;
                    if (popped_next[10]) begin
                        first_update <= 1'b1;
                        op_flow      <= popped_next[9:0];
                        state        <= D_LOAD_WAIT;
                    end else if (pending_any) begin
                        state        <= D_POP_RETRY;
                    end else begin
                        state        <= D_WORD_PICK;
                    end
                    search_masked <= masked_next;
                    masked_fours  <= lowest_fours(masked_next);
                    word_empty    <= ((search_occupied & ~start_bit) == 64'd0);
                end

                // The popped flow was the last, and a head of the granule
                // still in the pipeline appends behind it within four cycles
                D_POP_RETRY: begin
                    if (refill_now) begin
                        first_update <= 1'b1;
                        op_flow      <= stage_flow[4];
                        state        <= D_LOAD_WAIT;
                    end
                end

                // -----------------------------------------------------------
                D_LOAD_WAIT: begin
                    first_update <= 1'b0;
                    state        <= D_LOAD_TAKE;
                end

                D_LOAD_TAKE: state <= D_IDLE;

                // -----------------------------------------------------------
                // Next occupied granule after the emptied one, in circular
                // order: the rest of its word, then the following words
                D_WORD_WAIT: state <= D_WORD_CHECK;

                D_WORD_CHECK: begin
                    search_masked <= masked_next;
                    masked_fours  <= lowest_fours(masked_next);
                    word_empty    <= (search_occupied == 64'd0);
                    state         <= D_WORD_PICK;
                end

                // An empty word leaves the summary here, and the summary
                // read beside it leaves that word out
                D_WORD_PICK: begin
                    if (search_masked != 64'd0) begin
                        state <= D_FIRST_READ;
                    end else begin
                        summary_above <= summary_view & above(search_word);
                        summary_all   <= summary_view;
                        state         <= D_SUMMARY;
                    end
                    found_index <= {search_word, 6'd0};
                end

                D_SUMMARY: begin
                    pick_fours <= (summary_above != 64'd0) ? lowest_fours(summary_above) : lowest_fours(summary_all);
                    state <= (summary_all != 64'd0) ? D_SUMMARY_PICK : D_IDLE;
                end

                D_SUMMARY_PICK: state <= D_SUMMARY_NEXT;

                D_SUMMARY_NEXT: begin
                    search_word  <= lowest_index;
                    search_first <= 1'b0;
                    state        <= D_WORD_WAIT;
                end

                // The found granule follows the start in circular order, so
                // its key is the start's with the index in place, one
                // round of 4,096 on if the index is below the start's
                D_FIRST_READ: begin
                    found_index <= {search_word, lowest_index};
                    found_key   <= {search_start[23:12] + {11'd0, ({search_word, lowest_index} < search_start[11:0])},
                                    search_word, lowest_index};
                    state       <= D_FIRST_WAIT;
                end

                // The better granule is compared with the found one, and an
                // append that replaces it in this cycle is compared too
                D_FIRST_WAIT: begin
                    best_wins    <= best_valid[op_port] & key_before(best_key[op_port], found_key);
                    best_renewed <= append_better[op_port];
                    renewed_wins <= key_before(append_key, found_key);
                    state        <= D_FIRST_TAKE;
                end

                D_FIRST_TAKE: state <= D_IDLE;

                // -----------------------------------------------------------
                D_UNLINK_WAIT: state <= D_UNLINK_CHECK;

                D_UNLINK_CHECK: begin
                    unlink_first_q   <= unlink_is_first;
                    unlink_last_q    <= unlink_is_last;
                    unlink_current_q <= unlink_current;
                    unlink_next      <= next_q;
                    unlink_prev      <= prev_q;
                    state            <= D_UNLINK_APPLY;
                end

                // An emptied current granule is searched for its successor
                // as after a pop
                D_UNLINK_APPLY: state <= D_UNLINK_CLEAR;

                D_UNLINK_CLEAR: begin
                    unlink_done <= 1'b1;
                    state       <= D_IDLE;
                end

                default: state <= D_IDLE;
            endcase

            // Occupied words
            // An empty word found by a search leaves, a created granule
            // enters, and the entry wins for one word
            for (p = 0; p < 4; p = p + 1)
                summary[p] <= (summary[p] & ~(word_bit & {64{(state == D_WORD_PICK) & word_empty &
                                                              (op_port == p[1:0])}})) |
                               (append_word_bit & {64{append_valid & append_created & (append_port == p[1:0])}});
        end
    end

    // -----------------------------------------------------------------------
    // Candidates and better granules of each port
    // -----------------------------------------------------------------------
    // The sequencer's writes come from strobes registered in the state
    // before the writing one, which always leads to it. The resolver's
    // writes never meet them, because it leaves ports that the sequencer
    // holds.
    reg  [3:0]  pop_at, load_at, found_at, unlink_at;
    integer     q;
    always @(posedge clk)
        for (q = 0; q < 4; q = q + 1) begin
            pop_at[q]    <= (state == D_POP_WAIT)     & (op_port == q[1:0]);
            load_at[q]   <= (state == D_LOAD_WAIT)    & (op_port == q[1:0]);
            found_at[q]  <= (state == D_FIRST_WAIT)   & (op_port == q[1:0]);
            unlink_at[q] <= (state == D_UNLINK_CHECK) & (op_port == q[1:0]);
        end

    wire        first_wins     = best_renewed ? renewed_wins : best_wins;
    wire        unlink_takes   = unlink_current_q & unlink_first_q;
    wire        summary_empty  = (state == D_SUMMARY) & (summary_all == 64'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_valid   <= 4'd0;
            searching   <= 4'd0;
            loaded      <= 4'd0;
            best_valid  <= 4'd0;
            best_steady <= 4'd0;
            for (q = 0; q < 4; q = q + 1) begin
                cur_key[q]        <= 24'd0;
                cur_first[q]      <= 10'd0;
                settle[q]         <= 2'd0;
                best_key[q]       <= 24'd0;
                best_flow[q]      <= 10'd0;
                best_deadline[q]  <= 32'd0;
                best_length[q]    <= 11'd0;
                best_words[q]     <= 9'd0;
                entry_deadline[q] <= 32'd0;
                entry_length[q]   <= 11'd0;
                entry_words[q]    <= 9'd0;
            end
        end else begin
            for (q = 0; q < 4; q = q + 1) begin
                // Current granule
                if (found_at[q] | resolve_ok[q])
                    cur_valid[q] <= 1'b1;
                else if ((pop_at[q] & ~popped_next[10] & ~pending_any) |
                         (unlink_at[q] & unlink_takes & unlink_last_q))
                    cur_valid[q] <= 1'b0;

                if (found_at[q] | resolve_ok[q])
                    cur_key[q] <= (found_at[q] & ~first_wins) ? found_key : best_key[q];

                if (pop_at[q] & popped_next[10])
                    cur_first[q] <= popped_next[9:0];
                else if ((state == D_POP_RETRY) & (op_port == q[1:0]) & refill_now)
                    cur_first[q] <= stage_flow[4];
                else if (unlink_at[q] & unlink_takes & ~unlink_last_q)
                    cur_first[q] <= unlink_next[9:0];
                else if (found_at[q] | resolve_ok[q])
                    cur_first[q] <= (found_at[q] & ~first_wins) ? found_first : best_flow[q];

                // Search for the next occupied granule
                if ((pop_at[q] & ~popped_next[10] & ~pending_any) |
                    (unlink_at[q] & unlink_takes & unlink_last_q))
                    searching[q] <= 1'b1;
                else if (found_at[q] | (summary_empty & (op_port == q[1:0])))
                    searching[q] <= 1'b0;

                // Entry of the candidate
                if ((load_at[q] & load_current) | (found_at[q] & first_wins) | resolve_ok[q]) begin
                    entry_deadline[q] <= load_at[q] ? info_q[51:20] : best_deadline[q];
                    entry_length[q]   <= load_at[q] ? info_q[19:9]  : best_length[q];
                    entry_words[q]    <= load_at[q] ? info_q[8:0]   : best_words[q];
                    loaded[q]         <= 1'b1;
                    settle[q]         <= 2'd0;
                end else begin
                    if ((pop_start & (pop_port == q[1:0])) | (found_at[q] & ~first_wins) |
                        (unlink_at[q] & unlink_takes))
                        loaded[q] <= 1'b0;
                    if (settle[q] != 2'd2)
                        settle[q] <= settle[q] + 2'd1;
                end

                // Better granule: taken, dropped once the current one has
                // reached it, or replaced by an earlier append
                if (append_better[q]) begin
                    best_valid[q]    <= 1'b1;
                    best_key[q]      <= append_key;
                    best_flow[q]     <= stage_flow[4];
                    best_deadline[q] <= stage_deadline[4];
                    best_length[q]   <= stage_length[4];
                    best_words[q]    <= stage_words;
                end else if ((found_at[q] & first_wins) | resolve_ok[q] |
                             (cur_valid[q] & ~key_before(best_key[q], cur_key[q]))) begin
                    best_valid[q] <= 1'b0;
                end

                best_steady[q] <= ~(append_valid & (append_port == q[1:0]));
            end
        end
    end

    // =======================================================================
    // Outputs
    // =======================================================================
    genvar out_port;
    generate
        for (out_port = 0; out_port < 4; out_port = out_port + 1) begin : g_out
            assign cand_valid[out_port]                 = cur_valid[out_port] & loaded[out_port];
            assign cand_ready[out_port]                 = cur_valid[out_port] & loaded[out_port] &
                                                          (settle[out_port] == 2'd2);
            assign cand_flow[10 * out_port +: 10]       = cur_first[out_port];
            assign cand_key[24 * out_port +: 24]        = cur_key[out_port];
            assign cand_deadline[32 * out_port +: 32]   = entry_deadline[out_port];
            assign cand_length[11 * out_port +: 11]     = entry_length[out_port];
            assign cand_words[9 * out_port +: 9]        = entry_words[out_port];
        end
    endgenerate

`ifndef SYNTHESIS
    // A flow appended while its NEXT still waits to be wiped would keep a
    // stale successor
    always @(posedge clk)
        if (append_valid && wipe_pending && stage_flow[4] == wipe_flow)
            $display("%t sched_deadline: flow %0d appended before its NEXT was wiped", $time, wipe_flow);
`endif

endmodule
/* verilator lint_on DECLFILENAME */
