// ===========================================================================
// sram_ctrl_tb.sv : smoke bench of sram_ctrl against a timed SRAM model
// ===========================================================================

`timescale 1ps/1ps

module sram_ctrl_tb;

    // =======================================================================
    // Run options
    // =======================================================================

    integer t_out      = 3250;     // FPGA clock to pad
    integer t_flight   = 500;      // board trace, each way
    integer t_skew     = 0;        // address and data pads later than the clock pad
    integer phase      = 7031;     // sram_rd_clk after sram_clk, 45 steps of 156.25 ps
    integer core_half  = 4000;
    integer commands   = 20000;
    integer write_pct  = 62;
    integer load_pct   = 76;
    integer seed       = 1;
    integer resets     = 1;
    reg     saturate   = 0;

    initial begin
        if ($value$plusargs("t_out=%d", t_out)) ;
        if ($value$plusargs("t_flight=%d", t_flight)) ;
        if ($value$plusargs("t_skew=%d", t_skew)) ;
        if ($value$plusargs("phase=%d", phase)) ;
        if ($value$plusargs("core_half=%d", core_half)) ;
        if ($value$plusargs("commands=%d", commands)) ;
        if ($value$plusargs("write_pct=%d", write_pct)) ;
        if ($value$plusargs("load_pct=%d", load_pct)) ;
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("resets=%d", resets)) ;
        if ($test$plusargs("saturate")) saturate = 1;
        $display("options: t_out %0d t_flight %0d t_skew %0d phase %0d core_half %0d load %0d%% writes %0d%% seed %0d",
                 t_out, t_flight, t_skew, phase, core_half, load_pct, write_pct, seed);
    end

    // =======================================================================
    // Clocks and resets
    // =======================================================================

    reg sram_clk    = 0;
    reg sram_rd_clk = 0;
    reg core_clk    = 0;
    reg sram_rst_n  = 0;
    reg core_rst_n  = 0;

    always #3750 sram_clk = ~sram_clk;
    always @(sram_clk) sram_rd_clk <= #(phase) sram_clk;
    initial begin
        #1;
        forever #(core_half) core_clk = ~core_clk;
    end

    // =======================================================================
    // Device and board
    // =======================================================================

    reg         cmd_valid = 0;
    wire        cmd_ready;
    reg         cmd_write = 0;
    reg  [19:0] cmd_addr  = 0;
    reg  [71:0] cmd_data  = 0;
    wire        rd_valid;
    wire [71:0] rd_data;
    wire        wr_ack;
    wire        sram_ready;
    wire        sram_idle;
    reg         stat_capture = 0;
    wire        stat_capture_done;
    wire [31:0] stat_cycles, stat_read_words, stat_write_words, stat_turnarounds;

    wire        pin_ck;
    wire [19:0] pin_a;
    wire        pin_we_n;
    wire [71:0] sram_dq;

`ifdef PIO
    localparam PIO = 1;
`else
    localparam PIO = 0;
`endif
`ifdef RD_PHASE_STEPS
    localparam STEPS = `RD_PHASE_STEPS;
`else
    localparam STEPS = 45;
`endif

    sram_ctrl #(.PIO_PRIMITIVES(PIO), .RD_PHASE_STEPS(STEPS)) dut (
        .core_clk(core_clk), .core_rst_n(core_rst_n),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_write(cmd_write),
        .cmd_addr(cmd_addr), .cmd_data(cmd_data),
        .rd_valid(rd_valid), .rd_data(rd_data), .wr_ack(wr_ack),
        .sram_ready(sram_ready), .sram_idle(sram_idle),
        .stat_capture(stat_capture), .stat_capture_done(stat_capture_done),
        .stat_cycles(stat_cycles), .stat_read_words(stat_read_words),
        .stat_write_words(stat_write_words), .stat_turnarounds(stat_turnarounds),
        .sram_clk(sram_clk), .sram_rd_clk(sram_rd_clk), .sram_rst_n(sram_rst_n),
        .sram_ck(pin_ck), .sram_a(pin_a), .sram_we_n(pin_we_n), .sram_dq(sram_dq));

    // what the FPGA drives on DQ, as its I/O registers hold it
`ifdef PIO
    wire [71:0] drive_value  = dut.pio.dq_out;
    wire        drive_enable = ~dut.pio.dq_t[0];
`else
    wire [71:0] drive_value  = dut.fabric.dq_q;
    wire        drive_enable = dut.fabric.dq_oe_q;
