// ===========================================================================
// tb_scheduler.sv : scheduler smoke bench with a reference of the entries
// ===========================================================================

`timescale 1ns / 1ps

module tb_scheduler;

    // =======================================================================
    // Clock, time and reset
    // =======================================================================
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [31:0] now = 32'hFFF0_0000;

    always #4 clk = ~clk;
    always @(posedge clk) now <= now + 32'd1;

    // =======================================================================
    // DUT
    // =======================================================================
    logic        hd_valid = 1'b0;
    logic [9:0]  hd_flow = '0;
    logic [1:0]  hd_port = '0;
    logic [31:0] hd_release = '0;
    logic [31:0] hd_deadline = '0;
    logic [10:0] hd_length = '0;
    logic        hd_remove = 1'b0;
    logic        gr_valid;
    logic        gr_ready = 1'b1;
    logic [9:0]  gr_flow;
    logic [23:0] gr_deadline;
    logic [39:0] port_rate = '0;
    logic        enc_start = 1'b0;
    logic [7:0]  bus_addr = '0;
    logic [31:0] bus_wdata = '0;
    logic        bus_we = 1'b0;
    logic        bus_re = 1'b0;
    logic [31:0] bus_rdata;
    logic        bus_ack;
    logic        late_frame;
    logic        clearing;

    scheduler dut (.*);

    // =======================================================================
    // Reference of the entries
    // =======================================================================
    typedef struct {
        bit          present;
        bit [1:0]    port;
        bit [31:0]   release_time;
        bit [31:0]   deadline;
        bit [10:0]   length;
        longint      inserted;
        longint      removed;
    } entry_t;

    entry_t      entry [0:1023];
    longint      cycle = 0;
    int          errors = 0;
    int          grant_count = 0;
    int          grant_log [$];
    longint      grant_cycle [$];
    bit          check_order = 1'b1;
    int          skipped = 0;
    int          raced = 0;

    always @(posedge clk) cycle <= cycle + 1;

    // Optional event trace of one flow (+trace=<flow>)
    int trace_flow = -1;
    initial void'($value$plusargs("trace=%d", trace_flow));
    always @(posedge clk) begin
        if (hd_valid && hd_flow == trace_flow)
            $display("%0d trace: head %s R %h D %h port %0d (now %h)", cycle,
                     hd_remove ? "remove" : "new", hd_release, hd_deadline, hd_port, now);
        if (gr_valid && gr_ready && gr_flow == trace_flow)
            $display("%0d trace: grant taken (now %h)", cycle, now);
    end

    task automatic fail(input string text);
        errors++;
        $display("%0d ERROR %s", cycle, text);
    endtask

    function automatic bit time_before(input bit [31:0] a, input bit [31:0] b);
        bit [31:0] d = a - b;
        return d[31];
    endfunction

    // First granule boundary at or after a time
    function automatic bit [31:0] boundary(input bit [31:0] t);
        bit [31:0] up = t + 32'd255;
        return {up[31:8], 8'd0};
    endfunction

    function automatic int frame_words(input int length);
        return 1 + (length + 7) / 8;
    endfunction

    // =======================================================================
    // Flow state engine model
    // =======================================================================
    // Heads are offered at most every second cycle, as the engine does.
    task automatic send_head(input int flow, input int port, input bit [31:0] release_time,
                             input bit [31:0] deadline, input int length);
        bit stale;
        @(negedge clk);
        hd_valid    = 1'b1;
        hd_flow     = flow[9:0];
        hd_port     = port[1:0];
        hd_release  = release_time;
        hd_deadline = deadline;
        hd_length   = length[10:0];
        hd_remove   = 1'b0;
        @(posedge clk);
        stale = gr_valid && gr_ready && gr_flow == flow[9:0];
        @(negedge clk);
        hd_valid    = 1'b0;
        if (stale)
            return;
        entry[flow].present      = 1'b1;
        entry[flow].port         = port[1:0];
        entry[flow].release_time = release_time;
        entry[flow].deadline     = deadline;
        entry[flow].length       = length[10:0];
        entry[flow].inserted     = cycle;
    endtask

    task automatic send_remove(input int flow);
        @(negedge clk);
        hd_valid  = 1'b1;
        hd_flow   = flow[9:0];
        hd_remove = 1'b1;
        @(negedge clk);
        hd_valid  = 1'b0;
        hd_remove = 1'b0;
        entry[flow].present = 1'b0;
        entry[flow].removed = cycle;
    endtask

    // =======================================================================
    // Encapsulator model
    // =======================================================================
    // A granted frame starts after a fixed read delay, once the line is
    // free, and holds the line for its encapsulated length at 2.48 bytes
    // per cycle.
    int          line_busy = 0;
    int          pending_delay [$];
    int          pending_cycles [$];
    int          read_delay = 120;
    bit          line_hold = 1'b0;

    always @(posedge clk) begin
        enc_start <= 1'b0;
        if (line_busy > 0)
            line_busy <= line_busy - 1;
        foreach (pending_delay[i])
            if (pending_delay[i] > 0)
                pending_delay[i] = pending_delay[i] - 1;
        if (!line_hold && line_busy <= 1 && pending_delay.size() != 0 && pending_delay[0] == 0) begin
            enc_start <= 1'b1;
            line_busy <= pending_cycles[0];
            void'(pending_delay.pop_front());
            void'(pending_cycles.pop_front());
        end
    end

    // =======================================================================
    // Grant checks
    // =======================================================================
    // Port flags as the arbiter sees them: cap credit, and guaranteed
    // credit or a first entry whose deadline has passed. A flag counts as
    // set or clear for a decision only when it held for the three samples
    // around it.
    logic [3:0] credit_one [0:3];
    logic [3:0] credit_two [0:3];
    logic [3:0] due_now;

    always @* begin
        for (int p = 0; p < 4; p++) begin
            bit [31:0] left;
            left = now - dut.cand_deadline[p];
            due_now[p] = dut.cand_valid[p] && !left[31];
        end
    end

    always @(posedge clk) begin
        credit_one[0] <= (dut.guaranteed_credit | due_now) & dut.cap_credit;
        credit_two[0] <= dut.cap_credit;
        for (int k = 1; k < 4; k++) begin
            credit_one[k] <= credit_one[k - 1];
            credit_two[k] <= credit_two[k - 1];
        end
    end

    function automatic bit held_set(input logic [3:0] flags [0:3], input int p);
        return flags[1][p] && flags[2][p] && flags[3][p];
    endfunction

    function automatic bit held_clear(input logic [3:0] flags [0:3], input int p);
        return !flags[1][p] && !flags[2][p] && !flags[3][p];
    endfunction

    logic gr_valid_q = 1'b0;
    always @(posedge clk) gr_valid_q <= gr_valid;

    // Encapsulated words granted and not yet started, at most 384 unless
    // nothing is outstanding
    int in_flight [$];
    int in_flight_words = 0;
    always @(posedge clk) begin
        if (rst_n && gr_valid && gr_ready) begin
            int words;
            words = frame_words(dut.gr_charge - 20);
            if (in_flight.size() != 0 && in_flight_words + words > 384)
                fail($sformatf("grant of flow %0d (%0d words) with %0d words outstanding",
                               gr_flow, words, in_flight_words));
        end
        if (enc_start && in_flight.size() != 0) begin
            in_flight_words -= in_flight[0];
            void'(in_flight.pop_front());
        end
        if (rst_n && gr_valid && gr_ready) begin
            in_flight.push_back(frame_words(dut.gr_charge - 20));
            in_flight_words += frame_words(dut.gr_charge - 20);
        end
    end

    // Decision checks against entries settled for at least 600 cycles and
    // released at least one granule ago
    function automatic bit settled(input int flow, input bit [31:0] at);
        bit [31:0] ready = boundary(entry[flow].release_time) + 32'd256;
        return entry[flow].present && (cycle - entry[flow].inserted > 600) &&
               !time_before(at, ready);
    endfunction

    always @(posedge clk) begin
        if (rst_n && gr_valid && !gr_valid_q) begin
            int          g;
            bit [1:0]    p;
            bit [23:0]   key;
            g   = gr_flow;
            p   = entry[g].port;
            key = entry[g].deadline[31:8];
            if (!entry[g].present && cycle - entry[g].removed < 64) begin
                // The remove was still queued when the grant was decided;
                // it is voided by the grant, as the engine's rules expect
                raced++;
            end else if (!entry[g].present) begin
                fail($sformatf("grant of flow %0d without an entry", g));
            end else if (cycle - entry[g].inserted < 40) begin
                skipped++;
                entry[g].present = 1'b0;
            end else begin
                if (time_before(now, entry[g].release_time))
                    fail($sformatf("flow %0d granted at %h before its release time %h",
                                   g, now, entry[g].release_time));
                if (held_clear(credit_two, p))
                    fail($sformatf("flow %0d granted to port %0d without cap credit", g, p));
                if (check_order) begin
                    for (int o = 0; o < 1024; o++) begin
                        if (o != g && settled(o, now)) begin
                            bit [1:0]  q;
                            bit [23:0] diff;
                            q = entry[o].port;
                            diff = entry[o].deadline[31:8] - key;
                            if (diff[23] && q == p)
                                fail($sformatf("flow %0d (granule %h) granted before flow %0d (granule %h) of port %0d",
                                               g, key, o, entry[o].deadline[31:8], p));
                            if (diff[23] && q != p &&
                                ((held_set(credit_one, q) &&
                                  (held_set(credit_one, p) || held_clear(credit_one, p))) ||
                                 (held_clear(credit_one, p) && held_set(credit_two, q))))
                                fail($sformatf("port %0d flow %0d (granule %h) granted before port %0d flow %0d (granule %h)",
                                               p, g, key, q, o, entry[o].deadline[31:8]));
                        end
                    end
                end
                entry[g].present = 1'b0;
            end
        end
        if (rst_n && gr_valid && gr_ready) begin
            int l;
            l = dut.gr_charge - 20;
            grant_count++;
            grant_log.push_back(gr_flow);
            grant_cycle.push_back(cycle);
            pending_delay.push_back(read_delay);
            pending_cycles.push_back(((8 + ((l + 7) / 8) * 8) * 100 + 247) / 248);
        end
    end

    // =======================================================================
    // Sequencer figures
    // =======================================================================
    int     fifo_peak = 0;
    longint busy_cycles = 0;
    int     heads_started = 0, grants_started = 0, scans_started = 0, migrations_started = 0;
    int     linked [0:3];
    int     unlinked_present = 0, releases = 0, searches = 0, word_searches = 0, overlaps = 0;
    int     cand_refresh = 0, port_emptied = 0;
    int     first_level = 0, first_level_due = 0, room_waits = 0;
    initial foreach (linked[i]) linked[i] = 0;
    always @(posedge clk) begin
        if (dut.fifo_count + dut.stage_valid > fifo_peak)
            fifo_peak = dut.fifo_count + dut.stage_valid;
        if (!dut.idle && !dut.clearing) busy_cycles++;
        if (dut.start_head)    heads_started++;
        if (dut.start_grant)   grants_started++;
        if (dut.start_scan)    scans_started++;
        if (dut.start_migrate) migrations_started++;
        if (dut.link_empty_now || dut.state == dut.S_TAIL_WRITE) linked[dut.target_kind]++;
        if (dut.state == dut.S_UNLINK && dut.unlink_return == dut.RET_HEAD) unlinked_present++;
        if (dut.state == dut.S_UNLINK && dut.unlink_return == dut.RET_RELEASE) releases++;
        if (dut.state == dut.S_SEARCH) searches++;
        if (dut.state == dut.S_MAP_READ) word_searches++;
        if (dut.state == dut.S_CAND_WAIT && dut.unlink_alone == 1'b0) cand_refresh++;
        if (dut.state == dut.S_SEARCH_WORD && !dut.summary_any) port_emptied++;
        if (dut.start_overlap) overlaps++;
        if (dut.start_grant && dut.go_first) first_level++;
        if (dut.start_grant && dut.go_first && !dut.guaranteed_credit[dut.go_port]) first_level_due++;
        if (dut.arb_any && dut.quiet == 3'd4 && !gr_valid && !dut.grant_room[dut.arb_port]) room_waits++;
    end

    // =======================================================================
    // Register bus
    // =======================================================================
    task automatic bus_read(input bit [7:0] addr, output bit [31:0] data);
        @(negedge clk);
        bus_addr = addr;
        bus_re   = 1'b1;
        @(negedge clk);
        bus_re   = 1'b0;
        while (!bus_ack) @(negedge clk);
        data = bus_rdata;
    endtask

    task automatic bus_write(input bit [7:0] addr, input bit [31:0] data);
        @(negedge clk);
        bus_addr  = addr;
        bus_wdata = data;
        bus_we    = 1'b1;
        @(negedge clk);
        bus_we    = 1'b0;
    endtask

    task automatic wait_cycles(input int n);
        repeat (n) @(negedge clk);
    endtask

    task automatic wait_idle(input int limit);
        int n = 0;
        while ((!dut.idle || dut.stage_valid || dut.fifo_count != 0 || gr_valid ||
                pending_delay.size() != 0 || line_busy != 0) && n < limit) begin
            @(negedge clk);
            n++;
        end
        if (n >= limit)
            fail("scheduler did not settle");
    endtask

    task automatic wait_grants(input int count, input int limit);
        int n = 0;
        while (grant_log.size() < count && n < limit) begin
            @(negedge clk);
            n++;
        end
        wait_idle(limit);
    endtask

    task automatic wait_empty(input int limit);
        int n = 0;
        bit any = 1'b1;
        while (any && n < limit) begin
            repeat (1000) @(negedge clk);
            n += 1000;
            any = 1'b0;
            foreach (entry[i]) if (entry[i].present) any = 1'b1;
        end
        wait_idle(limit);
    endtask

    task automatic expect_grants(input string name, input int expected [$]);
        if (grant_log.size() != expected.size()) begin
            fail($sformatf("%s: %0d grants, %0d expected", name, grant_log.size(), expected.size()));
        end else begin
            foreach (expected[i])
                if (grant_log[i] != expected[i])
                    fail($sformatf("%s: grant %0d is flow %0d, flow %0d expected",
                                   name, i, grant_log[i], expected[i]));
        end
        $display("%0d %s: grants %p", cycle, name, grant_log);
        grant_log.delete();
        grant_cycle.delete();
    endtask

    // Two maximum frames on port 1 take all 384 words of grant-ahead while
    // the line is held
    task automatic block_line();
        line_hold = 1'b1;
        send_head(900, 1, now - 300, now - 290, 1522);
        send_head(901, 1, now - 300, now - 289, 1522);
        wait_cycles(40);
        if (dut.outstanding != 7'd2 || dut.granted_words != 10'd384)
            fail($sformatf("line block: %0d grants and %0d words outstanding",
                           dut.outstanding, dut.granted_words));
    endtask

    task automatic release_line();
        wait_cycles(40);
        line_hold = 1'b0;
        wait_idle(20000);
        begin
            int kept [$];
            foreach (grant_log[i])
                if (grant_log[i] != 900 && grant_log[i] != 901)
                    kept.push_back(grant_log[i]);
            grant_log = kept;
        end
    endtask

    function automatic bit [31:0] granule_at(input int granules);
        bit [31:0] t = now + granules * 256;
        return {t[31:8], 8'd0};
    endfunction

    // Deadline d granules from now, as core time
    function automatic bit [31:0] ahead(input int granules);
        return now + granules * 256;
    endfunction

    // =======================================================================
    // Scenarios
    // =======================================================================
    bit [31:0] level;
    bit [31:0] value;
    int        order [$];
    int        seed;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        foreach (entry[i]) begin
            entry[i].present = 1'b0;
            entry[i].removed = -1000;
        end

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        if (!clearing)
            fail("no table clearing after reset");
        while (clearing) @(negedge clk);

        // -------------------------------------------------------------------
        // EDF order within one port. Two frames on port 1 fill the grant
        // slots while the line is held, so every head is in place before
        // the first decision. 14 has an earlier deadline than 12 in the same
        // granule but arrives later.
        port_rate[9:0] = 10'd500;
        wait_cycles(3000);
        block_line();
        send_head(10, 0, now - 300, ahead(40), 200);
        send_head(11, 0, now - 300, ahead(30), 200);
        send_head(12, 0, now - 300, granule_at(10) + 200, 200);
        send_head(13, 0, now - 300, ahead(20), 200);
        send_head(14, 0, now - 300, granule_at(10) + 50, 200);
        send_head(15, 0, now - 300, ahead(5), 200);
        release_line();
        expect_grants("edf one port", '{15, 12, 14, 13, 11, 10});

        // -------------------------------------------------------------------
        // Release timing: a head released 20 granules ahead, between two
        // boundaries, is not granted before R and is granted soon after the
        // next boundary.
        begin
            bit [31:0] release_at;
            release_at = granule_at(20) + 32'd1;
            send_head(20, 0, release_at, release_at + 5000, 100);
            wait_grants(1, 20000);
            expect_grants("release", '{20});
            if (time_before(grant_time_of_last, boundary(release_at)))
                fail("release: granted before the first boundary after R");
            if (!time_before(grant_time_of_last, boundary(release_at) + 32'd300))
                fail($sformatf("release: granted %0d cycles after the first boundary after R",
                               grant_time_of_last - boundary(release_at)));
        end

        // -------------------------------------------------------------------
        // Releases 1.6 ms and 3.1 ms ahead pass through the coarse wheel
        begin
            bit [31:0] release_at;
            release_at = ahead(1500);
            send_head(21, 1, release_at, release_at + 2000, 64);
            send_head(22, 1, release_at - 256 * 700, release_at + 1000, 64);
            wait_grants(2, 500000);
            expect_grants("far release", '{22, 21});
            if (time_before(grant_time_of_last, boundary(release_at)))
                fail("far release: granted before R");
            if (!time_before(grant_time_of_last, boundary(release_at) + 32'd300))
                fail("far release: granted late");
        end

        // -------------------------------------------------------------------
        // Coarse wheel: three heads in one slot, others spread over the
        // 16.8 ms span, and one 17.6 ms ahead, beyond it, which is moved on
        // once more before its release. Each is granted within 300 cycles
        // of the first boundary after its R and not before.
        begin
            int        far_flow [8];
            bit [31:0] far_release [8];
            int        far_granules [8] = '{700, 1030, 1100, 1200, 2600, 6000, 8500, 9000};
            foreach (far_flow[i]) begin
                far_flow[i]    = 60 + i;
                far_release[i] = ahead(far_granules[i]);
                send_head(far_flow[i], 1, far_release[i], far_release[i] + 256 * 50, 64);
            end
            foreach (far_flow[i]) begin
                int n;
                n = 0;
                while (grant_log.size() < i + 1 && n < 3000000) begin
                    @(negedge clk);
                    n++;
                end
                if (grant_log.size() < i + 1) begin
                    fail($sformatf("coarse wheel: flow %0d never granted", far_flow[i]));
                end else begin
                    bit [31:0] start;
                    start = boundary(far_release[i]);
                    if (grant_log[i] != far_flow[i])
                        fail($sformatf("coarse wheel: grant %0d is flow %0d", i, grant_log[i]));
                    if (time_before(grant_time_of_last, start) ||
                        !time_before(grant_time_of_last, start + 32'd300))
                        fail($sformatf("coarse wheel: flow %0d granted %0d cycles from its release granule",
                                       far_flow[i], $signed(grant_time_of_last - start)));
                end
            end
            wait_idle(20000);
            $display("%0d coarse wheel: grants %p", cycle, grant_log);
            grant_log.delete();
        end

        // -------------------------------------------------------------------
        // Replace and remove: 31 is re-timed to the front, 32 is removed
        block_line();
        send_head(30, 0, now - 300, ahead(10), 100);
        send_head(31, 0, now - 300, ahead(30), 100);
        send_head(32, 0, now - 300, ahead(5), 100);
        send_head(33, 0, now - 300, ahead(20), 100);
        send_head(31, 0, now - 300, ahead(2), 100);
        send_remove(32);
        release_line();
        expect_grants("replace and remove", '{31, 30, 33});

        // -------------------------------------------------------------------
        // Two ports and buckets. Port 2 has no guaranteed rate and port 3 has
        // 100 steps (0.2 bytes per cycle). Both cap buckets are full and no
        // deadline passes during the test. 40 wins at level one by deadline
        // and leaves port 2's guaranteed bucket negative. 42 and 43 follow at
        // level one although 41 is earlier, until port 3's guaranteed bucket
        // is negative too. Then 41 and 44 go at level two by deadline and
        // leave the guaranteed buckets alone.
        port_rate = {10'd100, 10'd0, 10'd0, 10'd500};
        wait_cycles(8000);
        bus_read(8'h02, level);
        if (level != 32'd0) fail($sformatf("bucket: port 2 guaranteed level %0d, 0 expected", $signed(level)));
        bus_read(8'h03, level);
        if (level != 32'd1542) fail($sformatf("bucket: port 3 guaranteed level %0d, 1542 expected", level));
        bus_read(8'h06, level);
        if (level != 32'd3084) fail($sformatf("bucket: port 2 cap level %0d, 3084 expected", level));
        block_line();
        send_head(40, 2, now - 300, ahead(300), 1000);
        send_head(41, 2, now - 300, ahead(310), 1000);
        send_head(42, 3, now - 300, ahead(320), 1000);
        send_head(43, 3, now - 300, ahead(330), 1000);
        send_head(44, 3, now - 300, ahead(340), 1000);
        release_line();
        expect_grants("buckets", '{40, 42, 43, 41, 44});
        bus_read(8'h02, level);
        $display("%0d buckets: port 2 guaranteed level %0d", cycle, $signed(level));
        if (level != 32'hFFFF_FC04) fail($sformatf("bucket: port 2 guaranteed level %0d, -1020 expected", $signed(level)));
        bus_read(8'h0A, value);
        if (value != 32'd2) fail($sformatf("GRANTS_2 %0d, 2 expected", value));
        bus_read(8'h0B, value);
        if (value != 32'd3) fail($sformatf("GRANTS_3 %0d, 3 expected", value));

        // -------------------------------------------------------------------
        // Passed deadlines and the floor. Port 2's guaranteed bucket stays
        // negative, but its heads are due, so they compete at level one and
        // go before port 3's later one. Their charges stop at -1,542 bytes.
        wait_cycles(6000);
        bus_read(8'h03, level);
        if ($signed(level) < 0) fail($sformatf("due: port 3 guaranteed level %0d", $signed(level)));
        block_line();
        send_head(46, 2, now - 1000, now - 256, 300);
        send_head(47, 2, now - 1000, now - 200, 300);
        send_head(48, 3, now - 300, ahead(100), 300);
        release_line();
        expect_grants("due", '{46, 47, 48});
        bus_read(8'h02, level);
        if (level != 32'hFFFF_F9FA) fail($sformatf("due: port 2 guaranteed level %0d, -1542 expected", $signed(level)));

        // -------------------------------------------------------------------
        // Lateness monitor: a head 10 granules late
        bus_write(8'h11, 32'd0);
        bus_read(8'h0C, value);
        send_head(50, 0, now - 5000, now - 2560, 64);
        wait_grants(1, 20000);
        grant_log.delete();
        bus_read(8'h0C, level);
        if (level != value + 1) fail($sformatf("LATE_FRAMES_0 %0d, %0d expected", level, value + 1));
        bus_read(8'h11, level);
        if (level < 32'd2560 || level > 32'd2700) fail($sformatf("LATENESS_MAX %0d", level));
        bus_read(8'h12, level);
        if (level != 32'd0) fail($sformatf("OUTSTANDING %0d", level));
        if (dut.granted_words != 10'd0) fail($sformatf("%0d words outstanding", dut.granted_words));

        // -------------------------------------------------------------------
        // Head burst: 300 heads, one every burst_gap cycles, with the line
        // held, so the sequencer only places heads. Half are due, half wait
        // up to 40 granules.
        begin
            longint start_busy;
            int     start_heads;
            int     gap;
            start_busy = busy_cycles;
            start_heads = heads_started;
            if (!$value$plusargs("burst_gap=%d", gap)) gap = 6;
            fifo_peak = 0;
            block_line();
            for (int i = 0; i < 300; i++) begin
                bit [31:0] rel;
                rel = (i % 2) ? now - 100 : now + 256 * (i % 40);
                send_head(200 + i, i % 2, rel, rel + 256 * (5 + i % 50), 64);
                wait_cycles(gap - 2);
            end
            wait_cycles(200);
            $display("%0d burst: one head per %0d cycles, FIFO peak %0d of 9, %0.1f busy cycles per head",
                     cycle, gap, fifo_peak, real'(busy_cycles - start_busy) / real'(heads_started - start_heads));
            release_line();
            wait_empty(2000000);
            grant_log.delete();
        end

        // -------------------------------------------------------------------
        // Random traffic on two ports with replaces, removes, late and far
        // heads. Every decision is checked against the settled entries.
        port_rate = {10'd0, 10'd0, 10'd250, 10'd250};
        random_traffic(64, 200000);
        wait_empty(3000000);
        for (int i = 0; i < 1024; i++)
            if (entry[i].present) fail($sformatf("random: flow %0d never granted", i));
        bus_read(8'h13, value);
        if (value != 32'd0) fail($sformatf("status %h", value));

        $display("%0d operations: %0d heads (%0d overlapped), %0d grants, %0d scans, %0d migrations, %0d busy cycles",
                 cycle, heads_started + overlaps, overlaps, grants_started, scans_started, migrations_started,
                 busy_cycles);
        $display("%0d coverage: links fine %0d coarse %0d deadline %0d, replaced or removed %0d, released %0d",
                 cycle, linked[1], linked[2], linked[3], unlinked_present, releases);
        $display("%0d coverage: candidate refresh in granule %0d, searches %0d, across words %0d, port emptied %0d",
                 cycle, cand_refresh, searches, word_searches, port_emptied);
        $display("%0d coverage: first-level grants %0d (%0d due with negative guaranteed credit), cycles waiting for grant-ahead room %0d",
                 cycle, first_level, first_level_due, room_waits);
        $display("%0d scheduler bench: %0d grants, %0d not checked after a replace, %0d after a remove, %0d errors",
                 cycle, grant_count, skipped, raced, errors);
        if (errors == 0) $display("PASS");
        else             $display("FAIL");
        $finish;
    end

    bit [31:0] grant_time_of_last;
    always @(posedge clk) if (gr_valid && gr_ready) grant_time_of_last <= now;

    // The engine's own rules: a flow offers its next head after its grant
    task automatic random_traffic(input int flows, input int length_cycles);
        longint stop = cycle + length_cycles;
        while (cycle < stop) begin
            int f = $urandom_range(flows - 1) + 100;
            int r = $urandom_range(99);
            int gap = 2 + $urandom_range(8);
            int port = f % 2;
            int len = 64 + $urandom_range(1458);
            bit [31:0] rel;
            bit [31:0] dl;
            if (r < 60)
                rel = now - $urandom_range(3000);
            else if (r < 90)
                rel = now + $urandom_range(256 * 40);
            else
                rel = now + $urandom_range(256 * 2000);
            dl = rel + 256 * $urandom_range(1, 60);
            if (r < 3) begin
                send_remove(f);
            end else if (!entry[f].present || r < 10) begin
                send_head(f, port, rel, dl, len);
            end
            repeat (gap) @(negedge clk);
        end
    endtask

endmodule
