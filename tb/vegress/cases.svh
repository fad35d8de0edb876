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
    // complete 16 cycles before the previous frame ended
    function automatic void expect_back_to_back(input frame_record list[$], input string label);
        for (int i = 1; i < list.size(); i++) begin
            frame_record earlier = list[i - 1];
            frame_record later = list[i];
            if (later.commit_cycle > earlier.end_cycle - 16)
                continue;
            if (later.start_cycle != earlier.start_cycle + earlier.length + 20)
                error($sformatf("%s: %s started %0d byte times after %s, expected L + 20 = %0d", label,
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
    // earliest_due : due heads leave in order of their local due times
    // =======================================================================
    task automatic case_earliest_due();
        frame_record blocker;
        frame_record a;
        frame_record b;
        frame_record c;
        frame_record d;
        frame_record ranged[2];
        frame_record timed[2];
        start_case("earliest_due");
        blocker = send(1, 1522);
        wait_start(blocker, 1000);
        a = send_at(2, 200, 1'b1, sender_in(900));
        b = send_at(3, 300, 1'b1, sender_in(700));
        c = send_at(4, 64, 1'b1, sender_in(6000));
        d = send_at(5, 90, 1'b1, sender_in(800));
        drain();
        expect_before(b, d, "due order");
        expect_before(d, a, "due order");
        expect_before(a, c, "due order");

        // Frames with the out-of-range stamp are due from their commit and
        // take their place among the timed frames by that time.
        blocker = send(1, 1522);
        wait_start(blocker, 1000);
        timed[0] = send_at(6, 200, 1'b1, sender_in(600));
        ranged[0] = send_at(7, 64, 1'b1, sender_in(20000));
        ranged[0].stamp_ok = 1'b0;
        timed[1] = send_at(8, 120, 1'b1, sender_in(700));
        tick(900);
        ranged[1] = send_at(9, 64, 1'b1, sender_in(20000));
        ranged[1].stamp_ok = 1'b0;
        drain();
        if (ranged[1].commit_cycle <= timed[1].due_cycle + 40 ||
            ranged[1].commit_cycle >= blocker.end_cycle - 40)
            error("bench: the second out-of-range frame was not committed between the due time and the blocker's end");
        expect_before(ranged[0], timed[0], "due order with an out-of-range stamp");
        expect_before(timed[0], timed[1], "due order");
        expect_before(timed[1], ranged[1], "due order with an out-of-range stamp");
        end_case();
    endtask

    // =======================================================================
    // shared_window : a shared frame starts when it delays no held frame by
    // more than 32 byte times, across the edge of that window
    // =======================================================================
    task automatic case_shared_window();
        frame_record held;
        frame_record shared;
        bit [17:0]   playout;
        int          lengths[2] = '{1522, 64};
        int          delays[11] = '{-10, 20, 29, 30, 31, 32, 33, 34, 35, 44, 74};
        int          shared_first = 0;
        int          held_first = 0;
        start_case("shared_window");

        // A shared frame alone gives the port's own start delay.
        shared = send(7, 64);
        drain();

        // Far from the edge either way
        playout = sender_in(6000);
        held = send_at(1, 200, 1'b1, playout);
        wait_commit(held);
        wait_sender(18'(playout - (1522 + WINDOW) - 100 - 191));
        shared = send(2, 1522);
        drain();
        expect_before(shared, held, "100 cycles of room");

        playout = sender_in(6000);
        held = send_at(3, 200, 1'b1, playout);
        wait_commit(held);
        wait_sender(18'(playout - (1522 + WINDOW) + 100 - 191));
        shared = send(4, 1522);
        drain();
        expect_before(held, shared, "100 cycles short");

        // Across the edge: each shared frame is complete so that it would
        // delay the held frame by the given byte times, from the port's own
        // start delays, and must go first exactly up to 32.
        held = send(8, 64, 1'b1, 1000);
        drain();
        if (offset_count == 0 || shared_delay > START_LIMIT)
            error("no start delay measured on the free port");
        foreach (lengths[n]) begin
            foreach (delays[d]) begin
                longint ready;
                playout = sender_in(5000);
                held = send_at(5, 200, 1'b1, playout);
                wait_commit(held);
                ready = held.due_cycle + offset_min - (lengths[n] + 20) + delays[d] - shared_delay;
                while (cycle < ready - (lengths[n] + 7) / 8 - 1)
                    tick(1);
                shared = send(6, lengths[n]);
                drain();
                if (shared.start_cycle < 0 || held.start_cycle < 0)
                    continue;
                if (shared.start_cycle < held.start_cycle)
                    shared_first++;
                else
                    held_first++;
                if (shared.commit_cycle != ready)
                    error($sformatf("bench: %s complete in cycle %0d, planned %0d", describe(shared),
                                    shared.commit_cycle, ready));
                else if ((shared.start_cycle < held.start_cycle) != (delays[d] <= SHARE_DELAY))
                    error($sformatf("%s would delay %s by %0d byte times and %s", describe(shared),
                                    describe(held), delays[d],
                                    delays[d] <= SHARE_DELAY ? "waited" : "went first"));
            end
        end
        if (shared_first == 0 || held_first == 0)
            error($sformatf("no window edge found (%0d shared first, %0d held first)",
                            shared_first, held_first));
        note($sformatf("across the edge %0d shared frames first, %0d held frames first",
                       shared_first, held_first));
        end_case();
    endtask

    // =======================================================================
    // passed_over : a shared frame that never finds the window free starts
    // after 1,542 byte times
    // =======================================================================
    task automatic case_passed_over();
        frame_record held[$];
        frame_record shared[3];
        bit [17:0]   first;
        start_case("passed_over");

        // 64-byte held frames due every 168 byte times leave no window for
        // any shared frame longer than 136 bytes.
        first = sender_in(2500);
        for (int i = 0; i < 80; i++)
            held.push_back(send_at(1, 64, 1'b1, 18'(first + 168 * i)));
        wait_sender(18'(first + 600));
        shared[0] = send(2, 1522);
        shared[1] = send(2, 1522);
        shared[2] = send(3, 800);
        drain();
        for (int i = 0; i < 3; i++) begin
            expect_before(shared[i], held[held.size() - 1], "shared frame passed over");
            if (shared[i].start_cycle >= 0 &&
                shared[i].start_cycle - shared[i].pass_early < PASS_LIMIT - PASS_TOL)
                error($sformatf("%s started %0d byte times after it was first passed over",
                                describe(shared[i]), shared[i].start_cycle - shared[i].pass_early));
        end
        if (passed_seen < 3)
            error($sformatf("only %0d shared frames started after being passed over", passed_seen));
        end_case();
    endtask

    // =======================================================================
    // fully_booked : held maximum frames at k = 100 beside unheld ones at
    // k = 400 fill the port, four shared frames in every gap
    // =======================================================================
    task automatic case_fully_booked();
        localparam int PERIOD = 7710;
        localparam int ROUNDS = 8;
        int          delays[7] = '{0, 16, 28, 31, 32, 33, 40};
        frame_record held[$];
        frame_record shared[$];
        bit [17:0]   base;
        int          phase;
        longint      idle;
        int          backlog_peak;
        foreach (delays[n]) begin
            start_case($sformatf("fully_booked_delay_%0d", delays[n]));
            held.delete();
            shared.delete();

            // The port's own start delays, from a held and a shared frame
            // alone
            void'(send(4, 64, 1'b1, 1000));
            drain();
            void'(send(3, 64));
            drain();
            if (offset_count == 0 || shared_delay > START_LIMIT)
                error("no start delay measured on the free port");

            // The first shared frame is complete so that it would delay the
            // first held frame by the case's delay. It goes first up to 32
            // byte times and waits beyond, and the gaps after keep that delay.
            // The writer takes a frame one cycle after it is sent.
            phase = delays[n] - (shared_delay - offset_min) - 1;
            base = sender_in(5000);
            fork
                for (int k = 0; k < ROUNDS; k++) begin
                    wait_sender(18'(base + PERIOD * k - 2500));
                    held.push_back(send_at(1, 1522, 1'b1, 18'(base + PERIOD * k)));
                end
                begin
                    wait_sender(18'(base - 1542 + phase - 191));
                    for (int i = 0; i < 3; i++)
                        shared.push_back(send(2, 1522));
                    for (int j = 0; j < 4 * ROUNDS - 3; j++) begin
                        tick(j % 2 == 0 ? 1927 : 1928);
                        shared.push_back(send(2, 1522));
                    end
                end
            join
            drain();

            // Every gap from the first held frame to the last is 12 bytes.
            idle = 0;
            backlog_peak = 0;
            for (int i = case_first; i < frames.size(); i++) begin
                frame_record f = frames[i];
                if (f.start_cycle > held[0].start_cycle && f.preceding >= 0 &&
                    f.start_cycle <= held[held.size() - 1].start_cycle)
                    idle += f.start_cycle - frames[f.preceding].end_cycle - GAP;
            end
            foreach (shared[i]) begin
                int waiting = 0;
                foreach (shared[j])
                    waiting += shared[j].commit_cycle >= 0 &&
                               shared[j].commit_cycle <= shared[i].start_cycle &&
                               shared[j].start_cycle >= shared[i].start_cycle;
                if (waiting > backlog_peak)
                    backlog_peak = waiting;
            end
            if (refused_frames != 0)
                error($sformatf("%0d frames refused on a fully booked port", refused_frames));
            if (delays[n] <= SHARE_DELAY) begin
                expect_before(shared[0], held[0], "shared frame delaying by at most 32 byte times");
                if (shared[0].start_cycle >= 0 && shared[0].start_cycle != shared[0].commit_cycle + shared_delay)
                    error($sformatf("bench: %s started %0d cycles after its commit, planned %0d",
                                    describe(shared[0]), shared[0].start_cycle - shared[0].commit_cycle,
                                    shared_delay));
                else if (held[0].start_cycle - held[0].due_cycle - offset_min != delays[n])
                    error($sformatf("bench: first held frame %0d byte times past its own offset, planned %0d",
                                    held[0].start_cycle - held[0].due_cycle - offset_min, delays[n]));
            end else begin
                expect_before(held[0], shared[0], "shared frame that would delay by more than 32 byte times");
            end
            if (idle > SHARE_DELAY)
                error($sformatf("port idle %0d byte times beyond the gaps between its first and last held frame",
                                idle));
            note($sformatf("first held frame %0d byte times past its own offset, idle %0d byte times beyond the gaps, at most %0d shared frames complete and waiting",
                           held[0].start_cycle - held[0].due_cycle - offset_min, idle, backlog_peak));
            end_case();
        end
    endtask

    // =======================================================================
    // held_late : Tp before sender_now at commit, counted and sent at once,
    // queue order kept
    // =======================================================================
    task automatic case_held_late();
        frame_record ahead;
        frame_record late;
        frame_record border[2];
        start_case("held_late");
        for (int i = 0; i < 5; i++)
            void'(send(1, 64 + i * 300, 1'b1, -100 - 500 * i, 1, 3));
        void'(send(2, 500, 1'b1, 1500));
        void'(send(2, 500, 1'b1, 3000));
        drain();

        // Four cycles either side of the commit, so that a port reading
        // sender_now a cycle or two off its commit still counts them alike
        border[0] = send(4, 200, 1'b1, -4);
        border[1] = send(5, 200, 1'b1, 4);
        drain();
        if (!border[0].late || border[1].late)
            error("bench: lateness of the border frames not as planned");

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
    // barrier : a held frame after a hold-bit change waits for the older
    // shared frames, which neither wait for it nor leave a gap for it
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
        expect_back_to_back(backlog, "shared frames ahead of a barrier");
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
            error("bench: unheld frames after the change did not join the bound queue");
        end_case();
    endtask

    // =======================================================================
    // unheld_stream : a flow that lost its hold bit keeps sending into its
    // bound queue, each frame due from its commit, while another held flow
    // falls due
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
            error("bench: the flow found no queue after the others drained");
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
    // line_down : held frames committed before a line loss leave at their
    // own times, while the sender time jumps and new frames are refused
    // =======================================================================
    task automatic case_line_down();
        frame_record held[$];
        frame_record shared;
        frame_record refused;
        start_case("line_down");
        for (int i = 0; i < 6; i++)
            held.push_back(send(30 + i, 300, 1'b1, 9000 + 2500 * i));
        shared = send(40, 200);
        while (jobs.size() != 0 || writer_busy())
            tick(1);
        tick(500);
        line_request = 1'b0;
        tick(100);
        time_base += 37000;
        refused = send(41, 300, 1'b1, 500);
        tick(6000);
        time_base -= 90000;
        line_request = 1'b1;
        drain();
        if (refused.state != REFUSED)
            error($sformatf("bench: %s offered with the line down was not refused", describe(refused)));
        if (offset_count != held.size())
            error($sformatf("%0d of %0d held frames left at their own due time on a free port",
                            offset_count, held.size()));
        for (int i = 1; i < held.size(); i++)
            expect_before(held[i - 1], held[i], "due order across a line loss");
        end_case();
    endtask

    // =======================================================================
    // line_realign : frames queued before a loss leave at their own times
    // after the receiver realigns on a new sender time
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
            error("frames missing after the realignment");
        if (offset_count < held.size())
            error($sformatf("%0d of %0d held frames left at their own due time on a free port",
                            offset_count, held.size()));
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
            error("bench: the frame due before it was written was not late");

        // Late across the wrap, Tp before it and commit after it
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
    // reset_traffic : reset in mid-frame, a frame in the first cycle after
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
            error($sformatf("high_water %0d after writing zero", high_water));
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
            error($sformatf("high_water %0d after writing 4000 and a lower level", high_water));
        end_case();
    endtask
