// ===========================================================================
// line_smoke_tb.sv : line loopback smoke test, encapsulator to egress
// ===========================================================================

`timescale 1ns / 1ps

module line_smoke_tb;

    // =======================================================================
    // Bench settings
    // =======================================================================
    localparam MAX_FRAMES  = 4096;
    localparam FRAME_WORDS = 192;

    // Serial delay of each lane in bit periods, lane 0 first
    integer lane_bits [0:4];
    integer clock_bits;

    // Header of the first frame (flow 3, L = 64, sequence 0, deadline out of
    // the stamp's range), with its CRC computed outside the design
    localparam [63:0] FIRST_HEADER = 64'h8000_0001_0003_DD63;

    integer errors;

    // =======================================================================
    // Clocks and resets
    // =======================================================================
    reg  tx_eclk = 1'b0;
    reg  core_clk = 1'b0;
    wire tx_eclk90;

    always #2 tx_eclk = ~tx_eclk;
    always @(posedge tx_eclk) core_clk <= ~core_clk;
    assign #1 tx_eclk90 = tx_eclk;

    reg  reset_n = 1'b0;
    wire core_rst_n;

    reset_sync core_reset (.clk(core_clk), .arst_n(reset_n), .rst_n(core_rst_n));

    reg  [23:0] now = 24'd0;

    always @(posedge core_clk)
        now <= now + 24'd1;

    // =======================================================================
    // Line loopback with lane skew
    // =======================================================================
    wire [4:0] line_tx_data;
    wire       line_tx_clk;
    reg  [4:0] line_rx_data = 5'd0;
    reg        forwarded = 1'b0;
    reg        clock_run = 1'b1;

    genvar lane_g;
    generate
        for (lane_g = 0; lane_g < 5; lane_g = lane_g + 1) begin : skew
            always @(line_tx_data[lane_g])
                line_rx_data[lane_g] <= #(2.0 * lane_bits[lane_g]) line_tx_data[lane_g];
        end
    endgenerate

    always @(line_tx_clk)
        forwarded <= #(2.0 * clock_bits) line_tx_clk;

    wire [4:0] rx_pins = line_rx_data;

    wire line_rx_eclk = forwarded & clock_run;
    reg  line_rx_clk = 1'b0;

    always @(posedge line_rx_eclk) line_rx_clk <= ~line_rx_clk;

    // Receive clock monitor and reset as the clock control provides them
    reg  line_clk_ok = 1'b0;
    wire rx_rst_n;

    reset_sync rx_reset (.clk(line_rx_clk), .arst_n(reset_n & line_clk_ok), .rst_n(rx_rst_n));

    // =======================================================================
    // Design
    // =======================================================================
    reg         fw_valid = 1'b0;
    wire        fw_ready;
    reg  [63:0] fw_data = 64'd0;
    reg         fw_first = 1'b0;
    reg         fw_last = 1'b0;
    reg  [9:0]  fw_flow = 10'd0;
    reg  [10:0] fw_length = 11'd0;
    reg         fw_errored = 1'b0;
    wire        enc_start;
    reg         gr_take = 1'b0;
    reg  [23:0] gr_deadline = 24'd0;
    wire        pw_ready;
    wire [63:0] pw_word;
    wire        pw_boundary;
    wire        enc_clearing;
    wire        tx_rdi;
    wire        tx_rdi_sent;

    encapsulator encapsulator (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .fw_valid    (fw_valid),
        .fw_ready    (fw_ready),
        .fw_data     (fw_data),
        .fw_first    (fw_first),
        .fw_last     (fw_last),
        .fw_flow     (fw_flow),
        .fw_length   (fw_length),
        .fw_errored  (fw_errored),
        .gr_take     (gr_take),
        .gr_deadline (gr_deadline),
        .enc_start   (enc_start),
        .now         (now),
        .pw_ready    (pw_ready),
        .pw_word     (pw_word),
        .pw_boundary (pw_boundary),
        .clearing    (enc_clearing)
    );

    line_tx line_tx (
        .core_clk     (core_clk),
        .rst_n        (core_rst_n),
        .tx_eclk      (tx_eclk),
        .tx_eclk90    (tx_eclk90),
        .io_rst       (~core_rst_n),
        .pw_ready     (pw_ready),
        .pw_word      (pw_word),
        .pw_boundary  (pw_boundary),
        .rdi          (tx_rdi),
        .rdi_sent     (tx_rdi_sent),
        .line_tx_data (line_tx_data),
        .line_tx_clk  (line_tx_clk)
    );

    wire        dw_valid;
    wire [63:0] dw_word;
    wire        dw_frame_start;
    wire [8:0]  dw_fho;
    wire        line_ok;
    wire        in_frame_core;
    wire        far_rdi_core;
    wire [4:0]  line_stat_addr;
    wire [31:0] line_stat_data;

    line_rx line_rx (
        .line_rx_eclk   (line_rx_eclk),
        .line_rx_clk    (line_rx_clk),
        .rx_rst_n       (rx_rst_n),
        .io_rst         (~rx_rst_n),
        .line_rx_data   (rx_pins),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .line_clk_ok    (line_clk_ok),
        .dw_valid       (dw_valid),
        .dw_word        (dw_word),
        .dw_frame_start (dw_frame_start),
        .dw_fho         (dw_fho),
        .line_ok        (line_ok),
        .in_frame_core  (in_frame_core),
        .far_rdi_core   (far_rdi_core),
        .stat_addr      (line_stat_addr),
        .stat_data      (line_stat_data)
    );

    wire [3:0]  eg_valid;
    wire [63:0] eg_data;
    wire        eg_first;
    wire        eg_last;
    wire [10:0] eg_length;
    wire        eg_errored;
    wire [9:0]  eg_flow;
    wire        eg_hold;
    wire        eg_barrier;
    wire        eg_stamp_ok;
    wire [17:0] eg_playout;
    wire [17:0] sender_now;
    wire [3:0]  eg_abort;
    reg  [51:0] eg_free = {4{13'd4095}};
    reg  [7:0]  bus_addr = 8'd0;
    reg  [31:0] bus_wdata = 32'd0;
    reg         line_bus_we = 1'b0;
    reg         line_bus_re = 1'b0;
    reg         bus_we = 1'b0;
    reg         bus_re = 1'b0;
    wire [31:0] bus_rdata;
    wire        bus_ack;
    wire        demap_clearing;
    wire        discard_event;
    wire [3:0]  high_water_write;
    wire [12:0] high_water_data;
    reg  [127:0] eg_tx_frames = {32'd4004, 32'd3003, 32'd2002, 32'd1001};
    reg  [191:0] eg_tx_bytes  = {48'h0004_0000_0004, 48'h1234_5678_9ABC,
                                 48'h0002_0000_0002, 48'h0001_0000_0001};

    // Egress high water writes seen by the ports
    reg  [3:0]  high_water_seen = 4'd0;
    reg  [12:0] high_water_value = 13'd0;

    always @(posedge core_clk)
        if (high_water_write != 4'd0) begin
            high_water_seen  <= high_water_seen | high_water_write;
            high_water_value <= high_water_data;
        end

    demapper demapper (
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .dw_valid            (dw_valid),
        .dw_word             (dw_word),
        .dw_frame_start      (dw_frame_start),
        .dw_fho              (dw_fho),
        .line_ok             (line_ok),
        .eg_valid            (eg_valid),
        .eg_data             (eg_data),
        .eg_first            (eg_first),
        .eg_last             (eg_last),
        .eg_length           (eg_length),
        .eg_errored          (eg_errored),
        .eg_flow             (eg_flow),
        .eg_hold             (eg_hold),
        .eg_barrier          (eg_barrier),
        .eg_stamp_ok         (eg_stamp_ok),
        .eg_playout          (eg_playout),
        .eg_abort            (eg_abort),
        .sender_now          (sender_now),
        .eg_free             (eg_free),
        .eg_overrun          (4'd0),
        .eg_tx_frames        (eg_tx_frames),
        .eg_tx_bytes         (eg_tx_bytes),
        .eg_tx_errored       (128'd0),
        .eg_high_water       ({13'd4444, 13'd33, 13'd22, 13'd11}),
        .eg_high_water_write (high_water_write),
        .eg_high_water_data  (high_water_data),
        .eg_held_frames      ({32'd704, 32'd703, 32'd702, 32'd701}),
        .eg_held_late        ({32'd714, 32'd713, 32'd712, 32'd711}),
        .eg_hold_queue_full  ({32'd724, 32'd723, 32'd722, 32'd721}),
        .tx_rdi              (tx_rdi),
        .tx_rdi_sent         (tx_rdi_sent),
        .line_stat_addr      (line_stat_addr),
        .line_stat_data      (line_stat_data),
        .bus_addr            (bus_addr),
        .bus_wdata           (bus_wdata),
        .line_bus_we         (line_bus_we),
        .line_bus_re         (line_bus_re),
        .bus_we              (bus_we),
        .bus_re              (bus_re),
        .bus_rdata           (bus_rdata),
        .bus_ack             (bus_ack),
        .clearing            (demap_clearing),
        .discard_event       (discard_event)
    );

    // =======================================================================
    // Frame store
    // =======================================================================
    reg  [63:0] frame_data    [0:MAX_FRAMES*FRAME_WORDS-1];
    reg  [9:0]  frame_flow    [0:MAX_FRAMES-1];
    reg  [10:0] frame_length  [0:MAX_FRAMES-1];
    reg         frame_errored [0:MAX_FRAMES-1];
    reg  [23:0] frame_deadline[0:MAX_FRAMES-1];
    reg  [13:0] frame_stamp   [0:MAX_FRAMES-1];
    reg         frame_in_range[0:MAX_FRAMES-1];
    real        frame_start   [0:MAX_FRAMES-1];
    integer     frames_made;
    integer     frames_started;

    // Flow f goes to port f mod 4, flow 9 is disabled, flows 5 to 8 are held
    function automatic integer flow_port(input integer flow);
        flow_port = flow % 4;
    endfunction

    function automatic bit flow_held(input integer flow);
        flow_held = flow >= 5 && flow <= 8;
    endfunction

    function automatic bit flow_enabled(input integer flow);
        flow_enabled = flow != 9;
    endfunction

    // Windows in which frames may be lost, with margins
    real    loss_from [0:7];
    real    loss_to   [0:7];
    integer loss_port [0:7];
    integer loss_windows;

    function automatic bit loss_allowed(input integer index);
        integer w;
        loss_allowed = 1'b0;
        for (w = 0; w < loss_windows; w = w + 1)
            if (frame_start[index] >= loss_from[w] && frame_start[index] <= loss_to[w] &&
                (loss_port[w] < 0 || loss_port[w] == flow_port(frame_flow[index])))
                loss_allowed = 1'b1;
    endfunction

    // =======================================================================
    // Queue manager and scheduler model
    // =======================================================================
    reg     traffic_on = 1'b0;
    integer outstanding;
    integer seed = 7;

    always @(posedge core_clk) begin
        if (enc_start) begin
            frame_start[frames_started] = $realtime;
            frames_started = frames_started + 1;
            outstanding    = outstanding - 1;
        end
    end

    // The header of the first frame is checked as the mapper takes it
    reg first_checked = 1'b0;

    always @(posedge core_clk) begin
        if (pw_ready && pw_boundary && pw_word != 64'd0 && !first_checked) begin
            first_checked <= 1'b1;
            if (pw_word !== FIRST_HEADER) begin
                $display("ERROR: first header %h, expected %h", pw_word, FIRST_HEADER);
                errors = errors + 1;
            end
        end
    end

    task automatic make_frame(input integer index);
        integer w;
        integer words;
        if (index == 0) begin
            frame_flow[index]     = 10'd3;
            frame_length[index]   = 11'd64;
            frame_errored[index]  = 1'b0;
            frame_deadline[index] = now + 24'h40_0000;
        end else begin
            frame_flow[index]     = $unsigned($random(seed)) % 10;
            frame_length[index]   = 64 + $unsigned($random(seed)) % 1459;
            frame_errored[index]  = ($unsigned($random(seed)) % 8) == 0;
            // mostly within the stamp's range, one in ten far outside it
            frame_deadline[index] = ($unsigned($random(seed)) % 10 == 0) ?
                                    now + 24'd60000 + $unsigned($random(seed)) % 1000000 :
                                    now - 24'd12000 + $unsigned($random(seed)) % 40000;
        end
        words = (frame_length[index] + 7) / 8;
        for (w = 0; w < words; w = w + 1)
            frame_data[index*FRAME_WORDS + w] = {$random(seed), $random(seed)};
    endtask

    // Bytes past L in the last word are left as garbage on purpose
    task automatic send_frame(input integer index);
        integer w;
        integer words;
        words = (frame_length[index] + 7) / 8;
        w = 0;
        while (w < words) begin
            @(posedge core_clk);
            if (fw_valid && fw_ready)
                w = w + 1;
            if (w < words && ($unsigned($random(seed)) % 4) != 0) begin
                fw_valid   <= 1'b1;
                fw_data    <= frame_data[index*FRAME_WORDS + w];
                fw_first   <= w == 0;
                fw_last    <= w == words - 1;
                fw_flow    <= frame_flow[index];
                fw_length  <= frame_length[index];
                fw_errored <= frame_errored[index];
            end else
                fw_valid <= 1'b0;
        end
        fw_valid <= 1'b0;
    endtask

    initial begin
        frames_made    = 0;
        frames_started = 0;
        outstanding    = 0;
        wait (traffic_on);
        forever begin
            @(posedge core_clk);
            if (traffic_on && outstanding < 2 && frames_made < MAX_FRAMES) begin
                make_frame(frames_made);
                gr_take     <= 1'b1;
                gr_deadline <= frame_deadline[frames_made];
                @(posedge core_clk);
                gr_take     <= 1'b0;
                outstanding = outstanding + 1;
                frames_made = frames_made + 1;
                send_frame(frames_made - 1);
            end
        end
    end

    // =======================================================================
    // Egress model and checker
    // =======================================================================
    reg  [63:0] got_data   [0:3][0:FRAME_WORDS-1];
    integer     got_words  [0:3];
    reg  [10:0] got_length [0:3];
    reg         got_errored[0:3];
    reg  [9:0]  got_flow   [0:3];
    reg         got_hold   [0:3];
    reg         got_barrier[0:3];
    reg         got_stamp_ok[0:3];
    reg  [17:0] got_playout[0:3];
    reg  [17:0] got_now    [0:3];
    reg         got_open   [0:3];
    integer     next_frame [0:3];
    integer     delivered  [0:3];
    integer     lost;
    integer     corrupted;

    task automatic check_frame(input integer port);
        integer index;
        integer w;
        integer words;
        reg     match;
        reg     done;
        reg [63:0] expect_word;
        index = next_frame[port];
        done  = 1'b0;

        // Frames of other ports are passed over, and so are frames that may
        // have been lost in a disturbance
        while (!done) begin
            if (index >= frames_started) begin
                $display("ERROR: port %0d delivered a frame that was never sent", port);
                errors = errors + 1;
                done = 1'b1;
            end else if (flow_enabled(frame_flow[index]) && flow_port(frame_flow[index]) == port) begin
                words = (frame_length[index] + 7) / 8;
                match = got_length[port] == frame_length[index] &&
                        got_errored[port] == frame_errored[index] &&
                        got_words[port] == words;
                for (w = 0; w < words && match; w = w + 1) begin
                    expect_word = frame_data[index*FRAME_WORDS + w];
                    if (w == words - 1 && frame_length[index] % 8 != 0)
                        expect_word = expect_word & ((64'd1 << (8 * (frame_length[index] % 8))) - 1);
                    if (got_data[port][w] !== expect_word)
                        match = 1'b0;
                end
                if (match) begin
                    delivered[port] = delivered[port] + 1;
                    next_frame[port] = index + 1;
                    done = 1'b1;
                    check_playout(port, index);
                end else if (loss_allowed(index) && got_length[port] == frame_length[index]) begin
                    // Payload bits hit by a line disturbance have no check
                    // of their own, so such a frame arrives with bad data
                    corrupted = corrupted + 1;
                    next_frame[port] = index + 1;
                    done = 1'b1;
                end else if (!loss_allowed(index)) begin
                    $display("ERROR: port %0d frame %0d (flow %0d, L %0d, started %0.2f us) missing or wrong at %0.2f us",
                             port, index, frame_flow[index], frame_length[index],
                             frame_start[index] / 1000.0, $realtime / 1000.0);
                    $display("       delivered frame has L %0d, %0d words", got_length[port], got_words[port]);
                    errors = errors + 1;
                    next_frame[port] = index + 1;
                    done = 1'b1;
                end else
                    lost = lost + 1;
            end
            index = index + 1;
        end
    endtask

    // The playout time less H and the deadline is the transit time of the
    // line less (D - Ts) mod 4, so it may spread over four values only
    // while the line stays aligned. A frame's header reached the demapper
    // a few cycles before its first data word, so sender_now runs a little
    // ahead of the header's received time there.
    integer    hold_delay = 6500;
    reg [17:0] offset_low;
    reg [17:0] offset_high;
    reg        offset_seen = 1'b0;
    integer    lead_low = 1000;
    integer    lead_high = -1000;
    integer    stamp_range_held = 0;
    integer    range_frames = 0;
    integer    barriers = 0;
    reg        flow_seen_held [0:9];

    // A realignment restarts the count of line frames, and with it the
    // received time
    always @(negedge line_ok)
        offset_seen = 1'b0;

    task automatic check_playout(input integer port, input integer index);
        reg [17:0] offset;
        reg [17:0] lead;
        reg [13:0] stamp;
        reg        in_range;
        in_range = frame_in_range[index];
        if (got_flow[port] !== frame_flow[index] || got_hold[port] !== flow_held(frame_flow[index])) begin
            $display("ERROR: frame %0d flow %0d hold %0d at the port", index, got_flow[port], got_hold[port]);
            errors = errors + 1;
        end
        if (got_barrier[port] !== (flow_held(frame_flow[index]) & ~flow_seen_held[frame_flow[index]])) begin
            $display("ERROR: frame %0d barrier %0d", index, got_barrier[port]);
            errors = errors + 1;
        end
        barriers = barriers + got_barrier[port];
        if (flow_held(frame_flow[index]))
            flow_seen_held[frame_flow[index]] = 1'b1;
        if (!in_range) begin
            range_frames = range_frames + 1;
            if (got_stamp_ok[port]) begin
                $display("ERROR: frame %0d with its deadline out of range has a stamp", index);
                errors = errors + 1;
            end
            stamp_range_held = stamp_range_held + flow_held(frame_flow[index]);
        end else if (!got_stamp_ok[port]) begin
            $display("ERROR: frame %0d within range has the out-of-range code", index);
            errors = errors + 1;
        end else begin
            offset = got_playout[port] - 18'(hold_delay) - frame_deadline[index][17:0];
            stamp  = stamp_of(index);
            lead   = got_now[port] - (got_playout[port] - 18'(hold_delay) -
                     {{2{stamp[13]}}, stamp, 2'b00});
            if ($signed(lead) < lead_low)
                lead_low = $signed(lead);
            if ($signed(lead) > lead_high)
                lead_high = $signed(lead);
            if (!offset_seen) begin
                offset_low  = offset;
                offset_high = offset;
                offset_seen = 1'b1;
            end else begin
                if ($signed(offset - offset_low) < 0)
                    offset_low = offset;
                if ($signed(offset - offset_high) > 0)
                    offset_high = offset;
                if (offset_high - offset_low > 18'd3) begin
                    $display("ERROR: frame %0d playout offset %0d, earlier ones %0d to %0d", index,
                             offset, offset_low, offset_high);
                    errors = errors + 1;
                    offset_seen = 1'b0;
                end
            end
        end
    endtask

    // Stamp of every header as the mapper takes it, against the deadline
    // and the take cycle, Ts being the cycle after the take
    integer     headers_taken = 0;
    integer     stamp_errors = 0;

    always @(posedge core_clk) begin : stamp_check
        reg [23:0] diff;
        reg [13:0] expected;
        if (core_rst_n && pw_ready && pw_boundary && pw_word != 64'd0) begin
            diff = frame_deadline[headers_taken] - (now + 24'd1);
            frame_in_range[headers_taken] = $signed(diff) >= -32764 && $signed(diff) <= 32764;
            expected = frame_in_range[headers_taken] ? diff[15:2] : 14'h2000;
            frame_stamp[headers_taken] = pw_word[63:50];
            if (pw_word[63:50] !== expected) begin
                if (stamp_errors < 5)
                    $display("ERROR: header %0d stamp %h, expected %h (D - Ts = %0d)", headers_taken,
                             pw_word[63:50], expected, $signed(diff));
                stamp_errors = stamp_errors + 1;
                errors = errors + 1;
            end
            headers_taken = headers_taken + 1;
        end
    end

    function automatic [13:0] stamp_of(input integer index);
        stamp_of = frame_stamp[index];
    endfunction

    integer p;

    always @(posedge core_clk) begin : egress
        integer port;
        for (port = 0; port < 4; port = port + 1) begin
            if (eg_abort[port])
                got_open[port] = 1'b0;
            else if (eg_valid[port]) begin
                if (eg_first) begin
                    got_open[port]     = 1'b1;
                    got_words[port]    = 0;
                    got_length[port]   = eg_length;
                    got_errored[port]  = eg_errored;
                    got_flow[port]     = eg_flow;
                    got_hold[port]     = eg_hold;
                    got_barrier[port]  = eg_barrier;
                    got_stamp_ok[port] = eg_stamp_ok;
                    got_playout[port]  = eg_playout;
                    got_now[port]      = sender_now;
                end
                if (!got_open[port]) begin
                    $display("ERROR: port %0d word outside a frame", port);
                    errors = errors + 1;
                end else begin
                    got_data[port][got_words[port]] = eg_data;
                    got_words[port] = got_words[port] + 1;
                    if (eg_last) begin
                        got_open[port] = 1'b0;
                        check_frame(port);
                    end
                end
            end
        end
    end

    // =======================================================================
    // Register bus
    // =======================================================================
    task automatic bus_access(input bit line, input bit write, input [7:0] addr,
                              input [31:0] data, output [31:0] result);
        integer wait_cycles;
        @(posedge core_clk);
        bus_addr    <= addr;
        bus_wdata   <= data;
        line_bus_we <= line & write;
        line_bus_re <= line & ~write;
        bus_we      <= ~line & write;
        bus_re      <= ~line & ~write;
        @(posedge core_clk);
        line_bus_we <= 1'b0;
        line_bus_re <= 1'b0;
        bus_we      <= 1'b0;
        bus_re      <= 1'b0;
        wait_cycles = 0;
        while (!bus_ack && wait_cycles < 64) begin
            @(posedge core_clk);
            wait_cycles = wait_cycles + 1;
        end
        if (!bus_ack) begin
            $display("ERROR: no acknowledge for block %0s address %h", line ? "07" : "08", addr);
            errors = errors + 1;
        end
        result = bus_rdata;
    endtask

    task automatic read_reg(input bit line, input [7:0] addr, output [31:0] result);
        bus_access(line, 1'b0, addr, 32'd0, result);
    endtask

    task automatic write_reg(input bit line, input [7:0] addr, input [31:0] data);
        reg [31:0] ignored;
        bus_access(line, 1'b1, addr, data, ignored);
    endtask

    task automatic expect_reg(input bit line, input [7:0] addr, input [31:0] value,
                              input [8*24-1:0] name);
        reg [31:0] result;
        read_reg(line, addr, result);
        if (result !== value) begin
            $display("ERROR: %0s = %0d, expected %0d", name, $signed(result), $signed(value));
            errors = errors + 1;
        end else
            $display("       %0s = %0d", name, $signed(result));
    endtask

    // =======================================================================
    // Line monitors
    // =======================================================================
    task automatic wait_line_ok(input real limit_us, input [8*24-1:0] step);
        real started;
        started = $realtime;
        while (!line_ok && $realtime - started < limit_us * 1000.0)
            @(posedge core_clk);
        if (!line_ok) begin
            $display("ERROR: %0s, line_ok not back within %0.1f us", step, limit_us);
            errors = errors + 1;
        end else
            $display("       %0s, line_ok after %0.2f us", step, ($realtime - started) / 1000.0);
    endtask

    task automatic wait_alarm(input real limit_us, input [8*24-1:0] step);
        real started;
        started = $realtime;
        while (line_ok && $realtime - started < limit_us * 1000.0)
            @(posedge core_clk);
        if (line_ok) begin
            $display("ERROR: %0s, no alarm within %0.1f us", step, limit_us);
            errors = errors + 1;
        end else
            $display("       %0s, alarm after %0.2f us", step, ($realtime - started) / 1000.0);
    endtask

    // One bit of the frame count on lane 0, which only the BIP-8 covers. The
    // mapper's output register is forced for most of line word 7 and released
    // before the next edge, so the gearing cell takes the flipped word whatever
    // its own latency.
    reg [19:0] flipped_word;

    task automatic flip_overhead_bit;
        @(posedge core_clk);
        while (line_tx.word_index != 10'd7)
            @(posedge core_clk);
        #1;
        flipped_word = line_tx.line_word ^ 20'h00001;
        force line_tx.line_word = flipped_word;
        #6;
        release line_tx.line_word;
    endtask

    // A window opens 20 us before the disturbance, for frames already on
    // their way, and closes a margin after the line is back
    task automatic open_window(input integer port);
        loss_from[loss_windows] = $realtime - 20000.0;
        loss_to[loss_windows]   = 1.0e15;
        loss_port[loss_windows] = port;
        loss_windows = loss_windows + 1;
    endtask

    task automatic close_window(input real margin);
        loss_to[loss_windows - 1] = $realtime + margin;
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================
    integer    flow;
    reg [1:0]  flow_to;
    reg [31:0] value;

    initial begin
        errors       = 0;
        lost         = 0;
        corrupted    = 0;
        loss_windows = 0;
        for (p = 0; p < 4; p = p + 1) begin
            got_open[p]   = 1'b0;
            next_frame[p] = 0;
            delivered[p]  = 0;
        end
        lane_bits[0] = 10;
        lane_bits[1] = 15;
        lane_bits[2] = 7;
        lane_bits[3] = 22;
        lane_bits[4] = 30;
        clock_bits   = 12;

        #100 reset_n = 1'b1;

        // No control output may be unknown once the core is out of reset
        #1000;
        if ((^{fw_ready, enc_start, pw_ready, pw_boundary, line_tx_data, line_tx_clk,
               dw_valid, line_ok, eg_valid, eg_first, eg_last, eg_abort, bus_ack,
               demap_clearing, enc_clearing, tx_rdi, discard_event}) === 1'bx) begin
            $display("ERROR: unknown control output after reset");
            errors = errors + 1;
        end

        #1000 line_clk_ok = 1'b1;

        // Flow-to-port table after the clear sweep
        wait (core_rst_n && !demap_clearing && !enc_clearing);
        write_reg(1'b0, 8'h00, 32'd0);
        for (flow = 0; flow < 10; flow = flow + 1) begin
            flow_to = flow_port(flow);
            write_reg(1'b0, 8'h01, {16'd0, flow_enabled(flow), 12'd0, flow_held(flow), flow_to});
        end
        write_reg(1'b0, 8'h00, 32'd3);
        expect_reg(1'b0, 8'h01, 32'h0000_8003, "FLOW_PORT_DATA[3]");
        expect_reg(1'b0, 8'h00, 32'd4, "FLOW_PORT_INDEX");
        write_reg(1'b0, 8'h00, 32'd6);
        expect_reg(1'b0, 8'h01, 32'h0000_8006, "FLOW_PORT_DATA[6]");
        for (flow = 0; flow < 10; flow = flow + 1)
            flow_seen_held[flow] = 1'b0;

        $display("PHASE registers");
        expect_reg(1'b1, 8'h00, 32'd1, "TX_CONTROL");
        write_reg(1'b1, 8'h00, 32'd2);
        expect_reg(1'b1, 8'h00, 32'd2, "TX_CONTROL written");
        write_reg(1'b1, 8'h00, 32'd1);
        expect_reg(1'b1, 8'h30, 32'd0, "block 07 unused address");
        expect_reg(1'b0, 8'h09, 32'd0, "block 08 unused address");
        expect_reg(1'b0, 8'h3F, 32'd0, "block 08 unused held address");
        expect_reg(1'b0, 8'h07, 32'd6500, "HOLD_DELAY");
        expect_reg(1'b0, 8'h30, 32'd701, "HELD_FRAMES_0");
        expect_reg(1'b0, 8'h35, 32'd712, "HELD_LATE_1");
        expect_reg(1'b0, 8'h3A, 32'd723, "HOLD_QUEUE_FULL_2");
        expect_reg(1'b0, 8'h3C, 32'd704, "HELD_FRAMES_3");
        expect_reg(1'b0, 8'h2E, 32'd4444, "HIGH_WATER_3");
        expect_reg(1'b0, 8'h28, 32'd4004, "TX_FRAMES_3");
        expect_reg(1'b0, 8'h21, 32'h5678_9ABC, "TX_BYTES_LO_2");
        expect_reg(1'b0, 8'h22, 32'h0000_1234, "TX_BYTES_HI_2");
        expect_reg(1'b0, 8'h1E, 32'd22, "HIGH_WATER_1");
        write_reg(1'b0, 8'h2E, 32'd0);
        repeat (2) @(posedge core_clk);
        if (high_water_seen !== 4'b1000 || high_water_value !== 13'd0) begin
            $display("ERROR: HIGH_WATER_3 write reached ports %b", high_water_seen);
            errors = errors + 1;
        end

        $display("PHASE alignment");
        wait_line_ok(60.0, "first alignment");
        #20000;
        expect_reg(1'b1, 8'h10, 32'd0, "LANE_SKEW_0");
        expect_reg(1'b1, 8'h11, lane_bits[1] - lane_bits[0], "LANE_SKEW_1");
        expect_reg(1'b1, 8'h12, lane_bits[2] - lane_bits[0], "LANE_SKEW_2");
        expect_reg(1'b1, 8'h13, lane_bits[3] - lane_bits[0], "LANE_SKEW_3");
        expect_reg(1'b1, 8'h14, lane_bits[4] - lane_bits[0], "LANE_SKEW_4");
        expect_reg(1'b1, 8'h04, 32'h0000_0003, "RX_STATUS");

        $display("PHASE traffic");
        traffic_on = 1'b1;
        #100000;
        flip_overhead_bit;
        #40000;
        expect_reg(1'b1, 8'h08, 32'd1, "BIP_ERRORS_0");
        expect_reg(1'b1, 8'h09, 32'd0, "BIP_ERRORS_1");
        expect_reg(1'b1, 8'h05, 32'd0, "OOF_COUNT");
        expect_reg(1'b0, 8'h03, 32'd0, "HEADER_CRC_ERRORS");
        expect_reg(1'b0, 8'h05, 32'd0, "SEQUENCE_ERRORS");

        $display("PHASE playout delay written");
        traffic_on = 1'b0;
        #40000;
        write_reg(1'b0, 8'h07, 32'd9000);
        hold_delay = 9000;
        expect_reg(1'b0, 8'h07, 32'd9000, "HOLD_DELAY written");
        traffic_on = 1'b1;
        #40000;

        $display("PHASE egress full on port 1");
        open_window(1);
        eg_free[13 +: 13] = 13'd20;
        #30000;
        eg_free[13 +: 13] = 13'd4095;
        close_window(0.0);
        read_reg(1'b0, 8'h1C, value);
        if (value == 0) begin
            $display("ERROR: FULL_DISCARDS_1 did not count");
            errors = errors + 1;
        end else
            $display("       FULL_DISCARDS_1 = %0d", value);

        $display("PHASE line clock loss");
        open_window(-1);
        // The clock monitor drops line_clk_ok 1 us after the last edge
        clock_run = 1'b0;
        fork
            #1000 line_clk_ok = 1'b0;
            wait_alarm(100.0, "clock stopped");
        join
        #29000;
        if (!tx_rdi_sent) begin
            $display("ERROR: RDI not sent during the line alarm");
            errors = errors + 1;
        end
        clock_run = 1'b1;
        #8192 line_clk_ok = 1'b1;
        wait_line_ok(100.0, "clock restored");
        close_window(10000.0);
        #20000;
        expect_reg(1'b1, 8'h06, 32'd1, "CLOCK_LOSS_COUNT");
        expect_reg(1'b1, 8'h07, 32'd1, "ALARM_COUNT");
        read_reg(1'b0, 8'h03, value);
        $display("       HEADER_CRC_ERRORS = %0d", value);

        $display("PHASE lane 3 slips by one bit");
        open_window(-1);
        lane_bits[3] = lane_bits[3] + 1;
        wait_alarm(100.0, "bit slip");
        wait_line_ok(100.0, "realigned");
        close_window(10000.0);
        #30000;
        expect_reg(1'b1, 8'h05, 32'd1, "OOF_COUNT");
        expect_reg(1'b1, 8'h13, lane_bits[3] - lane_bits[0], "LANE_SKEW_3");
        expect_reg(1'b1, 8'h07, 32'd2, "ALARM_COUNT");

        $display("PHASE drain");
        traffic_on = 1'b0;
        #40000;
        read_reg(1'b0, 8'h03, value);
        $display("       HEADER_CRC_ERRORS = %0d", value);
        read_reg(1'b0, 8'h04, value);
        $display("       LENGTH_ERRORS = %0d", value);
        read_reg(1'b0, 8'h06, value);
        $display("       DISABLED_DISCARDS = %0d", value);
        read_reg(1'b0, 8'h02, value);
        $display("       RECEIVED_FRAMES = %0d of %0d started", value, frames_started);
        read_reg(1'b0, 8'h05, value);
        $display("       SEQUENCE_ERRORS = %0d", value);
        read_reg(1'b0, 8'h08, value);
        $display("       STAMP_RANGE_ERRORS = %0d, held frames delivered out of range %0d", value,
                 stamp_range_held);
        if (value < stamp_range_held || stamp_range_held == 0) begin
            $display("ERROR: STAMP_RANGE_ERRORS below the held frames delivered out of range");
            errors = errors + 1;
        end
        $display("       stamps checked %0d, out of range %0d, barriers %0d, sender_now lead %0d to %0d",
                 headers_taken, range_frames, barriers, lead_low, lead_high);
        if (lead_high - lead_low > 8 || lead_low < 0) begin
            $display("ERROR: sender_now at the first data word %0d to %0d cycles after the header's time",
                     lead_low, lead_high);
            errors = errors + 1;
        end
        for (flow = 0; flow < 4; flow = flow + 1) begin
            read_reg(1'b0, 8'h15 + 8 * flow, value);
            $display("       SQUELCH_DISCARDS_%0d = %0d", flow, value);
        end

        // Every frame outside the windows must have been delivered by now
        for (flow = 0; flow < 4; flow = flow + 1) begin
            for (p = next_frame[flow]; p < frames_started; p = p + 1) begin
                if (flow_enabled(frame_flow[p]) && flow_port(frame_flow[p]) == flow &&
                    !loss_allowed(p)) begin
                    $display("ERROR: port %0d frame %0d (started %0.2f us) never delivered",
                             flow, p, frame_start[p] / 1000.0);
                    errors = errors + 1;
                end
            end
        end

        $display("RESULT frames started %0d, delivered %0d %0d %0d %0d, in windows lost %0d and corrupted %0d",
                 frames_started, delivered[0], delivered[1], delivered[2], delivered[3],
                 lost, corrupted);
        if (delivered[0] + delivered[1] + delivered[2] + delivered[3] < frames_started / 2) begin
            $display("ERROR: too few frames delivered");
            errors = errors + 1;
        end
        if (!first_checked) begin
            $display("ERROR: first header never checked");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("SMOKE PASS");
        else
            $display("SMOKE FAIL, %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("ERROR: time-out");
        $display("SMOKE FAIL");
        $finish;
    end

endmodule
