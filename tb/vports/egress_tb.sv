// ===========================================================================
// egress_tb.sv : egress FIFO, MAC transmitter and RGMII transmit bench
// ===========================================================================
`timescale 1ns/1fs

module egress_tb;
    import vports_pkg::*;
    `include "cases.svh"

    // =======================================================================
    // Clock, reset and the units under test
    // =======================================================================
    logic   core_clk   = 1'b0;
    logic   rst_core_n = 1'b0;
    bit     running;
    longint cycle;

    always begin
        wait (running);
        forever #4.0 core_clk = ~core_clk;
    end

    always @(posedge core_clk)
        cycle <= cycle + 1;

    clock_if clock (.clk(core_clk));
    ticker   tick;

    logic        eg_valid;
    logic [63:0] eg_data;
    logic        eg_first;
    logic        eg_last;
    logic [10:0] eg_length;
    logic        eg_errored;
    logic        eg_abort;
    wire  [12:0] eg_free;
    wire         eg_overrun;
    wire  [7:0]  gmii_data;
    wire         gmii_en;
    wire  [31:0] tx_frames;
    wire  [47:0] tx_bytes;
    wire  [31:0] tx_errored;
    wire  [12:0] high_water;
    logic        high_water_write;
    logic [12:0] high_water_data;
    wire  [3:0]  txd;
    wire         tx_ctl;
    wire         txc;

    egress_port dut (
        .clk              (core_clk),
        .rst_n            (rst_core_n),
        .eg_valid         (eg_valid),
        .eg_data          (eg_data),
        .eg_first         (eg_first),
        .eg_last          (eg_last),
        .eg_length        (eg_length),
        .eg_errored       (eg_errored),
        .eg_flow          (10'd0),
        .eg_hold          (1'b0),
        .eg_barrier       (1'b0),
        .eg_stamp_ok      (1'b1),
        .eg_playout       (18'd0),
        .eg_abort         (eg_abort),
        .eg_free          (eg_free),
        .eg_overrun       (eg_overrun),
        .sender_now       (18'd0),
        .line_ok          (1'b1),
        .gmii_data        (gmii_data),
        .gmii_en          (gmii_en),
        .tx_frames        (tx_frames),
        .tx_bytes         (tx_bytes),
        .tx_errored       (tx_errored),
        .held_frames      (),
        .held_late        (),
        .hold_queue_full  (),
        .high_water       (high_water),
        .high_water_write (high_water_write),
        .high_water_data  (high_water_data)
    );

    rgmii_tx_io tx_io (
        .clk          (core_clk),
        .rst_n        (rst_core_n),
        .gmii_data    (gmii_data),
        .gmii_en      (gmii_en),
        .gmii_er      (1'b0),
        .rgmii_txd    (txd),
        .rgmii_tx_ctl (tx_ctl),
        .rgmii_txc    (txc)
    );

    // RGMII transmit pins on their own, under direct drive
    logic [7:0] unit_data;
    logic       unit_en;
    logic       unit_er;
    wire  [3:0] unit_txd;
    wire        unit_ctl;
    wire        unit_txc;

    rgmii_tx_io unit_io (
        .clk          (core_clk),
        .rst_n        (rst_core_n),
        .gmii_data    (unit_data),
        .gmii_en      (unit_en),
        .gmii_er      (unit_er),
        .rgmii_txd    (unit_txd),
        .rgmii_tx_ctl (unit_ctl),
        .rgmii_txc    (unit_txc)
    );

    // =======================================================================
    // Demapper model
    // =======================================================================
    // eg_free is read in the cycle that would carry eg_first, and a frame
    // that does not fit is discarded without a word written.
    egress_job jobs[$];
    egress_job writing_job;
    egress_job committed[$];
    int        word_index;
    int        pace;
    longint    written_live;        // words written, aborted frames removed
    longint    committed_words;
    int        discarded;
    int        aborted;
    int        free_violations;
    string     free_violation;
    longint    popped_upper;
    bit        manual;              // a case drives the port itself

    function automatic bit [63:0] frame_word(input frame f, input int index);
        bit [63:0] word = {$urandom, $urandom};
        for (int b = 0; b < 8; b++)
            if (8 * index + b < f.length())
                word[8*b +: 8] = f.bytes[8 * index + b];
        return word;
    endfunction

    initial begin
        eg_valid         = 1'b0;
        eg_first         = 1'b0;
        eg_last          = 1'b0;
        eg_abort         = 1'b0;
        eg_data          = 64'd0;
        eg_length        = 11'd0;
        eg_errored       = 1'b0;
        high_water_write = 1'b0;
        high_water_data  = 13'd0;
        forever begin
            @(posedge core_clk);
            #0.2;
            if (manual)
                continue;

            // noise outside the cycles where a field is valid
            eg_valid   = 1'b0;
            eg_first   = 1'b0;
            eg_last    = 1'b0;
            eg_abort   = 1'b0;
            eg_data    = {$urandom, $urandom};
            eg_length  = $urandom;
            eg_errored = $urandom;

            // free space against the words still stored
            if (rst_core_n) begin
                popped_upper = started_words + 2 < committed_words ? started_words + 2 : committed_words;
                if (eg_free > 4096 - (written_live - popped_upper)) begin
                    if (free_violations == 0)
                        free_violation = $sformatf("eg_free %0d with %0d words written, %0d started at the pins",
                                                   eg_free, written_live, started_words);
                    free_violations++;
                end
            end else begin
                if (eg_free != 13'd0) begin
                    if (free_violations == 0)
                        free_violation = $sformatf("eg_free %0d in reset", eg_free);
                    free_violations++;
                end
                writing_job = null;
                continue;
            end

            if (writing_job == null) begin
                if (jobs.size() == 0)
                    continue;
                writing_job = jobs.pop_front();
                if (writing_job.abort_idle) begin
                    eg_abort    = 1'b1;
                    writing_job = null;
                    continue;
                end
                if (writing_job.f.words() + 5 > eg_free) begin
                    discarded++;
                    writing_job = null;
                    continue;
                end
                word_index = 0;
                pace       = 0;
            end

            if (pace > 0) begin
                pace--;
                continue;
            end

            if (word_index == writing_job.abort_after) begin
                eg_abort = 1'b1;
                written_live -= word_index;
                aborted++;
                writing_job = null;
                continue;
            end

            eg_valid = 1'b1;
            eg_data  = frame_word(writing_job.f, word_index);
            eg_first = word_index == 0;
            eg_last  = word_index == writing_job.f.words() - 1;
            if (eg_first) begin
                eg_length  = writing_job.f.length();
                eg_errored = writing_job.f.errored_tx;
            end
            written_live++;
            word_index++;
            pace = writing_job.pace_min +
                   $urandom % (writing_job.pace_max - writing_job.pace_min + 1);
            if (eg_last) begin
                writing_job.complete_time = $realtime;
                committed.push_back(writing_job);
                committed_words += writing_job.f.words();
                writing_job = null;
            end
        end
    end

    // =======================================================================
    // PHY model at the transmit pins
    // =======================================================================
    // The PHY adds the TXC delay, so each nibble is sampled 2 ns after its
    // edge and must hold from 0.5 ns after the edge to 0.5 ns before the next.
    longint    started_words;
    longint    frames_seen;
    int        pin_errors;
    string     pin_error;
    bit        in_frame;
    int        gap;
    bit        seen_frame;
    bit        cut_by_reset;
    bit [7:0]  received[$];
    real       last_end;
    longint    bytes_seen;
    longint    errored_seen;
    real       txc_rise;
    real       txc_period_max;
    real       txc_period_min;

    function automatic void pin_fail(input string message);
        if (pin_errors == 0)
            pin_error = message;
        pin_errors++;
    endfunction

    function automatic void frame_ended();
        egress_job job;
        int        expected_length;
        bit [7:0]  expected_byte;
        in_frame = 1'b0;
        gap      = 0;
        last_end = $realtime;
        if (cut_by_reset) begin
            cut_by_reset = 1'b0;
            return;
        end
        if (committed.size() == 0) begin
            pin_fail($sformatf("frame of %0d bytes sent that was never written", received.size()));
            return;
        end
        job = committed.pop_front();
        frames_seen++;
        expected_length = job.f.length() + 8;
        if (received.size() != expected_length) begin
            pin_fail($sformatf("frame %0d: %0d bytes with preamble, expected %0d", job.f.id,
                               received.size(), expected_length));
            return;
        end
        for (int i = 0; i < expected_length; i++) begin
            if (i < 7)
                expected_byte = 8'h55;
            else if (i == 7)
                expected_byte = 8'hD5;
            else if (job.f.errored_tx && i >= expected_length - 4)
                expected_byte = ~job.f.bytes[i - 8];
            else
                expected_byte = job.f.bytes[i - 8];
            if (received[i] != expected_byte) begin
                pin_fail($sformatf("frame %0d byte %0d is %02h, expected %02h", job.f.id, i,
                                   received[i], expected_byte));
                return;
            end
        end
        bytes_seen += job.f.length();
        if (job.f.errored_tx)
            errored_seen++;
    endfunction

    function automatic void frame_started();
        in_frame = 1'b1;
        received.delete();
        if (seen_frame && gap < 12)
            pin_fail($sformatf("gap of %0d bytes", gap));

        // only complete frames start, and a waiting frame follows at 12 bytes
        if (committed.size() == 0) begin
            pin_fail("transmission started with no complete frame");
        end else begin
            if (committed[0].complete_time >= $realtime)
                pin_fail($sformatf("frame %0d started before its last word was written",
                                   committed[0].f.id));
            if (seen_frame && gap != 12 && committed[0].complete_time < last_end - 16 * 8.0)
                pin_fail($sformatf("frame %0d waited %0d bytes after the previous frame",
                                   committed[0].f.id, gap));
        end
        seen_frame = 1'b1;
    endfunction

    initial begin
        bit [4:0] rise_early;
        bit [4:0] rise;
        bit [4:0] rise_late;
        bit [4:0] fall_early;
        bit [4:0] fall;
        bit [4:0] fall_late;
        bit       enable;
        bit       error;
        txc_period_min = 1.0e9;
        forever begin
            @(posedge txc);
            if (txc_rise > 0.0) begin
                if ($realtime - txc_rise > txc_period_max) txc_period_max = $realtime - txc_rise;
                if ($realtime - txc_rise < txc_period_min) txc_period_min = $realtime - txc_rise;
            end
            txc_rise = $realtime;
            #0.5 rise_early = {tx_ctl, txd};
            #1.5 rise       = {tx_ctl, txd};
            #1.5 rise_late  = {tx_ctl, txd};
            @(negedge txc);
            #0.5 fall_early = {tx_ctl, txd};
            #1.5 fall       = {tx_ctl, txd};
            #1.5 fall_late  = {tx_ctl, txd};
            if (rise_early != rise || rise_late != rise || fall_early != fall || fall_late != fall)
                pin_fail("TXD or TX_CTL changed inside a half period");

            enable = rise[4];
            error  = rise[4] ^ fall[4];
            if (error)
                pin_fail("TX_CTL signals TX_ER");
            if (enable && !in_frame)
                frame_started();
            if (enable) begin
                received.push_back({fall[3:0], rise[3:0]});
                if (received.size() > 8 && (received.size() - 8) % 8 == 1)
                    started_words++;
            end
            if (!enable && in_frame)
                frame_ended();
            if (!enable)
                gap++;
        end
    end

    // =======================================================================
    // Helpers
    // =======================================================================
    task automatic queue_frame(input frame f, input int pace_min = 0, input int pace_max = 0,
                               input int abort_after = -1);
        egress_job job = new();
        job.f           = f;
        job.pace_min    = pace_min;
        job.pace_max    = pace_max;
        job.abort_after = abort_after;
        jobs.push_back(job);
    endtask

    task automatic queue_abort_idle();
        egress_job job = new();
        job.abort_idle = 1'b1;
        jobs.push_back(job);
    endtask

    function automatic frame errored_frame(input int length);
        frame f = make_frame(length);
        f.errored_tx = 1'b1;
        return f;
    endfunction

    // Waits until everything queued has been written and sent.
    task automatic drain();
        int rounds;
        while ((jobs.size() != 0 || writing_job != null || committed.size() != 0 || in_frame) &&
               rounds < 50000) begin
            tick.cycles(8);
            rounds++;
        end
        expect_that(rounds < 50000, "frames still waiting after 400,000 cycles");
        tick.cycles(40);
    endtask

    task automatic check_clean();
        expect_that(pin_errors == 0, pin_error);
        expect_that(free_violations == 0, {"eg_free optimistic: ", free_violation});
        pin_errors      = 0;
        free_violations = 0;
    endtask

    task automatic check_counters();
        expect_that(tx_frames == 32'(frames_seen),
                    $sformatf("tx_frames %0d, %0d frames seen", tx_frames, frames_seen));
        expect_that(tx_bytes == 48'(bytes_seen),
                    $sformatf("tx_bytes %0d, %0d bytes seen", tx_bytes, bytes_seen));
        expect_that(tx_errored == 32'(errored_seen),
                    $sformatf("tx_errored %0d, %0d errored seen", tx_errored, errored_seen));
    endtask

    // =======================================================================
    // Cases
    // =======================================================================
    task automatic case_unit_io();
        bit [9:0] driven[$];
        bit [9:0] seen[$];
        int       latency;
        bit       found;
        begin_case("rgmii_tx_io: byte, TX_EN and TX_ER on both TXC edges, edge-aligned");
        fork
            begin
                for (int i = 0; i < 600; i++) begin
                    @(posedge core_clk);
                    #0.2;
                    unit_data = $urandom;
                    unit_en   = $urandom;
                    unit_er   = $urandom;
                    driven.push_back({unit_er, unit_en, unit_data});
                end
            end
            begin
                for (int i = 0; i < 600; i++) begin
                    bit [4:0] rise;
                    bit [4:0] fall;
                    @(posedge unit_txc);
                    #2.0 rise = {unit_ctl, unit_txd};
                    @(negedge unit_txc);
                    #2.0 fall = {unit_ctl, unit_txd};
                    seen.push_back({rise[4] ^ fall[4], rise[4], fall[3:0], rise[3:0]});
                end
            end
        join
        for (latency = 0; latency < 6 && !found; latency++) begin
            found = 1'b1;
            for (int i = 20; i < 500; i++)
                if (seen[i + latency] != driven[i])
                    found = 1'b0;
        end
        expect_that(found, "pins never match the GMII input at a fixed latency");
        $display("      rgmii_tx_io latency %0d cycles", latency - 1);

        // TXC is the core clock, 8 ns
        expect_that(txc_period_max < 8.001 && txc_period_min > 7.999,
                    $sformatf("TXC period %0.3f to %0.3f ns", txc_period_min, txc_period_max));
        unit_en = 1'b0;
        unit_er = 1'b0;
        end_case();
    endtask

    task automatic case_single();
        begin_case("64-byte frame: preamble, SFD, frame and FCS at the pins");
        queue_frame(make_frame(64));
        drain();
        check_clean();
        check_counters();
        end_case();
    endtask

    task automatic case_lengths();
        begin_case("64 to 72 and 1,522 bytes back to back: every last-word size, 12-byte gap");
        for (int length = 64; length <= 72; length++)
            queue_frame(make_frame(length));
        queue_frame(make_frame(1522));
        queue_frame(make_frame(1522));
        drain();
        check_clean();
        check_counters();
        end_case();
    endtask

    task automatic case_errored();
        begin_case("errored frames: FCS inverted, other bytes untouched");
        queue_frame(errored_frame(64));
        queue_frame(make_frame(100));
        queue_frame(errored_frame(1522));
        queue_frame(errored_frame(67));
        queue_frame(make_frame(64));
        drain();
        check_clean();
        check_counters();
        end_case();
    endtask

    task automatic case_paced();
        begin_case("frames written at line pace and slowly: only complete frames start");
        for (int i = 0; i < 20; i++)
            queue_frame(make_frame(64 + $urandom % 1459), 2, 3);
        queue_frame(make_frame(1522), 20, 20);
        queue_frame(make_frame(64), 0, 0);
        queue_frame(make_frame(300), 30, 60);
        drain();
        check_clean();
        check_counters();
        end_case();
    endtask

    task automatic case_abort();
        begin_case("aborted frames never leave, neighbours whole, abort while idle keeps queued frames");
        queue_frame(make_frame(500), 0, 1, 30);
        queue_frame(make_frame(64));
        queue_frame(make_frame(1522), 0, 0, 1);
        queue_frame(make_frame(200), 1, 4, 24);
        queue_frame(make_frame(1000), 3, 3);
        queue_abort_idle();
        queue_frame(make_frame(90));
        queue_abort_idle();
        queue_frame(errored_frame(800), 0, 0, 99);
        queue_frame(make_frame(72));
        drain();
        check_clean();
        check_counters();
        expect_that(aborted == 4, $sformatf("%0d frames aborted", aborted));
        end_case();
    endtask

    task automatic case_free_idle();
        bit ok_low;
        bit ok_high;
        begin_case("eg_free with the transmitter idle: exact words of an open frame");
        drain();
        manual  = 1'b1;
        eg_valid = 1'b0;
        eg_abort = 1'b0;
        ok_low  = 1'b1;
        ok_high = 1'b1;
        for (int n = 0; n < 150; n++) begin
            @(posedge core_clk);
            #0.2;
            eg_valid  = 1'b1;
            eg_first  = n == 0;
            eg_last   = 1'b0;
            eg_data   = {$urandom, $urandom};
            eg_length = 11'd1522;
            @(posedge core_clk);
            #0.2;
            eg_valid = 1'b0;
            eg_first = 1'b0;
            if (eg_free > 4096 - (n + 1))
                ok_high = 1'b0;
            tick.cycles(2);
            #0.2;
            if (eg_free > 4095 - (n + 1))
                ok_high = 1'b0;
            if (eg_free + 2 < 4095 - (n + 1))
                ok_low = 1'b0;
        end
        expect_that(ok_high, "eg_free above the free words");
        expect_that(ok_low, "eg_free more than two words below the free words");
        @(posedge core_clk);
        #0.2;
        eg_abort = 1'b1;
        @(posedge core_clk);
        #0.2;
        eg_abort = 1'b0;
        manual   = 1'b0;
        tick.cycles(3);
        expect_that(eg_free >= 13'd4094 && eg_free <= 13'd4095,
                    $sformatf("eg_free %0d after the open frame was aborted", eg_free));
        check_clean();
        check_counters();
        end_case();
    endtask

    // Frames arrive far faster than the port drains, so the FIFO fills and
    // the demapper model discards what eg_free does not admit.
    task automatic case_full();
        int    discarded_before = discarded;
        bit [31:0] level_high;
        begin_case("FIFO full: frames refused by eg_free, every admitted frame whole");
        for (int i = 0; i < 40; i++)
            queue_frame(i % 5 == 4 ? errored_frame(1522) : make_frame(1400 + $urandom % 123));
        while (jobs.size() != 0)
            tick.cycles(1);
        expect_that(discarded > discarded_before, "no frame was refused, the FIFO never filled");
        expect_that(high_water > 13'd3800, $sformatf("high_water %0d after filling", high_water));
        drain();
        check_clean();
        check_counters();
        $display("      %0d of 40 frames refused by eg_free, high_water %0d", discarded - discarded_before,
                 high_water);
        expect_that(eg_free >= 13'd4094, $sformatf("eg_free %0d after the FIFO drained", eg_free));
        end_case();

        begin_case("high_water: host write lands first, a larger level then applies");
        @(posedge core_clk);
        #0.2;
        high_water_write = 1'b1;
        high_water_data  = 13'd0;
        @(posedge core_clk);
        #0.2;
        high_water_write = 1'b0;
        tick.cycles(3);
        expect_that(high_water == 13'd0, $sformatf("high_water %0d after writing zero when empty", high_water));
        @(posedge core_clk);
        #0.2;
        high_water_write = 1'b1;
        high_water_data  = 13'd1000;
        @(posedge core_clk);
        #0.2;
        high_water_write = 1'b0;
        tick.cycles(3);
        expect_that(high_water == 13'd1000, $sformatf("high_water %0d after writing 1000", high_water));
        queue_frame(make_frame(1522));
        queue_frame(make_frame(1522));
        drain();
        expect_that(high_water == 13'd1000, $sformatf("high_water %0d, level never above 1000", high_water));
        end_case();
    endtask

    task automatic case_random();
        begin_case("random traffic: lengths, errored flags, aborts, pacing");
        for (int i = 0; i < 150; i++) begin
            frame f = $urandom % 6 == 0 ? errored_frame(64 + $urandom % 1459) :
                                          make_frame(64 + $urandom % 1459);
            int   abort_after = $urandom % 10 == 0 ? $urandom % f.words() : -1;
            int   pace = $urandom % 4;
            queue_frame(f, pace == 3 ? 0 : pace, pace == 3 ? 5 : pace, abort_after);
        end
        drain();
        check_clean();
        check_counters();
        end_case();
    endtask

    task automatic case_reset();
        int  ctl_high;
        bit  ok;
        longint released;
        begin_case("core reset in mid-frame: TX_CTL low, queued frames lost, eg_free zero");
        queue_frame(make_frame(1522));
        queue_frame(make_frame(1522));
        queue_frame(make_frame(600));
        while (!in_frame || received.size() < 300)
            tick.cycles(1);
        @(posedge core_clk);
        #1 rst_core_n = 1'b0;
        cut_by_reset = 1'b1;
        jobs.delete();
        committed.delete();
        written_live    = 0;
        committed_words = 0;
        started_words   = 0;
        frames_seen     = 0;
        bytes_seen      = 0;
        errored_seen    = 0;
        seen_frame      = 1'b0;
        tick.cycles(2);
        ctl_high = 0;
        for (int i = 0; i < 200; i++) begin
            @(posedge txc);
            #2.0 if (tx_ctl) ctl_high++;
            @(negedge txc);
            #2.0 if (tx_ctl) ctl_high++;
        end
        expect_that(ctl_high == 0, $sformatf("TX_CTL high in %0d half cycles of reset", ctl_high));
        expect_that(tx_frames == 0 && tx_bytes == 0 && tx_errored == 0, "counters not cleared");
        check_clean();

        // a frame offered in the first cycle after the release
        @(posedge core_clk);
        #0.5 rst_core_n = 1'b1;
        released = cycle;
        queue_frame(make_frame(64));
        while (jobs.size() != 0)
            tick.cycles(1);
        expect_that(cycle - released <= 3,
                    $sformatf("first frame written %0d cycles after the release", cycle - released));
        queue_frame(errored_frame(200));
        drain();
        check_clean();
        check_counters();
        expect_that(frames_seen == 2, $sformatf("%0d frames after the reset", frames_seen));
        end_case();
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================
    initial if ($test$plusargs("egress")) begin
        fork
            watchdog(4ms);
        join_none

        tick      = new(clock);
        unit_data = 8'd0;
        unit_en   = 1'b0;
        unit_er   = 1'b0;
        running   = 1'b1;
        tick.cycles(10);
        @(posedge core_clk);
        #0.5 rst_core_n = 1'b1;
        tick.cycles(10);

        case_unit_io();
        case_single();
        case_lengths();
        case_errored();
        case_paced();
        case_abort();
        case_free_idle();
        case_full();
        case_random();
        case_reset();

        finish_bench();
    end

endmodule
