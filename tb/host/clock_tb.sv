// ===========================================================================
// clock_tb.sv : clock_reset start-up, domain resets and clock monitors
// ===========================================================================

`timescale 1ps/1ps

module clock_tb;

    // -----------------------------------------------------------------------
    // Stimulus clocks
    // -----------------------------------------------------------------------
    reg ref_clk = 0;
    reg ref_run = 1;
    always #20000 if (ref_run) ref_clk = ~ref_clk; else ref_clk = 0;

    // receive clocks 100 ppm apart, port 1 and the line clock can be stopped
    reg [3:0] rx_clk = 0;
    reg [3:0] rx_run = 4'hF;
    always #3999.6 rx_clk[0] = rx_run[0] & ~rx_clk[0];
    always #4000.4 rx_clk[1] = rx_run[1] & ~rx_clk[1];
    always #4000.0 rx_clk[2] = rx_run[2] & ~rx_clk[2];
    always #3999.8 rx_clk[3] = rx_run[3] & ~rx_clk[3];

    reg line_clk = 0;
    reg line_run = 1;
    always #2000.2 line_clk = line_run & ~line_clk;

    // reset_n is unknown at power-up and asserted a moment later
    reg reset_n;
    initial #1 reset_n = 0;
    reg soft_rst_core = 0, soft_rst_sram = 0, soft_rst_line_rx = 0;
    reg [3:0] soft_rst_rx = 0;

    // -----------------------------------------------------------------------
    // Unit under test
    // -----------------------------------------------------------------------
    wire tx_eclk, tx_eclk90, tx_io_rst, line_io_rst, core_clk, sram_clk, sram_rd_clk, line_rx_eclk, line_rx_clk;
    wire rst_host_n, rst_core_n, rst_sram_n, rst_line_rx_n;
    wire [3:0] rst_rx_n, rx_clk_ok;
    wire pll_a_locked, pll_b_locked, line_clk_ok;

    clock_reset dut (
        .ref_clk(ref_clk), .reset_n(reset_n), .rx_clk(rx_clk), .line_rx_clk_in(line_clk),
        .tx_eclk(tx_eclk), .tx_eclk90(tx_eclk90), .core_clk(core_clk), .sram_clk(sram_clk), .sram_rd_clk(sram_rd_clk),
        .line_rx_eclk(line_rx_eclk), .line_rx_clk(line_rx_clk),
        .soft_rst_core(soft_rst_core), .soft_rst_sram(soft_rst_sram), .soft_rst_rx(soft_rst_rx),
        .soft_rst_line_rx(soft_rst_line_rx),
        .rst_host_n(rst_host_n), .rst_core_n(rst_core_n), .rst_sram_n(rst_sram_n), .rst_rx_n(rst_rx_n),
        .rst_line_rx_n(rst_line_rx_n), .tx_io_rst(tx_io_rst), .line_io_rst(line_io_rst),
        .pll_a_locked(pll_a_locked), .pll_b_locked(pll_b_locked), .rx_clk_ok(rx_clk_ok),
        .line_clk_ok(line_clk_ok));

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
    integer errors = 0;

    task check(input condition, input [8*48-1:0] what);
        begin
            if (condition !== 1'b1) begin
                errors = errors + 1;
                $display("FAIL %0s at %0t ps", what, $time);
            end else begin
                $display("ok   %0s", what);
            end
        end
    endtask

    task check_window(input realtime value, input realtime low, input realtime high,
                      input [8*48-1:0] what);
        begin
            if (value < low || value > high) begin
                errors = errors + 1;
                $display("FAIL %0s: %0.1f ns, expected %0.1f to %0.1f ns", what, value / 1000.0,
                         low / 1000.0, high / 1000.0);
            end else begin
                $display("ok   %0s: %0.1f ns", what, value / 1000.0);
            end
        end
    endtask

    // period of a clock, averaged over 16 rising edges
    task measure(output realtime period, input integer which);
        realtime start;
        integer i;
        begin
            case (which)
                0: begin @(posedge core_clk) start = $realtime; repeat (16) @(posedge core_clk); end
                1: begin @(posedge tx_eclk) start = $realtime; repeat (16) @(posedge tx_eclk); end
                2: begin @(posedge sram_clk) start = $realtime; repeat (16) @(posedge sram_clk); end
                default: begin @(posedge line_rx_clk) start = $realtime; repeat (16) @(posedge line_rx_clk); end
            endcase
            period = ($realtime - start) / 16.0;
        end
    endtask

    // time until a signal reaches a level, with a limit
    task wait_level(output realtime elapsed, input integer which, input level, input realtime limit);
        realtime start;
        reg value;
        begin
            start = $realtime;
            value = ~level;
            while (value !== level && $realtime - start < limit) begin
                #1000;
                case (which)
                    0: value = rst_host_n;
                    1: value = rst_core_n;
                    2: value = rst_sram_n;
                    3: value = rst_rx_n[1];
                    4: value = rx_clk_ok[1];
                    5: value = line_clk_ok;
                    6: value = rst_line_rx_n;
                    default: value = rst_rx_n[0];
                endcase
            end
            elapsed = $realtime - start;
        end
    endtask

    // the core clock must not stop while the host is out of reset
    realtime core_edge = 0;
    always @(posedge core_clk) core_edge = $realtime;
    always #100000 if (rst_host_n === 1'b1 && $realtime - core_edge > 20000) begin
        errors = errors + 1;
        $display("FAIL core_clk stopped with rst_host released at %0t", $time);
    end

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    realtime period, elapsed, phase;

    initial begin
        #1000000;
        check(rst_host_n === 1'b0 && rst_core_n === 1'b0 && rst_rx_n === 4'h0, "domains in reset with reset_n low");
        reset_n = 1;

        // start-up
        wait_level(elapsed, 0, 1'b1, 20000000);
        check_window(elapsed, 0, 2000000, "rst_host release after reset_n");
        check(pll_a_locked === 1'b1, "PLL A locked before rst_host release");
        wait_level(elapsed, 1, 1'b1, 1000000);
        check_window(elapsed, 0, 40000, "rst_core release after rst_host");
        measure(period, 0);
        check_window(period, 7990, 8010, "core_clk period");
        measure(period, 1);
        check_window(period, 3995, 4005, "tx_eclk period");
        @(posedge tx_eclk) phase = $realtime;
        @(posedge tx_eclk90) phase = $realtime - phase;
        check_window(phase, 995, 1005, "tx_eclk90 lag (90 degrees)");
        check(tx_io_rst === 1'b0, "transmit gearing out of reset");
        measure(period, 2);
        check_window(period, 7495, 7505, "sram_clk period");
        @(posedge sram_clk) phase = $realtime;
        @(posedge sram_rd_clk) phase = $realtime - phase;
        check_window(phase, 307, 318, "sram_rd_clk lag (2 steps)");
        wait_level(elapsed, 2, 1'b1, 1000000);
        check(rst_sram_n === 1'b1, "rst_sram released");

        // receive clocks start running
        wait_level(elapsed, 7, 1'b1, 20000000);
        check(rx_clk_ok === 4'hF, "all receive clocks running");
        check(rst_rx_n === 4'hF, "all receive domains released");
        wait_level(elapsed, 6, 1'b1, 20000000);
        check(line_clk_ok === 1'b1 && rst_line_rx_n === 1'b1, "line receive domain released");
        check(line_io_rst === 1'b0, "receive gearing out of reset");
        measure(period, 3);
        check_window(period, 7995, 8010, "line_rx_clk period");

        // receive clock 1 stops and returns
        #3000;
        rx_run[1] = 0;
        wait_level(elapsed, 3, 1'b0, 5000000);
        check_window(elapsed, 900000, 1100000, "rst_rx[1] after rx_clk[1] stops");
        check(rx_clk_ok === 4'b1101 && rst_rx_n === 4'b1101, "other receive domains undisturbed");
        #5000000;
        rx_run[1] = 1;
        wait_level(elapsed, 3, 1'b1, 20000000);
        check_window(elapsed, 8192000, 8400000, "rst_rx[1] release after restart");

        // line clock stops and returns
        line_run = 0;
        wait_level(elapsed, 5, 1'b0, 5000000);
        check_window(elapsed, 900000, 1100000, "line clock loss declared");
        check(rst_line_rx_n === 1'b0, "line receive domain in reset");
        #2000000;
        line_run = 1;
        wait_level(elapsed, 6, 1'b1, 20000000);
        check_window(elapsed, 8192000, 10000000, "line receive release after restart");

        // soft resets
        @(negedge core_clk) soft_rst_core = 1;
        #20000;
        check(rst_core_n === 1'b0 && rst_host_n === 1'b1, "soft core reset leaves the host");
        @(negedge core_clk) soft_rst_core = 0;
        repeat (2) @(posedge core_clk);
        #100;
        check(rst_core_n === 1'b1, "core released two edges after the bit clears");
        soft_rst_sram = 1;
        #20000;
        check(rst_sram_n === 1'b0 && rst_core_n === 1'b1, "soft SRAM reset alone");
        soft_rst_sram = 0;
        soft_rst_rx = 4'b0100;
        soft_rst_line_rx = 1;
        #20000;
        check(rst_rx_n === 4'b1011 && rst_line_rx_n === 1'b0, "soft receive resets");
        soft_rst_rx = 0;
        soft_rst_line_rx = 0;
        #40000;
        check(rst_rx_n === 4'hF && rst_line_rx_n === 1'b1 && rst_sram_n === 1'b1, "soft resets released");

        // reference lost: PLLs unlock, everything resets and restarts
        ref_run = 0;
        #2000000;
        check(rst_host_n === 1'b0 && rst_sram_n === 1'b0, "reference loss resets host and SRAM domains");
        ref_run = 1;
        wait_level(elapsed, 0, 1'b1, 20000000);
        check_window(elapsed, 0, 2000000, "rst_host release after the reference returns");

        if (errors == 0)
            $display("clock_tb: PASS");
        else
            $display("clock_tb: FAIL, %0d error(s)", errors);
        $finish;
    end

    initial begin
        #400000000;
        $display("clock_tb: FAIL, time-out");
        $finish;
    end

endmodule
