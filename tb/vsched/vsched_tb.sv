// ===========================================================================
// vsched_tb.sv : slot scheduler bench against a reference of its rules
// ===========================================================================

`timescale 1ns / 1ps

module vsched_tb;

    // =======================================================================
    // Figures of the rules
    // =======================================================================
    localparam int     GRANULE          = 256;
    localparam int     WORD_LIMIT       = 384;
    localparam int     FRAME_LIMIT      = 64;
    localparam int     GUARANTEED_DEPTH = 1542;
    localparam int     GUARANTEED_FLOOR = -1542;
    localparam int     CAP_DEPTH        = 3084;
    localparam int     CAP_RATE         = 500;
    localparam int     LAYER1_EXTRA     = 20;
    localparam longint UNIT             = 64'sd1 << 32;

    // The line limit of 4.31 M grants per second leaves 29 core cycles for
    // one grant. The bench takes this as the age of the state a grant may be
    // decided on and as the delay of a grant on an idle scheduler.
    localparam int     GRANT_INTERVAL   = 29;

    // Register reads of a bucket may differ from the reference by the
    // rounding of the fraction and by the order of fill and charge in one
    // cycle.
    localparam int     LEVEL_SLACK      = 2;

    // A charge may reach the level up to CHARGE_LAG cycles after the grant
    // is taken, and the fill of those cycles is then lost at the depth. The
    // bucket_charges and guaranteed_fill cases allow no lag.
    localparam int     CHARGE_LAG       = 4;

    localparam int     HISTORY          = 128;
    localparam int     FLOWS            = 1024;

    // =======================================================================
    // Clock, time and reset
    // =======================================================================
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [31:0] now = 32'd0;
    longint      cycle = 1000;

    always #4 clk = ~clk;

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
    logic        gr_ready;
    logic [9:0]  gr_flow;
    logic [39:0] port_rate = '0;
    logic        enc_start;
    logic [7:0]  bus_addr = '0;
    logic [31:0] bus_wdata = '0;
    logic        bus_we = 1'b0;
    logic        bus_re = 1'b0;
    logic [31:0] bus_rdata;
    logic        bus_ack;
    logic        late_frame;
    logic        clearing;

    scheduler dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .now         (now),
        .hd_valid    (hd_valid),
        .hd_flow     (hd_flow),
        .hd_port     (hd_port),
        .hd_release  (hd_release),
        .hd_deadline (hd_deadline),
        .hd_length   (hd_length),
        .hd_remove   (hd_remove),
        .gr_valid    (gr_valid),
        .gr_ready    (gr_ready),
        .gr_flow     (gr_flow),
        .port_rate   (port_rate),
        .enc_start   (enc_start),
        .bus_addr    (bus_addr),
        .bus_wdata   (bus_wdata),
        .bus_we      (bus_we),
        .bus_re      (bus_re),
        .bus_rdata   (bus_rdata),
        .bus_ack     (bus_ack),
        .late_frame  (late_frame),
        .clearing    (clearing)
    );

    // Rate table, to hold the reference arithmetic against
    logic [8:0]  rom_addr = '0;
    logic [56:0] rom_data;

    rate_rom rom (
        .clk  (clk),
        .addr (rom_addr),
        .data (rom_data)
    );

    // Grant ready and encapsulator start from the bench processes
    logic ready_case = 1'b1;
    logic ready_hold_head = 1'b0;
    logic ready_hold_check = 1'b0;
    logic start_manual = 1'b0;
    logic start_auto = 1'b0;

    assign gr_ready  = ready_case && !ready_hold_head && !ready_hold_check;
    assign enc_start = start_manual || start_auto;

    // =======================================================================
    // Rule arithmetic
    // =======================================================================
    function automatic longint refill(input int k);
        return (longint'(k) * 64'd268435456 * 64'd99999) / 64'd100000000;
    endfunction

    function automatic longint time_per_byte(input int k);
        return (64'd524288000 * 64'd100001) / (64'd100000 * longint'(k < 1 ? 1 : k));
    endfunction

    function automatic int frame_words(input int length);
        return 1 + (length + 7) / 8;
    endfunction

    function automatic logic [31:0] boundary(input logic [31:0] t);
        return (t + 32'd255) & 32'hFFFF_FF00;
    endfunction

    // Signed difference of two times modulo 2^32
    function automatic int signed time_diff(input logic [31:0] a, input logic [31:0] b);
        return int'(a - b);
    endfunction

    // Signed difference of two deadline granules modulo 2^24
    function automatic int signed granule_diff(input logic [31:0] a, input logic [31:0] b);
        logic [23:0] d;
        d = a[31:8] - b[31:8];
        return int'({{8{d[23]}}, d});
    endfunction

    function automatic longint clamp(input longint value, input longint low, input longint high);
        if (value < low) return low;
        if (value > high) return high;
        return value;
    endfunction

    // =======================================================================
    // Case results
    // =======================================================================
    string  case_name = "";
    int     case_errors = 0;
    string  case_reason = "";
    int     cases_passed = 0;
    int     cases_failed = 0;

    function automatic void error(input string reason);
        if (case_errors == 0) case_reason = reason;
        case_errors++;
        if (case_errors <= 8) $display("  %s: cycle %0d: %s", case_name, cycle, reason);
    endfunction

    // Idle stretches of the arbiter, reported apart in the random run
    bit     idle_apart = 1'b0;
    int     idle_errors = 0;
    string  idle_reason = "";

    function automatic void idle_error(input string reason);
        if (!idle_apart) begin
            error(reason);
            return;
        end
        if (idle_errors == 0) idle_reason = reason;
        idle_errors++;
        if (idle_errors <= 3) $display("  %s: cycle %0d: %s", case_name, cycle, reason);
    endfunction

    // =======================================================================
    // Reference state
    // =======================================================================
    bit          checking = 1'b0;
    bit          entry_present  [FLOWS];
    bit   [1:0]  entry_port     [FLOWS];
    bit   [31:0] entry_release  [FLOWS];
    bit   [31:0] entry_deadline [FLOWS];
    int          entry_length   [FLOWS];
    longint      entry_arrival  [FLOWS];
    longint      entry_visible  [FLOWS];
    longint      entry_sequence [FLOWS];
    longint      entry_bound    [FLOWS];
    longint      entry_stalls   [FLOWS];
    bit          entry_starved  [FLOWS];
    bit          flow_used      [FLOWS];
    int          used_list      [$];
    longint      sequence_count;

    // Lateness bound handed over with the next head of a flow (random run)
    longint      head_bound     [FLOWS];

    // Port buckets in 2^-32 byte, and their values in recent cycles
    longint      guaranteed [4];
    longint      cap        [4];
    longint      guaranteed_history [4][HISTORY];
    longint      cap_history        [4][HISTORY];
    logic [39:0] port_rate_previous;
    logic [39:0] port_rate_older;

    // Grant-ahead
    int          outstanding_words;
    int          outstanding_frames;
    int          outstanding_queue [$];
    int          outstanding_peak_words;
    int          outstanding_peak_frames;

    // Grant in progress
    bit          offer_open;
    bit   [9:0]  offer_flow;
    bit          offer_live;
    bit          offer_first_level;
    bit          offer_ambiguous;

    // Grant log for the directed cases
    int          log_flow  [$];
    longint      log_cycle [$];
    int          log_lateness [$];
    logic [31:0] log_now      [$];

    // Lateness monitor and counters
    int          grants_model [4];
    int          late_model   [4];
    longint      late_threshold_model;
    longint      lateness_max_model;
    int          late_pulses;
    longint      worst_lateness;
    longint      worst_margin;

    // Stalls of gr_ready and idle stretches
    longint      stall_count;
    int          idle_run;
    int          idle_peak;
    bit          idle_checked;

    // Guaranteed charges that the reference could not classify
    int          resolve_port  [$];
    longint      resolve_delta [$];
    int          ambiguous_count;

    // Flows granted, for the random traffic generator
    bit          flow_granted [FLOWS];

    // Encapsulator model
    longint      start_ready [$];
    int          start_words [$];
    int          start_delay = 40;
    real         line_free = 0.0;

    task automatic clear_reference();
        for (int f = 0; f < FLOWS; f++) begin
            entry_present[f] = 1'b0;
            entry_starved[f] = 1'b0;
            flow_used[f]     = 1'b0;
            flow_granted[f]  = 1'b0;
            head_bound[f]    = -1;
        end
        used_list.delete();
        sequence_count = 0;
        for (int p = 0; p < 4; p++) begin
            guaranteed[p]   = 0;
            cap[p]          = 0;
            grants_model[p] = 0;
            late_model[p]   = 0;
            for (int h = 0; h < HISTORY; h++) begin
                guaranteed_history[p][h] = 0;
                cap_history[p][h]        = 0;
            end
        end
        port_rate_previous      = '0;
        port_rate_older         = '0;
        outstanding_words       = 0;
        outstanding_frames      = 0;
        outstanding_queue.delete();
        outstanding_peak_words  = 0;
        outstanding_peak_frames = 0;
        offer_open              = 1'b0;
        log_flow.delete();
        log_cycle.delete();
        log_lateness.delete();
        log_now.delete();
        late_threshold_model    = 0;
        lateness_max_model      = 0;
        late_pulses             = 0;
        worst_lateness          = -(64'sd1 << 40);
        worst_margin            = -(64'sd1 << 40);
        stall_count             = 0;
        idle_run                = 0;
        idle_peak               = 0;
        resolve_port.delete();
        resolve_delta.delete();
        ambiguous_count         = 0;
        start_ready.delete();
        start_words.delete();
        line_free               = 0.0;
    endtask

    // =======================================================================
    // Reference helpers
    // =======================================================================
    function automatic longint level_low(input bit is_cap, input int p, input int window);
        longint value, low;
        low = is_cap ? cap[p] : guaranteed[p];
        for (int a = 0; a <= window; a++) begin
            value = is_cap ? cap_history[p][(cycle - a) % HISTORY] : guaranteed_history[p][(cycle - a) % HISTORY];
            if (value < low) low = value;
        end
        return low;
    endfunction

    function automatic longint level_high(input bit is_cap, input int p, input int window);
        longint value, high;
        high = is_cap ? cap[p] : guaranteed[p];
        for (int a = 0; a <= window; a++) begin
            value = is_cap ? cap_history[p][(cycle - a) % HISTORY] : guaranteed_history[p][(cycle - a) % HISTORY];
            if (value > high) high = value;
        end
        return high;
    endfunction

    // The bucket may differ from the reference by one cycle of fill, from
    // the order of fill and charge and from the cycle a new rate applies.
    function automatic longint fill_step(input bit is_cap, input int p);
        int rate;
        if (is_cap) return 32 * refill(CAP_RATE);
        rate = port_rate[10 * p +: 10];
        if (port_rate_previous[10 * p +: 10] > rate) rate = port_rate_previous[10 * p +: 10];
        if (port_rate_older[10 * p +: 10] > rate) rate = port_rate_older[10 * p +: 10];
        return 32 * refill(rate);
    endfunction

    // Margin below the reference within which a bucket may still read
    // negative
    bit strict_levels = 1'b0;

    function automatic longint lag_margin(input bit is_cap, input int p);
        return (strict_levels ? 1 : 1 + CHARGE_LAG) * fill_step(is_cap, p);
    endfunction

    // Entry x is ahead of entry y in one deadline calendar
    function automatic bit ahead(input int x, input int y);
        int signed g;
        g = granule_diff(entry_deadline[x], entry_deadline[y]);
        if (g != 0) return g < 0;
        if (entry_visible[x] + GRANT_INTERVAL < entry_visible[y]) return 1'b1;
        return entry_visible[x] == entry_visible[y] && entry_sequence[x] < entry_sequence[y];
    endfunction

    // First entry of port q that the arbiter has surely seen, or -1
    function automatic int surely_first(input int q);
        int best;
        best = -1;
        foreach (used_list[i]) begin
            int x;
            x = used_list[i];
            if (entry_present[x] && entry_port[x] == q[1:0] && entry_visible[x] <= cycle - GRANT_INTERVAL)
                if (best < 0 || granule_diff(entry_deadline[x], entry_deadline[best]) < 0 ||
                    (granule_diff(entry_deadline[x], entry_deadline[best]) == 0 &&
                     (entry_visible[x] < entry_visible[best] ||
                      (entry_visible[x] == entry_visible[best] && entry_sequence[x] < entry_sequence[best]))))
                    best = x;
        end
        return best;
    endfunction

    // =======================================================================
    // Grant offer
    // =======================================================================
    function automatic void check_offer(input int f);
        int          p, q, x, words;
        bit          cap_possible, first_possible, first_sure, second_sure;
        bit [31:0]   d;

        offer_live        = entry_present[f];
        offer_first_level = 1'b0;
        offer_ambiguous   = 1'b0;
        if (!entry_present[f]) begin
            error($sformatf("grant of flow %0d, which has no live entry", f));
            return;
        end
        p     = entry_port[f];
        d     = entry_deadline[f];

        // Release
        if (time_diff(now, boundary(entry_release[f])) < 0)
            error($sformatf("flow %0d granted at now %0h before the release boundary of R = %0h",
                            f, now, entry_release[f]));

        // Deadline order within the port
        foreach (used_list[i]) begin
            x = used_list[i];
            if (x != f && entry_present[x] && entry_port[x] == p[1:0] &&
                entry_visible[x] <= cycle - GRANT_INTERVAL && ahead(x, f))
                error($sformatf("flow %0d (D %0h) granted ahead of flow %0d (D %0h) on port %0d",
                                f, d, x, entry_deadline[x], p));
        end

        // Port buckets
        cap_possible   = level_high(1, p, GRANT_INTERVAL) + fill_step(1, p) >= 0;
        first_possible = level_high(0, p, GRANT_INTERVAL) + fill_step(0, p) >= 0 || time_diff(d, now) <= 0;
        first_sure     = level_low(0, p, GRANT_INTERVAL) >= lag_margin(0, p) ||
                         time_diff(d, now - GRANT_INTERVAL) <= 0;
        second_sure    = level_high(0, p, GRANT_INTERVAL) + fill_step(0, p) < 0 && time_diff(d, now) > 0;
        if (!cap_possible)
            error($sformatf("flow %0d granted on port %0d with the cap bucket at %0d bytes",
                            f, p, cap[p] / UNIT));
        for (q = 0; q < 4; q++) begin
            bit q_cap_sure, q_first_sure;
            if (q == p) continue;
            x = surely_first(q);
            if (x < 0) continue;
            q_cap_sure   = level_low(1, q, GRANT_INTERVAL) >= lag_margin(1, q);
            q_first_sure = q_cap_sure && (level_low(0, q, GRANT_INTERVAL) >= lag_margin(0, q) ||
                                          time_diff(entry_deadline[x], now - GRANT_INTERVAL) <= 0);
            if (q_first_sure && !first_possible)
                error($sformatf("second-level grant to port %0d (flow %0d) while port %0d qualified at the first level (flow %0d)",
                                p, f, q, x));
            else if (q_first_sure && granule_diff(entry_deadline[x], d) < 0)
                error($sformatf("flow %0d on port %0d (D %0h) granted while flow %0d on port %0d had an earlier deadline (D %0h) at the first level",
                                f, p, d, x, q, entry_deadline[x]));
            else if (!first_possible && q_cap_sure && granule_diff(entry_deadline[x], d) < 0)
                error($sformatf("second-level grant to flow %0d on port %0d (D %0h) while flow %0d on port %0d had an earlier deadline (D %0h) and cap credit",
                                f, p, d, x, q, entry_deadline[x]));
        end
        if (first_sure)
            offer_first_level = 1'b1;
        else if (second_sure)
            offer_first_level = 1'b0;
        else begin
            offer_ambiguous   = 1'b1;
            offer_first_level = guaranteed[p] >= 0 || time_diff(d, now) <= 0;
        end

        // Grant-ahead
        words = frame_words(entry_length[f]);
        if (outstanding_words != 0 && outstanding_words + words > WORD_LIMIT)
            error($sformatf("flow %0d granted with %0d words outstanding and %0d words of its own",
                            f, outstanding_words, words));
        if (outstanding_frames >= FRAME_LIMIT)
            error($sformatf("flow %0d granted with %0d frames outstanding", f, outstanding_frames));
    endfunction

    // =======================================================================
    // Grant taken
    // =======================================================================
    function automatic void take_grant(input int f);
        int     p, words, lateness;
        longint charge, held, bound;

        flow_granted[f] = 1'b1;
        log_flow.push_back(f);
        log_cycle.push_back(cycle);
        log_now.push_back(now);
        if (!offer_live) begin
            log_lateness.push_back(0);
            return;
        end
        p        = entry_port[f];
        words    = frame_words(entry_length[f]);
        charge   = longint'(entry_length[f] + LAYER1_EXTRA) * UNIT;
        lateness = time_diff(now, entry_deadline[f]);
        log_lateness.push_back(lateness);

        // Buckets
        cap[p] = cap[p] - charge;
        held = guaranteed[p];
        if (offer_first_level)
            guaranteed[p] = clamp(guaranteed[p] - charge, longint'(GUARANTEED_FLOOR) * UNIT, guaranteed[p]);
        if (offer_ambiguous) begin
            ambiguous_count++;
            resolve_port.push_back(p);
            resolve_delta.push_back(offer_first_level ? held - guaranteed[p]
                                    : guaranteed[p] - clamp(guaranteed[p] - charge,
                                                            longint'(GUARANTEED_FLOOR) * UNIT, guaranteed[p]));
        end

        // Grant-ahead
        outstanding_words  += words;
        outstanding_frames += 1;
        outstanding_queue.push_back(words);
        if (outstanding_words > outstanding_peak_words) outstanding_peak_words = outstanding_words;
        if (outstanding_frames > outstanding_peak_frames) outstanding_peak_frames = outstanding_frames;
        start_ready.push_back(cycle + start_delay);
        start_words.push_back(words);

        // Lateness monitor
        grants_model[p]++;
        if (longint'(lateness) > late_threshold_model) late_model[p]++;
        if (lateness > 0 && longint'(lateness) > lateness_max_model) lateness_max_model = lateness;
        if (longint'(lateness) > worst_lateness) worst_lateness = lateness;

        // Lateness bound of the random run
        if (entry_bound[f] >= 0) begin
            bound = entry_bound[f] + (stall_count - entry_stalls[f]);
            if (longint'(lateness) - bound > worst_margin) worst_margin = longint'(lateness) - bound;
            if (longint'(lateness) > bound && !entry_starved[f])
                error($sformatf("flow %0d on port %0d granted %0d cycles after D, above its bound of %0d",
                                f, p, lateness, bound));
        end

        entry_present[f] = 1'b0;
    endfunction

    // =======================================================================
    // Head from the flow state engine
    // =======================================================================
    function automatic void take_head();
        int      f;
        int signed wait_cycles;

        f = hd_flow;
        if (!flow_used[f]) begin
            flow_used[f] = 1'b1;
            used_list.push_back(f);
        end
        if (hd_remove) begin
            entry_present[f] = 1'b0;
            return;
        end
        entry_present[f]  = 1'b1;
        entry_port[f]     = hd_port;
        entry_release[f]  = hd_release;
        entry_deadline[f] = hd_deadline;
        entry_length[f]   = hd_length;
        entry_arrival[f]  = cycle;
        entry_sequence[f] = sequence_count++;
        entry_starved[f]  = 1'b0;
        wait_cycles = time_diff(boundary(hd_release), now);
        entry_visible[f]  = cycle + (wait_cycles > 0 ? wait_cycles : 0);
        entry_bound[f]    = head_bound[f];
        entry_stalls[f]   = stall_count;
    endfunction

    // =======================================================================
    // Reference cycle
    // =======================================================================
    function automatic void reference_cycle();
        bit     handshake, grantable;
        int     example;
        longint fill;

        for (int p = 0; p < 4; p++) begin
            guaranteed_history[p][cycle % HISTORY] = guaranteed[p];
            cap_history[p][cycle % HISTORY]        = cap[p];
        end

        // Frames started by the encapsulator
        if (enc_start) begin
            if (outstanding_queue.size() == 0)
                error("enc_start with no grant outstanding");
            else begin
                outstanding_words  -= outstanding_queue.pop_front();
                outstanding_frames -= 1;
            end
        end

        // Grant offer, hold and handshake
        handshake = gr_valid && gr_ready;
        if (offer_open && !gr_valid)
            error($sformatf("grant of flow %0d withdrawn before it was taken", offer_flow));
        if (offer_open && gr_valid && gr_flow != offer_flow)
            error($sformatf("gr_flow changed from %0d to %0d while the grant was held", offer_flow, gr_flow));
        if (gr_valid && !offer_open) begin
            offer_flow = gr_flow;
            check_offer(gr_flow);
        end
        if (handshake) take_grant(gr_flow);
        offer_open = gr_valid && !gr_ready;
        if (!gr_ready) stall_count++;
        if (late_frame) late_pulses++;

        // Heads
        if (hd_valid) take_head();

        // Bucket fill, at the rate of two cycles before, because the
        // scheduler registers port_rate on entry
        for (int p = 0; p < 4; p++) begin
            fill = 32 * refill(port_rate_older[10 * p +: 10]);
            guaranteed[p] = clamp(guaranteed[p] + fill, -(64'sd1 << 62), longint'(GUARANTEED_DEPTH) * UNIT);
            cap[p]        = clamp(cap[p] + 32 * refill(CAP_RATE), -(64'sd1 << 62), longint'(CAP_DEPTH) * UNIT);
        end
        port_rate_older    = port_rate_previous;
        port_rate_previous = port_rate;

        // Idle arbiter while a head could be granted and no head arrives
        grantable = 1'b0;
        example   = -1;
        foreach (used_list[i]) begin
            int x;
            x = used_list[i];
            if (entry_present[x] && entry_visible[x] <= cycle &&
                cap[entry_port[x]] >= lag_margin(1, entry_port[x]) &&
                (outstanding_words == 0 || outstanding_words + frame_words(1522) <= WORD_LIMIT) &&
                outstanding_frames < FRAME_LIMIT) begin
                grantable = 1'b1;
                if (example < 0) example = x;
            end
        end
        if (grantable && !gr_valid && !hd_valid) idle_run++;
        else idle_run = 0;
        if (idle_run > idle_peak) idle_peak = idle_run;
        if (idle_checked && idle_run == GRANT_INTERVAL + 1)
            idle_error($sformatf("no grant for %0d cycles while flow %0d on port %0d could be granted (R %0h, D %0h, released %0d cycles ago, cap %0d bytes, %0d words outstanding)",
                            idle_run, example, entry_port[example], entry_release[example], entry_deadline[example],
                            cycle - entry_visible[example], cap[entry_port[example]] / UNIT, outstanding_words));

        // Heads past their lateness bound
        foreach (used_list[i]) begin
            int x;
            x = used_list[i];
            if (entry_present[x] && entry_bound[x] >= 0 && !entry_starved[x] &&
                longint'(time_diff(now, entry_deadline[x])) > entry_bound[x] + (stall_count - entry_stalls[x])) begin
                entry_starved[x] = 1'b1;
                error($sformatf("flow %0d on port %0d not granted %0d cycles after D, its bound",
                                x, entry_port[x], entry_bound[x]));
            end
        end
    endfunction

    always @(posedge clk) begin
        if (checking) reference_cycle();
        now   <= now + 32'd1;
        cycle = cycle + 1;
    end

    // =======================================================================
    // Encapsulator model
    // =======================================================================
    // A frame starts once its read delay has passed and the line has sent the
    // frame before it at 310 words per 1,000 cycles.
    bit start_enabled = 1'b0;

    always @(negedge clk) begin
        start_auto = 1'b0;
        if (start_enabled && start_ready.size() > 0 && cycle >= start_ready[0] && real'(cycle) >= line_free) begin
            start_auto = 1'b1;
            line_free  = real'(cycle) + real'(start_words[0]) * 1000.0 / 310.0;
            void'(start_ready.pop_front());
            void'(start_words.pop_front());
        end
    end

    // =======================================================================
    // Bench drivers
    // =======================================================================
    task automatic tick(input int count = 1);
        repeat (count) @(negedge clk);
    endtask

    task automatic send_head(input int flow, input int port, input logic [31:0] release_time,
                             input logic [31:0] deadline, input int length, input bit remove = 1'b0,
                             input bit hold_ready = 1'b0);
        @(negedge clk);
        hd_valid        = 1'b1;
        hd_flow         = flow[9:0];
        hd_port         = port[1:0];
        hd_release      = release_time;
        hd_deadline     = deadline;
        hd_length       = length[10:0];
        hd_remove       = remove;
        ready_hold_head = hold_ready;
        @(negedge clk);
        hd_valid        = 1'b0;
        hd_remove       = 1'b0;
        ready_hold_head = 1'b0;
    endtask

    longint last_start_cycle;

    // A manual start takes the oldest frame from the encapsulator model
    task automatic pulse_start();
        @(negedge clk);
        start_manual = 1'b1;
        last_start_cycle = cycle;
        if (start_ready.size() > 0) begin
            void'(start_ready.pop_front());
            void'(start_words.pop_front());
        end
        @(negedge clk);
        start_manual = 1'b0;
    endtask

    task automatic set_rates(input int r0, input int r1, input int r2, input int r3);
        @(negedge clk);
        port_rate = {r3[9:0], r2[9:0], r1[9:0], r0[9:0]};
    endtask

    // Register access, with the cycles of the strobe and the acknowledge
    longint bus_strobe_cycle;
    longint bus_ack_cycle;

    task automatic bus_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] value);
        int waited;
        @(negedge clk);
        bus_addr  = address;
        bus_wdata = data;
        bus_we    = write;
        bus_re    = !write;
        bus_strobe_cycle = cycle;
        @(negedge clk);
        bus_we = 1'b0;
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

    task automatic read_register(input logic [7:0] address, output logic [31:0] value);
        bus_access(1'b0, address, 32'd0, value);
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        bus_access(1'b1, address, data, ignored);
    endtask

    // A bucket read agrees with the reference at some cycle between the one
    // before the strobe and the acknowledge.
    function automatic bit level_matches(input bit is_cap, input int p, input logic [31:0] value,
                                         input longint offset);
        longint level, low, high;
        low  = 64'sd1 << 62;
        high = -(64'sd1 << 62);
        for (longint c = bus_strobe_cycle - 1 - (strict_levels ? 0 : CHARGE_LAG); c <= bus_ack_cycle; c++) begin
            level = (is_cap ? cap_history[p][c % HISTORY] : guaranteed_history[p][c % HISTORY]) + offset;
            if (c == cycle) level = (is_cap ? cap[p] : guaranteed[p]) + offset;
            if (level < low) low = level;
            if (level > high) high = level;
        end
        return longint'(int'(value)) * UNIT >= low - longint'(LEVEL_SLACK) * UNIT - lag_margin(is_cap, p) + fill_step(is_cap, p) &&
               longint'(int'(value)) * UNIT <= high + longint'(LEVEL_SLACK) * UNIT;
    endfunction

    task automatic check_level(input bit is_cap, input int p, input string label);
        logic [31:0] value;
        string       bucket;
        bucket = is_cap ? "CAP" : "GUARANTEED";
        read_register(is_cap ? 8'h04 + p[7:0] : 8'h00 + p[7:0], value);
        if (!level_matches(is_cap, p, value, 0))
            error($sformatf("%s: %s_LEVEL_%0d reads %0d bytes, reference %0.3f bytes", label,
                            bucket, p, int'(value),
                            real'(is_cap ? cap[p] : guaranteed[p]) / real'(UNIT)));
    endtask

    // Grants that the reference could not class as first or second level
    // are settled by reading the guaranteed level, on which the two readings
    // differ by the charge. New grants wait meanwhile.
    task automatic settle_charges();
        logic [31:0] value;
        int          p;
        longint      delta;
        while (resolve_port.size() > 0) begin
            p     = resolve_port[0];
            delta = resolve_delta[0];
            ready_hold_check = 1'b1;
            tick(4);
            read_register(8'h00 + p[7:0], value);
            if (delta != 0 && !level_matches(0, p, value, 0)) begin
                if (level_matches(0, p, value, delta))
                    guaranteed[p] = guaranteed[p] + delta;
                else
                    error($sformatf("GUARANTEED_LEVEL_%0d reads %0d bytes, neither reading of the last grant (%0d or %0d)",
                                    p, int'(value), guaranteed[p] / UNIT, (guaranteed[p] + delta) / UNIT));
            end
            void'(resolve_port.pop_front());
            void'(resolve_delta.pop_front());
            ready_hold_check = 1'b0;
        end
    endtask

    // =======================================================================
    // Case frame
    // =======================================================================
    task automatic start_case(input string name, input logic [31:0] start_time);
        int waited;
        @(negedge clk);
        checking     = 1'b0;
        rst_n        = 1'b0;
        case_name    = name;
        case_errors  = 0;
        case_reason  = "";
        hd_valid     = 1'b0;
        hd_remove    = 1'b0;
        bus_we       = 1'b0;
        bus_re       = 1'b0;
        port_rate    = '0;
        ready_case   = 1'b1;
        start_manual = 1'b0;
        start_enabled = 1'b0;
        idle_checked = 1'b0;
        start_delay  = 40;
        strict_levels = 1'b0;
        idle_apart   = 1'b0;
        idle_errors  = 0;
        idle_reason  = "";
        clear_reference();
        tick(4);
        now   = start_time;
        rst_n = 1'b1;
        checking = 1'b1;
        waited = 0;
        @(negedge clk);
        while (clearing && waited < 20000) begin
            @(negedge clk);
            waited++;
        end
        if (clearing) error("clearing still high 20,000 cycles after reset");
        else if (waited > 4098) error($sformatf("the clearing sweep took %0d cycles", waited));
    endtask

    task automatic end_case();
        tick(2);
        settle_charges();
        if (case_errors == 0) begin
            $display("PASS %s", case_name);
            cases_passed++;
        end else begin
            $display("FAIL %s: %s", case_name, case_reason);
            cases_failed++;
        end
        checking = 1'b0;
    endtask

    // Wait for the n-th grant of the case, or fail after a time-out
    task automatic wait_grants(input int count, input int limit, input string label);
        int waited;
        waited = 0;
        while (log_flow.size() < count && waited < limit) begin
            @(negedge clk);
            waited++;
        end
        if (log_flow.size() < count)
            error($sformatf("%s: %0d of %0d grants after %0d cycles", label, log_flow.size(), count, limit));
    endtask

    // Expect no further grant for a number of cycles
    task automatic expect_quiet(input int cycles, input string label);
        int count;
        count = log_flow.size();
        tick(cycles);
        if (log_flow.size() != count)
            error($sformatf("%s: flow %0d granted", label, log_flow[count]));
    endtask

    `include "cases.svh"
    `include "random.svh"

    // =======================================================================
    // Sequence
    // =======================================================================
    initial begin
        string  only;
        int     seed;
        bit     directed;

        if (!$value$plusargs("case=%s", only)) only = "";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        directed = only == "" || only == "directed";

        if (directed || only == "rate_model")       case_rate_model();
        if (directed || only == "reset_access")     case_reset_access();
        if (directed || only == "edf_order")        case_edf_order();
        if (directed || only == "release")          case_release();
        if (directed || only == "release_burst")    case_release_burst();
        if (directed || only == "release_race")     case_release_race();
        if (directed || only == "head_grant_race")  case_head_grant_race();
        if (directed || only == "replace_remove")   case_replace_remove();
        if (directed || only == "voiding")          case_voiding();
        if (directed || only == "grant_ahead")      case_grant_ahead();
        if (directed || only == "grant_start_cycle") case_grant_start_cycle();
        if (directed || only == "frame_limit")      case_frame_limit();
        if (directed || only == "guaranteed_fill")  case_guaranteed_fill();
        if (directed || only == "bucket_charges")   case_bucket_charges();
        if (directed || only == "two_level")        case_two_level();
        if (directed || only == "second_level_cap")  case_second_level_cap();
        if (directed || only == "lateness")         case_lateness();
        if (directed || only == "reset_counters")   case_reset_counters();
        if (only == "" || only == "random")          case_random(seed);

        $display("%0d passed, %0d failed", cases_passed, cases_failed);
        if (cases_failed != 0 || cases_passed == 0) $fatal(1, "scheduler bench failed");
        $finish;
    end

    initial begin
        #(64'd400_000_000);
        $display("FAIL timeout: bench ran past its simulated time limit");
        $fatal(1, "time-out");
    end

endmodule
