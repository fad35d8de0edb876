// ===========================================================================
// egress_port.v : egress buffer, playout queues and GMII transmit MAC
// ===========================================================================

module egress_port (
    input  wire        clk,
    input  wire        rst_n,

    // Frame words from the demapper
    input  wire        eg_valid,
    input  wire [63:0] eg_data,
    input  wire        eg_first,
    input  wire        eg_last,
    input  wire [10:0] eg_length,
    input  wire        eg_errored,
    input  wire [9:0]  eg_flow,
    input  wire        eg_hold,
    input  wire        eg_barrier,
    input  wire        eg_stamp_ok,
    input  wire [17:0] eg_playout,
    input  wire        eg_abort,
    output reg  [12:0] eg_free,
    output reg         eg_overrun,

    // Sender time and line state
    input  wire [17:0] sender_now,
    input  wire        line_ok,

    // GMII towards rgmii_tx_io
    output reg  [7:0]  gmii_data,
    output reg         gmii_en,

    // Counters
    output reg  [31:0] tx_frames,
    output reg  [47:0] tx_bytes,
    output reg  [31:0] tx_errored,
    output reg  [31:0] held_frames,
    output reg  [31:0] held_late,
    output reg  [31:0] hold_queue_full,
    output reg  [12:0] high_water,
    input  wire        high_water_write,
    input  wire [12:0] high_water_data
);

    localparam ADDR   = 12;
    localparam PTR    = ADDR + 1;
    localparam QUEUES = 11;
    localparam HELD   = 10;

    localparam [3:0]  GAP_BYTES    = 4'd12;
    localparam [18:0] DUE_AT_ONCE  = 19'h1FFFF;

    // A shared frame starts only if no held head falls due within its
    // length plus 32 byte times. The 24 cycles more cover the age of the
    // scan result when it is used.
    localparam [17:0] WINDOW_EXTRA = 18'd56;

    // =======================================================================
    // Buffer
    // =======================================================================
    // 4,096 x 72 in two banks of eight 2,048 x 9 columns, so every column is
    // one EBR without an output multiplexer and a column write enable is a
    // byte enable. Port A takes the demapper's data words, port B the
    // descriptor, link and sent writes and every read. The two ports never
    // meet on one word: port A writes only data words of the frame being
    // written, and port B reads only frames already written.
    //
    // Descriptor word: [10:0] length, [11] errored, [29:12] playout time,
    // [30] due at once, [31] barrier, [43:32] arrival number, [56:45] link to
    // the next frame of the queue, [57] link valid, [63] sent.
    reg              a_we;
    reg  [ADDR-1:0]  a_addr;
    reg  [71:0]      a_data;
    reg  [7:0]       b_we;
    reg  [ADDR-1:0]  b_addr;
    reg  [71:0]      b_data;
    wire             desc_grant;
    wire             link_grant;
    wire             start_frame;
    wire             fetch_read;

    wire [143:0]     bank_q;
    reg  [143:0]     bank_hold;

    genvar bank;
    genvar column;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : buffer_bank
            for (column = 0; column < 8; column = column + 1) begin : buffer_column
                (* no_rw_check *)
                reg  [8:0] store [0:2047];
                reg  [8:0] store_q;

                always @(posedge clk)
                    if (a_we && a_addr[ADDR-1] == bank)
                        store[a_addr[ADDR-2:0]] <= a_data[9*column +: 9];

                always @(posedge clk) begin
                    if (b_we[column] && b_addr[ADDR-1] == bank)
                        store[b_addr[ADDR-2:0]] <= b_data[9*column +: 9];
                    store_q <= store[b_addr[ADDR-2:0]];
                end

                assign bank_q[72*bank + 9*column +: 9] = store_q;
            end
        end
    endgenerate

    // The column outputs go straight into registers, and the bank is chosen
    // after them, because the EBR clock to output leaves no room for logic.
    always @(posedge clk)
        bank_hold <= bank_q;

    // =======================================================================
    // Write side
    // =======================================================================
    reg  [PTR-1:0]  wr_ptr;
    reg  [PTR-1:0]  commit_ptr;
    reg  [PTR-1:0]  free_ptr;
    reg             writing;
    reg             discarding;
    reg  [11:0]     arrival_count;

    // A first word always starts at the committed pointer, so a frame left
    // open without eg_last or eg_abort is dropped by the next one. It takes
    // two words, its descriptor and itself. The room is registered from the
    // words in use a cycle before, less the two words a cycle can add, so
    // it is three words short at most. A frame started by the eg_free rule
    // never meets it.
    wire [PTR-1:0]  used        = wr_ptr - free_ptr;
    wire            full        = used[PTR-1];
    reg             room_first;
    reg             room_word;
    wire            word_in     = eg_valid & ~eg_abort & (writing | eg_first);
    wire            word_drop   = eg_first ? ~room_first : (discarding | ~room_word);
    wire            word_write  = word_in & ~word_drop;
    wire [PTR-1:0]  data_at     = eg_first ? commit_ptr + 1'b1 : wr_ptr;
    wire [PTR-1:0]  data_after  = data_at + 1'b1;

    wire [71:0]     descriptor  = {8'd0, 1'b0, 5'd0, 1'b0, 12'd0, 1'b0, arrival_count,
                                   eg_barrier & eg_hold, ~eg_stamp_ok | ~eg_hold,
                                   eg_playout, eg_errored, eg_length};

    reg  [PTR-1:0]  wr_next;
    reg  [PTR-1:0]  commit_next;

    always @* begin
        wr_next     = wr_ptr;
        commit_next = commit_ptr;
        if (eg_abort)
            wr_next = commit_ptr;
        else if (word_in && word_drop)
            wr_next = (eg_last || eg_first) ? commit_ptr : wr_ptr;
        else if (word_write) begin
            wr_next = data_after;
            if (eg_last)
                commit_next = data_after;
        end
    end

    // Data words go to port A a cycle after they arrive, the descriptor to
    // port B ahead of every other access there
    reg             desc_want;
    reg  [ADDR-1:0] desc_addr;
    reg  [71:0]     desc_word;

    always @(posedge clk) begin
        a_addr <= data_at[ADDR-1:0];
        a_data <= {8'd0, eg_data};
        if (word_write && eg_first) begin
            desc_addr <= commit_ptr[ADDR-1:0];
            desc_word <= descriptor;
        end
    end

    // Fields of the frame being written
    reg  [ADDR-1:0] frame_desc;
    reg  [9:0]      frame_flow;
    reg             frame_hold;
    reg             frame_stamp_ok;
    reg  [17:0]     frame_playout;
    reg             commit_go;

    always @(posedge clk)
        if (word_write && eg_first) begin
            frame_desc     <= commit_ptr[ADDR-1:0];
            frame_flow     <= eg_flow;
            frame_hold     <= eg_hold;
            frame_stamp_ok <= eg_stamp_ok;
            frame_playout  <= eg_playout;
        end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr        <= {PTR{1'b0}};
            commit_ptr    <= {PTR{1'b0}};
            writing       <= 1'b0;
            discarding    <= 1'b0;
            arrival_count <= 12'd0;
            desc_want     <= 1'b0;
            a_we          <= 1'b0;
            commit_go     <= 1'b0;
            eg_free       <= 13'd0;
            eg_overrun    <= 1'b0;
            room_first    <= 1'b0;
            room_word     <= 1'b0;
        end else begin
            wr_ptr     <= wr_next;
            commit_ptr <= commit_next;
            a_we       <= word_write;
            desc_want  <= (word_write & eg_first) | (desc_want & ~desc_grant);
            commit_go  <= word_write & eg_last;
            // one word short, so it never exceeds the room seen by a write
            eg_free    <= full ? 13'd0 : {1'b0, ~used[ADDR-1:0]};
            room_first <= used <= 13'd4092;
            room_word  <= used <= 13'd4093;
            eg_overrun <= word_in & eg_last & word_drop;

            if (word_write && eg_first)
                arrival_count <= arrival_count + 12'd1;

            if (eg_abort) begin
                writing    <= 1'b0;
                discarding <= 1'b0;
            end else if (word_in) begin
                writing    <= ~eg_last;
                discarding <= ~eg_last & word_drop;
            end
        end
    end

    // =======================================================================
    // Queue state
    // =======================================================================
    // Queue 0 is the shared first-in first-out queue and queues 1 to 10 are
    // the held queues. A held queue is bound to a flow while it holds a
    // frame. Each queue keeps its head's descriptor fields and the link to
    // the frame behind it. Every change happens through one of four one-hot
    // strobes: append, pop, fetch done and the scan's write-back.
    wire [QUEUES-1:0]    append_hit;
    wire [ADDR-1:0]      append_desc;
    wire [9:0]           append_flow;

    wire [QUEUES-1:0]    pop_hit;
    wire [QUEUES-1:0]    fetch_done;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [71:0]          read_word;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [QUEUES-1:0]    due_mark;
    reg  [QUEUES-1:0]    barrier_pass;
    wire [QUEUES-1:0]    sample_hit;

    wire [QUEUES-1:0]    q_bound;
    wire [QUEUES-1:0]    q_head_valid;
    wire [QUEUES-1:0]    q_fetch;
    wire [QUEUES-1:0]    q_due;
    wire [QUEUES-1:0]    q_due_now;
    wire [QUEUES-1:0]    q_barrier;
    wire [QUEUES-1:0]    q_errored;
    wire [QUEUES-1:0]    q_changed;
    wire [ADDR*QUEUES-1:0] q_head;
    wire [ADDR*QUEUES-1:0] q_tail;
    wire [18*QUEUES-1:0] q_playout;
    wire [12*QUEUES-1:0] q_arrival;
    wire [11*QUEUES-1:0] q_length;
    wire [10*QUEUES-1:0] q_flow;

    genvar queue;
    generate
        for (queue = 0; queue < QUEUES; queue = queue + 1) begin : queue_state
            reg  [8:0]      count;
            reg             bound;
            reg             single;
            reg  [ADDR-1:0] head;
            reg  [ADDR-1:0] tail;
            reg  [ADDR-1:0] link;
            reg             link_valid;
            reg             head_valid;
            reg             fetch;
            reg  [17:0]     playout;
            reg             due;
            reg             due_now;
            reg             barrier;
            reg  [11:0]     arrival;
            reg  [10:0]     length;
            reg             errored;
            reg  [9:0]      flow;
            reg             changed;

            wire append  = append_hit[queue];
            wire pop     = pop_hit[queue];
            wire loaded  = fetch_done[queue];
            wire empty   = ~bound;
            wire change  = pop | loaded;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count      <= 9'd0;
                    bound      <= 1'b0;
                    single     <= 1'b0;
                    head       <= {ADDR{1'b0}};
                    tail       <= {ADDR{1'b0}};
                    link       <= {ADDR{1'b0}};
                    link_valid <= 1'b0;
                    head_valid <= 1'b0;
                    fetch      <= 1'b0;
                    playout    <= 18'd0;
                    due        <= 1'b0;
                    due_now    <= 1'b0;
                    barrier    <= 1'b0;
                    arrival    <= 12'd0;
                    length     <= 11'd0;
                    errored    <= 1'b0;
                    flow       <= 10'd0;
                    changed    <= 1'b0;
                end else begin
                    changed <= (changed & ~sample_hit[queue]) | change;

                    if (due_mark[queue] && !change)
                        due <= 1'b1;
                    if (barrier_pass[queue] && !change)
                        barrier <= 1'b0;

                    // Pops and appends never fall in one cycle
                    if (pop) begin
                        count      <= count - 9'd1;
                        bound      <= ~single;
                        single     <= count == 9'd2;
                        head_valid <= 1'b0;
                        due        <= 1'b0;
                        if (!single) begin
                            head       <= link;
                            fetch      <= 1'b1;
                            link_valid <= 1'b0;
                        end
                    end

                    // A link already set by an append stays, the fetched one
                    // can be older
                    if (loaded) begin
                        head_valid <= 1'b1;
                        fetch      <= 1'b0;
                        due        <= 1'b0;
                        playout    <= read_word[29:12];
                        due_now    <= read_word[30];
                        barrier    <= read_word[31];
                        arrival    <= read_word[43:32];
                        length     <= read_word[10:0];
                        errored    <= read_word[11];
                        link_valid <= link_valid | read_word[57];
                        if (!link_valid)
                            link <= read_word[56:45];
                    end

                    if (append) begin
                        count  <= count + 9'd1;
                        bound  <= 1'b1;
                        single <= empty;
                        tail   <= append_desc;
                        flow  <= append_flow;
                        if (empty) begin
                            head       <= append_desc;
                            fetch      <= 1'b1;
                            link_valid <= 1'b0;
                        end else if (single) begin
                            link       <= append_desc;
                            link_valid <= 1'b1;
                        end
                    end
                end
            end

            assign q_bound[queue]                 = ~empty;
            assign q_head_valid[queue]            = head_valid;
            assign q_fetch[queue]                 = fetch;
            assign q_due[queue]                   = due;
            assign q_due_now[queue]               = due_now;
            assign q_barrier[queue]               = barrier;
            assign q_errored[queue]               = errored;
            assign q_changed[queue]               = changed;
            assign q_head[ADDR*queue +: ADDR]     = head;
            assign q_tail[ADDR*queue +: ADDR]     = tail;
            assign q_playout[18*queue +: 18]      = playout;
            assign q_arrival[12*queue +: 12]      = arrival;
            assign q_length[11*queue +: 11]       = length;
            assign q_flow[10*queue +: 10]         = flow;
        end
    endgenerate

    // A head becomes valid only by a fetch and invalid only by a pop, so
    // these are the only changes the scan and the selection can miss
    wire any_change = start_frame | fetch_read;

    // =======================================================================
    // Commit
    // =======================================================================
    // Three registered steps: match the flow against the bound held queues,
    // choose the queue, append. A frame whose hold bit is clear joins its
    // flow's held queue while one is bound, as due at once, so the flow keeps
    // its order.
    reg               match_go;
    reg  [HELD-1:0]   match_hit;
    reg  [HELD-1:0]   match_free;
    reg               choose_go;
    reg  [QUEUES-1:0] choice_hit;
    reg  [ADDR-1:0]   commit_desc;
    reg  [9:0]        commit_flow;
    reg               commit_hold;
    reg               commit_late;
    reg               link_want;
    reg  [ADDR-1:0]   link_addr;
    reg  [ADDR-1:0]   link_target;
    reg  [17:0]       sender_time;
    reg               line_up;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0]       commit_wait  = sender_time - frame_playout;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [HELD-1:0]   free_queues  = ~q_bound[QUEUES-1:1];
    wire              match_any    = |match_hit;
    wire              free_any     = |match_free;
    wire [HELD-1:0]   held_choice  = match_any ? match_hit :
                                     (commit_hold & free_any) ? match_free : {HELD{1'b0}};
    wire              to_held      = |held_choice;

    assign            append_hit   = choose_go ? choice_hit : {QUEUES{1'b0}};
    assign            append_desc  = commit_desc;
    assign            append_flow  = commit_flow;

    reg  [ADDR-1:0]   append_tail;
    integer           tail_slot;

    always @* begin
        append_tail = {ADDR{1'b0}};
        for (tail_slot = 0; tail_slot < QUEUES; tail_slot = tail_slot + 1)
            append_tail = append_tail | (q_tail[ADDR*tail_slot +: ADDR] & {ADDR{choice_hit[tail_slot]}});
    end

    integer held_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_go        <= 1'b0;
            match_hit       <= {HELD{1'b0}};
            match_free      <= {HELD{1'b0}};
            choose_go       <= 1'b0;
            choice_hit      <= {QUEUES{1'b0}};
            link_want       <= 1'b0;
            link_addr       <= {ADDR{1'b0}};
            link_target     <= {ADDR{1'b0}};
            held_late       <= 32'd0;
            hold_queue_full <= 32'd0;
        end else begin
            match_go   <= commit_go;
            choose_go  <= match_go;

            // Matching flow and the lowest free queue
            if (commit_go) begin
                for (held_index = 0; held_index < HELD; held_index = held_index + 1)
                    match_hit[held_index] <= q_bound[held_index + 1] &
                                             (q_flow[10*(held_index + 1) +: 10] == frame_flow);
                match_free <= free_queues & (~free_queues + 1'b1);
            end

            // Queue chosen
            if (match_go) begin
                choice_hit <= {held_choice, ~to_held};
                if (commit_hold && !to_held)
                    hold_queue_full <= hold_queue_full + 32'd1;
                if (commit_late && to_held)
                    held_late <= held_late + 32'd1;
            end

            // Append, and a link from the queue's tail if it has one
            if (link_grant)
                link_want <= 1'b0;
            if (choose_go && (choice_hit & q_bound) != {QUEUES{1'b0}}) begin
                link_want   <= 1'b1;
                link_addr   <= append_tail;
                link_target <= commit_desc;
            end
        end
    end

    // Fields carried to the append
    always @(posedge clk) begin
        if (commit_go) begin
            commit_desc    <= frame_desc;
            commit_flow    <= frame_flow;
            commit_hold    <= frame_hold;
            commit_late    <= frame_hold & frame_stamp_ok & ~commit_wait[17];
        end
    end

    // =======================================================================
    // Playout scan
    // =======================================================================
    // The held heads are visited one per cycle in rounds of twelve cycles,
    // ten visits and two empty ones so that rounds never overlap. A visit
    // marks a head due for good once sender_now has reached its playout
    // time, and a round yields the due head with the earliest playout time
    // and whether any head falls due within the window of the shared head.
    // A round is used only if no head changed while it ran, and its result
    // is dropped at the next change.
    //
    // A barrier head does not start while the shared queue holds an older
    // frame, and it counts neither as due nor as due soon meanwhile, so the
    // shared frame it waits for is never held back by it.
    reg  [11:0]       scan_ring;
    reg               s1_visit;
    reg               s1_first;
    reg               s1_last;
    reg  [QUEUES-1:0] s1_queue;
    reg               s1_valid;
    reg  [17:0]       s1_playout;
    reg               s1_due;
    reg               s1_due_now;
    reg               s1_barrier;
    reg  [11:0]       s1_arrival;
    reg               s2_visit;
    reg               s2_first;
    reg               s2_last;
    reg  [QUEUES-1:0] s2_queue;
    reg               s2_valid;
    reg               s2_timed;
    reg  [18:0]       s2_rank;
    reg               s2_ahead;
    reg               s2_due;
    reg               s2_due_now;
    reg               s2_barrier;
    reg               s2_blocked;
    reg  [17:0]       window_time;

    reg               best_valid;
    reg  [QUEUES-1:0] best_queue;
    reg  [18:0]       best_late;
    reg               soon_any;
    reg               round_dirty;
    reg               result_valid;
    reg               result_due;
    reg  [QUEUES-1:0] result_queue;
    reg               result_soon;

    // One-hot visit of queue i + 1 at ring bit i, bits 10 and 11 idle
    wire              scan_visit = |scan_ring[9:0];
    assign            sample_hit = {scan_ring[9:0], 1'b0};

    reg               scan_valid;
    reg  [17:0]       scan_playout;
    reg               scan_due;
    reg               scan_due_now;
    reg               scan_barrier;
    reg  [11:0]       scan_arrival;
    integer           scan_slot;

    always @* begin
        scan_valid   = 1'b0;
        scan_playout = 18'd0;
        scan_due     = 1'b0;
        scan_due_now = 1'b0;
        scan_barrier = 1'b0;
        scan_arrival = 12'd0;
        for (scan_slot = 1; scan_slot < QUEUES; scan_slot = scan_slot + 1) begin
            scan_valid   = scan_valid   | (sample_hit[scan_slot] & q_head_valid[scan_slot] &
                                           q_bound[scan_slot]);
            scan_playout = scan_playout | (q_playout[18*scan_slot +: 18] & {18{sample_hit[scan_slot]}});
            scan_due     = scan_due     | (q_due[scan_slot] & sample_hit[scan_slot]);
            scan_due_now = scan_due_now | (q_due_now[scan_slot] & sample_hit[scan_slot]);
            scan_barrier = scan_barrier | (q_barrier[scan_slot] & sample_hit[scan_slot]);
            scan_arrival = scan_arrival | (q_arrival[12*scan_slot +: 12] & {12{sample_hit[scan_slot]}});
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0]       shared_gap   = q_arrival[11:0] - s1_arrival;
    wire [17:0]       ahead_gap    = window_time - s1_playout;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [17:0]       s1_late      = sender_time - s1_playout;
    wire              shared_older = q_bound[0] & (~q_head_valid[0] | shared_gap[11]);

    // Ties of rank go to the later visit
    wire              s2_is_due    = s2_due | s2_due_now | s2_timed | ~line_up;
    wire              s2_eligible  = s2_valid & ~s2_blocked;
    wire              s2_soon      = s2_eligible & ~s2_is_due & ~s2_ahead;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [18:0]       rank_gap     = s2_rank - best_late;
    /* verilator lint_on UNUSEDSIGNAL */
    wire              s2_better    = ~best_valid | s2_first | ~rank_gap[18];
    wire              s2_take      = s2_eligible & s2_is_due & s2_better;
    wire              round_due    = s2_take | (best_valid & ~s2_first);
    wire [QUEUES-1:0] round_queue  = s2_take ? s2_queue : best_queue;
    wire              round_soon   = s2_soon | (soon_any & ~s2_first);

    always @(posedge clk) begin
        sender_time <= sender_now;
        line_up     <= line_ok;
        window_time <= sender_time + {7'd0, q_length[10:0]} + WINDOW_EXTRA;

        s1_visit   <= scan_visit;
        s1_first   <= scan_ring[0];
        s1_last    <= scan_ring[9];
        s1_queue   <= sample_hit;
        s1_valid   <= scan_valid;
        s1_playout <= scan_playout;
        s1_due     <= scan_due;
        s1_due_now <= scan_due_now;
        s1_barrier <= scan_barrier;
        s1_arrival <= scan_arrival;

        s2_visit   <= s1_visit;
        s2_first   <= s1_first;
        s2_last    <= s1_last;
        s2_queue   <= s1_queue;
        s2_valid   <= s1_valid;
        s2_timed   <= ~s1_late[17];
        s2_rank    <= s1_due_now ? DUE_AT_ONCE : {s1_late[17], s1_late};
        s2_ahead   <= ahead_gap[17];
        s2_due     <= s1_due;
        s2_due_now <= s1_due_now;
        s2_barrier <= s1_barrier;
        s2_blocked <= s1_barrier & shared_older;
    end

    wire write_back = s2_visit & s2_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_ring    <= 12'd1;
            best_valid   <= 1'b0;
            best_queue   <= {QUEUES{1'b0}};
            best_late    <= 19'd0;
            soon_any     <= 1'b0;
            round_dirty  <= 1'b1;
            result_valid <= 1'b0;
            result_due   <= 1'b0;
            result_queue <= {QUEUES{1'b0}};
            result_soon  <= 1'b0;
            due_mark     <= {QUEUES{1'b0}};
            barrier_pass <= {QUEUES{1'b0}};
        end else begin
            scan_ring <= {scan_ring[10:0], scan_ring[11]};

            if (scan_ring[0])
                round_dirty <= any_change;
            else if (any_change)
                round_dirty <= 1'b1;

            // Write-back of the visit, unless the head changed since
            due_mark     <= (write_back & s2_timed) ? s2_queue & ~q_changed : {QUEUES{1'b0}};
            barrier_pass <= (write_back & s2_barrier & ~s2_blocked) ? s2_queue & ~q_changed
                                                                    : {QUEUES{1'b0}};

            if (s2_visit) begin
                best_valid <= round_due;
                best_queue <= round_queue;
                if (s2_take)
                    best_late <= s2_rank;
                soon_any <= round_soon;
            end

            if (s2_visit && s2_last) begin
                result_valid <= ~round_dirty & ~any_change;
                result_due   <= round_due;
                result_queue <= round_queue;
                result_soon  <= round_soon;
            end else if (any_change) begin
                result_valid <= 1'b0;
            end
        end
    end

    // =======================================================================
    // Selection
    // =======================================================================
    // A due held head goes first. Otherwise the shared head starts when no
    // held head falls due within its window, and at once while no held
    // queue is bound. The choice and the head's fields are registered, and
    // a choice made in a cycle with a change is not used, so the queues are
    // as the choice saw them when the frame starts.
    wire              held_bound   = |q_bound[QUEUES-1:1];
    wire              want_held    = result_valid & result_due;
    wire              want_shared  = q_head_valid[0] &
                                     (~held_bound | (result_valid & ~result_due & ~result_soon));
    wire [QUEUES-1:0] want_queue   = want_held ? result_queue : {{(QUEUES-1){1'b0}}, 1'b1};
    wire              mac_free;

    reg               start_go;
    reg  [QUEUES-1:0] start_queue;
    reg  [ADDR-1:0]   start_head;
    reg  [10:0]       start_length;
    reg               start_errored;
    reg  [ADDR-1:0]   want_head;
    reg  [10:0]       want_length;
    reg               want_errored;
    integer           want_slot;

    always @* begin
        want_head    = {ADDR{1'b0}};
        want_length  = 11'd0;
        want_errored = 1'b0;
        for (want_slot = 0; want_slot < QUEUES; want_slot = want_slot + 1) begin
            want_head    = want_head    | (q_head[ADDR*want_slot +: ADDR] & {ADDR{want_queue[want_slot]}});
            want_length  = want_length  | (q_length[11*want_slot +: 11] & {11{want_queue[want_slot]}});
            want_errored = want_errored | (q_errored[want_slot] & want_queue[want_slot]);
        end
    end

    assign            start_frame  = mac_free & start_go & ~choose_go;

    always @(posedge clk) begin
        start_queue   <= want_queue;
        start_head    <= want_head;
        start_length  <= want_length;
        start_errored <= want_errored;
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            start_go <= 1'b0;
        else
            start_go <= (want_held | want_shared) & ~any_change & ~start_frame;

    assign pop_hit = start_frame ? start_queue : {QUEUES{1'b0}};

    // =======================================================================
    // Port B requests
    // =======================================================================
    // One access per cycle, in the order: descriptor write, link write, MAC
    // read, head fetch, sent write, reclaim read. A head fetch waits for a
    // pending link write, so it always reads the links of every frame
    // appended before it.
    localparam [1:0] READ_MAC     = 2'd0;
    localparam [1:0] READ_FETCH   = 2'd1;
    localparam [1:0] READ_RECLAIM = 2'd2;

    reg  [ADDR-1:0]  mac_addr;
    reg  [8:0]       mac_to_read;
    reg  [1:0]       mac_space;
    reg              fetch_busy;
    reg              fetch_want;
    reg  [QUEUES-1:0] fetch_queue;
    reg  [ADDR-1:0]  fetch_addr;
    reg              sent_want;
    reg  [ADDR-1:0]  sent_addr;
    reg              reclaim_busy;
    reg              reclaim_retry;

    wire             mac_want     = (mac_to_read != 9'd0) & (mac_space != 2'd0);
    wire             reclaim_want = ~reclaim_busy & reclaim_retry & (free_ptr != commit_ptr);
    wire             write_first  = desc_want | link_want;
    assign           desc_grant   = desc_want;
    assign           link_grant   = ~desc_want & link_want;
    wire             mac_grant    = ~write_first & mac_want;
    wire             fetch_grant  = ~write_first & ~mac_want & fetch_want;
    wire             sent_grant   = ~write_first & ~mac_want & ~fetch_want & sent_want;
    wire             reclaim_grant = ~write_first & ~mac_want & ~fetch_want & ~sent_want &
                                     reclaim_want;

    // Read tags through the command, column and bank registers
    reg              tag1_valid, tag2_valid, tag3_valid;
    reg  [1:0]       tag1_kind,  tag2_kind,  tag3_kind;
    reg              tag2_bank,  tag3_bank;
    reg              read_valid;
    reg  [1:0]       read_kind;

    wire [71:0]      bank_word = tag3_bank ? bank_hold[143:72] : bank_hold[71:0];

    always @(posedge clk) begin
        b_addr <= mac_addr;
        b_data <= desc_want ? desc_word : {8'd0, 1'b1, 5'd0, 1'b1, link_target, 45'd0};
        if (desc_grant)
            b_addr <= desc_addr;
        else if (link_grant)
            b_addr <= link_addr;
        else if (fetch_grant)
            b_addr <= fetch_addr;
        else if (sent_grant)
            b_addr <= sent_addr;
        else if (reclaim_grant)
            b_addr <= free_ptr[ADDR-1:0];

        tag1_kind <= fetch_grant ? READ_FETCH : reclaim_grant ? READ_RECLAIM : READ_MAC;
        tag2_kind <= tag1_kind;
        tag3_kind <= tag2_kind;
        read_kind <= tag3_kind;
        tag2_bank <= b_addr[ADDR-1];
        tag3_bank <= tag2_bank;
        read_word <= bank_word;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_we       <= 8'd0;
            tag1_valid <= 1'b0;
            tag2_valid <= 1'b0;
            tag3_valid <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            b_we       <= desc_grant ? 8'hFF : link_grant ? 8'h60 : sent_grant ? 8'h80 : 8'h00;
            tag1_valid <= mac_grant | fetch_grant | reclaim_grant;
            tag2_valid <= tag1_valid;
            tag3_valid <= tag2_valid;
            read_valid <= tag3_valid & (tag3_kind != READ_MAC);
        end
    end

    // =======================================================================
    // Head fetch
    // =======================================================================
    // One fetch at a time, for the lowest queue whose head is not loaded,
    // picked in one cycle and addressed in the next. The head is loaded in
    // the cycle the word arrives.
    assign            fetch_read     = read_valid & (read_kind == READ_FETCH);
    assign            fetch_done     = fetch_read ? fetch_queue : {QUEUES{1'b0}};
    reg  [QUEUES-1:0] fetch_pick;
    reg  [ADDR-1:0]   fetch_pick_addr;
    reg               fetch_picked;
    integer           fetch_slot;

    always @* begin
        fetch_pick = {QUEUES{1'b0}};
        for (fetch_slot = QUEUES - 1; fetch_slot >= 0; fetch_slot = fetch_slot - 1)
            if (q_fetch[fetch_slot])
                fetch_pick = {{(QUEUES-1){1'b0}}, 1'b1} << fetch_slot;
        fetch_pick_addr = {ADDR{1'b0}};
        for (fetch_slot = 0; fetch_slot < QUEUES; fetch_slot = fetch_slot + 1)
            fetch_pick_addr = fetch_pick_addr |
                              (q_head[ADDR*fetch_slot +: ADDR] & {ADDR{fetch_queue[fetch_slot]}});
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_busy   <= 1'b0;
            fetch_picked <= 1'b0;
            fetch_want   <= 1'b0;
            fetch_queue  <= {QUEUES{1'b0}};
            fetch_addr   <= {ADDR{1'b0}};
        end else begin
            fetch_picked <= 1'b0;
            if (!fetch_busy && q_fetch != {QUEUES{1'b0}}) begin
                fetch_busy   <= 1'b1;
                fetch_picked <= 1'b1;
                fetch_queue  <= fetch_pick;
            end
            if (fetch_picked) begin
                fetch_want <= 1'b1;
                fetch_addr <= fetch_pick_addr;
            end
            if (fetch_grant)
                fetch_want <= 1'b0;
            if (fetch_read)
                fetch_busy <= 1'b0;
        end
    end

    // =======================================================================
    // Reclaim
    // =======================================================================
    // The free pointer passes a frame only when it and every older frame
    // have been read out, so space is reclaimed in arrival order. The oldest
    // descriptor is read again after each sent write.
    wire [8:0] reclaim_words = {1'b0, read_word[10:3]} + {8'd0, read_word[2:0] != 3'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_ptr      <= {PTR{1'b0}};
            reclaim_busy  <= 1'b0;
            reclaim_retry <= 1'b0;
        end else begin
            if (reclaim_grant) begin
                reclaim_busy  <= 1'b1;
                reclaim_retry <= 1'b0;
            end
            if (read_valid && read_kind == READ_RECLAIM) begin
                reclaim_busy <= 1'b0;
                if (read_word[63]) begin
                    free_ptr      <= free_ptr + {{(PTR-9){1'b0}}, reclaim_words} + 1'b1;
                    reclaim_retry <= 1'b1;
                end
            end
            if (sent_grant)
                reclaim_retry <= 1'b1;
        end
    end

    // =======================================================================
    // Transmit sequencer
    // =======================================================================
    localparam [1:0] TX_IDLE = 2'd0, TX_PREAMBLE = 2'd1, TX_DATA = 2'd2, TX_GAP = 2'd3;

    reg  [1:0]  tx_state;
    reg  [3:0]  tx_count;
    reg  [63:0] cur_data;
    reg  [2:0]  byte_index;
    reg  [10:0] bytes_left;
    reg         cur_errored;

    // Two words ahead of the one on the wire, from port B
    reg  [63:0] ahead_first;
    reg  [63:0] ahead_second;
    reg  [1:0]  ahead_count;

    wire        last_byte  = bytes_left == 11'd1;
    wire        word_done  = (tx_state == TX_DATA) & ((byte_index == 3'd7) | last_byte);
    wire        frame_done = (tx_state == TX_DATA) & last_byte;
    wire        load_word  = ((tx_state == TX_PREAMBLE) & (tx_count == 4'd7)) |
                             (word_done & ~last_byte);
    wire        gap_done   = (tx_state == TX_GAP) & (tx_count == GAP_BYTES - 4'd1);
    wire        mac_word   = tag3_valid & (tag3_kind == READ_MAC);
    wire [2:0]  fill_slot  = {1'b0, ahead_count} - {2'd0, load_word};

    assign mac_free = (tx_state == TX_IDLE) | gap_done;

    wire [8:0]      start_words  = {1'b0, start_length[10:3]} + {8'd0, start_length[2:0] != 3'd0};

    always @(posedge clk) begin
        if (load_word)
            ahead_first <= ahead_second;
        if (mac_word) begin
            if (fill_slot == 3'd0)
                ahead_first <= bank_word[63:0];
            else
                ahead_second <= bank_word[63:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_state    <= TX_IDLE;
            tx_count    <= 4'd0;
            cur_data    <= 64'd0;
            byte_index  <= 3'd0;
            bytes_left  <= 11'd0;
            cur_errored <= 1'b0;
            ahead_count <= 2'd0;
            mac_addr    <= {ADDR{1'b0}};
            mac_to_read <= 9'd0;
            mac_space   <= 2'd2;
            sent_want   <= 1'b0;
            sent_addr   <= {ADDR{1'b0}};
            held_frames <= 32'd0;
        end else begin
            ahead_count <= ahead_count + {1'b0, mac_word} - {1'b0, load_word};
            mac_space   <= mac_space - {1'b0, mac_grant} + {1'b0, load_word};

            if (mac_grant) begin
                mac_addr    <= mac_addr + 1'b1;
                mac_to_read <= mac_to_read - 9'd1;
                if (mac_to_read == 9'd1)
                    sent_want <= 1'b1;
            end
            if (sent_grant)
                sent_want <= 1'b0;

            if (start_frame) begin
                mac_addr    <= start_head + 1'b1;
                mac_to_read <= start_words;
                sent_addr   <= start_head;
                bytes_left  <= start_length;
                cur_errored <= start_errored;
                if (!start_queue[0])
                    held_frames <= held_frames + 32'd1;
            end

            case (tx_state)
                TX_IDLE: begin
                    tx_count <= 4'd0;
                    if (start_frame)
                        tx_state <= TX_PREAMBLE;
                end
                TX_PREAMBLE: begin
                    tx_count <= tx_count + 4'd1;
                    if (tx_count == 4'd7)
                        tx_state <= TX_DATA;
                end
                TX_DATA: begin
                    byte_index <= byte_index + 3'd1;
                    bytes_left <= bytes_left - 11'd1;
                    if (frame_done) begin
                        tx_state <= TX_GAP;
                        tx_count <= 4'd0;
                    end
                end
                default: begin
                    tx_count <= tx_count + 4'd1;
                    if (gap_done) begin
                        tx_count <= 4'd0;
                        tx_state <= start_frame ? TX_PREAMBLE : TX_IDLE;
                    end
                end
            endcase

            if (load_word) begin
                cur_data   <= ahead_first;
                byte_index <= 3'd0;
            end
        end
    end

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

    // =======================================================================
    // FCS inversion
    // =======================================================================
    // Bytes pass a four-stage delay so that the last four of an errored
    // frame are still held when its last byte shows where the FCS lies.
    reg  [3:0]  delay_en;
    reg  [31:0] delay_bytes;
    reg  [3:0]  delay_invert;
    wire        mark_fcs = frame_done & cur_errored;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_en     <= 4'd0;
            delay_bytes  <= 32'd0;
            delay_invert <= 4'd0;
            gmii_en      <= 1'b0;
            gmii_data    <= 8'd0;
        end else begin
            delay_en     <= {delay_en[2:0], stream_en};
            delay_bytes  <= {delay_bytes[23:0], stream_data};
            delay_invert <= {delay_invert[2:0] | {3{mark_fcs}}, mark_fcs};
            gmii_en      <= delay_en[3];
            gmii_data    <= delay_bytes[31:24] ^ {8{delay_invert[3]}};
        end
    end

    // =======================================================================
    // Counters
    // =======================================================================
    reg  [PTR-1:0] fill;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill       <= {PTR{1'b0}};
            tx_frames  <= 32'd0;
            tx_bytes   <= 48'd0;
            tx_errored <= 32'd0;
            high_water <= 13'd0;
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
