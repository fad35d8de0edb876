// ===========================================================================
// tb_sched_bucket.sv : port bucket against an exact per-cycle model
// ===========================================================================

`timescale 1ns / 1ps

module tb_sched_bucket #(
    parameter CAP = 0
);

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [9:0]  rate = '0;
    logic        charge_en = 1'b0;
    logic [10:0] charge = '0;
    localparam integer DEPTH_BYTES = CAP ? 3084 : 1542;
    localparam integer FLOOR_BYTES = CAP ? 0 : 1542;
    logic signed [13:0] level;
    logic signed [13:0] reading;
    logic        credit;

    always #4 clk = ~clk;

    sched_bucket #(.FIXED_RATE(CAP), .DEPTH(DEPTH_BYTES), .FLOOR(FLOOR_BYTES)) dut (.*);

    // Model: I(k) added every cycle from the second cycle after a rate
    // change, because the bucket registers its rate input, in
    // 2^-27 bytes, capped at the depth and, for the guaranteed bucket,
    // floored at -1,542 bytes by a charge
    longint model = 0;
    // The fixed-rate bucket fills from the first cycle after reset
    longint unsigned step_value = CAP ? (longint'(500) * 64'd17592010123) >> 16 : 0;
    int     errors = 0;
    int     checks = 0;
    int     full_charges = 0;
    int     races = 0;
    int     floors = 0;
    longint race_worst = 0;
    int     capped_ago = 100;
    bit     capped = 1'b0;
    bit     race_pending = 1'b0;
    longint cycle = 0;

    function automatic longint unsigned fill_of(input int k);
        return (longint'(k) * 64'd17592010123) >> 16;
    endfunction

    localparam longint DEPTH = longint'(DEPTH_BYTES) << 27;
    localparam longint FLOOR = -(longint'(FLOOR_BYTES) << 27);

    // The level follows the model, one cycle late, exactly once 20 cycles
    // have passed since the last rate change and three since the last
    // charge. It reaches the depth two cycles after the model, which caps at
    // the edge where the fill crosses it; those cycles, where the bytes in
    // flight already reach the depth, are not compared. A charge within
    // three cycles of the model first reaching the depth races the bucket's
    // own detection, and a charge to the floor drops the model's fraction
    // but not the bucket's. In both cases the difference is checked against
    // 5 bytes and the model taken over from the bucket.
    logic [9:0] rate_q = '0;
    int quiet_rate = 0;
    int quiet_charge = 0;

    longint whole_last [2] = '{0, 0};
    bit     whole_valid [2] = '{1'b0, 1'b0};

    always @(posedge clk) begin
        longint current, next, whole, held_total, deviation;
        bit     whole_checked;
        current = model;
        whole_checked = 1'b0;
        quiet_rate   <= (rate != rate_q) ? 0 : quiet_rate + 1;
        quiet_charge <= charge_en ? 0 : quiet_charge + 1;
        rate_q       <= rate;
        if (rst_n) begin
            if (charge_en && level == DEPTH_BYTES)
                full_charges++;
            if (charge_en && capped_ago < 3)
                race_pending = 1'b1;

            if (quiet_rate > 24 && quiet_charge > 3 &&
                !(!dut.full && level + dut.delta + dut.bytes >= DEPTH_BYTES)) begin
                checks++;
                if (race_pending && !dut.full) begin
                    held_total = ((longint'(level) + longint'(dut.delta) + longint'(dut.bytes)) << 27) +
                                 longint'(dut.fraction);
                    deviation  = (held_total > current) ? held_total - current : current - held_total;
                    if (deviation > race_worst)
                        race_worst = deviation;
                    if (deviation > (longint'(5) << 27)) begin
                        errors++;
                        $display("%0d ERROR level %0d bytes from the model after a race", cycle,
                                 (held_total - current) >>> 27);
                    end
                    races++;
                    race_pending = 1'b0;
                    current = held_total;
                end
                whole = current >>> 27;
                if (longint'(level) != whole - longint'(dut.full ? dut.charge_back : dut.delta) -
                                       longint'(dut.full ? 3'd0 : dut.bytes)) begin
                    errors++;
                    if (errors < 10)
                        $display("%0d ERROR level %0d, model %0d (rate %0d)", cycle, level, whole, rate);
                end
                // The register reading is the level with its bytes in flight,
                // two cycles later
                if (whole_valid[1] && longint'(reading) != whole_last[1]) begin
                    errors++;
                    if (errors < 10)
                        $display("%0d ERROR reading %0d, model %0d (rate %0d)", cycle, reading, whole_last[1], rate);
                end
                whole_checked = 1'b1;
            end

            next = current + step_value - (charge_en ? longint'(charge) << 27 : 0);
            capped_ago <= (next >= DEPTH && !capped) ? 0 : capped_ago + 1;
            capped     <= (next >= DEPTH);
            if (next >= DEPTH) next = DEPTH;
            if (FLOOR_BYTES != 0 && next < FLOOR) begin
                next = FLOOR;
                floors++;
                race_pending = 1'b1;
            end
            whole_valid[1] = whole_valid[0] && whole_checked;
            whole_last[1]  = whole_last[0];
            whole_valid[0] = whole_checked;
            whole_last[0]  = whole;
            model      <= next;
            step_value <= fill_of(CAP ? 500 : rate_q);
            cycle      <= cycle + 1;
        end
    end

    // Optional trace of a cycle window (+from=<cycle> +to=<cycle>)
    longint trace_from = -1, trace_to = -1;
    initial begin
        void'($value$plusargs("from=%d", trace_from));
        void'($value$plusargs("to=%d", trace_to));
    end
    always @(posedge clk)
        if (cycle >= trace_from && cycle <= trace_to)
            $display("%0d trace: rate %0d charge %0d/%0d level %0d delta %0d bytes %0d full %0d fill %0d model %0d",
                     cycle, rate, charge_en, charge, level, dut.delta, dut.bytes, dut.full,
                     dut.fill, model >>> 27);

    int seed;
    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        // Phases of random length, rate and charge density: no charges lets
        // the bucket reach the depth, and the last kind charges it there
        for (int phase = 0; phase < 300; phase++) begin
            int wait_cycles;
            int density;
            wait_cycles = 30 + $urandom_range(20000);
            density     = $urandom_range(4);
            if ($urandom_range(2) == 0)
                rate = $urandom_range(1023);
            for (int c = 0; c < wait_cycles; c++) begin
                bit want;
                @(negedge clk);
                want = (density == 1) ? ($urandom_range(2999) == 0) :
                       (density == 2) ? ($urandom_range(299) == 0) :
                       (density == 3) ? (level == DEPTH_BYTES && $urandom_range(49) == 0) :
                       (density == 4) ? ($urandom_range(29) == 0) : 1'b0;
                // The cap bucket is charged only with credit and not within
                // four cycles of the last charge, as the arbiter does. The
                // guaranteed bucket is charged in any state, as a due port's
                // first-level grants do, down to its floor.
                charge_en = want && (!CAP || (credit && quiet_charge > 3));
                charge    = 84 + $urandom_range(1458);
            end
            charge_en = 1'b0;
        end
        $display("bucket bench (%s): %0d checks, %0d charges at the depth, %0d to the floor, %0d races up to %0.2f bytes, %0d errors",
                 CAP ? "cap" : "guaranteed", checks, full_charges, floors, races,
                 real'(race_worst) / real'(64'd1 << 27), errors);
        if (errors == 0) $display("PASS"); else $display("FAIL");
        $finish;
    end

endmodule
