// ===========================================================================
// cases.svh : directed egress port cases
// ===========================================================================

    // =======================================================================
    // Helpers
    // =======================================================================
    function automatic frame_record send_at(input int flow, input int length, input bit hold,
                                            input bit [17:0] playout);
        frame_record f = send(flow, length, hold);
        f.relative = 1'b0;
        f.playout  = playout;
        return f;
    endfunction

    function automatic bit [17:0] sender_in(input int cycles);
        return 18'(sender_time(cycle) + cycles);
    endfunction

    function automatic void expect_before(input frame_record first, input frame_record second,
                                          input string label);
        if (first.start_cycle < 0 || second.start_cycle < 0 || first.start_cycle >= second.start_cycle)
            error($sformatf("%s: %s started at %0d, %s at %0d", label, describe(first),
                            first.start_cycle, describe(second), second.start_cycle));
    endfunction

    // Start-to-start spacing of L + 20 byte times for frames that were
    // complete 16 cycles earlier the previous frame ended
    function automatic void expect_back_to_back(input frame_record list[$], input string label);
        for (int i = 1; i < list.size(); i++) begin
            frame_record earlier = list[i - 1];
            frame_record later = list[i];
            if (later.commit_cycle > earlier.end_cycle - 16)
                continue;
            if (later.start_cycle != earlier.start_cycle + earlier.length + 20)
                error($sformatf("%s: %s started %0d byte times later %s, expected L + 20 = %0d", label,
                                describe(later), later.start_cycle - earlier.start_cycle,
                                describe(earlier), earlier.length + 20));
        end
    endfunction

    task automatic wait_sender(input bit [17:0] target);
        int waited = 0;
        while (time_diff(sender_time(cycle), target) < 0 && waited < 300000) begin
            tick(1);
            waited++;
        end
    endtask

    // =======================================================================
    // shared_gap : arrival order, 12-byte gap, L + 20 per frame
    // =======================================================================
    task automatic case_shared_gap();
        frame_record list[$];
        start_case("shared_gap");
        for (int length = 64; length <= 72; length++)
            list.push_back(send(1 + length % 3, length));
        list.push_back(send(2, 1522));
        list.push_back(send(1, 1522));
        list.push_back(send(3, 64));
        for (int i = 0; i < 8; i++)
            list.push_back(send(4, 64 + $urandom % 1459, 1'b0, 0, 2, 3));
        drain();
        expect_back_to_back(list, "shared queue");
        for (int i = 1; i < list.size(); i++)
            expect_before(list[i - 1], list[i], "arrival order");
        end_case();
    endtask

    // =======================================================================
    // errored : FCS inverted on shared and held frames
    // =======================================================================
    task automatic case_errored();
        frame_record f;
        start_case("errored");
        f = send(1, 64);    f.errored = 1'b1;
        f = send(1, 65);
        f = send(2, 1522);  f.errored = 1'b1;
        f = send(3, 300, 1'b1, 600);  f.errored = 1'b1;
        f = send(3, 71, 1'b1, 2400);
        f = send(4, 67, 1'b1, -200);  f.errored = 1'b1;
        drain();
        end_case();
    endtask

    // =======================================================================
    // held_playout : held frames start at their Tp, never earlier
    // =======================================================================
    task automatic case_held_playout();
        frame_record list[$];
        bit [17:0]   first;
        start_case("held_playout");
        first = sender_in(3000);
        for (int i = 0; i < 12; i++)
            list.push_back(send_at(7, 64 + (i * 131) % 1459, 1'b1, 18'(first + i * 1700)));
        for (int i = 0; i < 6; i++)
            list.push_back(send(8, 64 + $urandom % 400, 1'b1, 500 + $urandom % 3000, 3, 3));
        drain();
        for (int i = 1; i < 12; i++)
            expect_before(list[i - 1], list[i], "flow 7 order");
        if (offset_count < 6)
            error($sformatf("only %0d held frames found the port free at their due time", offset_count));
        end_case();
    endtask

    // =======================================================================
    // earliest_due : due heads leave in Tp order, not arrival order
    // =======================================================================
    task automatic case_earliest_due();
        frame_record blocker;
        frame_record a;
        frame_record b;
        frame_record c;
        frame_record d;
        start_case("earliest_due");
        blocker = send(1, 1522);
        wait_start(blocker, 1000);
        a = send_at(2, 200, 1'b1, sender_in(900));
        b = send_at(3, 300, 1'b1, sender_in(700));
        c = send_at(4, 64, 1'b1, sender_in(6000));
        d = send_at(5, 90, 1'b1, sender_in(800));
        drain();
        expect_before(b, d, "Tp order");
        expect_before(d, a, "Tp order");
        expect_before(a, c, "Tp order");
        end_case();
    endtask

    // =======================================================================
    // shared_lookahead : a shared frame starts only if no held head falls
    // due within Ls + 20 + 12 byte times
    // =======================================================================
    task automatic case_shared_lookahead();
        frame_record held;
        frame_record shared;
        bit [17:0]   playout;
        start_case("shared_lookahead");

        // Room for the shared frame and its gap, 60 cycles to spare
        playout = sender_in(6000);
        held = send_at(1, 200, 1'b1, playout);
        wait_commit(held);
        wait_sender(18'(playout - (1522 + LOOK_AHEAD) - 60 - 192));
        shared = send(2, 1522);
        wait_start(shared, 400);
        drain();
        expect_before(shared, held, "room to spare");

        // 60 cycles short: the shared frame waits for the held one
        playout = sender_in(6000);
        held = send_at(3, 200, 1'b1, playout);
        wait_commit(held);
        wait_sender(18'(playout - (1522 + LOOK_AHEAD) + 60 - 192));
        shared = send(4, 1522);
        drain();
        expect_before(held, shared, "60 cycles short");

        // A short shared frame fits in the same interval
        playout = sender_in(6000);
        held = send_at(5, 200, 1'b1, playout);
        wait_commit(held);
        wait_sender(18'(playout - 300 - 16));
        shared = send(6, 64);
        drain();
        expect_before(shared, held, "64-byte frame with room");
        end_case();
    endtask

    // =======================================================================
    // held_late : late at commit, counted and sent at once, queue order kept
    // =======================================================================
    task automatic case_held_late();
        frame_record ahead;
        frame_record late;
        start_case("held_late");
        for (int i = 0; i < 5; i++)
            void'(send(1, 64 + i * 300, 1'b1, -100 - 500 * i, 1, 3));
        void'(send(2, 500, 1'b1, 1500));
        void'(send(2, 500, 1'b1, 3000));
        drain();

        // A late frame behind an early one of its own flow waits its turn.
        ahead = send(3, 800, 1'b1, 4000);
        late  = send(3, 64, 1'b1, -40);
        drain();
        expect_before(ahead, late, "flow order over lateness");
        if (!late.late || ahead.late)
            error("bench: lateness of the queue-order frames not as planned");
        end_case();
    endtask

    // =======================================================================
    // stamp_range : out-of-range stamp, due at once and not counted late
    // =======================================================================
    task automatic case_stamp_range();
        frame_record first;
        frame_record ranged;
        frame_record alone;
        start_case("stamp_range");
        alone = send_at(1, 400, 1'b1, sender_in(100000));
        alone.stamp_ok = 1'b0;
        drain();

        first  = send(2, 300, 1'b1, 3000);
        ranged = send_at(2, 300, 1'b1, sender_in(-60000));
        ranged.stamp_ok = 1'b0;
        drain();
        expect_before(first, ranged, "flow order with an out-of-range stamp");
        end_case();
    endtask

    // =======================================================================
    // barrier : a held frame later a hold-bit change waits for the older
    // shared frames, which must not wait for it
    // =======================================================================
    task automatic case_barrier();
        frame_record backlog[$];
        frame_record barrier;
        frame_record later;
        frame_record other;
        start_case("barrier");
        for (int i = 0; i < 6; i++)
            backlog.push_back(send(5, 1522));
        barrier = send(5, 300, 1'b1, 400);
        barrier.barrier = 1'b1;
        later = send(6, 100);
        other = send(7, 200, 1'b1, 20000);
        drain();
        for (int i = 0; i < backlog.size(); i++)
            expect_before(backlog[i], barrier, "barrier");
        end_case();
    endtask

    // =======================================================================
    // hold_change : a flow's hold bit set and cleared under traffic
    // =======================================================================
    task automatic case_hold_change();
        frame_record list[$];
        frame_record f;
        start_case("hold_change");
        for (int i = 0; i < 3; i++)
            list.push_back(send(9, 600 + i, 1'b0, 0, 2, 3));
        void'(send(10, 1522));
        for (int i = 0; i < 3; i++) begin
            f = send(9, 400 + i, 1'b1, 3000 + 1000 * i, 2, 3);
            f.barrier = i == 0;
            list.push_back(f);
        end
        for (int i = 0; i < 3; i++)
            list.push_back(send(9, 200 + i, 1'b0, 0, 2, 3));
        void'(send(11, 1000));
        drain();
        for (int i = 1; i < list.size(); i++)
            expect_before(list[i - 1], list[i], "flow 9 over hold-bit changes");
        if (!list[6].due_at_once)
            error("bench: unheld frames later the change did not join the bound queue");
        end_case();
    endtask

    // =======================================================================
    // unheld_stream : a flow that lost its hold bit keeps sending into its
    // bound queue, due at once, while another held flow falls due
    // =======================================================================
    task automatic case_unheld_stream();
        frame_record stream[$];
        start_case("unheld_stream");
        void'(send(30, 300, 1'b1, 4000));
        void'(send(30, 300, 1'b1, 5000));
        for (int i = 0; i < 6; i++)
            void'(send(31, 400, 1'b1, 4500 + 1500 * i));
        for (int i = 0; i < 12; i++)
            stream.push_back(send(30, 600, 1'b0, 6000 + 600 * i, 2, 3));
        drain();
        if (!stream[stream.size() - 1].due_at_once)
            error("bench: the stream did not stay in the bound queue");
        end_case();
    endtask

    // =======================================================================
    // bind_unbind : ten held queues bound, emptied and bound to new flows
    // =======================================================================
    task automatic case_bind_unbind();
        frame_record first;
        frame_record late_flow;
        start_case("bind_unbind");
        for (int round = 0; round < 4; round++) begin
            for (int q = 0; q < HELD_QUEUES; q++)
                void'(send(100 * round + q, 64 + 40 * q, 1'b1, 1500 + 200 * q));
            drain();
        end

        // An eleventh flow takes the queue that emptied first.
        first = send(900, 64, 1'b1, 800);
        for (int q = 1; q < HELD_QUEUES; q++)
            void'(send(900 + q, 100, 1'b1, 30000));
        wait_start(first, 5000);
        tick(200);
        late_flow = send(950, 100, 1'b1, 500);
        drain();
        expect_before(late_flow, frames[first.id + 1], "eleventh flow in the freed queue");
        end_case();
    endtask

    // =======================================================================
    // queue_full : an eleventh held flow goes to the shared queue, counted
    // =======================================================================
    task automatic case_queue_full();
        frame_record held[$];
        frame_record fallback;
        frame_record again;
        frame_record bound;
        start_case("queue_full");
        for (int q = 0; q < HELD_QUEUES; q++)
            held.push_back(send(20 + q, 200, 1'b1, 25000 + 100 * q));
        fallback = send(40, 300, 1'b1, 30000);
        again    = send(40, 300, 1'b1, 31000);
        drain();
        if (!fallback.fallback || !again.fallback)
            error("bench: the eleventh flow found a free queue");
        expect_before(fallback, held[0], "fallback frame sent as unheld");
        bound = send(40, 300, 1'b1, 2000);
        drain();
        if (bound.fallback)
            error("bench: the flow found no queue later the others drained");
        end_case();
    endtask

    // =======================================================================
    // abort_binding : aborted held frames leave no queue bound
    // =======================================================================
    task automatic case_abort_binding();
        frame_record f;
        start_case("abort_binding");
        for (int q = 0; q < HELD_QUEUES; q++) begin
            f = send(60 + q, 400, 1'b1, 3000);
            f.abort_at = 5 + q;
        end
        f = send(75, 300);
        f.abort_at = 10;
        idle_aborts = 2;
        tick(400);
        for (int q = 0; q < HELD_QUEUES; q++)
            void'(send(80 + q, 100, 1'b1, 2000 + 100 * q));
        drain();
        end_case();
    endtask

    // =======================================================================
    // reclaim_order : space waits for an older held frame, eg_free exact
    // =======================================================================
    task automatic case_reclaim_order();
        frame_record held;
        int          refused_before;
        int          lowest = BUFFER_WORDS;
        start_case("reclaim_order");
        held = send(1, 1522, 1'b1, 40000);
        wait_commit(held);
        refused_before = refused_frames;
        for (int i = 0; i < 400; i++) begin
            void'(send(2 + i % 3, 64 + (i * 397) % 1459, 1'b0, 0, 2, 3));
            while (jobs.size() > 2) begin
                tick(1);
                if (eg_free < lowest) lowest = eg_free;
            end
        end
        drain();
        if (refused_frames == refused_before)
            error("no frame refused: the space of sent frames was reclaimed past the held frame");
        note($sformatf("%0d frames refused, eg_free down to %0d while the held frame waited",
                       refused_frames - refused_before, lowest));
        end_case();
    endtask

    // =======================================================================
    // overrun : frames written without the eg_free rule
    // =======================================================================
    task automatic case_overrun();
        frame_record f;
        frame_record list[$];
        int          dropped = 0;
        start_case("overrun");
        for (int i = 0; i < 32; i++) begin
            f = send(1 + i % 4, 1522 - (i % 5) * 37, i % 4 < 2, 1000 + 1600 * i);
            f.raw        = 1'b1;
            f.gap_before = 6;
            list.push_back(f);
        end
        drain();
        for (int i = 0; i < list.size(); i++)
            if (list[i].state == DROPPED)
                dropped++;
        if (dropped == 0)
            error("no eg_overrun: the buffer never filled");
        if (dropped != overrun_pulses)
            error($sformatf("%0d frames dropped, %0d eg_overrun pulses", dropped, overrun_pulses));
        note($sformatf("%0d of %0d frames dropped with eg_overrun", dropped, list.size()));
        for (int i = 0; i < 4; i++)
            void'(send(10 + i, 800, i % 2, 2000));
        drain();
        end_case();
    endtask

    // =======================================================================
    // line_down : every held frame due, sent at once in Tp order
    // =======================================================================
    task automatic case_line_down();
        frame_record held[$];
        frame_record shared;
        frame_record blocker;
        start_case("line_down");
        for (int i = 0; i < 6; i++)
            held.push_back(send(30 + i, 300, 1'b1, 40000 - 3000 * i));
        blocker = send(41, 1522);
        shared  = send(40, 200);
        wait_start(blocker, 2000);
        tick(300);
        line_request = 1'b0;
        tick(6000);
        line_request = 1'b1;
        drain();
        for (int i = 1; i < held.size(); i++)
            expect_before(held[i], held[i - 1], "Tp order with the line down");
        expect_before(held[0], shared, "held frames first with the line down");
        end_case();
    endtask

    // =======================================================================
    // line_realign : frames queued earlier a loss leave at once later the
    // receiver realigns on a new sender time
    // =======================================================================
    task automatic case_line_realign();
        frame_record held[$];
        frame_record fresh;
        start_case("line_realign");
        for (int i = 0; i < 16; i++)
            held.push_back(send(50 + i % 3, 1522, 1'b1, 30000 + 2000 * i));
        while (jobs.size() != 0 || writer_busy())
            tick(1);
        line_request = 1'b0;
        tick(2500);
        time_base -= 60000;
        line_request = 1'b1;
        tick(20);
        fresh = send(53, 500, 1'b1, 5000);
        drain();
        if (held[held.size() - 1].start_cycle < 0 || fresh.start_cycle < 0)
            error("frames missing later the realignment");
        end_case();
    endtask

    // =======================================================================
    // time_wrap : Tp on both sides of the 18-bit wrap
    // =======================================================================
    task automatic case_time_wrap();
        frame_record list[$];
        frame_record f;
        start_case("time_wrap");
        time_base = TIME_MASK + 1 - 4000 - cycle;
        for (int i = 0; i < 8; i++)
            list.push_back(send_at(1 + i % 2, 200 + 30 * i, 1'b1, sender_in(1500 + 1100 * i)));
        f = send_at(3, 1522, 1'b1, sender_in(3900));
        list.push_back(f);
        drain();
        f = send_at(4, 600, 1'b1, 18'(sender_in(0) - 300));
        drain();
        if (!f.late)
            error("bench: the frame due earlier it was written was not late");

        // Late across the wrap: Tp earlier it, commit later it
        time_base = TIME_MASK + 1 - 40 - cycle;
        f = send_at(5, 600, 1'b1, 18'(TIME_MASK + 1 - 100));
        list.push_back(f);
        void'(send_at(5, 600, 1'b1, 18'(1040)));
        drain();
        if (!f.late)
            error("bench: the frame written across the wrap was not late");
        time_base = 0;
        end_case();
    endtask

    // =======================================================================
    // reset_traffic : reset in mid-frame, a frame in the first cycle later
    // =======================================================================
    task automatic case_reset_traffic();
        frame_record f;
        frame_record first;
        frame_record room;
        start_case("reset_traffic");
        for (int i = 0; i < 6; i++)
            void'(send(70 + i, 1000, i % 2, 1500 * i));
        for (int i = 0; i < 4; i++)
            void'(send(80 + i, 200, 1'b1, 30000));
        while (!in_frame || received.size() < 500)
            tick(1);
        reset_request = 1'b1;
        tick(2);
        ghost_in_reset = 1'b1;
        f = send(90, 100, 1'b1, 100);
        f.raw = 1'b1;
        tick(30);
        ghost_in_reset = 1'b0;
        if (f.state != LOST)
            error("bench: the frame offered in reset was not written in reset");

        // A frame in the first cycle out of reset, while eg_free still reads
        // 0, is stored or dropped with eg_overrun but never lost unseen. The
        // next one starts as soon as eg_free admits it.
        first = send(91, 64, 1'b1, -50);
        first.raw         = 1'b1;
        first.after_reset = 1'b1;
        room = send(92, 64, 1'b1, 2000);
        room.after_reset = 1'b1;
        room.wait_room   = 1'b1;
        reset_request = 1'b0;
        tick(1);
        while (rst_n == 1'b0)
            tick(1);
        tick(20);
        if (first.first_cycle != release_cycle)
            error($sformatf("bench: first frame written in cycle %0d, reset released in %0d",
                            first.first_cycle, release_cycle));
        if (room.first_cycle < 0 || room.first_cycle > release_cycle + 16)
            error($sformatf("eg_free admitted no frame in the 16 cycles after the reset (first word in cycle %0d)",
                            room.first_cycle));
        for (int q = 0; q < HELD_QUEUES - 2; q++)
            void'(send(100 + q, 150, 1'b1, 2000 + 50 * q));
        drain();
        if (first.state != SENT && first.state != DROPPED)
            error($sformatf("%s written in the first cycle after reset neither left nor gave eg_overrun",
                            describe(first)));
        if (room.state != SENT)
            error($sformatf("%s did not leave", describe(room)));
        note($sformatf("frame in the first cycle after reset %s, next frame written %0d cycles after the release",
                       first.state == SENT ? "sent" : "dropped with eg_overrun",
                       room.first_cycle - release_cycle));
        end_case();
    endtask

    // =======================================================================
    // high_water : level with uncommitted words, host write
    // =======================================================================
    task automatic case_high_water();
        start_case("high_water");
        high_water_value   = 13'd0;
        high_water_request = 1'b1;
        tick(4);
        if (high_water != 13'd0)
            error($sformatf("high_water %0d later writing zero", high_water));
        for (int i = 0; i < 12; i++)
            void'(send(1, 1522));
        drain();
        if (high_water + 16 < peak_low || high_water > peak_high + 1)
            error($sformatf("high_water %0d, level between %0d and %0d", high_water, peak_low, peak_high));
        note($sformatf("high_water %0d, level between %0d and %0d", high_water, peak_low, peak_high));
        high_water_value   = 13'd4000;
        high_water_request = 1'b1;
        tick(4);
        void'(send(2, 1522));
        drain();
        if (high_water != 13'd4000)
            error($sformatf("high_water %0d later writing 4000 and a lower level", high_water));
        end_case();
    endtask