`endif

    // pads to the SRAM balls
    reg         ball_ck = 0;
    reg  [19:0] ball_a;
    reg         ball_we_n;
    reg  [71:0] ball_d;
    reg         ball_d_en = 0;
    reg         pad_d_en  = 0;

    // pins that hold their power-up value raise no event, so copy once
    initial begin
        #1;
        ball_a    <= #(t_out + t_flight + t_skew) pin_a;
        ball_we_n <= #(t_out + t_flight + t_skew) pin_we_n;
    end

    always @(pin_ck)       ball_ck   <= #(t_out + t_flight) pin_ck;
    always @(pin_a)        ball_a    <= #(t_out + t_flight + t_skew) pin_a;
    always @(pin_we_n)     ball_we_n <= #(t_out + t_flight + t_skew) pin_we_n;
    always @(drive_value)  ball_d    <= #(t_out + t_flight + t_skew) drive_value;
    always @(drive_enable) ball_d_en <= #(t_out + t_flight + t_skew) drive_enable;
    always @(drive_enable) pad_d_en  <= #(t_out + t_skew) drive_enable;

    // SRAM output back to the FPGA pads
    wire [71:0] ball_q;
    wire        ball_q_en;
    reg  [71:0] pad_q;
    reg         pad_q_en = 0;
    reg         checking = 0;

    always @(ball_q)    pad_q    <= #(t_flight) ball_q;
    always @(ball_q_en) pad_q_en <= #(t_flight) ball_q_en;

    assign sram_dq = pad_q_en ? pad_q : 72'bz;

    zbt_sram_model model (
        .ck(ball_ck), .a(ball_a), .we_n(ball_we_n), .d(ball_d), .d_en(ball_d_en),
        .q(ball_q), .q_en(ball_q_en), .checking(checking));

    // =======================================================================
    // Checks
    // =======================================================================

    integer errors = 0;
    localparam [19:0] DUMMY = 20'hFFFFF;

    task automatic fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 30)
                $display("%0t ERROR %0s", $time, what);
        end
    endtask

    // bus contention at either end of the trace
    always @(ball_q_en or ball_d_en)
        if (checking && ball_q_en && ball_d_en) fail("DQ driven by both sides at the SRAM");
    always @(pad_q_en or pad_d_en)
        if (checking && pad_q_en && pad_d_en) fail("DQ driven by both sides at the FPGA");

    // Pins during a reset of the SRAM domain, counted in sram_clk edges after
    // the assertion. Commands decided before the reset is synchronized may
    // still leave up to edge 4, the turnaround cycle at edge 5, and from
    // edge 6 on WE_N stays high.
    integer reset_edges = 0;
    always @(posedge sram_clk) begin
        reset_edges = sram_rst_n ? 0 : reset_edges + 1;
        #1;
        if (reset_edges >= 6 && pin_we_n !== 1'b1)
            fail("WE_N low during reset");
        if (reset_edges >= 5 && pin_we_n === 1'b0 && pin_a !== DUMMY)
            fail("write issued during reset");
    end

    // no transfer while the logic behind a port is in reset
    always @(posedge core_clk) begin
        if (checking && !dut.core_ready && cmd_ready)
            fail("cmd_ready in reset");
        if (checking && !sram_ready && (rd_valid || wr_ack))
            fail("read data or acknowledge while sram_ready is low");
        if (dut.read_push && !dut.read_room && dut.read_fifo.wr_side_rst_n)
            fail("read FIFO overflow");
    end

    // =======================================================================
    // Reference memory and scoreboard
    // =======================================================================

    localparam integer QSIZE = 4096;

    reg [71:0] ref_mem   [0:(1<<20)-1];
    reg [1:0]  ref_state [0:(1<<20)-1];    // 0 initial fill, 1 known, 2 unknown

    reg [71:0] read_expect [0:QSIZE-1];
    reg        read_check  [0:QSIZE-1];
    integer    read_head = 0, read_tail = 0;

    reg [19:0] write_addr [0:QSIZE-1];
    reg [71:0] write_data [0:QSIZE-1];
    integer    write_head = 0, write_tail = 0;

    integer landed = 0, acked = 0;
    reg     core_ready_seen = 0;
    integer pushed_reads = 0, pushed_writes = 0, checked_reads = 0, total_acks = 0;
    integer model_writes_seen = 0;
    integer i;

    initial begin
        for (i = 0; i < (1 << 20); i = i + 1)
            ref_state[i] = 2'd0;
    end

    function [71:0] random_word();
        random_word = {$urandom, $urandom, $urandom};
    endfunction

    // command accepted
    always @(posedge core_clk) begin
        if (cmd_valid && cmd_ready) begin
            if (cmd_write) begin
                ref_mem[cmd_addr]   = cmd_data;
                ref_state[cmd_addr] = 2'd1;
                write_addr[write_tail % QSIZE] = cmd_addr;
                write_data[write_tail % QSIZE] = cmd_data;
                write_tail    = write_tail + 1;
                pushed_writes = pushed_writes + 1;
            end else begin
                read_check[read_tail % QSIZE]  = ref_state[cmd_addr] != 2'd2;
                read_expect[read_tail % QSIZE] = ref_state[cmd_addr] == 2'd1 ?
                                                 ref_mem[cmd_addr] : model.fill(cmd_addr);
                read_tail    = read_tail + 1;
                pushed_reads = pushed_reads + 1;
            end
        end
    end

    // read data in command order
    always @(posedge core_clk) begin
        if (rd_valid) begin
            if (read_head == read_tail) begin
                fail("read data without a read");
            end else begin
                if (read_check[read_head % QSIZE] && rd_data !== read_expect[read_head % QSIZE]) begin
                    fail("read data mismatch");
                    $display("    got %h expected %h", rd_data, read_expect[read_head % QSIZE]);
                end
                read_head     = read_head + 1;
                checked_reads = checked_reads + 1;
            end
        end
    end

    // writes reach the SRAM in command order
    always @(model.write_count) begin
        while (model_writes_seen < model.write_count) begin
            if (write_head == write_tail) begin
                if (ref_state[model.write_log_addr[model_writes_seen % 65536]] != 2'd2)
                    fail("SRAM write that no command asked for");
            end else begin
                if (model.write_log_addr[model_writes_seen % 65536] !== write_addr[write_head % QSIZE] ||
                    model.write_log_data[model_writes_seen % 65536] !== write_data[write_head % QSIZE])
                    fail("SRAM write out of order or corrupted");
                write_head = write_head + 1;
                landed     = landed + 1;
            end
            model_writes_seen = model_writes_seen + 1;
        end
    end

    // The acknowledge count in the SRAM domain never runs ahead of the data
    // phases the SRAM has taken since the last flush.
    integer sram_acks = 0, sram_landed = 0, landed_mark = 0;

    always @(posedge sram_clk) begin
        #1;
        if (!dut.queue_rst_n) begin
            sram_acks   = 0;
            landed_mark = model.write_count;
        end else if (dut.ack_count != sram_acks[7:0]) begin
            sram_acks   = sram_acks + 1;
            sram_landed = model.write_count - landed_mark;
            if (sram_acks > sram_landed)
                fail("write acknowledged before the SRAM took its data");
        end
    end

    // Acknowledge only after the data phase. While the core side is in reset
    // every command in flight is lost, and writes not yet landed leave their
    // address unknown. An acknowledge in the cycle the reset is seen still
    // belongs to the writes before it.
    always @(posedge core_clk) begin
        if (wr_ack) begin
            acked      = acked + 1;
            total_acks = total_acks + 1;
            if (acked > landed)
                fail("wr_ack before the write data phase");
        end
        if (!dut.core_ready && core_ready_seen) begin
            // acknowledges still in the crossing are lost, but never more
            // than the crossing can hold
            if (landed - acked > 16)
                fail("acknowledges missing before a reset");
        end
        core_ready_seen = dut.core_ready;
        if (!dut.core_ready) begin
            read_head = read_tail;
            while (write_head != write_tail) begin
                ref_state[write_addr[write_head % QSIZE]] = 2'd2;
                write_head = write_head + 1;
            end
            landed = 0;
            acked  = 0;
        end
    end

    // =======================================================================
    // Command source
    // =======================================================================

    integer reads_outstanding = 0;
    reg     source_on = 0;
    localparam integer READ_CREDITS = 32;

    function [19:0] pick_address();
        reg [19:0] address;
        begin
            if ($urandom % 2)
                address = 20'h00100 + ($urandom % 16);
            else
                address = $urandom % 20'hFFFFF;
            pick_address = address;
        end
    endfunction

    always @(posedge core_clk) begin
        if (cmd_valid && cmd_ready && !cmd_write)
            reads_outstanding = reads_outstanding + 1;
        if (rd_valid)
            reads_outstanding = reads_outstanding - 1;
        if (!dut.core_ready)
            reads_outstanding = 0;

        if (!cmd_valid || cmd_ready) begin
            cmd_valid <= 1'b0;
            if (source_on && ($urandom % 100) < load_pct) begin
                if (($urandom % 100) < write_pct) begin
                    cmd_valid <= 1'b1;
                    cmd_write <= 1'b1;
                    cmd_addr  <= pick_address();
                    cmd_data  <= random_word();
                end else if (reads_outstanding < READ_CREDITS) begin
                    cmd_valid <= 1'b1;
                    cmd_write <= 1'b0;
                    cmd_addr  <= pick_address();
                end
            end
        end
    end

    // =======================================================================
    // Sequence
    // =======================================================================

    task automatic core_cycles(input integer n);
        repeat (n) @(posedge core_clk);
    endtask

    task automatic capture(output [31:0] cycles, output [31:0] words, output [31:0] turns);
        begin
            @(negedge core_clk) stat_capture = 1;
            @(negedge core_clk) stat_capture = 0;
            while (!stat_capture_done) @(posedge core_clk);
            cycles = stat_cycles;
            words  = stat_read_words + stat_write_words;
            turns  = stat_turnarounds;
        end
    endtask

    task automatic wait_commands(input integer n);
        integer start;
        begin
            start = pushed_reads + pushed_writes;
            while (pushed_reads + pushed_writes < start + n) @(posedge core_clk);
        end
    endtask

    task automatic drain;
        integer waited;
        begin
            source_on = 0;
            waited = 0;
            @(posedge core_clk);
            while (!sram_idle && waited < 20000) begin
                @(posedge core_clk);
                waited = waited + 1;
            end
            core_cycles(10);
            if (!sram_idle) fail("controller never went idle");
        end
    endtask

    // first access after a reset ends: a write, then a read of it
    task automatic first_access;
        reg [19:0] address;
        reg [71:0] word;
        begin
            address = 20'h00200 + ($urandom % 16);
            word    = random_word();
            source_on = 0;
            @(negedge core_clk);
            cmd_valid = 1; cmd_write = 1; cmd_addr = address; cmd_data = word;
            while (!sram_ready) @(negedge core_clk);
            // cmd_ready is high in the first cycle after the reset ends
            if (!cmd_ready) fail("cmd_ready low in the first cycle after reset");
            @(negedge core_clk);
            while (!cmd_ready) @(negedge core_clk);
            cmd_valid = 1; cmd_write = 0; cmd_addr = address;
            @(negedge core_clk);
            while (!cmd_ready) @(negedge core_clk);
            cmd_valid = 0;
        end
    endtask

    // a real write on the SRAM pins, a few edges into its burst
    task automatic write_on_pins;
        integer seen;
        begin
            seen = 0;
            while (seen < 1 + $urandom % 4) begin
                @(posedge sram_clk);
                #1;
                if (pin_we_n === 1'b0 && pin_a !== DUMMY)
                    seen = seen + 1;
            end
        end
    endtask

    reg [31:0] cycles_a, words_a, turns_a, cycles_b, words_b, turns_b;
    real       efficiency;
    integer    run;

    initial begin
        void'($urandom(seed));
        #20000;
        sram_rst_n = 1;
        #3000;
        core_rst_n = 1;
        #50000;
        checking = 1;

        // warm up and measure
        source_on = 1;
        wait_commands(commands / 4);
        capture(cycles_a, words_a, turns_a);
        wait_commands(commands / 2);
        capture(cycles_b, words_b, turns_b);
        efficiency = (words_b - words_a) * 1.0 / (cycles_b - cycles_a);
        $display("so far: writes %0d landed %0d acknowledged %0d", pushed_writes, landed, total_acks);
        $display("efficiency %0.3f: %0d words in %0d cycles, %0d turnaround cycles",
                 efficiency, words_b - words_a, cycles_b - cycles_a, turns_b - turns_a);
        if (saturate && efficiency < 0.80)
            fail("efficiency below 80 percent under saturation");

        for (run = 0; run < resets; run = run + 1) begin
            // SRAM domain alone in mid-traffic, while a write is on the pins
            source_on = 1;
            core_cycles(200 + $urandom % 50);
            write_on_pins;
            $display("%0t SRAM domain reset", $time);
            sram_rst_n = 0;
            core_cycles(20);
            sram_rst_n = 1;
            first_access;

            // core domain alone in mid-traffic, with acknowledges under way
            source_on = 1;
            core_cycles(300 + $urandom % 50);
            write_on_pins;
            $display("%0t core domain reset", $time);
            core_rst_n = 0;
            core_cycles(20);
            core_rst_n = 1;
            first_access;

            // both together
            source_on = 1;
            core_cycles(300 + $urandom % 50);
            core_rst_n = 0;
            sram_rst_n = 0;
            core_cycles(10);
            sram_rst_n = 1;
            core_cycles(5);
            core_rst_n = 1;
            first_access;
        end

        source_on = 1;
        wait_commands(commands / 4);
        drain;

        if (read_head != read_tail) fail("reads without data at the end");
        if (write_head != write_tail) fail("writes that never reached the SRAM");
        if (acked != landed) fail("acknowledges missing at the end");
        errors = errors + model.errors;

        $display("reads %0d checked %0d, writes %0d acknowledged %0d, SRAM dummies %0d, model errors %0d",
                 pushed_reads, checked_reads, pushed_writes, total_acks, model.dummy_count, model.errors);
        if (errors == 0)
            $display("PASS sram_ctrl_tb");
        else
            $display("FAIL sram_ctrl_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000000;
        $display("FAIL sram_ctrl_tb: time-out");
        $finish;
    end

endmodule
