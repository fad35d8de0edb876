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

    // Sender time and line state. Due times are fixed at the commit in the
    // port's own time, so line_ok no longer reaches the port's logic.
    input  wire [17:0] sender_now,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        line_ok,
    /* verilator lint_on UNUSEDSIGNAL */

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
    // replaced at the commit by the due time in local_now, [30] due at once, [31] barrier, [43:32] arrival number, [56:45] link to
    // the next frame of the queue, [57] link valid, [63] sent.
    reg              a_we;
    reg  [ADDR-1:0]  a_addr;
    reg  [71:0]      a_data;
    reg  [7:0]       b_we;
    reg  [ADDR-1:0]  b_addr;
    reg  [71:0]      b_data;
    wire             desc_grant;
    wire             due_grant;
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

    wire            first_at_once = ~eg_stamp_ok | ~eg_hold;
    wire [71:0]     descriptor  = {8'd0, 1'b0, 5'd0, 1'b0, 12'd0, 1'b0, arrival_count,
                                   eg_barrier & eg_hold, first_at_once,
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

    // Data words go to port A a cycle after they arrive. The descriptor is
    // written to port B at the first word, and its due time columns again at
    // the commit.
    reg             desc_want;
    reg  [ADDR-1:0] desc_addr;
    reg  [71:0]     desc_word;
    reg             due_want;
    reg  [ADDR-1:0] due_addr;
    reg  [71:0]     due_word;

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
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [35:0]     frame_fields;
    /* verilator lint_on UNUSEDSIGNAL */
    reg             commit_go;

    always @(posedge clk)
        if (word_write && eg_first) begin
            frame_desc     <= commit_ptr[ADDR-1:0];
            frame_flow     <= eg_flow;
            frame_hold     <= eg_hold;
            frame_stamp_ok <= eg_stamp_ok;
            frame_playout  <= eg_playout;
            frame_fields   <= descriptor[35:0];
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
    // Local time and due times
    // =======================================================================
    // A held frame's playout time is moved into the port's own time at its
    // commit, as Tp - sender_now + local_now, so a later jump of sender_now
    // leaves it alone. A frame due at once takes the commit cycle.
    reg  [17:0]     local_now;
    reg  [17:0]     sender_time;
    reg  [17:0]     clock_offset;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            local_now    <= 18'd0;
            sender_time  <= 18'd0;
            clock_offset <= 18'd0;
        end else begin
            local_now    <= local_now + 18'd1;
            sender_time  <= sender_now;
            clock_offset <= local_now - sender_time;
        end

    // =======================================================================
    // Queue state
    // =======================================================================
    // Queue 0 is the shared first-in first-out queue and queues 1 to 10 are
    // the held queues. A held queue is bound to a flow while it holds a
    // frame. Each queue keeps its head's descriptor fields and the link to
    // the frame behind it, and changes only by append, pop and fetch done.
    // A held head is marked due for good in the cycle after local_now
    // reaches its due time, so the wrap of the 18-bit time cannot make a
    // late frame look early.
    wire [QUEUES-1:0]    append_hit;
    wire [ADDR-1:0]      append_desc;
    wire [9:0]           append_flow;

    wire [QUEUES-1:0]    pop_hit;
    wire [QUEUES-1:0]    fetch_done;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [71:0]          read_word;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [17:0]          window_edge;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [QUEUES-1:0]    q_bound;
    wire [QUEUES-1:0]    q_head_valid;
    wire [QUEUES-1:0]    q_settled;
    wire [QUEUES-1:0]    q_fetch;
    wire [QUEUES-1:0]    q_due;
    wire [QUEUES-1:0]    q_soon;
    wire [QUEUES-1:0]    q_eligible;
    wire [QUEUES-1:0]    q_errored;
    wire [ADDR*QUEUES-1:0] q_head;
    wire [ADDR*QUEUES-1:0] q_tail;
    wire [18*QUEUES-1:0] q_due_time;
    wire [12*QUEUES-1:0] q_arrival;
    wire [11*QUEUES-1:0] q_length;
    wire [10*QUEUES-1:0] q_flow;
    /* verilator lint_on UNUSEDSIGNAL */

    // A barrier head waits while the shared queue holds an older frame,
    // and a shared queue whose head is not loaded yet counts as older
    wire [11:0]          shared_arrival = q_arrival[11:0];
    wire                 shared_loaded  = q_head_valid[0];
    wire                 shared_bound   = q_bound[0];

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
            reg  [3:0]      settle;
            reg             fetch;
            reg  [17:0]     due_time;
            reg             due;
            reg             soon;
            reg             barrier;
            reg             eligible;
            reg  [11:0]     arrival;
            reg  [10:0]     length;
            reg             errored;
            reg  [9:0]      flow;

            wire append  = append_hit[queue];
            wire pop     = pop_hit[queue];
            wire loaded  = fetch_done[queue];
            wire empty   = ~bound;
            wire [8:0] count_next = count + {8'd0, append} - {8'd0, pop};

            /* verilator lint_off UNUSEDSIGNAL */
            wire [17:0] due_gap    = local_now - due_time;
            wire [17:0] window_gap = due_time - window_edge;
            wire [11:0] order_gap  = shared_arrival - arrival;
            /* verilator lint_on UNUSEDSIGNAL */
            wire        shared_older = shared_bound & (~shared_loaded | order_gap[11]);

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
                    settle     <= 4'd0;
                    fetch      <= 1'b0;
                    due_time   <= 18'd0;
                    due        <= 1'b0;
                    soon       <= 1'b0;
                    barrier    <= 1'b0;
                    eligible   <= 1'b0;
                    arrival    <= 12'd0;
                    length     <= 11'd0;
                    errored    <= 1'b0;
                    flow       <= 10'd0;
                end else begin
                    count  <= count_next;
                    bound  <= count_next != 9'd0;
                    single <= count_next == 9'd1;
                    settle <= head_valid & ~pop ? {settle[2:0], 1'b1} : 4'd0;

                    // Due, window and barrier of a loaded head
                    if (head_valid && !due_gap[17])
                        due <= 1'b1;
                    soon     <= head_valid & window_gap[17];
                    eligible <= head_valid & ~barrier;
                    if (head_valid && !shared_older)
                        barrier <= 1'b0;

                    if (pop) begin
                        head_valid <= 1'b0;
                        due        <= 1'b0;
                        eligible   <= 1'b0;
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
                        due_time   <= read_word[29:12];
                        barrier    <= read_word[31];
                        arrival    <= read_word[43:32];
                        length     <= read_word[10:0];
                        errored    <= read_word[11];
                        link_valid <= link_valid | read_word[57];
                        if (!link_valid)
                            link <= read_word[56:45];
                    end

                    // An append can meet a pop of the same queue
                    if (append) begin
                        tail <= append_desc;
                        flow <= append_flow;
                        if (empty || (pop && single)) begin
                            head       <= append_desc;
                            fetch      <= 1'b1;
                            link_valid <= 1'b0;
                        end else if (single || (pop && count == 9'd2)) begin
                            link       <= append_desc;
                            link_valid <= 1'b1;
                        end
                    end
                end
            end

            assign q_bound[queue]                 = bound;
            assign q_head_valid[queue]            = head_valid;
            assign q_settled[queue]               = settle[3];
            assign q_fetch[queue]                 = fetch;
            assign q_due[queue]                   = due;
            assign q_soon[queue]                  = soon;
            assign q_eligible[queue]              = eligible;
            assign q_errored[queue]               = errored;
            assign q_head[ADDR*queue +: ADDR]     = head;
            assign q_tail[ADDR*queue +: ADDR]     = tail;
            assign q_due_time[18*queue +: 18]     = due_time;
            assign q_arrival[12*queue +: 12]      = arrival;
            assign q_length[11*queue +: 11]       = length;
            assign q_flow[10*queue +: 10]         = flow;
        end
    endgenerate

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
    reg               full_count_go;
    reg               late_count_go;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0]       commit_ahead = frame_playout - sender_time;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [17:0]       commit_due   = frame_fields[30] ? local_now : frame_playout + clock_offset;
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
            due_want        <= 1'b0;
            link_want       <= 1'b0;
            link_addr       <= {ADDR{1'b0}};
            link_target     <= {ADDR{1'b0}};
            held_late       <= 32'd0;
            hold_queue_full <= 32'd0;
            full_count_go   <= 1'b0;
            late_count_go   <= 1'b0;
        end else begin
            match_go   <= commit_go;
            choose_go  <= match_go;

            // Due time written back, matching flow and the lowest free queue
            due_want <= commit_go | (due_want & ~due_grant);
            if (commit_go) begin
                for (held_index = 0; held_index < HELD; held_index = held_index + 1)
                    match_hit[held_index] <= q_bound[held_index + 1] &
                                             (q_flow[10*(held_index + 1) +: 10] == frame_flow);
                match_free <= free_queues & (~free_queues + 1'b1);
            end

            // Queue chosen, counters a cycle later
            if (match_go)
                choice_hit <= {held_choice, ~to_held};
            full_count_go <= match_go & commit_hold & ~to_held;
            late_count_go <= match_go & commit_late & to_held;
            if (full_count_go)
                hold_queue_full <= hold_queue_full + 32'd1;
            if (late_count_go)
                held_late <= held_late + 32'd1;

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
            commit_desc <= frame_desc;
            commit_flow <= frame_flow;
            commit_hold <= frame_hold;
            commit_late <= frame_hold & frame_stamp_ok & commit_ahead[17];
            due_addr    <= frame_desc;
            due_word    <= {36'd0, frame_fields[35:30], commit_due, frame_fields[11:0]};
        end
    end

    // =======================================================================
    // Selection
    // =======================================================================
    // Every held head is judged in every cycle, in three registered steps
    // that the shared head's window keeps in step with: due and window
    // flags, the earliest due head, its fields. A held head is therefore
    // chosen exactly three cycles after local_now reaches its due time on a
    // free MAC, and starts a cycle later. The window edge is set so that a
    // shared frame chosen in cycle t ends its gap no more than 32 byte times
    // after the start of any held head then falling due:
    // due time >= t - 3 + Ls + 20 - 32.
    localparam [17:0] WINDOW_OFFSET = 18'h3FFF5;    // -11, the edge a cycle ahead
    localparam [10:0] PASS_LIMIT    = 11'd1541;     // 1,542 byte times, a cycle ahead

    wire              mac_free;
    wire              mac_free_next;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            window_edge <= 18'd0;
        else
            window_edge <= local_now + {7'd0, q_length[10:0]} + WINDOW_OFFSET;

    // Order of the held heads' due times, ties to the lower queue
    reg  [HELD*HELD-1:0] first_of;

    genvar row;
    genvar other;
    generate
        for (row = 0; row < HELD; row = row + 1) begin : due_order
            always @(posedge clk)
                first_of[HELD*row + row] <= 1'b1;
            for (other = row + 1; other < HELD; other = other + 1) begin : pair
                /* verilator lint_off UNUSEDSIGNAL */
                wire [17:0] gap = q_due_time[18*(other + 1) +: 18] - q_due_time[18*(row + 1) +: 18];
                /* verilator lint_on UNUSEDSIGNAL */
                always @(posedge clk) begin
                    first_of[HELD*row + other] <= ~gap[17];
                    first_of[HELD*other + row] <=  gap[17];
                end
            end
        end
    endgenerate

    // Earliest due head, the window and heads not judged yet
    wire [HELD-1:0]   held_ready   = q_due[QUEUES-1:1] & q_eligible[QUEUES-1:1];
    wire              held_soon    = |(q_soon[QUEUES-1:1] & q_eligible[QUEUES-1:1]);
    wire              held_pending = |(q_bound[QUEUES-1:1] & ~q_settled[QUEUES-1:1]);
    reg  [HELD-1:0]   held_first;
    integer           first_slot;
    integer           other_slot;

    always @* begin
        for (first_slot = 0; first_slot < HELD; first_slot = first_slot + 1) begin
            held_first[first_slot] = held_ready[first_slot];
            for (other_slot = 0; other_slot < HELD; other_slot = other_slot + 1)
                if (other_slot != first_slot)
                    held_first[first_slot] = held_first[first_slot] &
                                             (~held_ready[other_slot] |
                                              first_of[HELD*first_slot + other_slot]);
        end
    end

    reg  [HELD-1:0]   win_queue;
    reg               win_valid;
    reg               win_soon;
    reg               win_pending;
    reg  [QUEUES-1:0] pick_queue;
    reg               pick_valid;
    reg               pick_soon;
    reg               pick_pending;
    reg  [ADDR-1:0]   pick_head;
    reg  [10:0]       pick_length;
    reg               pick_errored;
    reg  [ADDR-1:0]   win_head;
    reg  [10:0]       win_length;
    reg               win_errored;
    integer           win_slot;

    always @* begin
        win_head    = {ADDR{1'b0}};
        win_length  = 11'd0;
        win_errored = 1'b0;
        for (win_slot = 0; win_slot < HELD; win_slot = win_slot + 1) begin
            win_head    = win_head    | (q_head[ADDR*(win_slot + 1) +: ADDR] & {ADDR{win_queue[win_slot]}});
            win_length  = win_length  | (q_length[11*(win_slot + 1) +: 11] & {11{win_queue[win_slot]}});
            win_errored = win_errored | (q_errored[win_slot + 1] & win_queue[win_slot]);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_queue    <= {HELD{1'b0}};
            win_valid    <= 1'b0;
            win_soon     <= 1'b0;
            win_pending  <= 1'b0;
            pick_queue   <= {QUEUES{1'b0}};
            pick_valid   <= 1'b0;
            pick_soon    <= 1'b0;
            pick_pending <= 1'b0;
            pick_head    <= {ADDR{1'b0}};
            pick_length  <= 11'd0;
            pick_errored <= 1'b0;
        end else begin
            win_queue    <= held_first;
            win_valid    <= |held_ready;
            win_soon     <= held_soon;
            win_pending  <= held_pending;
            pick_queue   <= {win_queue, 1'b0};
            pick_valid   <= win_valid & ~start_frame;
            pick_soon    <= win_soon;
            pick_pending <= win_pending;
            pick_head    <= win_head;
            pick_length  <= win_length;
            pick_errored <= win_errored;
        end
    end

    // Shared head passed over, counted from the first cycle it could start
    reg               passed_run;
    reg  [10:0]       passed_count;
    reg               deferred;
    wire              shared_ready = q_head_valid[0] & q_settled[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            passed_run   <= 1'b0;
            passed_count <= 11'd0;
            deferred     <= 1'b0;
        end else if (pop_hit[0]) begin
            passed_run   <= 1'b0;
            passed_count <= 11'd0;
            deferred     <= 1'b0;
        end else begin
            if (shared_ready && mac_free_next && !passed_run) begin
                passed_run   <= 1'b1;
                passed_count <= 11'd1;
            end else if (passed_run && !deferred) begin
                passed_count <= passed_count + 11'd1;
            end
            deferred <= passed_run & (passed_count >= PASS_LIMIT);
        end
    end

    // Rules in order: a deferred shared head, the earliest due held head,
    // a shared head that no held head claims. The choice is made a cycle
    // before the MAC becomes free and registered, so a pop starts from a
    // register.
    wire              take_shared   = shared_ready &
                                      (deferred | (~pick_valid & ~pick_soon & ~pick_pending));
    wire              decide        = mac_free_next & (take_shared | pick_valid);
    reg               start_go;
    reg  [QUEUES-1:0] start_queue;
    reg  [ADDR-1:0]   start_head;
    reg  [10:0]       start_length;
    reg               start_errored;

    always @(posedge clk) begin
        start_queue   <= take_shared ? {{(QUEUES-1){1'b0}}, 1'b1} : pick_queue;
        start_head    <= take_shared ? q_head[ADDR-1:0] : pick_head;
        start_length  <= take_shared ? q_length[10:0] : pick_length;
        start_errored <= take_shared ? q_errored[0] : pick_errored;
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            start_go <= 1'b0;
        else
            start_go <= decide;

    // mac_free_next is exact, so the MAC is free in every start_go cycle
    assign            start_frame   = start_go;

    assign pop_hit = start_frame ? start_queue : {QUEUES{1'b0}};

    // =======================================================================
    // Port B requests
    // =======================================================================
    // One access per cycle, in the order: descriptor write, due time write,
    // link write, MAC read, head fetch. A head fetch waits for a
    // pending link write, so it always reads the links of every frame
    // appended before it.
    localparam [1:0] READ_MAC     = 2'd0;
    localparam [1:0] READ_FETCH   = 2'd1;

    reg  [ADDR-1:0]  mac_addr;
    reg  [8:0]       mac_to_read;
    reg  [1:0]       mac_space;
    reg              fetch_busy;
    reg              fetch_want;
    reg  [QUEUES-1:0] fetch_queue;
    reg  [ADDR-1:0]  fetch_addr;
    reg              wire_busy;
    reg  [ADDR-1:0]  wire_addr;

    wire             mac_want     = (mac_to_read != 9'd0) & (mac_space != 2'd0);
    wire             write_first  = desc_want | due_want | link_want;
    assign           desc_grant   = desc_want;
    assign           due_grant    = ~desc_want & due_want;
    assign           link_grant   = ~desc_want & ~due_want & link_want;
    wire             mac_grant    = ~write_first & mac_want;
    wire             fetch_grant  = ~write_first & ~mac_want & fetch_want;

    // Read tags through the command, column and bank registers
    reg              tag1_valid, tag2_valid, tag3_valid;
    reg  [1:0]       tag1_kind,  tag2_kind,  tag3_kind;
    reg              tag2_bank,  tag3_bank;
    reg              read_valid;
    reg  [1:0]       read_kind;

    wire [71:0]      bank_word = tag3_bank ? bank_hold[143:72] : bank_hold[71:0];

    always @(posedge clk) begin
        b_addr <= mac_addr;
        b_data <= desc_want ? desc_word :
                  due_want  ? due_word  : {8'd0, 1'b1, 5'd0, 1'b1, link_target, 45'd0};
        if (desc_grant)
            b_addr <= desc_addr;
        else if (due_grant)
            b_addr <= due_addr;
        else if (link_grant)
            b_addr <= link_addr;
        else if (fetch_grant)
            b_addr <= fetch_addr;

        tag1_kind <= fetch_grant ? READ_FETCH : READ_MAC;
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
            b_we       <= desc_grant ? 8'hFF : due_grant ? 8'h0E : link_grant ? 8'h60 : 8'h00;
            tag1_valid <= mac_grant | fetch_grant;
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
    // Within a queue frames are in arrival order, so the oldest frame not
    // yet sent is a queue head, the frame on the wire or the first frame
    // still in the commit steps. The free pointer moves to the nearest of
    // them in rounds of eight cycles, one comparison per register in between,
    // and it never passes a frame that is still to be read because every
    // candidate only moves forward.
    localparam [12:0] NO_FRAME = 13'h1000;
    localparam        OFFSETS  = QUEUES + 2;

    reg  [2:0]       reclaim_phase;
    reg  [13*OFFSETS-1:0] reclaim_offset;
    reg  [13*7-1:0]  reclaim_level1;
    reg  [13*4-1:0]  reclaim_level2;
    reg  [13*2-1:0]  reclaim_level3;
    reg  [12:0]      reclaim_min;
    reg  [PTR-1:0]   queued_ptr;
    reg  [PTR-1:0]   commit_end;

    function automatic [12:0] nearer(input [12:0] first, input [12:0] second);
        nearer = second < first ? second : first;
    endfunction

    integer          offset_slot;
    wire [PTR-1:0]   queued_gap = queued_ptr - free_ptr;

    always @(posedge clk) begin
        if (commit_go)
            commit_end <= commit_ptr;

        for (offset_slot = 0; offset_slot < QUEUES; offset_slot = offset_slot + 1)
            reclaim_offset[13*offset_slot +: 13] <=
                q_bound[offset_slot] ? {1'b0, q_head[ADDR*offset_slot +: ADDR] - free_ptr[ADDR-1:0]}
                                     : NO_FRAME;
        reclaim_offset[13*QUEUES +: 13]     <= wire_busy ? {1'b0, wire_addr - free_ptr[ADDR-1:0]}
                                                         : NO_FRAME;
        reclaim_offset[13*(QUEUES+1) +: 13] <= queued_gap;

        for (offset_slot = 0; offset_slot < 6; offset_slot = offset_slot + 1)
            reclaim_level1[13*offset_slot +: 13] <= nearer(reclaim_offset[26*offset_slot +: 13],
                                                           reclaim_offset[26*offset_slot + 13 +: 13]);
        reclaim_level1[78 +: 13] <= reclaim_offset[156 +: 13];
        for (offset_slot = 0; offset_slot < 3; offset_slot = offset_slot + 1)
            reclaim_level2[13*offset_slot +: 13] <= nearer(reclaim_level1[26*offset_slot +: 13],
                                                           reclaim_level1[26*offset_slot + 13 +: 13]);
        reclaim_level2[39 +: 13] <= reclaim_level1[78 +: 13];
        reclaim_level3[0 +: 13]  <= nearer(reclaim_level2[0 +: 13], reclaim_level2[13 +: 13]);
        reclaim_level3[13 +: 13] <= nearer(reclaim_level2[26 +: 13], reclaim_level2[39 +: 13]);
        reclaim_min              <= nearer(reclaim_level3[0 +: 13], reclaim_level3[13 +: 13]);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_ptr      <= {PTR{1'b0}};
            queued_ptr    <= {PTR{1'b0}};
            reclaim_phase <= 3'd0;
        end else begin
            reclaim_phase <= reclaim_phase + 3'd1;
            if (choose_go)
                queued_ptr <= commit_end;
            if (reclaim_phase == 3'd7)
                free_ptr <= free_ptr + reclaim_min;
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

    assign mac_free      = (tx_state == TX_IDLE) | gap_done;
    assign mac_free_next = (mac_free & ~start_frame) |
                           ((tx_state == TX_GAP) & (tx_count == GAP_BYTES - 4'd2));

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
            wire_busy   <= 1'b0;
            wire_addr   <= {ADDR{1'b0}};
            held_frames <= 32'd0;
        end else begin
            ahead_count <= ahead_count + {1'b0, mac_word} - {1'b0, load_word};
            mac_space   <= mac_space - {1'b0, mac_grant} + {1'b0, load_word};

            if (mac_grant) begin
                mac_addr    <= mac_addr + 1'b1;
                mac_to_read <= mac_to_read - 9'd1;
            end
            if (frame_done)
                wire_busy <= 1'b0;

            if (start_frame) begin
                mac_addr    <= start_head + 1'b1;
                mac_to_read <= start_words;
                wire_busy   <= 1'b1;
                wire_addr   <= start_head;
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
