// ===========================================================================
// playout_tb.sv : egress buffer, held queues and departure order
// ===========================================================================

`timescale 1ns/1ps

module playout_tb;

    // ------------------------------------------------------------------
    // Clock, reset and sender time
    // ------------------------------------------------------------------
    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4 clk = ~clk;

    int unsigned cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // The sender time runs one step per cycle from an offset, so bench
    // cycle c is sender time c + time_base modulo 2^18
    int unsigned time_base = 18'h3F000;
    wire [17:0]  sender_now = 18'(cycle + time_base);
    reg          line_ok = 1'b1;

    // ------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------
    reg         eg_valid = 1'b0;
    reg  [63:0] eg_data = 64'd0;
    reg         eg_first = 1'b0;
    reg         eg_last = 1'b0;
    reg  [10:0] eg_length = 11'd0;
    reg         eg_errored = 1'b0;
    reg  [9:0]  eg_flow = 10'd0;
    reg         eg_hold = 1'b0;
    reg         eg_barrier = 1'b0;
    reg         eg_stamp_ok = 1'b1;
    reg  [17:0] eg_playout = 18'd0;
    reg         eg_abort = 1'b0;
    wire [12:0] eg_free;
    wire        eg_overrun;
    wire [7:0]  gmii_data;
    wire        gmii_en;
    wire [31:0] tx_frames;
    wire [47:0] tx_bytes;
    wire [31:0] tx_errored;
    wire [31:0] held_frames;
    wire [31:0] held_late;
    wire [31:0] hold_queue_full;
    wire [12:0] high_water;
    reg         high_water_write = 1'b0;
    reg  [12:0] high_water_data = 13'd0;

    egress_port dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .eg_valid         (eg_valid),
        .eg_data          (eg_data),
        .eg_first         (eg_first),
        .eg_last          (eg_last),
        .eg_length        (eg_length),
        .eg_errored       (eg_errored),
        .eg_flow          (eg_flow),
        .eg_hold          (eg_hold),
        .eg_barrier       (eg_barrier),
        .eg_stamp_ok      (eg_stamp_ok),
        .eg_playout       (eg_playout),
        .eg_abort         (eg_abort),
        .eg_free          (eg_free),
        .eg_overrun       (eg_overrun),
        .sender_now       (sender_now),
        .line_ok          (line_ok),
        .gmii_data        (gmii_data),
        .gmii_en          (gmii_en),
        .tx_frames        (tx_frames),
        .tx_bytes         (tx_bytes),
        .tx_errored       (tx_errored),
        .held_frames      (held_frames),
        .held_late        (held_late),
        .hold_queue_full  (hold_queue_full),
        .high_water       (high_water),
        .high_water_write (high_water_write),
        .high_water_data  (high_water_data)
    );

    // ------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------
    int    errors = 0;
    int    case_errors = 0;
    int    passed = 0;
    int    failed = 0;
    string case_name;

    function automatic void fail(string text);
        if (case_errors < 5)
            $display("ERROR %0d: %s: %s", cycle, case_name, text);
        case_errors++;
        errors++;
    endfunction

    task automatic begin_case(string name);
        case_name   = name;
        case_errors = 0;
    endtask

    task automatic end_case(string note);
        if (case_errors == 0) begin
            passed++;
            $display("PASS %s: %s", case_name, note);
        end else begin
            failed++;
            $display("FAIL %s: %0d errors", case_name, case_errors);
        end
    endtask

    // ------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------
    // Held means joined a held queue and waited for its time; the bench
    // decides it as the port should from the queues it knows of.
    class Frame;
        int          id;
        int          flow;
        int          length;
        bit          errored;
        bit          hold;
        bit          barrier;
        bit          stamp_ok;
        int unsigned due;          // bench cycle of the playout time
        bit [7:0]    bytes[];
        bit          aborted;
        bit          committed;
        int unsigned commit_cycle;
        bit          late;         // already due at commit
        bit          started;
        bit          on_wire;
        int unsigned start_cycle;  // first preamble byte at the GMII pins
        int unsigned end_cycle;
        bit          waited;       // held and waited for its playout time
        bit          line_down;    // line_ok low between commit and start
        bit          joined;       // hold clear, joined the flow's held queue
        bit          unclear;      // the bench cannot tell which queue it joined
        int          order;        // position in arrival order
    endclass

    Frame frames[$];
    Frame by_id[int];
    int   next_id = 1;
    int   arrivals = 0;

    function automatic Frame make_frame(int flow, int length, bit hold, int unsigned due,
                                        bit errored = 0, bit stamp_ok = 1);
        Frame frame = new;
        frame.id       = next_id++;
        frame.flow     = flow;
        frame.length   = length;
        frame.errored  = errored;
        frame.hold     = hold;
        frame.stamp_ok = stamp_ok;
        frame.due      = due;
        frame.waited   = hold & stamp_ok;
        frame.bytes    = new[length];
        for (int b = 0; b < length; b++)
            frame.bytes[b] = 8'($urandom);
        {frame.bytes[3], frame.bytes[2], frame.bytes[1], frame.bytes[0]} = frame.id;
        return frame;
    endfunction

    // Demapper's per-flow bit: previous frame of the flow arrived held
    bit previous_held[int];

    // ------------------------------------------------------------------
    // Writer, the demapper's side of the port
    // ------------------------------------------------------------------
    // A frame is started only with eg_free of ceil(L/8) + 5 or more, as
    // the demapper does, unless forced. Words follow with random gaps, and
    // one idle cycle at least separates two frames, where the line carries
    // the header word.
    int  word_gap_percent = 30;
    int  refused = 0;
    int  overruns = 0;

    always @(posedge clk)
        if (eg_overrun)
            overruns++;

    task automatic write_frame(Frame frame, bit force_start = 0, int abort_at = -1,
                               bit dropped = 0);
        int words = (frame.length + 7) / 8;
        bit barrier;
        while (!force_start && eg_free < words + 5)
            @(posedge clk);
        barrier = frame.hold & !(previous_held.exists(frame.flow) && previous_held[frame.flow]);
        previous_held[frame.flow] = frame.hold;
        frame.barrier = barrier;
        frame.order = arrivals++;
        for (int w = 0; w < words; w++) begin
            bit [63:0] word = 64'd0;
            while (word_gap_percent != 0 && $urandom_range(99) < word_gap_percent)
                @(posedge clk);
            if (w == abort_at) begin
                eg_abort <= 1'b1;
                @(posedge clk);
                eg_abort <= 1'b0;
                frame.aborted = 1;
                return;
            end
            for (int b = 0; b < 8; b++)
                if (8 * w + b < frame.length)
                    word[8*b +: 8] = frame.bytes[8*w + b];
            eg_valid    <= 1'b1;
            eg_data     <= word;
            eg_first    <= w == 0;
            eg_last     <= w == words - 1;
            eg_length   <= 11'(frame.length);
            eg_errored  <= frame.errored;
            eg_flow     <= 10'(frame.flow);
            eg_hold     <= frame.hold;
            eg_barrier  <= barrier;
            eg_stamp_ok <= frame.stamp_ok;
            eg_playout  <= 18'(frame.due + time_base);
            @(posedge clk);
            eg_valid <= 1'b0;
            eg_first <= 1'b0;
            eg_last  <= 1'b0;
        end
        frame.committed    = 1;
        frame.commit_cycle = cycle;
        // whether a frame with hold clear joins its flow's held queue, and
        // whether the bench cannot tell because the queue is emptying
        foreach (frames[i])
            if (frames[i].flow == frame.flow && (frames[i].hold || frames[i].joined) &&
                !frames[i].aborted) begin
                if (!frames[i].on_wire)
                    frame.joined = !frame.hold;
                if (!frames[i].on_wire && frames[i].start_cycle == 0 &&
                    int'(cycle - frames[i].commit_cycle) >= 0 && frames[i].started == 0)
                    ;
            end
        frame.unclear = 0;
        foreach (frames[i])
            if (frames[i].flow == frame.flow && (frames[i].hold || frames[i].joined) &&
                frames[i].on_wire && int'(cycle - frames[i].start_cycle) < 40)
                frame.unclear = 1;
        frame.late         = int'(cycle - frame.due) >= 0;
        if (!dropped) begin
            frames.push_back(frame);
            by_id[frame.id] = frame;
        end
        @(posedge clk);
    endtask

    // Frames released at given cycles, written in release order by one
    // writer
    Frame        plan[$];
    int unsigned plan_at[$];

    function automatic void schedule(Frame frame, int unsigned at);
        int place = plan.size();
        for (int i = 0; i < plan.size(); i++)
            if (int'(plan_at[i] - at) > 0) begin
                place = i;
                break;
            end
        plan.insert(place, frame);
        plan_at.insert(place, at);
    endfunction

    task automatic write_plan();
        while (plan.size() != 0) begin
            while (int'(cycle - plan_at[0]) < 0)
                @(posedge clk);
            write_frame(plan.pop_front());
            void'(plan_at.pop_front());
        end
    endtask

    // ------------------------------------------------------------------
    // GMII monitor
    // ------------------------------------------------------------------
    bit [7:0]    seen[$];
    int unsigned seen_start;
    int          idle_run = 100;
    int          sent_count = 0;
    int          short_gaps = 0;
    int          line_low_since = -1;

    // A frame counts as started once its id has passed the pins


    always @(posedge clk) begin
        if (!rst_n) begin
            seen = {};
            idle_run = 100;
        end else if (gmii_en) begin
            if (seen.size() == 0) begin
                seen_start = cycle;
                if (idle_run < 12)
                    short_gaps++;
            end
            seen.push_back(gmii_data);
            idle_run = 0;
            if (seen.size() == 12 && by_id.exists({seen[11], seen[10], seen[9], seen[8]}))
                by_id[{seen[11], seen[10], seen[9], seen[8]}].on_wire = 1;
        end else begin
            if (seen.size() != 0)
                frame_seen();
            seen = {};
            idle_run++;
        end
    end

    function automatic void frame_seen();
        int id;
        Frame frame;
        for (int b = 0; b < 7; b++)
            if (seen[b] != 8'h55) begin
                fail("bad preamble");
                return;
            end
        if (seen[7] != 8'hD5) begin
            fail("bad SFD");
            return;
        end
        id = {seen[11], seen[10], seen[9], seen[8]};
        if (!by_id.exists(id)) begin
            fail($sformatf("frame of %0d bytes with unknown id %0d", seen.size() - 8, id));
            return;
        end
        frame = by_id[id];
        if (frame.started)
            fail($sformatf("frame %0d sent twice", id));
        frame.started     = 1;
        frame.start_cycle = seen_start;
        frame.end_cycle   = cycle;
        sent_count++;
        if (seen.size() - 8 != frame.length) begin
            fail($sformatf("frame %0d of %0d bytes sent with %0d", id, frame.length, seen.size() - 8));
            return;
        end
        for (int b = 0; b < frame.length; b++) begin
            bit [7:0] expected = frame.bytes[b];
            if (frame.errored && b >= frame.length - 4)
                expected = ~expected;
            if (seen[8 + b] != expected) begin
                fail($sformatf("frame %0d byte %0d is %02x, expected %02x", id, b, seen[8 + b], expected));
                return;
            end
        end
    endfunction

    always @(posedge clk)
        if (!line_ok)
            foreach (frames[i])
                if (!frames[i].started)
                    frames[i].line_down = 1;

    // ------------------------------------------------------------------
    // Free words, never above the room
    // ------------------------------------------------------------------
    // Frames from the oldest one not yet on the pins onwards are certainly
    // still in the buffer, with their descriptor words.
    int free_violations = 0;
    int written_words = 0;
    int words_at_cycle[$];

    function automatic int must_be_used();
        int total = 0;
        bit counting = 0;
        foreach (frames[i]) begin
            if (!frames[i].on_wire && !frames[i].aborted)
                counting = 1;
            if (counting)
                total += 1 + (frames[i].length + 7) / 8;
        end
        return total;
    endfunction

    int used_before = 0;
    int lowest_free = 4095;

    always @(posedge clk)
        if (rst_n && eg_free < lowest_free)
            lowest_free = eg_free;

    always @(posedge clk) begin
        if (rst_n && int'(eg_free) + used_before > 4095) begin
            if (free_violations == 0)
                fail($sformatf("eg_free %0d with %0d words in use", eg_free, used_before));
            free_violations++;
        end
        used_before = must_be_used();
    end

    // ------------------------------------------------------------------
    // Checks over a finished case
    // ------------------------------------------------------------------
    task automatic drain(int limit = 200000);
        int waited = 0;
        forever begin
            bit pending = 0;
            foreach (frames[i])
                if (!frames[i].started && !frames[i].aborted)
                    pending = 1;
            if (!pending || waited > limit)
                break;
            @(posedge clk);
            waited++;
        end
        repeat (100) @(posedge clk);
    endtask

    // Order per flow, never before the playout time, lateness of waiting
    // frames within the bound given
    function automatic void check_frames(int late_bound);
        int last_order[int];
        foreach (frames[i]) begin
            Frame frame = frames[i];
            if (!frame.started) begin
                fail($sformatf("frame %0d (flow %0d) never sent", frame.id, frame.flow));
                continue;
            end
        end
        begin
            Frame sorted[$] = frames;
            sorted.sort(f) with (f.start_cycle);
            foreach (sorted[i]) begin
                Frame frame = sorted[i];
                if (last_order.exists(frame.flow) && last_order[frame.flow] > frame.order)
                    fail($sformatf("flow %0d reordered at frame %0d", frame.flow, frame.id));
                last_order[frame.flow] = frame.order;
            end
        end
        foreach (frames[i]) begin
            Frame frame = frames[i];
            int lateness;
            if (!frame.waited || frame.line_down || !frame.started)
                continue;
            lateness = int'(frame.start_cycle - frame.due);
            if (lateness < 0)
                fail($sformatf("held frame %0d left %0d cycles before its playout time", frame.id,
                               -lateness));
            else if (!frame.late && late_bound >= 0 && lateness > late_bound)
                fail($sformatf("held frame %0d left %0d cycles after its playout time, bound %0d",
                               frame.id, lateness, late_bound));
        end
    endfunction

    // A held frame waits only for the frame on the wire and for held frames
    // due no later: no shared frame starts once it is due or falls due
    // within that frame's window, and no held frame due later starts first.
    // A frame's own time is the later of its playout time, its commit and
    // the start of its flow's frame before it.
    localparam int SCAN_SLACK = 40;

    function automatic void check_rules();
        foreach (frames[i]) begin
            Frame held = frames[i];
            int unsigned own;
            if (!held.waited || held.line_down || !held.started || held.barrier || held.late)
                continue;
            own = held.due;
            if (int'(held.commit_cycle - own) > 0)
                own = held.commit_cycle;
            foreach (frames[j])
                if (frames[j].flow == held.flow && frames[j].order < held.order &&
                    frames[j].started && int'(frames[j].start_cycle - own) > 0)
                    own = frames[j].start_cycle;
            foreach (frames[j]) begin
                Frame other = frames[j];
                bit shared_frame = !other.hold && !other.joined;
                if (j == i || !other.started || other.unclear || other.line_down)
                    continue;
                if (int'(other.start_cycle - held.start_cycle) >= 0)
                    continue;
                if (shared_frame && int'(other.start_cycle - own) > SCAN_SLACK)
                    fail($sformatf("shared frame %0d started %0d cycles after held frame %0d was due",
                                   other.id, other.start_cycle - own, held.id));
                else if (shared_frame && int'(other.start_cycle - held.commit_cycle) > SCAN_SLACK &&
                         int'(other.start_cycle + other.length + 32 - own) > SCAN_SLACK)
                    fail($sformatf("shared frame %0d of %0d bytes started %0d cycles before held frame %0d was due",
                                   other.id, other.length, own - other.start_cycle, held.id));
                else if (other.waited && !other.late && int'(other.due - held.due) > 8 &&
                         int'(other.start_cycle - own) > SCAN_SLACK)
                    fail($sformatf("held frame %0d due later started before held frame %0d",
                                   other.id, held.id));
            end
        end
    endfunction

    function automatic int worst_lateness();
        int worst = -1000000;
        foreach (frames[i])
            if (frames[i].waited && frames[i].started && !frames[i].late && !frames[i].line_down)
                worst = int'(frames[i].start_cycle - frames[i].due) > worst ?
                        int'(frames[i].start_cycle - frames[i].due) : worst;
        return worst;
    endfunction

    task automatic reset_port();
        rst_n <= 1'b0;
        frames = {};
        by_id.delete();
        previous_held.delete();
        arrivals = 0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);
    endtask

    // Frames of the shared queue, held frames marked by the bench's own
    // binding of held queues, as the port binds them
    int bound_flow[10];
    int bound_count[10];

    // ------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------
    initial begin
        repeat (8) @(posedge clk);
        rst_n <= 1'b1;
        repeat (8) @(posedge clk);

        // ---------------------------------------------------------------
        begin_case("shared_fifo");
        if (eg_free != 13'd4095)
            fail($sformatf("eg_free %0d when empty", eg_free));
        for (int n = 0; n < 60; n++)
            write_frame(make_frame(n % 7, n % 5 == 0 ? 64 : n % 7 == 0 ? 1522 : 64 + $urandom_range(1458),
                                   0, 0, n % 4 == 0));
        drain();
        check_frames(-1);
        begin
            Frame sorted[$] = frames;
            sorted.sort(f) with (f.start_cycle);
            foreach (sorted[i])
                if (sorted[i].order != i)
                    fail($sformatf("shared frame %0d left in place %0d", sorted[i].order, i));
        end
        if (eg_free != 13'd4095)
            fail($sformatf("eg_free %0d after draining", eg_free));
        if (tx_frames != 60)
            fail($sformatf("TX_FRAMES %0d", tx_frames));
        if (held_frames != 0 || held_late != 0 || hold_queue_full != 0)
            fail("held counters moved without held frames");
        end_case($sformatf("60 frames in arrival order, high water %0d", high_water));

        // ---------------------------------------------------------------
        begin_case("gap_back_to_back");
        word_gap_percent = 0;
        short_gaps = 0;
        for (int n = 0; n < 20; n++)
            write_frame(make_frame(1, 64, 0, 0));
        drain();
        check_frames(-1);
        begin
            int gaps_exact = 0;
            Frame sorted[$];
            foreach (frames[i]) if (frames[i].id > 60) sorted.push_back(frames[i]);
            sorted.sort(f) with (f.start_cycle);
            for (int i = 1; i < sorted.size(); i++) begin
                if (sorted[i].start_cycle - sorted[i-1].end_cycle == 12)
                    gaps_exact++;
            end
            if (short_gaps != 0)
                fail($sformatf("%0d gaps below 12 bytes", short_gaps));
            end_case($sformatf("%0d of 19 gaps exactly 12 bytes with frames written at line rate",
                               gaps_exact));
        end
        word_gap_percent = 30;

        // ---------------------------------------------------------------
        // A held flow among maximum shared frames leaves at its playout time
        begin_case("held_beside_shared");
        reset_port();
        for (int n = 0; n < 30; n++)
            schedule(make_frame(2, 1522, 0, 0), cycle + 400 * n);
        for (int n = 0; n < 12; n++)
            schedule(make_frame(5, 200 + 100 * n, 1, cycle + 6000 + 1000 * n), cycle + 1000 * n);
        write_plan();
        drain();
        check_frames(60);
        check_rules();
        if (held_frames != 12)
            fail($sformatf("HELD_FRAMES %0d, 12 expected", held_frames));
        end_case($sformatf("worst lateness %0d cycles against 60, HELD_FRAMES %0d",
                           worst_lateness(), held_frames));

        // ---------------------------------------------------------------
        // Held frames due together leave in playout order, earliest first,
        // while a maximum shared frame is on the wire
        begin_case("due_together_in_order");
        reset_port();
        begin
            int order_due[6] = '{5, 2, 0, 4, 1, 3};
            write_frame(make_frame(8, 1522, 0, 0));
            for (int n = 0; n < 6; n++)
                write_frame(make_frame(10 + n, 100 + 50 * n, 1, cycle - 4000 + 300 * order_due[n]));
            drain();
            check_frames(-1);
            begin
                Frame sorted[$];
                foreach (frames[i])
                    if (frames[i].hold)
                        sorted.push_back(frames[i]);
                sorted.sort(f) with (f.start_cycle);
                for (int i = 1; i < sorted.size(); i++)
                    if (int'(sorted[i].due - sorted[i-1].due) < 0)
                        fail($sformatf("frame due at %0d left before frame due at %0d",
                                       sorted[i-1].due, sorted[i].due));
            end
            if (held_late != 6)
                fail($sformatf("HELD_LATE %0d for 6 frames late at commit", held_late));
        end
        end_case($sformatf("6 late frames in playout order, HELD_LATE %0d", held_late));

        // ---------------------------------------------------------------
        // The out-of-range stamp is due at once and not counted late
        begin_case("stamp_out_of_range");
        reset_port();
        for (int n = 0; n < 5; n++) begin
            automatic Frame frame = make_frame(20, 300, 1, cycle + 40000, 0, 0);
            write_frame(frame);
            repeat (400) @(posedge clk);
        end
        drain();
        check_frames(-1);
        foreach (frames[i])
            if (int'(frames[i].start_cycle - frames[i].commit_cycle) > 80)
                fail($sformatf("frame with the out-of-range stamp left %0d cycles after commit",
                               frames[i].start_cycle - frames[i].commit_cycle));
        if (held_late != 0)
            fail($sformatf("HELD_LATE %0d", held_late));
        if (held_frames != 5)
            fail($sformatf("HELD_FRAMES %0d, 5 expected", held_frames));
        end_case("5 frames sent at once, HELD_LATE 0");

        // ---------------------------------------------------------------
        // Ten held queues: the eleventh held flow goes to the shared queue
        begin_case("hold_queue_full");
        reset_port();
        for (int n = 0; n < 11; n++) begin
            automatic Frame frame = make_frame(30 + n, 200, 1, cycle + 20000 + 200 * n);
            if (n == 10)
                frame.waited = 0;
            write_frame(frame);
        end
        drain();
        check_frames(60);
        if (hold_queue_full != 1)
            fail($sformatf("HOLD_QUEUE_FULL %0d, 1 expected", hold_queue_full));
        if (!frames[10].started || int'(frames[10].start_cycle - frames[10].commit_cycle) > 80)
            fail("the eleventh held flow did not leave at once from the shared queue");
        if (held_frames != 10)
            fail($sformatf("HELD_FRAMES %0d, 10 expected", held_frames));
        end_case($sformatf("HOLD_QUEUE_FULL %0d, worst lateness %0d", hold_queue_full,
                           worst_lateness()));

        // ---------------------------------------------------------------
        // A flow switched to hold behind a shared backlog: the held frame,
        // due at once, waits for the flow's shared frames, and a frame due
        // soon at the shared head does not stall the port
        begin_case("barrier_after_hold_set");
        reset_port();
        for (int n = 0; n < 6; n++)
            write_frame(make_frame(40, 1522, 0, 0));
        write_frame(make_frame(41, 500, 0, 0));
        write_frame(make_frame(41, 500, 0, 0));
        write_frame(make_frame(41, 300, 1, cycle - 100));
        write_frame(make_frame(41, 300, 1, cycle + 3000));
        write_frame(make_frame(40, 1522, 0, 0));
        write_frame(make_frame(42, 64, 0, 0));
        write_frame(make_frame(42, 64, 1, cycle + 150));
        drain();
        check_frames(-1);
        if (!frames[8].barrier || frames[9].barrier || !frames[12].barrier)
            fail("barrier flags not as the demapper sets them");
        end_case("the flow's order kept across the hold change, no stall");

        // ---------------------------------------------------------------
        // Frames of a flow whose hold bit was cleared follow its held frame
        begin_case("hold_clear_follows_held");
        reset_port();
        write_frame(make_frame(50, 400, 1, cycle + 12000));
        write_frame(make_frame(50, 400, 0, 0));
        write_frame(make_frame(50, 400, 0, 0));
        write_frame(make_frame(51, 400, 0, 0));
        drain();
        check_frames(60);
        if (int'(frames[1].start_cycle - frames[0].end_cycle) > 80)
            fail("frame with hold clear did not follow its held frame at once");
        if (frames[3].start_cycle > frames[0].start_cycle)
            fail("frame of another flow waited behind the held queue");
        if (held_frames != 3)
            fail($sformatf("HELD_FRAMES %0d, 3 expected", held_frames));
        end_case("order kept, due at once behind the held frame");

        // ---------------------------------------------------------------
        // Line loss: every queued held frame leaves at once, in playout order
        begin_case("line_down_sends_held");
        reset_port();
        for (int n = 0; n < 8; n++)
            write_frame(make_frame(60 + n % 4, 256, 1, cycle + 30000 + 1000 * (7 - n)));
        repeat (200) @(posedge clk);
        line_ok <= 1'b0;
        drain(20000);
        line_ok <= 1'b1;
        check_frames(-1);
        begin
            Frame sorted[$] = frames;
            sorted.sort(f) with (f.start_cycle);
            for (int i = 1; i < sorted.size(); i++)
                if (sorted[i].flow != sorted[i-1].flow && int'(sorted[i].due - sorted[i-1].due) < 0)
                    fail("held frames of different flows not in playout order while the line was down");
            foreach (sorted[i])
                if (int'(sorted[i].due - sorted[i].start_cycle) < 20000)
                    fail("held frame waited for its time while the line was down");
        end
        end_case("8 held frames sent at once");

        // ---------------------------------------------------------------
        // A held frame far ahead keeps the space of every younger frame
        // until it leaves
        begin_case("reclaim_in_arrival_order");
        reset_port();
        free_violations = 0;
        begin
            lowest_free = 4095;
            write_frame(make_frame(70, 1000, 1, cycle + 9000));
            for (int n = 0; n < 40; n++)
                write_frame(make_frame(71, 1522, 0, 0));
            drain();
            check_frames(60);
            if (lowest_free > 300)
                fail($sformatf("eg_free fell only to %0d behind the held frame", lowest_free));
            if (eg_free != 13'd4095)
                fail($sformatf("eg_free %0d after draining", eg_free));
            if (high_water < 13'd3900)
                fail($sformatf("HIGH_WATER %0d", high_water));
            end_case($sformatf("eg_free down to %0d, HIGH_WATER %0d, overruns %0d", lowest_free,
                               high_water, overruns));
        end

        // ---------------------------------------------------------------
        begin_case("abort_and_overrun");
        reset_port();
        overruns = 0;
        begin
            automatic Frame cut = make_frame(80, 800, 0, 0);
            write_frame(cut, 0, 20);
            write_frame(make_frame(80, 800, 0, 0));
            // a held frame far ahead and a backlog fill the buffer, then a
            // frame is forced in without room
            write_frame(make_frame(81, 1522, 1, cycle + 12000));
            for (int n = 0; n < 20; n++)
                write_frame(make_frame(82, 1522, 0, 0));
            begin
                automatic Frame forced = make_frame(83, 1522, 0, 0);
                write_frame(forced, 1, -1, 1);
            end
            drain();
            check_frames(60);
            if (overruns != 1)
                fail($sformatf("%0d overrun pulses for one forced frame", overruns));
        end
        end_case($sformatf("cut frame dropped, forced frame dropped with eg_overrun"));

        // ---------------------------------------------------------------
        begin_case("high_water_write");
        @(posedge clk);
        high_water_write <= 1'b1;
        high_water_data  <= 13'd0;
        @(posedge clk);
        high_water_write <= 1'b0;
        repeat (3) @(posedge clk);
        if (high_water != 13'd0)
            fail($sformatf("HIGH_WATER %0d after writing zero", high_water));
        high_water_write <= 1'b1;
        high_water_data  <= 13'd5000;
        @(posedge clk);
        high_water_write <= 1'b0;
        repeat (3) @(posedge clk);
        if (high_water != 13'd5000)
            fail($sformatf("HIGH_WATER %0d after writing 5,000", high_water));
        end_case("a host write lands, 13 bits");

        // ---------------------------------------------------------------
        // Reset in mid-frame: the frame ends, the buffer is empty after it
        begin_case("reset_mid_frame");
        begin
            int enabled_after = 0;
            write_frame(make_frame(90, 1522, 0, 0));
            write_frame(make_frame(91, 1522, 1, cycle + 2000));
            repeat (300) @(posedge clk);
            rst_n <= 1'b0;
            frames = {};
            by_id.delete();
            previous_held.delete();
            @(posedge clk);
            @(posedge clk);
            if (eg_free != 13'd0)
                fail($sformatf("eg_free %0d in reset", eg_free));
            repeat (2) @(posedge clk);
            if (gmii_en)
                fail("TX_EN high in reset");
            rst_n <= 1'b1;
            repeat (20) @(posedge clk);
            repeat (3000) begin
                @(posedge clk);
                enabled_after += gmii_en;
            end
            if (enabled_after != 0)
                fail("frames of before the reset sent after it");
            write_frame(make_frame(92, 200, 1, cycle + 500));
            drain();
            check_frames(60);
        end
        end_case("queued frames lost, first frame after the reset held and sent");

        // ---------------------------------------------------------------
        // Random flows, held and shared, hold changes, late and early frames
        begin_case("random_mix");
        reset_port();
        free_violations = 0;
        begin
            bit flow_hold[8];
            int unsigned next_due[8];
            for (int f = 0; f < 8; f++) begin
                flow_hold[f] = f < 5;
                next_due[f] = cycle + 3000;
            end
            for (int n = 0; n < 400; n++) begin
                int f = $urandom_range(7);
                int length = $urandom_range(3) == 0 ? 64 : 64 + $urandom_range(1458);
                automatic Frame frame;
                if ($urandom_range(40) == 0)
                    flow_hold[f] = !flow_hold[f];
                next_due[f] = (int'(next_due[f] - cycle) < -2000 || int'(next_due[f] - cycle) > 20000) ?
                              cycle + $urandom_range(6000) : next_due[f] + $urandom_range(900);
                frame = make_frame(100 + f, length, flow_hold[f], next_due[f], $urandom_range(9) == 0,
                                   $urandom_range(60) != 0);
                if ($urandom_range(50) == 0)
                    write_frame(frame, 0, $urandom_range((length + 7) / 8 - 1));
                else
                    write_frame(frame);
                if (frame.committed && frame.hold && frame.stamp_ok &&
                    int'(frame.commit_cycle - frame.due) >= -8 && int'(frame.commit_cycle - frame.due) <= 8)
                    frame.waited = 0;
                repeat ($urandom_range(2 * length)) @(posedge clk);
                if ($urandom_range(150) == 0) begin
                    line_ok = 1'b0;
                    repeat ($urandom_range(2000)) @(posedge clk);
                    line_ok = 1'b1;
                end
            end
            drain();
            check_frames(-1);
            check_rules();
        end
        end_case($sformatf("400 frames, %0d sent, HELD_FRAMES %0d, HELD_LATE %0d, worst lateness %0d",
                           sent_count, held_frames, held_late, worst_lateness()));

        // ---------------------------------------------------------------
        // A held flow of short frames at 500 Mb/s falls due every 168 byte
        // times, so a maximum shared frame never finds its window free and
        // waits for the held flow to stop, on a port loaded to 60 %
        begin_case("shared_beside_short_held_frames");
        reset_port();
        begin
            automatic int unsigned start_at = cycle + 2000;
            automatic int worst_wait = 0;
            for (int n = 0; n < 300; n++)
                schedule(make_frame(1, 64, 1, start_at + 3000 + n * 168), start_at + n * 168);
            for (int n = 0; n < 3; n++)
                schedule(make_frame(2, 1522, 0, 0), start_at + 100 + 15420 * n);
            write_plan();
            drain();
            check_frames(60);
            foreach (frames[i])
                if (frames[i].flow == 2 && frames[i].started &&
                    int'(frames[i].start_cycle - frames[i].commit_cycle) > worst_wait)
                    worst_wait = int'(frames[i].start_cycle - frames[i].commit_cycle);
            if (worst_wait > 4000)
                fail($sformatf("a shared frame waited %0d cycles on a port loaded to 60 %%",
                               worst_wait));
            end_case($sformatf("shared frames waited up to %0d cycles, held lateness up to %0d",
                               worst_wait, worst_lateness()));
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
