// ===========================================================================
// vegress_tb.sv : egress port bench against the held queue rules
// ===========================================================================

`timescale 1ns / 1ps

// The datasheet gives no delay from a frame becoming startable to its first
// preamble byte, only that a held flow leaves at a fixed offset. The bench
// lets a port take START_LIMIT cycles to start a frame while it is free, and
// holds the spread of that delay for held frames to SPREAD cycles. A
// selection is taken to happen at most START_LIMIT cycles before the start
// it leads to.
module vegress_tb #(
    parameter int START_LIMIT = 64
);

    // =======================================================================
    // Figures of the rules
    // =======================================================================
    localparam int BUFFER_WORDS = 4096;
    localparam int EMPTY_FREE   = BUFFER_WORDS - 1;
    localparam int HELD_QUEUES  = 10;
    localparam int TIME_MASK    = (1 << 18) - 1;
    localparam int PREAMBLE     = 8;
    localparam int GAP          = 12;
    localparam int START_MARGIN = 5;

    // Selection: a shared head passed over for PASS_LIMIT byte times goes
    // first, and a shared frame may delay a held frame by SHARE_DELAY
    localparam int PASS_LIMIT   = 1542;
    localparam int SHARE_DELAY  = 32;
    localparam int WINDOW       = 20 - SHARE_DELAY;

    // The passed-over count is judged to within PASS_TOL byte times.
    localparam int PASS_TOL     = 4;

    // The 0.1 us that the datasheet gives the sender time jitter and the
    // stamp floor together
    localparam int SPREAD       = 12;


    // The port may read a frame ahead of the pins by up to this many
    // bytes, so its words can be reclaimed that much before its end.
    localparam int READ_AHEAD   = 64;

    // A frame whose words were all sent may wait this long for the free
    // pointer to pass it.
    localparam int RECLAIM_LAG  = 64;

    localparam int HISTORY      = 4096;

    // =======================================================================
    // Clock, time and reset
    // =======================================================================
    logic   clk = 1'b0;
    logic   rst_n = 1'b0;
    longint cycle = 0;

    always #4 clk = ~clk;

    always @(posedge clk)
        cycle <= cycle + 1;

    // =======================================================================
    // DUT
    // =======================================================================
    logic        eg_valid = 1'b0;
    logic [63:0] eg_data = '0;
    logic        eg_first = 1'b0;
    logic        eg_last = 1'b0;
    logic [10:0] eg_length = '0;
    logic        eg_errored = 1'b0;
    logic [9:0]  eg_flow = '0;
    logic        eg_hold = 1'b0;
    logic        eg_barrier = 1'b0;
    logic        eg_stamp_ok = 1'b0;
    logic [17:0] eg_playout = '0;
    logic        eg_abort = 1'b0;
    logic [17:0] sender_now = '0;
    logic        line_ok = 1'b0;
    wire  [12:0] eg_free;
    wire         eg_overrun;
    wire  [7:0]  gmii_data;
    wire         gmii_en;
    wire  [31:0] tx_frames;
    wire  [47:0] tx_bytes;
    wire  [31:0] tx_errored;
    wire  [12:0] high_water;
    logic        high_water_write = 1'b0;
    logic [12:0] high_water_data = '0;
    wire  [31:0] held_frames;
    wire  [31:0] held_late;
    wire  [31:0] hold_queue_full;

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
        .sender_now       (sender_now),
        .line_ok          (line_ok),
        .eg_free          (eg_free),
        .eg_overrun       (eg_overrun),
        .gmii_data        (gmii_data),
        .gmii_en          (gmii_en),
        .tx_frames        (tx_frames),
        .tx_bytes         (tx_bytes),
        .tx_errored       (tx_errored),
        .high_water       (high_water),
        .high_water_write (high_water_write),
        .high_water_data  (high_water_data),
        .held_frames      (held_frames),
        .held_late        (held_late),
        .hold_queue_full  (hold_queue_full)
    );

    // =======================================================================
    // Frames
    // =======================================================================
    localparam int PENDING   = 0;
    localparam int WRITING   = 1;
    localparam int COMMITTED = 2;
    localparam int STARTED   = 3;
    localparam int SENT      = 4;
    localparam int REFUSED   = 5;
    localparam int ABORTED   = 6;
    localparam int DROPPED   = 7;
    localparam int LOST      = 8;

    class frame_record;
        int        id;
        int        flow;
        int        length;
        bit        errored;
        bit        hold;
        bit        barrier;
        bit        stamp_ok = 1'b1;
        bit [17:0] playout;

        // Tp as an offset from the sender time of the commit cycle
        bit        relative = 1'b1;
        int        offset;

        // Writing
        int        pace_min;
        int        pace_max;
        int        abort_at = -1;
        int        gap_before;
        bit        raw;
        bit        after_reset;
        bit        wait_room;
        int        paces[$];

        // Outcome
        int        state = PENDING;
        int        written;
        longint    first_cycle = -1;
        longint    commit_cycle = -1;
        longint    start_cycle = -1;
        longint    end_cycle = -1;
        longint    removed_cycle = -1;
        int        queue = -1;
        int        previous = -1;
        bit        due_at_once;
        bit        fallback;
        bit        late;
        int        preceding = -1;

        // Local due time, set at commit. A late frame is due somewhere from
        // Tp - sender_now + now to its commit, any other frame at due_cycle.
        longint    due_cycle;
        longint    due_latest;
        bit        due_marked;
        bit        free_at_due;
        longint    last_start_at_due;

        // Shared head: first chance to start, the latest cycle from which
        // the port can have counted it passed over, and the first frame
        // that started ahead of it
        longint    pass_early = -1;
        longint    pass_late = -1;
        bit        pass_at_start;
        int        overtaker = -1;

        function int words();
            return (length + 7) / 8;
        endfunction

        function bit held_queue();
            return queue >= 0;
        endfunction

        function bit timed();
            return queue >= 0 && !due_at_once;
        endfunction

        function bit committed_by(longint c);
            return commit_cycle >= 0 && commit_cycle <= c;
        endfunction

        function bit removed();
            return state == REFUSED || state == ABORTED || state == DROPPED || state == LOST;
        endfunction

        // Written, not removed and not yet started at cycle c
        function bit waiting_at(longint c);
            if (first_cycle < 0 || first_cycle > c)
                return 1'b0;
            if (removed_cycle >= 0 && removed_cycle <= c)
                return 1'b0;
            return start_cycle < 0 || start_cycle > c;
        endfunction
    endclass

    frame_record frames[$];

    function automatic bit [31:0] mix(input bit [31:0] value);
        bit [31:0] x = value;
        x = x ^ (x >> 16);
        x = x * 32'h7FEB352D;
        x = x ^ (x >> 15);
        x = x * 32'h846CA68B;
        x = x ^ (x >> 16);
        return x;
    endfunction

    // Bytes 0 to 3 carry the frame number and 4 to 7 its complement, so the
    // monitor knows every frame from its first data word.
    function automatic bit [7:0] frame_byte(input int id, input int index);
        bit [31:0] number = id;
        if (index < 4)
            return number[8 * index +: 8];
        if (index < 8)
            return ~number[8 * (index - 4) +: 8];
        return mix(number * 32'h9E3779B1 + index)[7:0];
    endfunction

    function automatic bit [63:0] frame_word(input frame_record f, input int index);
        bit [63:0] word = {$urandom, $urandom};
        for (int b = 0; b < 8; b++)
            if (8 * index + b < f.length)
                word[8 * b +: 8] = frame_byte(f.id, 8 * index + b);
        return word;
    endfunction

    // =======================================================================
    // Case reporting
    // =======================================================================
    string case_name = "";
    int    case_errors = 0;
    string case_reason = "";
    int    cases_passed = 0;
    int    cases_failed = 0;

    function automatic void error(input string reason);
        if (case_errors == 0)
            case_reason = reason;
        case_errors++;
        if (case_errors <= 6)
            $display("  %s: cycle %0d: %s", case_name, cycle, reason);
    endfunction

    function automatic void note(input string text);
        $display("  %s: %s", case_name, text);
    endfunction

    // =======================================================================
    // Sender time
    // =======================================================================
    // sender_now counts core cycles from a base that a case can move, with
    // an optional jitter of 0 to jitter_max that changes every four cycles.
    longint    time_base = 0;
    int        jitter_max = 0;
    bit [17:0] sender_history[HISTORY];
    bit        line_history[HISTORY];

    function automatic bit [17:0] sender_time(input longint c);
        int jitter = jitter_max == 0 ? 0 : int'(mix(32'(c >> 2) ^ 32'h5bd1e995) % (jitter_max + 1));
        return 18'(c + time_base + jitter);
    endfunction

    function automatic int signed time_diff(input bit [17:0] a, input bit [17:0] b);
        bit [17:0] d = a - b;
        return int'($signed(d));
    endfunction

    // =======================================================================
    // Bench state
    // =======================================================================
    // Requests from the case processes, applied by the cycle process
    frame_record jobs[$];
    bit          line_request = 1'b1;
    bit          reset_request = 1'b0;
    int          idle_aborts = 0;
    bit          high_water_request = 1'b0;
    bit [12:0]   high_water_value = '0;
    bit          ghost_in_reset = 1'b0;
    bit          checking = 1'b0;

    // Held queues as the bench binds them
    int          slot_flow[HELD_QUEUES];
    int          slot_count[HELD_QUEUES];
    int          slot_last[HELD_QUEUES];
    int          last_shared = -1;
    bit          flow_unkept[1024];

    // Writer
    frame_record writing = null;
    int          word_index = 0;
    int          pace_left = 0;
    int          gap_left = 0;
    longint      raw_until = -1;
    longint      refused_frames = 0;

    // Monitor
    longint      start_history[$];
    bit          in_frame = 1'b0;
    bit [7:0]    received[$];
    longint      frame_start = -1;
    frame_record on_wire = null;
    longint      last_end = -100;
    longint      last_start = -100;
    int          idle_run = 0;
    string       idle_frame = "";

    // Buffer occupancy bounds in words
    longint      occupied_low = 0;
    longint      occupied_high = 0;
    int          reclaim_low = 0;
    int          reclaim_high = 0;
    longint      peak_low = 0;
    longint      peak_high = 0;
    longint      occupied_history[HISTORY];
    int          free_errors = 0;
    int          overrun_pulses = 0;
    int          overrun_expected = 0;

    // Expected counters since the last reset
    longint      sent_frames = 0;
    longint      sent_bytes = 0;
    longint      sent_errored = 0;
    longint      sent_held = 0;
    longint      expected_late = 0;
    longint      expected_full = 0;

    // Measurements
    int          offset_min = 1 << 30;
    int          offset_max = -(1 << 30);
    int          offset_count = 0;
    int          delay_worst = 0;
    int          delay_frame = -1;
    int          shared_delay = 1 << 30;
    int          window_judged = 0;
    int          passed_seen = 0;
    int          scan_from = 0;

    int          case_first = 0;
    int          last_started = -1;

    function automatic void clear_model();
        for (int q = 0; q < HELD_QUEUES; q++) begin
            slot_flow[q]  = -1;
            slot_count[q] = 0;
            slot_last[q]  = -1;
        end
        for (int f = 0; f < 1024; f++)
            flow_unkept[f] = 1'b0;
        last_shared      = -1;
        writing          = null;
        in_frame         = 1'b0;
        on_wire          = null;
        last_end         = -100;
        last_start       = -100;
        start_history.delete();
        idle_run         = 0;
        occupied_low     = 0;
        occupied_high    = 0;
        reclaim_low      = frames.size();
        reclaim_high     = frames.size();
        scan_from        = frames.size();
        sent_frames      = 0;
        sent_bytes       = 0;
        sent_errored     = 0;
        sent_held        = 0;
        expected_late    = 0;
        expected_full    = 0;
        overrun_pulses   = 0;
        overrun_expected = 0;
        last_started     = -1;
        for (int i = 0; i < HISTORY; i++)
            occupied_history[i] = 0;
    endfunction

    function automatic void remove_frame(input frame_record f, input int state);
        f.state         = state;
        f.removed_cycle = cycle;
        if (f.late)
            expected_late--;
        if (f.queue >= 0) begin
            slot_count[f.queue]--;
            if (slot_count[f.queue] == 0)
                slot_flow[f.queue] = -1;
        end
        if (f.first_cycle >= 0) begin
            occupied_low  -= 1 + f.written;
            occupied_high -= 1 + f.written;
        end
    endfunction

    // =======================================================================
    // Queue binding, first word
    // =======================================================================
    function automatic void arrive(input frame_record f);
        int bound = -1;
        int free_slot = -1;
        for (int q = 0; q < HELD_QUEUES; q++) begin
            if (slot_count[q] > 0 && slot_flow[q] == f.flow)
                bound = q;
            if (slot_count[q] == 0 && free_slot < 0)
                free_slot = q;
        end
        if (f.hold) begin
            if (bound < 0 && free_slot >= 0) begin
                bound = free_slot;
                slot_flow[bound] = f.flow;
            end
            if (bound < 0) begin
                f.fallback = 1'b1;
                flow_unkept[f.flow] = 1'b1;
                expected_full++;
            end else begin
                f.due_at_once = !f.stamp_ok;
            end
        end else if (bound >= 0) begin
            f.due_at_once = 1'b1;
        end
        f.queue = bound;
        if (bound >= 0) begin
            f.previous = slot_last[bound];
            slot_last[bound] = f.id;
            slot_count[bound]++;
        end else begin
            f.previous = last_shared;
            last_shared = f.id;
        end
    endfunction

    // =======================================================================
    // Writer: the demapper's side of the port
    // =======================================================================
    // Called between edges with the outputs of cycle c; drives the inputs
    // of cycle c + 1.
    function automatic void drive_words(input longint next);
        eg_valid    = 1'b0;
        eg_first    = 1'b0;
        eg_last     = 1'b0;
        eg_abort    = 1'b0;
        eg_data     = {$urandom, $urandom};
        eg_length   = 11'($urandom);
        eg_errored  = 1'($urandom);
        eg_flow     = 10'($urandom);
        eg_hold     = 1'($urandom);
        eg_barrier  = 1'($urandom);
        eg_stamp_ok = 1'($urandom);
        eg_playout  = 18'($urandom);

        // A frame being written when line_ok falls is cut.
        if (writing != null) begin
            if (!line_history[next % HISTORY] && !writing.raw) begin
                eg_abort = 1'b1;
                remove_frame(writing, ABORTED);
                writing = null;
                return;
            end
        end

        if (writing == null) begin
            if (idle_aborts > 0) begin
                idle_aborts--;
                eg_abort = 1'b1;
                return;
            end
            if (jobs.size() == 0)
                return;
            if (jobs[0].after_reset && reset_request)
                return;
            if (gap_left < jobs[0].gap_before) begin
                gap_left++;
                return;
            end
            gap_left = 0;
            if (jobs[0].wait_room && eg_free < jobs[0].words() + START_MARGIN)
                return;
            writing = jobs.pop_front();
            if (!writing.raw && (!line_history[next % HISTORY] ||
                                 eg_free < writing.words() + START_MARGIN)) begin
                writing.state         = REFUSED;
                writing.removed_cycle = next;
                refused_frames++;
                writing = null;
                return;
            end
            word_index = 0;
            pace_left  = 0;
            writing.paces.delete();
            for (int i = 0; i < writing.words(); i++)
                writing.paces.push_back(writing.pace_min +
                                        $urandom % (writing.pace_max - writing.pace_min + 1));
        end

        if (pace_left > 0) begin
            pace_left--;
            return;
        end

        if (word_index == writing.abort_at) begin
            eg_abort = 1'b1;
            remove_frame(writing, ABORTED);
            writing = null;
            return;
        end

        eg_valid = 1'b1;
        eg_data  = frame_word(writing, word_index);
        eg_first = word_index == 0;
        eg_last  = word_index == writing.words() - 1;
        if (eg_first) begin
            longint commit = next + writing.words() - 1;
            for (int i = 0; i < writing.words() - 1; i++)
                commit += writing.paces[i];
            if (writing.relative)
                writing.playout = 18'(sender_time(commit) + writing.offset);
            eg_length   = 11'(writing.length);
            eg_errored  = writing.errored;
            eg_flow     = 10'(writing.flow);
            eg_hold     = writing.hold;
            eg_barrier  = writing.barrier;
            eg_stamp_ok = writing.stamp_ok;
            eg_playout  = writing.playout;
            writing.first_cycle = next;
            writing.state       = WRITING;
            if (next_in_reset) begin
                writing.state         = LOST;
                writing.removed_cycle = next;
            end else begin
                arrive(writing);
                occupied_low  += 1;
                occupied_high += 1;
            end
        end
        if (writing.state == WRITING) begin
            writing.written++;
            occupied_low++;
            occupied_high++;
        end
        pace_left = writing.paces[word_index];
        word_index++;

        if (eg_last) begin
            if (writing.raw)
                raw_until = next + 5;
            if (writing.state == WRITING) begin
                writing.state        = COMMITTED;
                writing.commit_cycle = next;
                if (writing.held_queue())
                    set_due(writing, next);
            end
            writing = null;
        end
    endfunction

    // The playout time moves into the port's own time at commit, so the due
    // time holds whatever sender_now does later. A port that reads sender_now
    // in another cycle near the commit can see it up to jitter_max off, and
    // without jitter the due time is exact whichever cycle it reads.
    function automatic void set_due(input frame_record f, input longint c);
        int ahead = time_diff(f.playout, sender_history[c % HISTORY]);
        f.due_cycle  = c;
        f.due_latest = c;
        if (!f.timed())
            return;
        f.due_cycle = c + ahead;
        if (ahead < 0) begin
            f.late = 1'b1;
            expected_late++;
        end else begin
            f.due_latest = f.due_cycle;
        end
    endfunction

    function automatic int due_tolerance();
        return jitter_max;
    endfunction

    // =======================================================================
    // Monitor of the GMII output
    // =======================================================================
    function automatic string describe(input frame_record f);
        return $sformatf("frame %0d (flow %0d, L %0d, %s%s)", f.id, f.flow, f.length,
                         f.fallback ? "fallback" : f.queue < 0 ? "shared" :
                         f.due_at_once ? "held, due at once" : "held",
                         f.barrier ? ", barrier" : "");
    endfunction

    // No older frame of its queue waits at cycle c - 1. Frames removed before
    // then are passed over.
    function automatic bit head_at(input frame_record f, input longint c);
        int index = f.previous;
        while (index >= 0) begin
            frame_record earlier = frames[index];
            if (earlier.waiting_at(c - 1))
                return 1'b0;
            if (earlier.removed_cycle < 0 || earlier.removed_cycle > c - 1)
                return 1'b1;
            index = earlier.previous;
        end
        return 1'b1;
    endfunction

    // No shared frame that arrived before f still waits at cycle c. The
    // scan starts at from, the first frame not sent by then.
    function automatic bit barrier_clear(input frame_record f, input longint c, input int from);
        if (!f.barrier)
            return 1'b1;
        for (int i = from; i < f.id; i++)
            if (frames[i].queue < 0 && frames[i].waiting_at(c - 1))
                return 1'b0;
        return 1'b1;
    endfunction

    // The oldest shared frame still waiting at cycle c
    function automatic frame_record shared_head_at(input longint c);
        for (int i = scan_from; i < frames.size(); i++)
            if (frames[i].queue < 0 && frames[i].waiting_at(c))
                return frames[i];
        return null;
    endfunction

    // A held queue head that the port must count as due at cycle c
    function automatic bit due_head(input frame_record f, input longint c);
        return f.held_queue() && f.committed_by(c) && f.due_latest <= c && f.waiting_at(c) &&
               head_at(f, c) && barrier_clear(f, c, scan_from);
    endfunction

    // Checks of the frame that started at cycle s, once its number is read
    function automatic void started(input frame_record f, input longint s);
        frame_record head;
        longint      decided = s - START_LIMIT;
        f.start_cycle = s;
        f.state       = STARTED;
        f.preceding   = last_started;
        last_started  = f.id;
        on_wire       = f;
        if (f.commit_cycle < 0 || f.commit_cycle >= s) begin
            error($sformatf("%s started at %0d before its last word (%0d)", describe(f), s,
                            f.commit_cycle));
            return;
        end

        // Queue, flow and barrier order
        for (int i = scan_from; i < f.id; i++) begin
            frame_record other = frames[i];
            if (!other.waiting_at(s - 1))
                continue;
            if (other.queue == f.queue && f.queue < 0)
                error($sformatf("%s started before the older shared %s", describe(f), describe(other)));
            else if (i == f.previous)
                error($sformatf("%s started before the older %s of its queue", describe(f),
                                describe(other)));
            else if (other.flow == f.flow && !flow_unkept[f.flow])
                error($sformatf("%s of flow %0d overtook %s", describe(f), f.flow, describe(other)));
            else if (f.barrier && other.queue < 0)
                error($sformatf("%s with a barrier started before the older shared %s", describe(f),
                                describe(other)));
        end

        // A shared head left waiting counts as passed over from here, and
        // once passed over for 1,542 byte times nothing else may start.
        head = shared_head_at(s - 1);
        if (head != null && head.id != f.id && head.commit_cycle >= 0 && head.commit_cycle < s) begin
            if (head.pass_early < 0) begin
                head.pass_early    = s;
                head.pass_at_start = 1'b1;
            end
            if (head.pass_late < 0 && head.commit_cycle <= decided)
                head.pass_late = s;
            if (head.overtaker < 0)
                head.overtaker = f.id;
            if (head.pass_late >= 0 && s - head.pass_late >= PASS_LIMIT + PASS_TOL)
                error($sformatf("%s started while the shared %s had been passed over for %0d byte times",
                                describe(f), describe(head), s - head.pass_late));
        end

        if (f.queue >= 0) begin
            slot_count[f.queue]--;
            if (slot_count[f.queue] == 0)
                slot_flow[f.queue] = -1;
            sent_held++;
        end

        if (f.timed() && !f.late && f.due_cycle - jitter_max > s) begin
            error($sformatf("%s started at %0d, early: due at %0d (Tp %0d)", describe(f), s,
                            f.due_cycle, f.playout));
            return;
        end

        // Among the due heads the earliest due time starts. A frame due at
        // once is due from its commit, and a late one from its commit or
        // earlier.
        if (f.held_queue()) begin
            for (int i = scan_from; i < frames.size(); i++) begin
                frame_record other = frames[i];
                if (other.id == f.id || !due_head(other, decided))
                    continue;
                if (other.due_latest < f.due_cycle - due_tolerance())
                    error($sformatf("%s (due %0d) started before %s, due since %0d", describe(f),
                                    f.due_cycle, describe(other), other.due_latest));
            end
        end

        // A shared frame goes ahead of a due held head only once it has been
        // passed over for 1,542 byte times.
        if (f.queue < 0) begin
            longint waited = f.pass_early < 0 ? 0 : s - f.pass_early;
            for (int i = scan_from; i < frames.size(); i++) begin
                frame_record other = frames[i];
                if (!due_head(other, decided) || other.due_latest > decided - due_tolerance())
                    continue;
                if (waited < PASS_LIMIT - PASS_TOL)
                    error($sformatf("%s started before %s, due since %0d, after %0d byte times passed over",
                                    describe(f), describe(other), other.due_latest, waited));
                break;
            end
            if (waited >= PASS_LIMIT - PASS_TOL)
                passed_seen++;
            else if (f.pass_early == f.commit_cycle + 1 && !f.pass_at_start && f.overtaker < 0 &&
                     s - f.commit_cycle < shared_delay)
                shared_delay = int'(s - f.commit_cycle);
        end

        if (f.timed()) begin
            if (!f.late) begin
                int delay = int'(s - f.due_cycle);
                if (delay > delay_worst) begin
                    delay_worst = delay;
                    delay_frame = f.id;
                end
                if (f.free_at_due && f.last_start_at_due == last_start_before(s)) begin
                    offset_count++;
                    if (delay < offset_min) offset_min = delay;
                    if (delay > offset_max) offset_max = delay;
                end
            end
        end
    endfunction


    function automatic longint last_start_before(input longint s);
        for (int i = start_history.size() - 1; i >= 0; i--)
            if (start_history[i] < s)
                return start_history[i];
        return -100;
    endfunction

    function automatic void ended(input longint c);
        frame_record f = on_wire;
        int          expected;
        bit [7:0]    want;
        in_frame = 1'b0;
        last_end = c;
        on_wire  = null;
        if (f == null)
            return;
        expected = PREAMBLE + f.length;
        f.end_cycle = c;
        f.state     = SENT;
        if (received.size() != expected) begin
            error($sformatf("%s: %0d bytes on GMII with the preamble, expected %0d", describe(f),
                            received.size(), expected));
            return;
        end
        for (int i = PREAMBLE; i < expected; i++) begin
            want = frame_byte(f.id, i - PREAMBLE);
            if (f.errored && i >= expected - 4)
                want = ~want;
            if (received[i] != want) begin
                error($sformatf("%s: byte %0d is %02h, expected %02h%s", describe(f), i - PREAMBLE,
                                received[i], want, f.errored ? " (errored frame)" : ""));
                return;
            end
        end
        sent_frames++;
        sent_bytes += f.length;
        if (f.errored)
            sent_errored++;
    endfunction

    function automatic void monitor(input longint c);
        if (!gmii_en) begin
            if (in_frame)
                ended(c);
            return;
        end
        if (!in_frame) begin
            in_frame    = 1'b1;
            frame_start = c;
            received.delete();
            start_history.push_back(c);
            if (start_history.size() > 64)
                void'(start_history.pop_front());
            if (c - last_end < GAP)
                error($sformatf("gap of %0d bytes before the frame starting at %0d", c - last_end, c));
            last_start = c;
            idle_run   = 0;
        end
        received.push_back(gmii_data);
        if (received.size() == PREAMBLE) begin
            for (int i = 0; i < PREAMBLE; i++)
                if (received[i] != (i == PREAMBLE - 1 ? 8'hD5 : 8'h55))
                    error($sformatf("preamble byte %0d is %02h", i, received[i]));
        end
        if (received.size() == PREAMBLE + 8) begin
            bit [31:0] number;
            bit [31:0] check;
            for (int b = 0; b < 4; b++) begin
                number[8 * b +: 8] = received[PREAMBLE + b];
                check[8 * b +: 8]  = received[PREAMBLE + 4 + b];
            end
            if (check != ~number || number >= frames.size()) begin
                error($sformatf("frame starting at %0d was never written (%08h %08h)", frame_start,
                                number, check));
            end else if (frames[number].state == LOST || frames[number].state == PENDING) begin
                error($sformatf("frame starting at %0d was never written (%08h %08h)", frame_start,
                                number, check));
            end else if (frames[number].removed()) begin
                error($sformatf("%s left after it was %s", describe(frames[number]),
                                frames[number].state == ABORTED ? "aborted" :
                                frames[number].state == DROPPED ? "dropped with eg_overrun" : "refused"));
            end else if (frames[number].start_cycle >= 0) begin
                error($sformatf("%s sent twice", describe(frames[number])));
            end else begin
                started(frames[number], frame_start);
            end
        end
    endfunction

    // =======================================================================
    // Per-cycle rules: due times, idle port, free words
    // =======================================================================
    function automatic void track(input longint c);
        bit          free_now = !in_frame && c >= last_end + GAP;
        bit          held_ready = 1'b0;
        bit          shared_ready = 1'b0;
        frame_record ready_frame = null;
        frame_record shared_head = null;
        int          remaining;

        // Due times, fixed at commit
        for (int i = scan_from; i < frames.size(); i++) begin
            frame_record f = frames[i];
            if (!f.held_queue() || !f.committed_by(c) || f.due_marked || !f.waiting_at(c) ||
                c < f.due_cycle)
                continue;
            f.due_marked        = 1'b1;
            f.free_at_due       = free_now;
            f.last_start_at_due = last_start;
        end

        // A due head, a shared head passed over for 1,542 byte times, or a
        // shared head that no held head claims must start within START_LIMIT
        // cycles of the port becoming free.
        for (int i = scan_from; i < frames.size(); i++) begin
            frame_record f = frames[i];
            if (!f.waiting_at(c) || f.first_cycle > c)
                continue;
            if (f.queue < 0) begin
                if (shared_head == null)
                    shared_head = f;
                continue;
            end
            if (!head_at(f, c + 1) || !barrier_clear(f, c + 1, scan_from))
                continue;
            if (f.commit_cycle >= 0 && f.commit_cycle < c && f.due_latest < c) begin
                held_ready = 1'b1;
                if (ready_frame == null)
                    ready_frame = f;
            end
        end
        if (shared_head != null)
            shared_ready = shared_head.commit_cycle >= 0 && shared_head.commit_cycle < c;
        if (shared_ready && free_now) begin
            if (shared_head.pass_early < 0)
                shared_head.pass_early = c;
            if (shared_head.pass_late < 0 && shared_head.commit_cycle <= c - START_LIMIT)
                shared_head.pass_late = c;
        end
        if (shared_ready &&
            !(shared_head.pass_late >= 0 && c - shared_head.pass_late >= PASS_LIMIT + PASS_TOL)) begin
            for (int i = scan_from; i < frames.size(); i++) begin
                frame_record f = frames[i];
                if (!f.held_queue() || !f.waiting_at(c) || f.commit_cycle < 0 || f.commit_cycle >= c ||
                    !head_at(f, c + 1) || !barrier_clear(f, c + 1, scan_from))
                    continue;
                remaining = int'(f.due_cycle - c);
                if (f.due_latest < c ||
                    remaining <= shared_head.length + WINDOW + START_LIMIT + due_tolerance())
                    shared_ready = 1'b0;
            end
        end
        if (free_now && (held_ready || shared_ready)) begin
            idle_run++;
            if (idle_run == 1)
                idle_frame = describe(held_ready ? ready_frame : shared_head);
            if (idle_run == START_LIMIT + 1)
                error($sformatf("port idle %0d cycles while %s could start", START_LIMIT + 1,
                                idle_frame));
        end else begin
            idle_run = 0;
        end

        // Reclaim in arrival order, early and late bounds
        while (reclaim_low < frames.size()) begin
            frame_record f = frames[reclaim_low];
            if (f.state == PENDING || f.state == WRITING || f.state == COMMITTED)
                break;
            if (f.first_cycle >= 0 && !f.removed()) begin
                if (f.start_cycle < 0 ||
                    c < f.start_cycle + PREAMBLE + (f.length > READ_AHEAD ? f.length - READ_AHEAD : 0))
                    break;
                occupied_low -= 1 + f.words();
            end
            reclaim_low++;
        end
        while (reclaim_high < frames.size()) begin
            frame_record f = frames[reclaim_high];
            if (f.state == PENDING || f.state == WRITING || f.state == COMMITTED)
                break;
            if (f.first_cycle >= 0 && !f.removed()) begin
                if (f.end_cycle < 0 || c < f.end_cycle + RECLAIM_LAG)
                    break;
                occupied_high -= 1 + f.words();
            end
            reclaim_high++;
        end
        if (occupied_low > peak_low)
            peak_low = occupied_low;
        if (occupied_high > peak_high)
            peak_high = occupied_high;
        occupied_history[c % HISTORY] = occupied_low;

        while (scan_from < frames.size() &&
               (frames[scan_from].removed() || frames[scan_from].state == SENT))
            scan_from++;
    endfunction

    // =======================================================================
    // Cycle process
    // =======================================================================
    bit     next_in_reset = 1'b0;
    longint release_cycle = -1;

    always @(negedge clk) begin
        longint c;
        longint next;
        c    = cycle;
        next = cycle + 1;

        if (!rst_n) begin
            if (gmii_en)
                error("gmii_en high in reset");
            if (eg_free != 13'd0)
                error($sformatf("eg_free %0d in reset", eg_free));
            if (eg_overrun)
                error("eg_overrun in reset");
        end else if (checking) begin
            monitor(c);
            track(c);
            if (eg_overrun) begin
                overrun_pulses++;
                attribute_overrun(c);
            end
            if (c > 2 && !raw_writing() &&
                eg_free > EMPTY_FREE - occupied_history[(c - 1) % HISTORY] && eg_free != 0) begin
                if (free_errors == 0)
                    error($sformatf("eg_free %0d, room of the previous cycle at most %0d words",
                                    eg_free, BUFFER_WORDS - occupied_history[(c - 1) % HISTORY]));
                free_errors++;
            end
        end

        // Reset requests
        next_in_reset = reset_request;
        if (reset_request && rst_n) begin
            for (int i = scan_from; i < frames.size(); i++)
                if (!frames[i].removed() && frames[i].state != SENT) begin
                    frames[i].state         = LOST;
                    frames[i].removed_cycle = next;
                end
            jobs.delete();
            clear_model();
        end

        // Inputs of the next cycle
        sender_history[next % HISTORY] = sender_time(next);
        line_history[next % HISTORY]   = line_request;
        sender_now = sender_history[next % HISTORY];
        line_ok    = line_request;
        high_water_write = high_water_request;
        high_water_data  = high_water_value;
        high_water_request = 1'b0;
        if (reset_request && !ghost_in_reset) begin
            eg_valid = 1'b0;
            eg_first = 1'b0;
            eg_last  = 1'b0;
            eg_abort = 1'b0;
            writing  = null;
        end else begin
            drive_words(next);
        end
        if (reset_request == 1'b0 && rst_n == 1'b0)
            release_cycle = next;
        rst_n = !reset_request;
    end

    // A handle comparison followed by || in one expression reads false in
    // this Verilator release, so such tests go through these functions.
    function automatic bit writer_busy();
        return writing != null;
    endfunction

    // A frame written without the eg_free rule, until its eg_overrun can
    // have been seen
    function automatic bit raw_writing();
        if (cycle <= raw_until)
            return 1'b1;
        if (writing == null)
            return 1'b0;
        return writing.raw;
    endfunction

    // The pulse belongs to the frame being written or to the one whose last
    // word went in up to four cycles before.
    function automatic void attribute_overrun(input longint c);
        for (int i = frames.size() - 1; i >= scan_from; i--) begin
            frame_record f = frames[i];
            if (f.first_cycle < 0 || f.first_cycle > c)
                continue;
            if (f.state == WRITING || (f.state == COMMITTED && f.commit_cycle >= c - 4) ||
                f.state == ABORTED) begin
                if (!f.raw)
                    error($sformatf("eg_overrun for %s, written with eg_free at least %0d words above it",
                                    describe(f), START_MARGIN));
                if (f.state != ABORTED)
                    remove_frame(f, DROPPED);
                return;
            end
        end
        error("eg_overrun with no frame written in the four cycles before");
    endfunction

    // =======================================================================
    // Case helpers
    // =======================================================================
    task automatic tick(input int count);
        repeat (count) @(posedge clk);
    endtask

    function automatic frame_record make_frame(input int flow, input int length,
                                               input bit hold = 1'b0, input int offset = 0);
        frame_record f = new();
        f.id       = frames.size();
        f.flow     = flow;
        f.length   = length;
        f.hold     = hold;
        f.offset   = offset;
        f.relative = 1'b1;
        frames.push_back(f);
        return f;
    endfunction

    // Queue a frame for writing, Tp given as an offset from the sender time
    // of its commit cycle
    function automatic frame_record send(input int flow, input int length, input bit hold = 1'b0,
                                         input int offset = 0, input int pace_min = 0,
                                         input int pace_max = 0);
        frame_record f = make_frame(flow, length, hold, offset);
        f.pace_min = pace_min;
        f.pace_max = pace_max;
        jobs.push_back(f);
        return f;
    endfunction

    task automatic start_case(input string name);
        @(posedge clk);
        checking      = 1'b0;
        case_name     = name;
        case_errors   = 0;
        case_reason   = "";
        jobs.delete();
        line_request  = 1'b1;
        jitter_max    = 0;
        idle_aborts   = 0;
        reset_request = 1'b1;
        tick(4);
        reset_request = 1'b0;
        @(posedge clk);
        case_first    = frames.size();
        offset_min    = 1 << 30;
        offset_max    = -(1 << 30);
        offset_count  = 0;
        delay_worst   = 0;
        delay_frame   = -1;
        shared_delay  = 1 << 30;
        window_judged = 0;
        passed_seen   = 0;
        peak_low      = 0;
        peak_high     = 0;
        free_errors   = 0;
        refused_frames = 0;
        checking      = 1'b1;
        tick(4);
    endtask

    // Waits until every queued frame has been written and sent.
    task automatic drain(input int limit = 400000);
        int waited = 0;
        while (waited < limit && (jobs.size() != 0 || writer_busy() || in_frame || busy())) begin
            tick(16);
            waited += 16;
        end
        if (waited >= limit)
            error($sformatf("frames still waiting after %0d cycles", limit));
        tick(RECLAIM_LAG + 8);
    endtask

    function automatic bit busy();
        for (int i = scan_from; i < frames.size(); i++)
            if (frames[i].state == WRITING || frames[i].state == COMMITTED)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic void expect_counter(input string label, input longint seen, input longint want);
        if (seen != want)
            error($sformatf("%s reads %0d, expected %0d", label, seen, want));
    endfunction

    function automatic void check_counters();
        expect_counter("tx_frames", tx_frames, sent_frames);
        expect_counter("tx_bytes", tx_bytes, sent_bytes);
        expect_counter("tx_errored", tx_errored, sent_errored);
        expect_counter("held_frames", held_frames, sent_held);
        expect_counter("held_late", held_late, expected_late);
        expect_counter("hold_queue_full", hold_queue_full, expected_full);
    endfunction

    // After a drain every written frame has left and the buffer is empty.
    function automatic void check_idle();
        for (int i = 0; i < frames.size(); i++)
            if (frames[i].state == COMMITTED || frames[i].state == WRITING ||
                frames[i].state == STARTED)
                error($sformatf("%s never left", describe(frames[i])));
        if (eg_free != 13'(EMPTY_FREE))
            error($sformatf("eg_free %0d with the buffer empty, expected %0d", eg_free, EMPTY_FREE));
        if (idle_run > 0)
            error("port still has a startable frame");
    endfunction

    // Offsets of the held frames at the end of a case. The smallest delay
    // from due time to start on a free port is the port's own. A frame may
    // start more than SPREAD cycles after that only right behind the frame
    // before it.
    function automatic void check_offsets();
        int pending = 0;
        if (offset_count > 0 && offset_max - offset_min > SPREAD)
            error($sformatf("held frames start %0d to %0d cycles after their due time on a free port, more than %0d apart",
                            offset_min, offset_max, SPREAD));
        for (int i = case_first; i < frames.size(); i++) begin
            frame_record f = frames[i];
            frame_record earlier;
            int          excess;

            // A held frame due 16 cycles before the frame ahead of it ended
            // follows it after exactly 12 bytes.
            if (f.held_queue() && f.start_cycle >= 0 && f.commit_cycle >= 0 && f.preceding >= 0) begin
                earlier = frames[f.preceding];
                if (earlier.end_cycle >= 0 && f.due_latest <= earlier.end_cycle - 16 &&
                    f.commit_cycle <= earlier.end_cycle - 16 && head_at(f, earlier.end_cycle - 16) &&
                    barrier_clear(f, earlier.end_cycle - 16, case_first) &&
                    f.start_cycle != earlier.end_cycle + GAP)
                    error($sformatf("%s started %0d bytes after %s, though due since cycle %0d",
                                    describe(f), f.start_cycle - earlier.end_cycle, describe(earlier),
                                    f.due_latest));
            end

            if (offset_count == 0) begin
                pending += window_case(f);
                continue;
            end
            check_window(f);

            if (!f.timed() || f.late || f.start_cycle < 0 || f.commit_cycle < 0)
                continue;
            excess = int'(f.start_cycle - f.due_cycle) - offset_min;
            if (excess <= SPREAD)
                continue;
            if (f.preceding < 0) begin
                error($sformatf("%s started %0d cycles past the port's offset with the port free",
                                describe(f), excess));
                continue;
            end
            earlier = frames[f.preceding];
            if (earlier.end_cycle < 0 || earlier.end_cycle + GAP < f.due_cycle + offset_min)
                error($sformatf("%s started %0d cycles past the port's offset with the port free",
                                describe(f), excess));
        end
        if (pending > 0)
            error($sformatf("%0d frames meet a shared frame in the selection window, but no held frame found the port free to give the port's own offset",
                            pending));
    endfunction

    // Passed over for 1,542 byte times when it started, or perhaps so
    function automatic bit maybe_passed(input frame_record f);
        return f.pass_early >= 0 && f.start_cycle - f.pass_early >= PASS_LIMIT - PASS_TOL;
    endfunction

    // A held frame right behind a shared frame that the port chose while
    // the held frame was known and not yet due
    function automatic bit behind_shared(input frame_record f);
        frame_record earlier;
        longint      decided;
        if (!f.timed() || f.late || f.start_cycle < 0 || f.preceding < 0)
            return 1'b0;
        earlier = frames[f.preceding];
        decided = earlier.start_cycle - START_LIMIT;
        return earlier.queue < 0 && f.commit_cycle <= decided && !maybe_passed(earlier) &&
               head_at(f, decided) && barrier_clear(f, decided, case_first);
    endfunction

    // A shared frame left waiting on a free port while the held frame that
    // then started first was known and not yet due
    function automatic bit held_back(input frame_record f, output frame_record over,
                                     output longint chance);
        int reaction = shared_delay > START_LIMIT ? START_LIMIT : shared_delay;
        over   = null;
        chance = 0;
        if (f.queue >= 0 || f.start_cycle < 0 || f.pass_early < 0 || f.overtaker < 0)
            return 1'b0;
        chance = f.pass_at_start ? f.pass_early : f.pass_early > f.commit_cycle + reaction ?
                 f.pass_early : f.commit_cycle + reaction;
        over = frames[f.overtaker];
        if (f.pass_at_start && f.commit_cycle > f.pass_early - START_LIMIT)
            return 1'b0;
        return over.timed() && !over.late && over.start_cycle >= chance &&
               over.commit_cycle <= chance - START_LIMIT && over.due_cycle > chance + due_tolerance() &&
               head_at(over, chance) && barrier_clear(over, chance, case_first);
    endfunction

    function automatic int window_case(input frame_record f);
        frame_record over;
        longint      chance;
        return behind_shared(f) || held_back(f, over, chance);
    endfunction

    // Rule 3 from both sides. A shared frame may delay the held frame behind
    // it by at most 32 byte times past that frame's own offset, and must
    // start when it delays none by more.
    function automatic void check_window(input frame_record f);
        frame_record over;
        longint      chance;
        if (behind_shared(f)) begin
            frame_record earlier = frames[f.preceding];
            int delay = int'(f.start_cycle - (f.due_cycle + offset_max));
            window_judged++;
            if (delay > SHARE_DELAY + due_tolerance())
                error($sformatf("%s started %0d byte times past its own offset behind the shared %s, more than %0d",
                                describe(f), delay, describe(earlier), SHARE_DELAY));
        end
        if (held_back(f, over, chance)) begin
            longint room = over.due_cycle + offset_min - chance;
            window_judged++;
            if (room >= f.length + WINDOW + due_tolerance())
                error($sformatf("%s waited from cycle %0d for %s, which fell due %0d byte times later, room for L + 20 - 32 = %0d",
                                describe(f), chance, describe(over), room, f.length + WINDOW));
        end
    endfunction

    task automatic end_case();
        check_idle();
        check_counters();
        check_offsets();
        if (offset_count > 0)
            note($sformatf("held frames undisturbed at their due time: %0d, start %0d to %0d cycles after it",
                           offset_count, offset_min, offset_max));
        if (delay_frame >= 0)
            note($sformatf("worst start after due time %0d cycles (frame %0d)", delay_worst, delay_frame));
        if (window_judged > 0 || passed_seen > 0)
            note($sformatf("selection window judged %0d times, shared start delay %s, %0d shared frames passed over",
                           window_judged, shared_delay > START_LIMIT ? $sformatf("not measured, %0d taken", START_LIMIT) :
                           $sformatf("%0d cycles", shared_delay), passed_seen));
        checking = 1'b0;
        if (case_errors == 0) begin
            $display("PASS %s", case_name);
            cases_passed++;
        end else begin
            $display("FAIL %s: %s", case_name, case_reason);
            cases_failed++;
        end
        $fflush;
    endtask

    // Waits for a frame to start, or fails after limit cycles
    task automatic wait_start(input frame_record f, input int limit);
        int waited = 0;
        while (f.start_cycle < 0 && waited < limit) begin
            tick(1);
            waited++;
        end
        if (f.start_cycle < 0)
            error($sformatf("%s not started after %0d cycles", describe(f), limit));
    endtask

    task automatic wait_commit(input frame_record f);
        int waited = 0;
        while (f.commit_cycle < 0 && !f.removed() && waited < 100000) begin
            tick(1);
            waited++;
        end
    endtask

    `include "cases.svh"
    `include "random.svh"

    // =======================================================================
    // Sequence
    // =======================================================================
    initial begin
        string only;
        int    seed;
        bit    directed;

        if (!$value$plusargs("case=%s", only)) only = "";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        directed = only == "" || only == "directed";
        clear_model();

        if (directed || only == "shared_gap")        case_shared_gap();
        if (directed || only == "errored")           case_errored();
        if (directed || only == "held_playout")      case_held_playout();
        if (directed || only == "earliest_due")      case_earliest_due();
        if (directed || only == "shared_window")     case_shared_window();
        if (directed || only == "passed_over")       case_passed_over();
        if (directed || only == "fully_booked")      case_fully_booked();
        if (directed || only == "held_late")         case_held_late();
        if (directed || only == "stamp_range")       case_stamp_range();
        if (directed || only == "barrier")           case_barrier();
        if (directed || only == "hold_change")       case_hold_change();
        if (directed || only == "unheld_stream")     case_unheld_stream();
        if (directed || only == "bind_unbind")       case_bind_unbind();
        if (directed || only == "queue_full")        case_queue_full();
        if (directed || only == "abort_binding")     case_abort_binding();
        if (directed || only == "reclaim_order")     case_reclaim_order();
        if (directed || only == "overrun")           case_overrun();
        if (directed || only == "line_down")         case_line_down();
        if (directed || only == "line_realign")      case_line_realign();
        if (directed || only == "time_wrap")         case_time_wrap();
        if (directed || only == "reset_traffic")     case_reset_traffic();
        if (directed || only == "high_water")        case_high_water();
        if (only == "random")                        case_random(seed);

        $display("%0d passed, %0d failed", cases_passed, cases_failed);
        if (cases_failed != 0 || cases_passed == 0)
            $fatal(1, "egress port bench failed");
        $finish;
    end

    initial begin
        #(64'd200_000_000);
        $display("FAIL timeout: bench ran past its simulated time limit");
        $fatal(1, "time-out");
    end

endmodule
