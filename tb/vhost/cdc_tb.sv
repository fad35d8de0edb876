// ===========================================================================
// cdc_tb.sv : cdc_fifo traffic and resets, reset and level synchronizers
// ===========================================================================

`timescale 1ns/1ps

// ---------------------------------------------------------------------------
// One FIFO with its own pair of unrelated clocks
// ---------------------------------------------------------------------------
module cdc_harness #(
    parameter DEPTH_LOG2 = 4,
    parameter WIDTH      = 32
) (
    input  real wr_half,
    input  real rd_half,
    input  int  words,
    output bit  done,
    output int  passed,
    output int  failed
);

    `include "bench.svh"

    localparam DEPTH = 1 << DEPTH_LOG2;

    // clocks and sizes come in as ports, so harnesses differing only in
    // them share one compiled module
    real   slow_period;
    string name;
    initial begin
        slow_period = 2.0 * (wr_half > rd_half ? wr_half : rd_half);
        name = $sformatf("fifo %0.0f to %0.0f MHz, %0d deep, %0d bits", 500.0 / wr_half, 500.0 / rd_half,
                         DEPTH, WIDTH);
    end

    // -----------------------------------------------------------------------
    // Clocks and resets
    // -----------------------------------------------------------------------
    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;
    initial begin
        #0.01;
        forever #(wr_half) wr_clk = ~wr_clk;
    end
    initial begin
        #(0.3 * rd_half);
        forever #(rd_half) rd_clk = ~rd_clk;
    end

    // asserted at any time, released just after an edge of its own clock
    reg wr_rst_n = 1'b0;
    reg rd_rst_n = 1'b0;

    // -----------------------------------------------------------------------
    // Unit under test
    // -----------------------------------------------------------------------
    reg              wr_valid = 1'b0;
    wire             wr_ready;
    wire [WIDTH-1:0] wr_data;
    wire             rd_valid;
    reg              rd_ready = 1'b0;
    wire [WIDTH-1:0] rd_data;

    cdc_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
        .wr_clk   (wr_clk),
        .wr_rst_n (wr_rst_n),
        .wr_valid (wr_valid),
        .wr_ready (wr_ready),
        .wr_data  (wr_data),
        .rd_clk   (rd_clk),
        .rd_rst_n (rd_rst_n),
        .rd_valid (rd_valid),
        .rd_ready (rd_ready),
        .rd_data  (rd_data)
    );

    // -----------------------------------------------------------------------
    // Words
    // -----------------------------------------------------------------------
    // A word carries its epoch (one per release after a reset) and its
    // sequence number in the epoch, repeated with inversions over the width.
    function automatic logic [WIDTH-1:0] word(input int epoch, input int sequence_number);
        logic [31:0]      tag;
        logic [WIDTH-1:0] value;
        tag = {epoch[7:0], sequence_number[23:0]};
        for (int i = 0; i < WIDTH; i++)
            value[i] = tag[i % 32] ^ ((i / 32) % 2 == 1);
        return value;
    endfunction

    int write_epoch    = 0;
    int write_sequence = 0;
    assign wr_data = word(write_epoch, write_sequence);

    // -----------------------------------------------------------------------
    // Writer
    // -----------------------------------------------------------------------
    // Mode 0 idle, 1 random with write_chance in 16, 2 valid in every cycle.
    int      write_mode     = 0;
    int      write_chance   = 8;
    int      accepted       = 0;
    realtime first_accept   = 0.0;
    int      wr_reset_faults = 0;
    int      rd_seen_by_wr  = 0;

    always @(posedge wr_clk) begin
        if (wr_valid && wr_ready) begin
            if (!wr_rst_n || rd_seen_by_wr > 3)
                wr_reset_faults++;
            if (first_accept == 0.0)
                first_accept = $realtime;
            accepted++;
            write_sequence <= write_sequence + 1;
        end
        rd_seen_by_wr = rd_rst_n ? 0 : rd_seen_by_wr + 1;

        case (write_mode)
            0:       wr_valid <= 1'b0;
            1:       wr_valid <= ($urandom % 16) < write_chance;
            default: wr_valid <= 1'b1;
        endcase
    end

    // -----------------------------------------------------------------------
    // Reader and scoreboard
    // -----------------------------------------------------------------------
    int    read_mode       = 1;
    int    read_chance     = 8;
    int    read_epoch      = 0;
    int    read_sequence   = 0;
    int    received        = 0;
    int    order_faults    = 0;
    int    stale_faults    = 0;
    int    rd_reset_faults = 0;
    int    wr_seen_by_rd   = 0;
    int    oldest_epoch    = 0;
    int    closing_epoch   = 0;
    int    stale_countdown = -1;
    string first_fault     = "";

    always @(posedge rd_clk) begin
        if (rd_valid && !rd_rst_n)
            rd_reset_faults++;
        if (rd_valid && wr_seen_by_rd > 3)
            rd_reset_faults++;

        if (rd_valid && rd_ready) begin
            int epoch;
            int sequence_number;
            epoch = rd_data[31:24];
            sequence_number = rd_data[23:0];
            if (rd_data !== word(epoch, sequence_number)) begin
                order_faults++;
                if (first_fault == "")
                    first_fault = $sformatf("corrupt word %h", rd_data);
            end else if (epoch < oldest_epoch) begin
                stale_faults++;
            end else if (epoch == read_epoch && sequence_number == read_sequence) begin
                read_sequence++;
            end else if (epoch > read_epoch && sequence_number == 0) begin
                read_epoch = epoch;
                read_sequence = 1;
            end else begin
                order_faults++;
                if (first_fault == "")
                    first_fault = $sformatf("word %0d of epoch %0d where %0d of epoch %0d was due",
                                            sequence_number, epoch, read_sequence, read_epoch);
            end
            received++;
        end

        wr_seen_by_rd = wr_rst_n ? 0 : wr_seen_by_rd + 1;
        if (stale_countdown > 0)
            stale_countdown--;
        if (stale_countdown == 0) begin
            oldest_epoch = closing_epoch + 1;
            stale_countdown = -1;
        end

        case (read_mode)
            0:       rd_ready <= 1'b0;
            1:       rd_ready <= ($urandom % 16) < read_chance;
            default: rd_ready <= 1'b1;
        endcase
    end

    // -----------------------------------------------------------------------
    // Reset control
    // -----------------------------------------------------------------------
    // Words of the epoch before a reset may still be read for three reader
    // cycles after the reset, never later. The next epoch begins at the
    // release of the later side.
    task automatic assert_reset(input bit write_side, input bit read_side);
        if (write_side)
            wr_rst_n = 1'b0;
        if (read_side)
            rd_rst_n = 1'b0;
        closing_epoch = write_epoch;
        if (stale_countdown < 0)
            stale_countdown = 4;
    endtask

    task automatic release_write();
        @(posedge wr_clk);
        #0.1;
        wr_rst_n = 1'b1;
    endtask

    task automatic release_read();
        @(posedge rd_clk);
        #0.1;
        rd_rst_n = 1'b1;
    endtask

    task automatic begin_epoch();
        @(negedge wr_clk);
        write_epoch++;
        write_sequence = 0;
    endtask

    task automatic wait_words(input int count);
        int target;
        target = accepted + count;
        while (accepted < target)
            @(posedge wr_clk);
    endtask

    // A reset in mid-traffic. Both ports are held ready from a few cycles
    // before the release, so the first transfer after it is timed.
    task automatic reset_cycle(input bit write_side, input bit read_side, input bit overlap_order);
        realtime released;
        int      hold;
        write_mode = 1;
        read_mode  = 1;
        repeat (20 + $urandom % 40) @(posedge wr_clk);
        #(0.37 * wr_half);

        if (write_side && read_side) begin
            // overlapping resets, either side released last
            assert_reset(overlap_order, !overlap_order);
            repeat (3) @(posedge rd_clk);
            assert_reset(1'b1, 1'b1);
            repeat (5 + $urandom % 10) @(posedge wr_clk);
            write_mode = 2;
            read_mode  = 2;
            if (overlap_order) begin
                release_read();
                repeat (4) @(posedge rd_clk);
                release_write();
            end else begin
                release_write();
                repeat (4) @(posedge wr_clk);
                release_read();
            end
        end else begin
            assert_reset(write_side, read_side);
            hold = 5 + $urandom % 25;
            repeat (hold) @(posedge wr_clk);
            write_mode = 2;
            read_mode  = 2;
            if (write_side)
                release_write();
            else
                release_read();
        end
        released = $realtime;
        begin_epoch();
        first_accept = 0.0;

        repeat (2 * DEPTH + 20) @(posedge wr_clk);
        check(first_accept != 0.0, "no transfer after the release");
        check(first_accept - released <= 3.0 * slow_period,
              $sformatf("first transfer %0.2f ns after the release, limit %0.2f", first_accept - released,
                        3.0 * slow_period));
        write_mode = 1;
        read_mode  = 1;
    endtask

    task automatic drain(output bit drained);
        write_mode = 0;
        read_mode  = 2;
        repeat (4 * DEPTH + 40) @(posedge rd_clk);
        repeat (40) @(posedge wr_clk);
        drained = read_epoch == write_epoch && read_sequence == write_sequence;
    endtask

    task automatic check_faults(input string what);
        check(order_faults == 0, $sformatf("%s: %0d order faults, first %s", what, order_faults, first_fault));
        check(stale_faults == 0, $sformatf("%s: %0d words of an older epoch read after the reset", what, stale_faults));
        check(wr_reset_faults == 0, $sformatf("%s: %0d writes accepted in reset", what, wr_reset_faults));
        check(rd_reset_faults == 0, $sformatf("%s: %0d words offered in reset", what, rd_reset_faults));
    endtask

    // -----------------------------------------------------------------------
    // Cases
    // -----------------------------------------------------------------------
    task automatic case_traffic();
        bit drained;
        case_begin($sformatf("%s: random valid and ready, order and no loss", name));
        write_mode = 1;
        read_mode  = 1;
        for (int phase = 0; accepted < words; phase++) begin
            write_chance = 1 + $urandom % 16;
            read_chance  = 1 + $urandom % 16;
            repeat (100 + $urandom % 400) @(posedge wr_clk);
        end
        drain(drained);
        check(drained, $sformatf("sent %0d words in epoch %0d, read up to %0d in epoch %0d",
                                 write_sequence, write_epoch, read_sequence, read_epoch));
        check(received == accepted, $sformatf("accepted %0d, received %0d", accepted, received));
        check_faults("traffic");
        case_end();
    endtask

    task automatic case_reset_side(input bit write_side, input bit read_side, input string what);
        bit drained;
        case_begin($sformatf("%s: %s in mid-traffic, transfer after the release", name, what));
        write_chance = 10;
        read_chance  = 6;
        for (int i = 0; i < 6; i++)
            reset_cycle(write_side, read_side, i % 2);
        wait_words(200);
        drain(drained);
        check(drained, $sformatf("sent %0d words in epoch %0d, read up to %0d in epoch %0d",
                                 write_sequence, write_epoch, read_sequence, read_epoch));
        check_faults(what);
        case_end();
    endtask

    task automatic case_empty_after_reset(input bit write_side);
        string side;
        int start;
        int offered;
        bit drained;
        side = write_side ? "write" : "read";
        case_begin($sformatf("%s: empty on both sides after a %s side reset of a full FIFO", name, side));
        // fill it with the reader stalled
        read_mode  = 0;
        write_mode = 2;
        repeat (DEPTH * 4 + 20) @(posedge wr_clk);
        check(wr_ready === 1'b0, "not full with the reader stalled");
        write_mode = 0;
        @(posedge wr_clk);
        #(0.4 * wr_half);
        assert_reset(write_side, !write_side);
        repeat (10) @(posedge wr_clk);
        if (write_side)
            release_write();
        else
            release_read();
        begin_epoch();

        // reader sees nothing, writer sees every entry free
        read_mode = 2;
        offered = 0;
        repeat (40) @(posedge rd_clk) if (rd_valid) offered++;
        check(offered == 0, $sformatf("reader offered %0d words after the release", offered));
        read_mode = 0;
        @(posedge rd_clk);
        start = accepted;
        write_mode = 2;
        repeat (DEPTH * 4 + 20) @(posedge wr_clk);
        write_mode = 0;
        check(accepted - start >= DEPTH && accepted - start <= DEPTH + 2,
              $sformatf("%0d words accepted into an empty FIFO of %0d", accepted - start, DEPTH));
        drain(drained);
        check(drained, $sformatf("sent %0d words, read %0d", write_sequence, read_sequence));
        check_faults("refill");
        case_end();
    endtask

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    initial begin
        done = 1'b0;
        #1;
        #(10.0 * slow_period);
        release_write();
        release_read();
        repeat (10) @(posedge wr_clk);

        case_traffic();
        case_reset_side(1'b1, 1'b0, "write side reset alone");
        case_reset_side(1'b0, 1'b1, "read side reset alone");
        case_reset_side(1'b1, 1'b1, "overlapping resets of both sides");
        case_empty_after_reset(1'b1);
        case_empty_after_reset(1'b0);
        passed = cases_passed;
        failed = cases_failed;
        done = 1'b1;
    end

endmodule

// ---------------------------------------------------------------------------
// Reset synchronizer and level synchronizer
// ---------------------------------------------------------------------------
module sync_harness #(
    parameter STAGES = 2
) (
    output bit done,
    output int passed,
    output int failed
);

    `include "bench.svh"

    reg clk = 1'b0;
    reg run = 1'b1;
    initial forever #3.3 clk = run ? ~clk : 1'b0;

    reg  arst_n = 1'b0;
    wire rst_n;
    reset_sync #(.STAGES(STAGES)) reset (.clk(clk), .arst_n(arst_n), .rst_n(rst_n));

    reg  [4:0] level = 5'd0;
    wire [4:0] level_sync;
    sync_bits #(.WIDTH(5)) levels (.clk(clk), .d(level), .q(level_sync));

    int      edges = 0;
    realtime last_edge = -1.0;
    int      off_edge = 0;
    always @(posedge clk) begin
        edges++;
        last_edge = $realtime;
    end
    // the start of simulation is not a change
    always @(rst_n)
        if (rst_n === 1'b1 && $realtime > 0 && $realtime != last_edge)
            off_edge++;
    always @(level_sync)
        if ($realtime > 0 && $realtime != last_edge)
            off_edge++;

    task automatic case_reset();
        int start;
        case_begin($sformatf("reset_sync STAGES=%0d: asynchronous assertion, release after %0d edges",
                             STAGES, STAGES));
        repeat (5) @(posedge clk);
        #1;
        check(rst_n === 1'b0, "released while arst_n is low");

        // release between edges
        arst_n = 1'b1;
        start = edges;
        wait (rst_n === 1'b1);
        check(edges - start == STAGES, $sformatf("released %0d edges after arst_n", edges - start));

        // assertion with the clock stopped
        @(posedge clk);
        #1;
        run = 1'b0;
        #20;
        arst_n = 1'b0;
        #0.001;
        check(rst_n === 1'b0, "not asserted without a clock");
        #20;
        arst_n = 1'b1;
        #20;
        check(rst_n === 1'b0, "released without a clock");
        run = 1'b1;
        start = edges;
        wait (rst_n === 1'b1);
        check(edges - start == STAGES, $sformatf("released %0d edges after the clock returned", edges - start));

        // a pulse of 1 ns between two edges
        @(posedge clk);
        #1;
        arst_n = 1'b0;
        #0.001;
        check(rst_n === 1'b0, "short pulse not asserted");
        #1;
        arst_n = 1'b1;
        start = edges;
        wait (rst_n === 1'b1);
        check(edges - start == STAGES, $sformatf("released %0d edges after the pulse", edges - start));
        check(off_edge == 0, $sformatf("%0d output changes off a clock edge", off_edge));
        case_end();
    endtask

    task automatic case_levels();
        int start;
        case_begin($sformatf("sync_bits beside STAGES=%0d: two-register delay on every bit", STAGES));
        for (int i = 0; i < 12; i++) begin
            @(posedge clk);
            #(0.5 + 0.4 * i);
            level = level ^ (5'd1 + $urandom % 31);
            start = edges;
            wait (level_sync === level);
            check(edges - start == 2, $sformatf("value %05b after %0d edges", level, edges - start));
            repeat (3) @(posedge clk);
            check(level_sync === level, "value not held");
        end
        check(off_edge == 0, $sformatf("%0d output changes off a clock edge", off_edge));
        case_end();
    endtask

    initial begin
        done = 1'b0;
        #10;
        case_reset();
        case_levels();
        passed = cases_passed;
        failed = cases_failed;
        done = 1'b1;
    end

endmodule

// ---------------------------------------------------------------------------
// Top
// ---------------------------------------------------------------------------
module cdc_tb;

    `include "bench.svh"

    localparam COUNT = 6;
    bit [COUNT-1:0] done;
    int passed [COUNT];
    int failed [COUNT];

    // core to SRAM, the reverse, and slow and fast pairs
    cdc_harness #(.DEPTH_LOG2(4), .WIDTH(32)) core_to_sram (4.0, 3.75, 4000, done[0], passed[0], failed[0]);
    cdc_harness #(.DEPTH_LOG2(9), .WIDTH(72)) sram_to_core (3.7513, 4.0007, 6000, done[1], passed[1], failed[1]);
    cdc_harness #(.DEPTH_LOG2(4), .WIDTH(32)) fast_to_slow (3.1, 23.7, 1500, done[2], passed[2], failed[2]);
    cdc_harness #(.DEPTH_LOG2(4), .WIDTH(32)) slow_to_fast (23.7, 3.1, 1500, done[3], passed[3], failed[3]);

    sync_harness #(.STAGES(2)) sync_two (done[4], passed[4], failed[4]);
    sync_harness #(.STAGES(3)) sync_three (done[5], passed[5], failed[5]);

    initial begin
        fork
            begin
                wait (&done);
                for (int i = 0; i < COUNT; i++) begin
                    cases_passed += passed[i];
                    cases_failed += failed[i];
                end
                bench_finish();
            end
            bench_timeout(20ms);
        join_any
    end

endmodule
