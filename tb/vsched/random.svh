// ===========================================================================
// random.svh : seeded traffic on four ports against the reference
// ===========================================================================

    // =======================================================================
    // Lateness bound
    // =======================================================================
    // Grant lateness is held to the terms of the datasheet bound that lie
    // before the grant: deadline granule and release granule (256 cycles
    // each), blocking and grant-ahead (1,859 cycles), the read delay of the
    // encapsulator model (at most 125 cycles, the SRAM read start term), the
    // early release excess X / C and the credit term of each frame.
    localparam int BOUND_FIXED  = 256 + 256 + 1859 + 125;
    localparam int RUN_CYCLES   = 240000;
    localparam int DRAIN_CYCLES = 400000;
    localparam int RANDOM_FLOWS = 56;

    int          random_rate    [RANDOM_FLOWS];
    int          random_port    [RANDOM_FLOWS];
    int          random_shortest[RANDOM_FLOWS];
    int          random_longest [RANDOM_FLOWS];
    longint      random_window  [RANDOM_FLOWS];
    longint      random_finish  [RANDOM_FLOWS];
    longint      random_previous[RANDOM_FLOWS];
    longint      random_arrival [RANDOM_FLOWS];
    longint      random_due     [RANDOM_FLOWS];
    bit          random_waiting [RANDOM_FLOWS];
    int          random_length  [RANDOM_FLOWS];
    longint      random_eligible[RANDOM_FLOWS];
    logic [31:0] random_release [RANDOM_FLOWS];
    logic [31:0] random_deadline[RANDOM_FLOWS];
    real         port_frame_time[4];
    real         excess_cycles;
    longint      random_cycle_base;
    logic [31:0] random_now_base;
    int          random_heads, random_retimes, random_removes, random_checks;

    function automatic logic [31:0] time_of(input longint absolute);
        return random_now_base + 32'(absolute - random_cycle_base);
    endfunction

    // Rates per port add up to at most 500, and to at most 1,240 on the line
    task automatic random_setup(input int seed);
        int          port_sum [4];
        int          total, p, f, first, left;
        real         rate;
        longint      frame;
        logic [39:0] rates;

        void'($urandom(seed));
        port_sum = '{470, 320, 260, 180};
        for (f = 0; f < RANDOM_FLOWS; f++) random_port[f] = f % 4;

        // One flow at k = 250 with a short window on port 0, the rest split
        for (p = 0; p < 4; p++) begin
            left  = port_sum[p];
            first = 1;
            for (f = p; f < RANDOM_FLOWS; f += 4) begin
                int n;
                n = 0;
                for (int g = f + 4; g < RANDOM_FLOWS; g += 4) n++;
                if (p == 0 && first) random_rate[f] = 250;
                else if (n == 0) random_rate[f] = left;
                else random_rate[f] = 1 + $urandom_range(0, (2 * (left - n)) / (n + 1));
                if (random_rate[f] > left - n) random_rate[f] = left - n;
                left -= random_rate[f];
                first = 0;
            end
        end

        // Frame lengths and release windows
        for (f = 0; f < RANDOM_FLOWS; f++) begin
            case ($urandom_range(0, 3))
                0: begin random_shortest[f] = 64;   random_longest[f] = 64;   end
                1: begin random_shortest[f] = 1522; random_longest[f] = 1522; end
                2: begin random_shortest[f] = 64;   random_longest[f] = 1522; end
                default: begin
                    random_shortest[f] = $urandom_range(64, 1522);
                    random_longest[f]  = random_shortest[f];
                end
            endcase
            frame = (longint'(random_longest[f] + LAYER1_EXTRA) * time_per_byte(random_rate[f])) >> 20;
            if (random_rate[f] >= 250) random_window[f] = (frame / 2 / GRANULE) * GRANULE;
            else random_window[f] = ((frame + 4095) / GRANULE) * GRANULE;
        end

        // Average frame time of each port and the early release excess
        excess_cycles = 0.0;
        for (p = 0; p < 4; p++) begin
            real bytes;
            bytes = 0.0;
            for (f = p; f < RANDOM_FLOWS; f += 4) bytes += real'(random_longest[f] + LAYER1_EXTRA);
            rate = real'(32 * refill(port_sum[p])) / real'(UNIT);
            port_frame_time[p] = bytes / rate;
        end
        for (f = 0; f < RANDOM_FLOWS; f++) begin
            real flow_rate, window, excess;
            frame     = (longint'(random_longest[f] + LAYER1_EXTRA) * time_per_byte(random_rate[f])) >> 20;
            flow_rate = 1048576.0 / real'(time_per_byte(random_rate[f]));
            window    = real'(random_window[f] < frame ? random_window[f] : frame);
            excess    = real'(random_longest[f] + LAYER1_EXTRA) - flow_rate * window;
            if (excess > 0.0) excess_cycles += excess * 1000.0 / 2480.0;
        end

        total = 0;
        rates = '0;
        for (p = 0; p < 4; p++) begin
            rates[10 * p +: 10] = port_sum[p][9:0];
            total += port_sum[p];
        end
        @(negedge clk);
        port_rate = rates;
        $display("  random: %0d flows, port rates %0d %0d %0d %0d (line %0d), X / C %0.0f cycles",
                 RANDOM_FLOWS, port_sum[0], port_sum[1], port_sum[2], port_sum[3], total, excess_cycles);
    endtask

    // Head of flow f from the rules of the datasheet, section 4.7
    function automatic void random_head(input int f);
        longint arrival, eligible, deadline, release_time, frame;
        int     length;
        real    credit;

        length  = $urandom_range(random_shortest[f], random_longest[f]);
        arrival = random_arrival[f] << 20;
        eligible = random_finish[f] > arrival ? random_finish[f] : arrival;
        frame    = longint'(length + LAYER1_EXTRA) * time_per_byte(random_rate[f]);
        deadline = eligible + frame;
        release_time = deadline - (random_window[f] << 20);
        if (release_time < eligible) release_time = eligible;
        random_previous[f] = random_finish[f];
        random_finish[f]   = deadline;
        random_length[f]   = length;
        random_eligible[f] = eligible >> 20;
        random_release[f]  = time_of(release_time >> 20);
        random_deadline[f] = time_of(deadline >> 20);
        credit = port_frame_time[random_port[f]] - real'(frame) / 1048576.0;
        head_bound[f] = BOUND_FIXED + longint'(excess_cycles + 1.0) + (credit > 0.0 ? longint'(credit + 1.0) : 0);
    endfunction

    // =======================================================================
    // Flow state engine model
    // =======================================================================
    longint head_times [4];
    int     head_slot;

    function automatic bit head_allowed();
        return cycle >= head_times[(head_slot + 3) % 4] + 2 && cycle >= head_times[head_slot] + 16;
    endfunction

    task automatic random_traffic(input int seed);
        longint stop;
        int     f, pick;

        void'($urandom(seed * 7919 + 17));
        for (int i = 0; i < 4; i++) head_times[i] = -100;
        head_slot = 0;
        stop = cycle + RUN_CYCLES;
        while (cycle < stop) begin
            @(negedge clk);
            hd_valid        = 1'b0;
            hd_remove       = 1'b0;
            ready_hold_head = 1'b0;
            start_delay     = 40 + $urandom_range(0, 85);

            // Granted flows take their next frame after the sequencer delay
            for (f = 0; f < RANDOM_FLOWS; f++)
                if (flow_granted[f]) begin
                    flow_granted[f]   = 1'b0;
                    random_waiting[f] = 1'b0;
                    random_due[f]     = cycle + 3 + $urandom_range(0, 4);
                    if ($urandom_range(0, 9) < 7)
                        random_arrival[f] = random_arrival[f] + $urandom_range(0, 200);
                    else
                        random_arrival[f] = cycle + $urandom_range(0, 3 * (random_window[f] + 4096));
                end
            if (!head_allowed()) continue;

            // Next head, or a re-time or a remove
            pick = $urandom_range(0, RANDOM_FLOWS - 1);
            for (int n = 0; n < RANDOM_FLOWS; n++) begin
                f = (pick + n) % RANDOM_FLOWS;
                if (!random_waiting[f] && cycle >= random_due[f] && cycle >= random_arrival[f] + 40) begin
                    random_head(f);
                    random_waiting[f] = 1'b1;
                    hd_valid    = 1'b1;
                    hd_flow     = f[9:0];
                    hd_port     = random_port[f][1:0];
                    hd_release  = random_release[f];
                    hd_deadline = random_deadline[f];
                    hd_length   = random_length[f][10:0];
                    random_heads++;
                    break;
                end
            end
            if (!hd_valid && $urandom_range(0, 999) < 5) begin
                f = pick;
                if (random_waiting[f] && entry_present[f] && random_eligible[f] <= cycle) begin
                    hd_valid        = 1'b1;
                    hd_flow         = f[9:0];
                    hd_port         = random_port[f][1:0];
                    hd_release      = random_release[f];
                    hd_deadline     = random_deadline[f];
                    hd_length       = random_length[f][10:0];
                    ready_hold_head = 1'b1;
                    head_bound[f]   = entry_bound[f] + (stall_count - entry_stalls[f]);
                    random_retimes++;
                end else if (random_waiting[f] && entry_present[f] && $urandom_range(0, 3) == 0 &&
                             time_diff(boundary(random_release[f]), now) > 3 * GRANT_INTERVAL) begin
                    hd_valid          = 1'b1;
                    hd_flow           = f[9:0];
                    hd_remove         = 1'b1;
                    ready_hold_head   = 1'b1;
                    random_waiting[f] = 1'b0;
                    random_finish[f]  = random_previous[f];
                    random_due[f]     = cycle + 20 + $urandom_range(0, 40);
                    random_removes++;
                end
            end
            if (hd_valid) begin
                head_times[head_slot] = cycle;
                head_slot = (head_slot + 1) % 4;
            end
        end
        @(negedge clk);
        hd_valid        = 1'b0;
        hd_remove       = 1'b0;
        ready_hold_head = 1'b0;
    endtask

    // Bucket reads during the run, and the charges left open
    task automatic random_monitor(input int seed, input longint stop);
        longint next;

        void'($urandom(seed * 104729 + 5));
        next = cycle + 5000;
        while (cycle < stop) begin
            if (resolve_port.size() > 0) settle_charges();
            else if (cycle >= next) begin
                for (int p = 0; p < 4; p++) begin
                    check_level(0, p, "during the run");
                    check_level(1, p, "during the run");
                    if (resolve_port.size() > 0) settle_charges();
                end
                random_checks++;
                next = cycle + 5000 + $urandom_range(0, 3000);
            end else tick(1);
        end
    endtask

    // =======================================================================
    // random : the rules held on every grant of seeded traffic
    // =======================================================================
    task automatic case_random(input int seed);
        longint stop, drained;
        logic [31:0] value;
        int     busy;

        start_case($sformatf("random_seed_%0d", seed), 32'hFFFE_0000 + 32'(seed) * 32'h0000_1357);
        random_heads   = 0;
        random_retimes = 0;
        random_removes = 0;
        random_checks  = 0;
        random_setup(seed);
        write_register(8'h10, 32'd3000);
        late_threshold_model = 3000;
        @(negedge clk);
        random_cycle_base = cycle;
        random_now_base   = now;
        for (int f = 0; f < RANDOM_FLOWS; f++) begin
            random_finish[f]  = 0;
            random_arrival[f] = cycle + $urandom_range(0, 2000);
            random_due[f]     = cycle;
            random_waiting[f] = 1'b0;
        end
        start_enabled = 1'b1;
        idle_checked  = 1'b1;
        idle_apart    = 1'b1;

        stop = cycle + RUN_CYCLES;
        fork
            random_traffic(seed);
            random_monitor(seed, stop);
        join

        // Drain, after removing the heads that are not due for a long time
        for (int f = 0; f < RANDOM_FLOWS; f++)
            if (entry_present[f] && time_diff(boundary(entry_release[f]), now) > 3 * GRANT_INTERVAL) begin
                send_head(f, 0, 0, 0, 0, 1'b1);
                tick(2);
            end
        drained = 0;
        busy = 1;
        while (busy && drained < DRAIN_CYCLES) begin
            busy = outstanding_frames;
            for (int f = 0; f < RANDOM_FLOWS; f++) if (entry_present[f]) busy++;
            if (resolve_port.size() > 0) settle_charges();
            tick(1);
            drained++;
        end
        if (busy) begin
            string left;
            left = "";
            for (int f = 0; f < RANDOM_FLOWS; f++)
                if (entry_present[f])
                    left = {left, $sformatf(" flow %0d (R %0h, D %0h, sent at cycle %0d)", f, entry_release[f],
                                            entry_deadline[f], entry_arrival[f])};
            error($sformatf("%0d frames outstanding and heads left after the drain:%s", outstanding_frames, left));
        end
        tick(200);
        settle_charges();

        // Registers against the reference
        expect_register(8'h12, 32'd0, "OUTSTANDING after the drain");
        for (int p = 0; p < 4; p++) begin
            expect_register(8'h08 + p[7:0], grants_model[p], $sformatf("GRANTS_%0d", p));
            expect_register(8'h0C + p[7:0], late_model[p], $sformatf("LATE_FRAMES_%0d", p));
            check_level(0, p, "after the drain");
            check_level(1, p, "after the drain");
        end
        read_register(8'h11, value);
        if (longint'(value) < lateness_max_model - 2 || longint'(value) > lateness_max_model + 2)
            error($sformatf("LATENESS_MAX reads %0d, reference %0d", value, lateness_max_model));
        $display("  random: %0d grants (%0d %0d %0d %0d), %0d heads, %0d re-times, %0d removes",
                 log_flow.size(), grants_model[0], grants_model[1], grants_model[2], grants_model[3],
                 random_heads, random_retimes, random_removes);
        $display("  random: worst lateness %0d cycles, worst margin to the bound %0d cycles, late %0d",
                 worst_lateness, worst_margin, late_model[0] + late_model[1] + late_model[2] + late_model[3]);
        $display("  random: peak outstanding %0d words and %0d frames, longest idle %0d cycles",
                 outstanding_peak_words, outstanding_peak_frames, idle_peak);
        $display("  random: %0d bucket reads, %0d grants classed by a register read, %0d gr_ready stall cycles",
                 random_checks * 8, ambiguous_count, stall_count);
        $display("  random: %0d idle stretches above %0d cycles", idle_errors, GRANT_INTERVAL);
        if (idle_errors == 0) begin
            $display("PASS random_idle_seed_%0d", seed);
            cases_passed++;
        end else begin
            $display("FAIL random_idle_seed_%0d: %s", seed, idle_reason);
            cases_failed++;
        end
        end_case();
    endtask
