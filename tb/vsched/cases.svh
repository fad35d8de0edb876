// ===========================================================================
// cases.svh : directed scheduler cases
// ===========================================================================

    // =======================================================================
    // Helpers
    // =======================================================================
    task automatic wait_offer(input int flow, input int limit, input string label);
        int waited;
        waited = 0;
        while (!(gr_valid && gr_flow == flow[9:0]) && waited < limit) begin
            @(negedge clk);
            waited++;
        end
        if (!(gr_valid && gr_flow == flow[9:0]))
            error($sformatf("%s: no grant offer for flow %0d within %0d cycles", label, flow, limit));
    endtask

    task automatic expect_order(input int first, input int expected[$], input string label);
        for (int i = 0; i < expected.size(); i++) begin
            if (first + i >= log_flow.size()) begin
                error($sformatf("%s: grant %0d missing, expected flow %0d", label, i, expected[i]));
                return;
            end
            if (log_flow[first + i] != expected[i]) begin
                error($sformatf("%s: grant %0d is flow %0d, expected flow %0d", label, i,
                                log_flow[first + i], expected[i]));
                return;
            end
        end
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                   input string label);
        logic [31:0] value;
        read_register(address, value);
        if (value !== expected)
            error($sformatf("%s: register 8'h%02h reads %0h, expected %0h", label, address, value, expected));
    endtask

    task automatic expect_outstanding(input int frames, input int words, input string label);
        expect_register(8'h12, (words << 16) | frames, label);
    endtask

    task automatic drain_starts(input int limit);
        int waited;
        waited = 0;
        while (outstanding_frames > 0 && waited < limit) begin
            pulse_start();
            waited++;
        end
    endtask

    task automatic wait_caps_full();
        tick(CAP_DEPTH + 100);
    endtask

    // =======================================================================
    // rate_model : the reference I(k) and T(k) against the rate table
    // =======================================================================
    task automatic case_rate_model();
        start_case("rate_model", 32'd0);
        for (int k = 0; k < 512; k++) begin
            @(negedge clk);
            rom_addr = k[8:0];
            tick(2);
            if (rom_data[27:0] != refill(k)[27:0] || rom_data[56:28] != time_per_byte(k)[28:0])
                error($sformatf("k = %0d: table holds I %0d and T %0d, reference %0d and %0d", k,
                                rom_data[27:0], rom_data[56:28], refill(k), time_per_byte(k)));
        end
        if (refill(1) != 268432 || refill(500) != 134216385 || time_per_byte(500) != 1048586 ||
            time_per_byte(1) != 524293242)
            error("reference figures differ from the datasheet values");
        end_case();
    endtask

    // =======================================================================
    // reset_access : direct registers from the first cycle after reset
    // =======================================================================
    task automatic case_reset_access();
        logic [31:0] value;

        start_case("reset_access", 32'h1234_0000);
        write_register(8'h10, 32'd777);
        write_register(8'h11, 32'd555);
        @(negedge clk);
        checking = 1'b0;
        rst_n    = 1'b0;
        tick(3);
        rst_n = 1'b1;
        clear_reference();
        checking = 1'b1;
        read_register(8'h10, value);
        if (value !== 32'd0) error($sformatf("LATE_THRESHOLD reads %0d in the first cycle after reset", value));
        if (bus_ack_cycle - bus_strobe_cycle > 64) error("no acknowledge for the first access after reset");
        expect_register(8'h11, 32'd0, "LATENESS_MAX after reset");
        expect_register(8'h12, 32'd0, "OUTSTANDING after reset");
        for (int p = 0; p < 4; p++) begin
            expect_register(8'h08 + p[7:0], 32'd0, $sformatf("GRANTS_%0d after reset", p));
            expect_register(8'h0C + p[7:0], 32'd0, $sformatf("LATE_FRAMES_%0d after reset", p));
            expect_register(8'h00 + p[7:0], 32'd0, $sformatf("GUARANTEED_LEVEL_%0d after reset", p));
            check_level(1, p, "cap after reset");
        end
        write_register(8'h10, 32'd4321);
        expect_register(8'h10, 32'd4321, "LATE_THRESHOLD written during the clearing sweep");
        end_case();
    endtask

    // =======================================================================
    // edf_order : deadline granules, then insertion order, on one port
    // =======================================================================
    task automatic case_edf_order();
        int          flows [12] = '{10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 1023, 20};
        int          granule [12] = '{5, 2, 2, 9, 0, 7, 0, 3, 2, 1, 4, -3};
        int          offset [12] = '{10, 200, 5, 0, 255, 128, 0, 77, 100, 3, 200, 0};
        int          expected [$];
        logic [31:0] base, release_boundary;
        int          first;

        start_case("edf_order", 32'h7FFF_0000);
        set_rates(500, 0, 0, 0);
        start_enabled = 1'b1;
        ready_case    = 1'b0;

        // Heads already released, behind a held grant
        send_head(1, 0, now - 1000, now + 100, 64);
        wait_offer(1, 100, "first blocker");
        base = (now + 32'd50000) & 32'hFFFF_FF00;
        for (int i = 0; i < 12; i++) begin
            send_head(flows[i], 0, now - 500, base + granule[i] * GRANULE + offset[i], 64);
            tick(3);
        end
        tick(200);
        expected = '{1, 20, 14, 16, 19, 11, 12, 18, 17, 1023, 10, 15, 13};
        ready_case = 1'b1;
        wait_grants(13, 20000, "phase 1");
        expect_order(0, expected, "deadline order");

        // Heads released together at one boundary keep their arrival order
        // behind a head that was released on arrival.
        ready_case = 1'b0;
        send_head(2, 0, now - 1000, now + 100, 64);
        wait_offer(2, 100, "second blocker");
        release_boundary = boundary(now + 32'd600);
        base = (now + 32'd60000) & 32'hFFFF_FF00;
        send_head(30, 0, release_boundary - 100, base + 250, 64);
        tick(2);
        send_head(31, 0, release_boundary - 200, base + 20, 64);
        tick(2);
        send_head(32, 0, release_boundary - 50, base + 130, 64);
        tick(2);
        send_head(33, 0, now - 10, base + 1, 64);
        while (time_diff(now, release_boundary + 100) < 0) tick(1);
        first = log_flow.size();
        ready_case = 1'b1;
        wait_grants(first + 5, 20000, "phase 2");
        expected = '{2, 33, 30, 31, 32};
        expect_order(first, expected, "release order");
        end_case();
    endtask

    // =======================================================================
    // release : no grant before the boundary at or after R, and soon after
    // =======================================================================
    task automatic case_release();
        int          offsets [10] = '{1, 0, -1, 128, 255, 256, 257, -300, -1, -2000};
        bit          past [10]    = '{0, 0, 0, 0, 0, 0, 0, 1, 1, 1};
        logic [31:0] release_time, arrival, earliest;
        int signed   delay, worst;
        int          first;

        start_case("release", 32'hFFFF_F000);
        set_rates(500, 500, 500, 500);
        start_enabled = 1'b1;
        idle_checked  = 1'b1;
        tick(50);
        worst = -1;
        for (int i = 0; i < 10; i++) begin
            first = log_flow.size();
            @(negedge clk);
            if (past[i]) release_time = now + offsets[i];
            else release_time = boundary(now) + 32'd512 + offsets[i];
            send_head(100 + i, i % 4, release_time, release_time + 32'd90000, 64 + 100 * i);
            arrival = now - 32'd1;
            earliest = boundary(release_time);
            if (time_diff(earliest, arrival) < 0) earliest = arrival;
            wait_grants(first + 1, 2000, $sformatf("R = %0h", release_time));
            if (log_flow.size() > first) begin
                delay = time_diff(log_now[first], earliest);
                if (delay > worst) worst = delay;
                if (delay > GRANT_INTERVAL)
                    error($sformatf("head with R %0h granted %0d cycles after it could be released at %0h",
                                    release_time, delay, earliest));
            end
            tick(40);
        end
        $display("  release: longest delay from the release boundary to the grant %0d cycles", worst);
        end_case();
    endtask

    // =======================================================================
    // release_burst : many heads released at one boundary
    // =======================================================================
    task automatic case_release_burst();
        logic [31:0] release_boundary;
        int signed   first_delay, last_delay;

        start_case("release_burst", 32'h5000_0000);
        set_rates(500, 500, 500, 500);
        start_enabled = 1'b1;
        idle_checked  = 1'b1;
        tick(20);
        release_boundary = boundary(now + 32'd1500);
        for (int i = 0; i < 32; i++) begin
            send_head(400 + i, i % 4, release_boundary - 32'd10 - i, release_boundary + 32'd40000 + i * 32'd64, 64);
            tick(2);
        end
        wait_grants(32, 6000, "burst");
        if (log_flow.size() > 0) begin
            first_delay = time_diff(log_now[0], release_boundary);
            last_delay  = time_diff(log_now[log_now.size() - 1], release_boundary);
            $display("  release_burst: 32 heads, first grant %0d and last grant %0d cycles after the boundary",
                     first_delay, last_delay);
            if (first_delay > GRANT_INTERVAL)
                error($sformatf("first of 32 released heads granted %0d cycles after the boundary", first_delay));
        end
        end_case();
    endtask

    // =======================================================================
    // release_race : a head whose boundary passed while others are released
    // =======================================================================
    task automatic case_release_race();
        logic [31:0] release_boundary, give_up;
        int          early [3] = '{60, 20, 5};
        int          lost, tried;

        start_case("release_race", 32'hFFFF_9000);
        set_rates(500, 500, 500, 500);
        start_enabled = 1'b1;
        tick(20);
        lost  = 0;
        tried = 0;
        foreach (early[e])
            for (int offset = 0; offset < 32; offset++) begin
                release_boundary = boundary(now + 32'd600);
                while (time_diff(now, release_boundary - early[e]) < 0) tick(1);
                send_head(420, 1, release_boundary - 32'd40, release_boundary + 32'd4000, 64);
                while (time_diff(now, release_boundary + offset) < 0) tick(1);
                send_head(430, 3, release_boundary - 32'd28, release_boundary + 32'd3800, 64);
                give_up = now + 32'd3000;
                tried++;
                while ((entry_present[430] || entry_present[420]) && time_diff(now, give_up) < 0) tick(1);
                if (entry_present[430] || entry_present[420]) begin
                    lost++;
                    if (entry_present[430])
                        error($sformatf("head with R %0h, sent %0d cycles after the boundary %0h behind a head released there and sent %0d cycles before it, not granted in 3,000 cycles",
                                        release_boundary - 32'd28, offset, release_boundary, early[e]));
                    else
                        error($sformatf("head released at %0h not granted in 3,000 cycles", release_boundary));
                    if (entry_present[430]) send_head(430, 0, 0, 0, 0, 1'b1);
                    if (entry_present[420]) send_head(420, 0, 0, 0, 0, 1'b1);
                end
                tick(100);
            end
        if (lost != 0) $display("  release_race: %0d of %0d head pairs not granted", lost, tried);
        end_case();
    endtask

    // =======================================================================
    // head_grant_race : a head placed while another grant is taken
    // =======================================================================
    task automatic case_head_grant_race();
        logic [31:0] release_time, give_up;
        int          lost, tried;

        start_case("head_grant_race", 32'h7000_0000);
        set_rates(500, 500, 500, 500);
        start_enabled = 1'b1;
        tick(20);
        lost  = 0;
        tried = 0;
        for (int recent = 0; recent < 2; recent++)
            for (int k = 0; k < 32; k++) begin
                ready_case = 1'b0;
                send_head(440, 1, now - 300, now + 30000, 64);
                wait_offer(440, 400, "held grant");
                while (recent && now[7:0] != 8'd12) tick(1);
                release_time = recent ? {now[31:8], 8'd0} - 32'd28 : now - 32'd3000;
                send_head(441, 3, release_time, now + 3800, 64);
                give_up = now + 32'd3000;
                tick(k);
                ready_case = 1'b1;
                tried++;
                while (entry_present[441] && time_diff(now, give_up) < 0) tick(1);
                if (entry_present[441]) begin
                    lost++;
                    error($sformatf("head with R %0h not granted in 3,000 cycles, grant of another flow taken %0d cycles after it",
                                    release_time, k + 1));
                    send_head(441, 0, 0, 0, 0, 1'b1);
                end
                tick(100);
            end
        if (lost != 0) $display("  head_grant_race: %0d of %0d heads lost", lost, tried);
        end_case();
    endtask

    // =======================================================================
    // replace_remove : a new head replaces the entry, hd_remove drops it
    // =======================================================================
    task automatic case_replace_remove();
        logic [31:0] old_release, new_release, base, value;
        int          first;
        int          expected [$];

        start_case("replace_remove", 32'h0100_0000);
        set_rates(500, 500, 500, 500);
        tick(20);

        // Replace with an earlier release and a shorter frame
        old_release = now + 32'd3000;
        send_head(40, 0, old_release, old_release + 32'd20000, 1522);
        tick(10);
        new_release = now + 32'd700;
        send_head(40, 0, new_release, new_release + 32'd5000, 100);
        wait_grants(1, 4000, "replaced head");
        if (log_flow.size() >= 1 && time_diff(log_now[0], boundary(new_release)) > GRANT_INTERVAL)
            error($sformatf("replaced head granted at %0h, its new release boundary is %0h",
                            log_now[0], boundary(new_release)));
        tick(5);
        expect_outstanding(1, frame_words(100), "replaced length");
        start_enabled = 1'b1;
        while (time_diff(now, old_release + 32'd1000) < 0) tick(1);
        if (log_flow.size() != 1) error("the replaced entry was granted as well");

        // Replace with another destination port
        first = log_flow.size();
        send_head(41, 1, now + 2000, now + 9000, 200);
        tick(10);
        send_head(41, 2, now + 600, now + 9000, 200);
        wait_grants(first + 1, 4000, "port change");
        expect_quiet(2500, "port change");
        expect_register(8'h09, 0, "GRANTS_1 after the port change");
        expect_register(8'h0A, 1, "GRANTS_2 after the port change");

        // Remove an entry before its release
        first = log_flow.size();
        send_head(42, 3, now + 1000, now + 9000, 300);
        tick(10);
        send_head(42, 3, 0, 0, 0, 1'b1);
        expect_quiet(2500, "removed before release");
        send_head(43, 3, now - 300, now + 9000, 300);
        wait_grants(first + 1, 200, "head after a remove");
        if (log_flow.size() > first && log_flow[first] != 43) error("wrong flow after a remove");

        // Remove a released entry behind a held grant
        first = log_flow.size();
        ready_case = 1'b0;
        send_head(44, 0, now - 300, now + 5000, 64);
        wait_offer(44, 100, "blocker");
        send_head(45, 0, now - 300, now + 6000, 64);
        tick(50);
        send_head(45, 0, 0, 0, 0, 1'b1);
        tick(50);
        ready_case = 1'b1;
        wait_grants(first + 1, 100, "blocker");
        expect_quiet(1500, "removed after release");

        // Replace a released entry with a later deadline
        first = log_flow.size();
        ready_case = 1'b0;
        send_head(46, 1, now - 300, now + 5000, 64);
        wait_offer(46, 100, "blocker");
        base = (now + 32'd40000) & 32'hFFFF_FF00;
        send_head(47, 1, now - 300, base + 100, 64);
        tick(3);
        send_head(48, 1, now - 300, base + 1000, 64);
        tick(3);
        send_head(47, 1, now - 300, base + 5000, 64);
        tick(50);
        ready_case = 1'b1;
        wait_grants(first + 3, 5000, "re-timed order");
        expected = '{46, 48, 47};
        expect_order(first, expected, "re-timed order");
        expect_quiet(1000, "re-timed entry");
        end_case();
    endtask

    // =======================================================================
    // voiding : heads sent before the grant of their flow is taken
    // =======================================================================
    task automatic case_voiding();
        int first;

        start_case("voiding", 32'h0000_0100);
        set_rates(500, 500, 500, 500);
        start_enabled = 1'b1;
        tick(20);

        // Re-time while the grant is held
        ready_case = 1'b0;
        send_head(50, 0, now - 300, now + 5000, 200);
        wait_offer(50, 100, "held grant");
        send_head(50, 0, now - 300, now + 100, 200);
        tick(20);
        ready_case = 1'b1;
        tick(1);
        expect_quiet(3000, "re-time before the grant was taken");

        // Re-time in the cycle before the grant is taken
        ready_case = 1'b0;
        send_head(51, 1, now - 300, now + 5000, 300);
        wait_offer(51, 100, "held grant");
        tick(5);
        @(negedge clk);
        hd_valid    = 1'b1;
        hd_flow     = 10'd51;
        hd_port     = 2'd1;
        hd_release  = now - 32'd300;
        hd_deadline = now + 32'd200;
        hd_length   = 11'd300;
        @(negedge clk);
        hd_valid   = 1'b0;
        ready_case = 1'b1;
        tick(1);
        expect_quiet(3000, "re-time one cycle before the grant was taken");

        // Two re-times while held, one of another flow in between
        first = log_flow.size();
        ready_case = 1'b0;
        send_head(53, 2, now - 300, now + 5000, 64);
        wait_offer(53, 100, "held grant");
        send_head(53, 2, now - 300, now + 4000, 64);
        send_head(54, 2, now - 300, now + 6000, 64);
        send_head(53, 2, now - 300, now + 3000, 64);
        tick(10);
        ready_case = 1'b1;
        wait_grants(first + 2, 1000, "flow behind the voided heads");
        expect_quiet(3000, "two re-times before the grant was taken");
        if (log_flow.size() >= first + 2 && log_flow[first + 1] != 54)
            error("the flow behind the voided heads was not granted");

        // Re-time still in the head FIFO behind other heads
        for (int delay = 1; delay < 10; delay += 2) begin
            ready_case = 1'b0;
            send_head(55, 0, now - 300, now + 5000, 64);
            wait_offer(55, 400, "held grant");
            for (int i = 0; i < 6; i++) send_head(56 + i, i % 4, now + 20000, now + 40000, 64);
            send_head(55, 0, now - 300, now + 200, 64);
            tick(delay - 1);
            ready_case = 1'b1;
            tick(1);
            expect_quiet(1500, $sformatf("re-time %0d cycles before the grant was taken, behind six heads", delay));
            for (int i = 0; i < 6; i++) send_head(56 + i, 0, 0, 0, 0, 1'b1);
        end

        // A head sent after the grant is taken is the next frame
        first = log_flow.size();
        send_head(52, 3, now - 300, now + 5000, 64);
        wait_grants(first + 1, 200, "first frame");
        send_head(52, 3, now - 300, now + 5100, 64);
        wait_grants(first + 2, 200, "head sent after the grant");
        end_case();
    endtask

    // =======================================================================
    // grant_ahead : the 384-word limit and enc_start
    // =======================================================================
    task automatic case_grant_ahead();
        int          first;
        logic [31:0] base;

        start_case("grant_ahead", 32'h4000_0000);
        set_rates(500, 500, 500, 500);
        wait_caps_full();

        // Maximum frames, two fit in 384 words
        base = now + 32'd20000;
        for (int i = 0; i < 4; i++) send_head(60 + i, i, now - 300, base + i * GRANULE, 1522);
        tick(2000);
        if (log_flow.size() != 2)
            error($sformatf("%0d maximum frames granted with enc_start withheld, expected 2", log_flow.size()));
        expect_outstanding(2, 384, "two maximum frames");
        first = log_flow.size();
        pulse_start();
        wait_grants(first + 1, 200, "grant after enc_start");
        if (log_flow.size() > first && log_cycle[first] - last_start_cycle > GRANT_INTERVAL)
            error($sformatf("grant %0d cycles after the enc_start that made room",
                            log_cycle[first] - last_start_cycle));
        tick(500);
        if (log_flow.size() != first + 1)
            error($sformatf("%0d grants after one enc_start, expected 1", log_flow.size() - first));
        expect_outstanding(2, 384, "after one enc_start");
        pulse_start();
        tick(300);
        expect_outstanding(2, 384, "after two enc_starts");
        pulse_start();
        pulse_start();
        tick(50);
        expect_outstanding(0, 0, "drained");
        if (log_flow.size() != 4) error("not every maximum frame was granted");

        // Minimum frames, 42 fit in 384 words
        first = log_flow.size();
        base = now + 32'd30000;
        for (int i = 0; i < 48; i++) begin
            send_head(64 + i, i % 4, now - 300, base + (i / 4) * GRANULE, 64);
            tick(2);
        end
        tick(3000);
        if (log_flow.size() - first != 42)
            error($sformatf("%0d minimum frames granted with enc_start withheld, expected 42",
                            log_flow.size() - first));
        expect_outstanding(42, 378, "42 minimum frames");

        // A maximum frame waits until it fits
        send_head(112, 0, now - 300, now + 100, 1522);
        tick(300);
        for (int i = 0; i < 60 && log_flow.size() < first + 49; i++) begin
            pulse_start();
            tick(40);
        end
        if (log_flow.size() != first + 49) error("not every frame was granted");
        drain_starts(200);
        tick(50);
        expect_outstanding(0, 0, "drained");

        // Short heads arrive while a maximum frame waits for room
        for (int round = 0; round < 8; round++) begin
            first = log_flow.size();
            for (int i = 0; i < 33; i++) begin
                send_head(120 + i, i % 4, now - 300, now + 20000 + i * GRANULE, 64);
                tick(2);
            end
            tick(400);
            send_head(160, round % 4, now - 300, now + 1000, 1522);
            for (int i = 0; i < 12; i++) begin
                send_head(170 + i, (round + 1 + i) % 4, now - 300, now + 30000 + i * GRANULE, 64 + 8 * round);
                tick(3 + round * 2);
            end
            tick(500);
            drain_starts(200);
            tick(200);
            drain_starts(200);
        end
        expect_outstanding(0, 0, "drained after the mixed rounds");
        end_case();
    endtask

    // =======================================================================
    // grant_start_cycle : a grant taken in the cycle of an enc_start
    // =======================================================================
    task automatic case_grant_start_cycle();
        int lengths [2] = '{64, 1522};
        int flow;

        start_case("grant_start_cycle", 32'h8000_0000);
        set_rates(500, 500, 500, 500);
        wait_caps_full();
        flow = 180;
        for (int offset = -3; offset <= 3; offset++)
            foreach (lengths[i]) begin
                send_head(flow, i, now - 300, now + 20000, 64);
                wait_grants(log_flow.size() + 1, 400, "first frame");
                ready_case = 1'b0;
                send_head(flow + 1, i + 2, now - 300, now + 20000, lengths[i]);
                wait_offer(flow + 1, 400, "held grant");
                for (int t = -3; t <= 3; t++) begin
                    @(negedge clk);
                    ready_case   = (t == 0) ? 1'b1 : ready_case;
                    start_manual = (t == offset);
                    if (t == offset) begin
                        last_start_cycle = cycle;
                        if (start_ready.size() > 0) begin
                            void'(start_ready.pop_front());
                            void'(start_words.pop_front());
                        end
                    end
                end
                @(negedge clk);
                start_manual = 1'b0;
                tick(10);
                expect_outstanding(outstanding_frames, outstanding_words,
                                   $sformatf("grant of %0d bytes taken %0d cycles from an enc_start", lengths[i], offset));
                drain_starts(10);
                tick(10);
                expect_outstanding(0, 0, $sformatf("drained after a grant of %0d bytes %0d cycles from an enc_start",
                                                   lengths[i], offset));
                flow += 2;
                tick(1600);
            end
        end_case();
    endtask

    // =======================================================================
    // frame_limit : 64 frames outstanding at most (frames of 8 bytes)
    // =======================================================================
    task automatic case_frame_limit();
        logic [31:0] base;

        start_case("frame_limit", 32'h2000_0000);
        set_rates(500, 500, 500, 500);
        wait_caps_full();
        base = now + 32'd30000;
        for (int i = 0; i < 70; i++) begin
            send_head(200 + i, i % 4, now - 300, base + (i / 4) * GRANULE, 8);
            tick(2);
        end
        tick(2000);
        if (log_flow.size() != 64)
            error($sformatf("%0d frames granted with enc_start withheld, expected 64", log_flow.size()));
        expect_outstanding(64, 128, "64 frames");
        pulse_start();
        tick(100);
        if (log_flow.size() != 65) error("no grant after enc_start at 64 frames");
        expect_outstanding(64, 128, "64 frames after one enc_start");
        drain_starts(200);
        tick(50);
        if (log_flow.size() != 70) error("not every frame was granted");
        expect_outstanding(0, 0, "drained");
        end_case();
    endtask

    // =======================================================================
    // guaranteed_fill : fill at the port rate, depth, rate change
    // =======================================================================
    task automatic case_guaranteed_fill();
        int marks [8] = '{50, 1000, 2000, 5000, 10000, 40000, 70000, 90000};
        // A new rate is multiplied out over 10 cycles and the held fill is
        // made up within 25, so levels after a change are compared from then
        int after [8] = '{25, 40, 100, 500, 1000, 2000, 3000, 5000};
        longint start;

        start_case("guaranteed_fill", 32'h0);
        strict_levels = 1'b1;
        tick(10);
        for (int p = 0; p < 4; p++) check_level(1, p, "cap after reset");
        set_rates(1, 10, 100, 500);
        start = cycle;
        for (int i = 0; i < 8; i++) begin
            while (cycle < start + marks[i]) tick(1);
            for (int p = 0; p < 4; p++) check_level(0, p, $sformatf("%0d cycles", marks[i]));
        end
        set_rates(400, 2, 100, 0);
        start = cycle;
        for (int i = 0; i < 8; i++) begin
            while (cycle < start + after[i]) tick(1);
            for (int p = 0; p < 4; p++) check_level(0, p, $sformatf("%0d cycles after the rate change", after[i]));
        end
        for (int p = 0; p < 4; p++) check_level(1, p, "cap");
        end_case();
    endtask

    // =======================================================================
    // bucket_charges : cap and guaranteed charges, floor, second level
    // =======================================================================
    task automatic case_bucket_charges();
        int first;

        start_case("bucket_charges", 32'h9000_0000);
        strict_levels = 1'b1;
        start_enabled = 1'b1;
        wait_caps_full();

        // First-level grant of a maximum frame
        send_head(70, 0, now - 300, now + 50000, 1522);
        wait_grants(1, 200, "first grant");
        tick(10);
        check_level(0, 0, "after a first-level grant");
        check_level(1, 0, "after a first-level grant");
        tick(500);
        check_level(1, 0, "cap refill");
        tick(700);
        check_level(1, 0, "cap refill");

        // Second-level grant leaves the guaranteed bucket
        send_head(71, 0, now - 300, now + 50000, 1000);
        wait_grants(2, 200, "second-level grant");
        tick(10);
        check_level(0, 0, "after a second-level grant");
        check_level(1, 0, "after a second-level grant");

        // Floor, with a slow fill
        set_rates(0, 50, 0, 0);
        tick(200);
        check_level(0, 1, "slow fill");
        send_head(73, 1, now - 300, now + 50000, 1522);
        wait_grants(3, 200, "port 1 first grant");
        tick(10);
        check_level(0, 1, "port 1 after a first-level grant");
        send_head(74, 1, now - 300, now - 50, 1522);
        wait_grants(4, 3000, "port 1 past deadline");
        tick(10);
        check_level(0, 1, "port 1 at the floor");
        tick(400);
        check_level(0, 1, "port 1 from the floor");
        send_head(75, 1, now - 300, now + 50000, 64);
        wait_grants(5, 3000, "port 1 second level");
        tick(10);
        check_level(0, 1, "port 1 after a second-level grant");

        // Cap bucket below zero
        tick(CAP_DEPTH);
        for (int i = 0; i < 3; i++) send_head(76 + i, 2, now - 300, now + 50000 + i * GRANULE, 1522);
        wait_grants(8, 2000, "three maximum frames on port 2");
        tick(5);
        check_level(1, 2, "cap after three maximum frames");
        check_level(0, 2, "guaranteed after three maximum frames");
        drain_starts(10);
        end_case();
    endtask

    // =======================================================================
    // two_level : first level by guaranteed credit or passed deadline
    // =======================================================================
    task automatic case_two_level();
        int          first;
        int          expected [$];
        logic [31:0] release_boundary;

        start_case("two_level", 32'hFFFE_0000);
        start_enabled = 1'b1;
        set_rates(0, 500, 0, 0);
        tick(20);

        // Port 0 loses its guaranteed credit for good
        send_head(20, 0, now - 300, now + 50000, 1522);
        wait_grants(1, 200, "port 0 first grant");
        tick(CAP_DEPTH + 400);

        // Negative guaranteed credit loses to credit with a later deadline
        first = log_flow.size();
        ready_case = 1'b0;
        send_head(23, 2, now - 300, now - 50, 64);
        wait_offer(23, 100, "blocker");
        send_head(21, 0, now - 300, now + 10000, 64);
        send_head(22, 1, now - 300, now + 20000, 64);
        tick(100);
        ready_case = 1'b1;
        wait_grants(first + 3, 2000, "credit against deadline");
        expected = '{23, 22, 21};
        expect_order(first, expected, "credit against deadline");
        tick(10);
        check_level(0, 0, "port 0 after its second-level grant");
        check_level(0, 1, "port 1 after its first-level grant");

        // A passed deadline competes at the first level
        first = log_flow.size();
        ready_case = 1'b0;
        send_head(26, 3, now - 300, now - 50, 64);
        wait_offer(26, 100, "blocker");
        send_head(24, 0, now - 300, now - 2000, 64);
        send_head(25, 1, now - 300, now + 1000, 64);
        tick(100);
        ready_case = 1'b1;
        wait_grants(first + 3, 2000, "passed deadline");
        expected = '{26, 24, 25};
        expect_order(first, expected, "passed deadline");
        tick(10);
        check_level(0, 0, "port 0 at its floor");

        // The passed deadline is the exact D, not its granule
        first = log_flow.size();
        ready_case = 1'b0;
        send_head(27, 3, now - 300, now - 50, 64);
        wait_offer(27, 100, "blocker");
        release_boundary = boundary(now + 32'd600);
        send_head(28, 0, now - 300, release_boundary + 32'd250, 64);
        send_head(29, 1, now - 300, release_boundary + 32'd768, 64);
        while (time_diff(now, release_boundary + 32'd20) < 0) tick(1);
        ready_case = 1'b1;
        wait_grants(first + 3, 4000, "deadline not yet passed");
        expected = '{27, 29, 28};
        expect_order(first, expected, "deadline not yet passed");
        end_case();
    endtask

    // =======================================================================
    // second_level_cap : second level by deadline, never below a zero cap
    // =======================================================================
    task automatic case_second_level_cap();
        int          first;
        int          waited;
        longint      zero_cycle, grant_cycle;
        int          expected [$];

        start_case("second_level_cap", 32'h3000_0000);
        start_enabled = 1'b1;
        tick(1200);

        // Ports 1 and 2 lose their guaranteed credit
        send_head(30, 1, now - 300, now + 100000, 64);
        tick(4);
        send_head(31, 2, now - 300, now + 100000, 64);
        wait_grants(2, 200, "ports 1 and 2");

        // Port 3 takes its cap bucket below zero with three maximum frames
        send_head(36, 3, now - 300, now + 100000, 1522);
        tick(4);
        send_head(37, 3, now - 300, now + 100000, 1522);
        wait_grants(4, 4000, "port 3");
        ready_case = 1'b0;
        send_head(32, 3, now - 300, now + 100000, 1522);
        wait_offer(32, 4000, "port 3 blocker");
        send_head(33, 1, now - 300, now + 30000, 64);
        send_head(34, 2, now - 300, now + 20000, 64);
        send_head(35, 3, now - 300, now + 10000, 64);
        tick(20);
        first = log_flow.size();
        ready_case = 1'b1;
        wait_grants(first + 3, 200, "ports with cap credit");
        if (cap[3] >= 0) error("the case did not take the cap bucket of port 3 below zero");
        waited = 0;
        while (log_flow.size() < first + 4 && waited < 5000) begin
            tick(1);
            waited++;
        end
        expected = '{32, 34, 33, 35};
        expect_order(first, expected, "second level");
        if (log_flow.size() >= first + 4) begin
            grant_cycle = log_cycle[first + 3];
            zero_cycle  = -1;
            for (longint c = grant_cycle - 100; c <= grant_cycle; c++)
                if (zero_cycle < 0 && cap_history[3][c % HISTORY] + fill_step(1, 3) >= 0) zero_cycle = c;
            if (zero_cycle < 0)
                error("flow 35 granted while the reference cap bucket of port 3 was negative");
            else if (grant_cycle - zero_cycle > GRANT_INTERVAL)
                error($sformatf("flow 35 granted %0d cycles after the cap bucket of port 3 recovered",
                                grant_cycle - zero_cycle));
        end
        check_level(1, 3, "cap of port 3");
        for (int p = 1; p < 4; p++) check_level(0, p, "guaranteed after second-level grants");
        end_case();
    endtask

    // =======================================================================
    // lateness : LATE_FRAMES, LATE_THRESHOLD, LATENESS_MAX, GRANTS
    // =======================================================================
    task automatic case_lateness();
        int          lateness [6] = '{500, 1500, 3000, -400, 2500, 900};
        int          ports [6]    = '{0, 1, 1, 2, 3, 0};
        logic [31:0] value;
        int          first, late_total;

        start_case("lateness", 32'hFFFF_FF00);
        set_rates(500, 500, 500, 500);
        start_enabled = 1'b1;
        tick(20);
        write_register(8'h10, 32'd1000);
        late_threshold_model = 1000;
        expect_register(8'h10, 32'd1000, "LATE_THRESHOLD");

        // Grants at set lateness, each alone
        for (int i = 0; i < 6; i++) begin
            first = log_flow.size();
            send_head(300 + i, ports[i], now - 5000, now - lateness[i] + 2, 64);
            wait_grants(first + 1, 200, $sformatf("lateness %0d", lateness[i]));
            if (log_flow.size() > first && (log_lateness[first] < lateness[i] - 10 ||
                                            log_lateness[first] > lateness[i] + 10 + GRANT_INTERVAL))
                error($sformatf("grant %0d cycles late, the case needs about %0d", log_lateness[first], lateness[i]));
            tick(20);
        end
        late_total = 0;
        for (int p = 0; p < 4; p++) begin
            expect_register(8'h08 + p[7:0], grants_model[p], $sformatf("GRANTS_%0d", p));
            expect_register(8'h0C + p[7:0], late_model[p], $sformatf("LATE_FRAMES_%0d", p));
            late_total += late_model[p];
        end
        if (late_total != 3) error($sformatf("reference counts %0d late grants, the case needs 3", late_total));
        if (late_pulses != late_total)
            error($sformatf("%0d late_frame pulses for %0d late grants", late_pulses, late_total));
        read_register(8'h11, value);
        if (longint'(value) < lateness_max_model - 2 || longint'(value) > lateness_max_model + 2)
            error($sformatf("LATENESS_MAX reads %0d, reference %0d", value, lateness_max_model));

        // A write restarts the measurement, an early grant leaves it
        write_register(8'h11, 32'd0);
        lateness_max_model = 0;
        expect_register(8'h11, 32'd0, "LATENESS_MAX after a write of zero");
        first = log_flow.size();
        send_head(310, 0, now - 300, now + 3000, 64);
        wait_grants(first + 1, 200, "early grant");
        tick(10);
        expect_register(8'h11, 32'd0, "LATENESS_MAX after an early grant");
        first = log_flow.size();
        send_head(311, 1, now - 1000, now - 200, 64);
        wait_grants(first + 1, 200, "late grant");
        tick(10);
        read_register(8'h11, value);
        if (longint'(value) < lateness_max_model - 2 || longint'(value) > lateness_max_model + 2)
            error($sformatf("LATENESS_MAX reads %0d, reference %0d", value, lateness_max_model));
        write_register(8'h11, 32'd100000);
        lateness_max_model = 100000;
        first = log_flow.size();
        send_head(312, 2, now - 5000, now - 4000, 64);
        wait_grants(first + 1, 200, "grant below the written maximum");
        tick(10);
        expect_register(8'h11, 32'd100000, "LATENESS_MAX above the grants");

        // Threshold raised, nothing counts as late
        write_register(8'h10, 32'd50000);
        late_threshold_model = 50000;
        first = log_flow.size();
        send_head(313, 3, now - 5000, now - 20000, 64);
        wait_grants(first + 1, 200, "grant under a raised threshold");
        tick(10);
        for (int p = 0; p < 4; p++)
            expect_register(8'h0C + p[7:0], late_model[p], $sformatf("LATE_FRAMES_%0d", p));
        expect_register(8'h13, 32'd0, "unused address");
        end_case();
    endtask

    // =======================================================================
    // reset_counters : GRANTS and LATE_FRAMES in the first cycles after reset
    // =======================================================================
    // Every counter is made non-zero by one late grant on each port, the
    // reset is released, and one counter is read with its strobe in cycle
    // 0 to 15 after the release, one read per reset. Cycle 0 is the first
    // clock edge with rst_n high.
    localparam int RESET_READ_CYCLES = 16;

    task automatic read_after_release(input logic [7:0] address, input int offset,
                                      output logic [31:0] value);
        int waited;
        @(negedge clk);
        checking = 1'b0;
        rst_n    = 1'b0;
        tick(3);
        rst_n = 1'b1;
        repeat (offset) @(negedge clk);
        bus_addr = address;
        bus_re   = 1'b1;
        bus_strobe_cycle = cycle;
        @(negedge clk);
        bus_re = 1'b0;
        waited = 1;
        while (!bus_ack && waited < 64) begin
            @(negedge clk);
            waited++;
        end
        value = bus_rdata;
        bus_ack_cycle = cycle;
        if (!bus_ack) begin
            error($sformatf("no acknowledge within 64 cycles for register 8'h%02h", address));
            value = 32'hDEAD_BEEF;
        end
    endtask

    task automatic case_reset_counters();
        string       names [8] = '{"GRANTS_0", "GRANTS_1", "GRANTS_2", "GRANTS_3",
                                   "LATE_FRAMES_0", "LATE_FRAMES_1", "LATE_FRAMES_2",
                                   "LATE_FRAMES_3"};
        bit   [15:0] failed [8];
        logic [31:0] value, previous;
        int          first, waited;
        string       cycles;

        start_case("reset_counters", 32'h2000_0000);
        for (int r = 0; r < 8; r++) failed[r] = '0;
        for (int offset = 0; offset < RESET_READ_CYCLES; offset++)
            for (int r = 0; r < 8; r++) begin
                set_rates(500, 500, 500, 500);
                start_enabled = 1'b1;
                tick(20);

                // One late grant on each port
                for (int p = 0; p < 4; p++) begin
                    first = log_flow.size();
                    send_head(600 + p, p, now - 5000, now - 300, 64);
                    wait_grants(first + 1, 200, $sformatf("late grant on port %0d", p));
                end
                waited = 0;
                while (outstanding_frames > 0 && waited < 2000) begin
                    tick(1);
                    waited++;
                end
                tick(10);
                read_register(8'h08 + r[7:0], previous);
                if (previous == 32'd0)
                    error($sformatf("%s reads zero before the reset, the traffic did not move it", names[r]));

                // Reset, and the read in cycle offset after its release
                port_rate = '0;
                start_enabled = 1'b0;
                read_after_release(8'h08 + r[7:0], offset, value);
                if (value !== 32'd0) begin
                    failed[r][offset] = 1'b1;
                    error($sformatf("%s reads %0h in cycle %0d after the reset, %0h before it",
                                    names[r], value, offset, previous));
                end

                // Sweep ended, reference cleared for the next round
                waited = 0;
                while (clearing && waited < 20000) begin
                    @(negedge clk);
                    waited++;
                end
                if (clearing) error("clearing still high 20,000 cycles after reset");
                clear_reference();
                checking = 1'b1;
            end

        for (int r = 0; r < 8; r++)
            if (failed[r] != '0) begin
                cycles = "";
                for (int offset = 0; offset < RESET_READ_CYCLES; offset++)
                    if (failed[r][offset])
                        cycles = {cycles, cycles == "" ? "" : ", ", $sformatf("%0d", offset)};
                $display("  reset_counters: %s not zero when read in cycle %s after the reset",
                         names[r], cycles);
            end
        end_case();
    endtask
