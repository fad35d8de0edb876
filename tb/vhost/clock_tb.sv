// ===========================================================================
// clock_tb.sv : domain resets, soft resets and clock monitors
// ===========================================================================

`timescale 1ns/1ps

module clock_tb;

    `include "bench.svh"

    // -----------------------------------------------------------------------
    // Board clocks
    // -----------------------------------------------------------------------
    reg ref_clk = 1'b0;
    always #20 ref_clk = ~ref_clk;

    // receive clocks within 100 ppm of 125 MHz, each can be stopped low
    real      rx_half [4] = '{4.0004, 3.9996, 4.000148, 3.999756};
    reg [3:0] rx_run = 4'hF;
    reg [3:0] rx_clk = 4'h0;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : receive_clock
            initial begin
                #(1.37 * port);
                forever begin
                    #(rx_half[port]);
                    rx_clk[port] = rx_run[port] ? ~rx_clk[port] : 1'b0;
                end
            end
        end
    endgenerate

    // framer's forwarded clock, 250 MHz less 50 ppm
    real line_half = 2.0001;
    reg  line_run  = 1'b1;
    reg  line_clk  = 1'b0;
    initial begin
        #0.61;
        forever begin
            #(line_half);
            line_clk = line_run ? ~line_clk : 1'b0;
        end
    end

    reg reset_n = 1'b0;

    // -----------------------------------------------------------------------
    // Clock and reset control with the host interface on top
    // -----------------------------------------------------------------------
    wire       tx_eclk, tx_eclk90, core_clk, sram_clk, sram_rd_clk, line_rx_eclk, line_rx_clk;
    wire       rst_host_n, rst_core_n, rst_sram_n, rst_line_rx_n, tx_io_rst, line_io_rst;
    wire [3:0] rst_rx_n;
    wire       pll_a_locked, pll_b_locked, line_clk_ok;
    wire [3:0] rx_clk_ok;
    wire       soft_rst_core, soft_rst_sram, soft_rst_line_rx;
    wire [3:0] soft_rst_rx;

    clock_reset dut (
        .ref_clk          (ref_clk),
        .reset_n          (reset_n),
        .rx_clk           (rx_clk),
        .line_rx_clk_in   (line_clk),
        .tx_eclk          (tx_eclk),
        .tx_eclk90        (tx_eclk90),
        .core_clk         (core_clk),
        .sram_clk         (sram_clk),
        .sram_rd_clk      (sram_rd_clk),
        .line_rx_eclk     (line_rx_eclk),
        .line_rx_clk      (line_rx_clk),
        .soft_rst_core    (soft_rst_core),
        .soft_rst_sram    (soft_rst_sram),
        .soft_rst_rx      (soft_rst_rx),
        .soft_rst_line_rx (soft_rst_line_rx),
        .rst_host_n       (rst_host_n),
        .rst_core_n       (rst_core_n),
        .rst_sram_n       (rst_sram_n),
        .rst_rx_n         (rst_rx_n),
        .rst_line_rx_n    (rst_line_rx_n),
        .tx_io_rst        (tx_io_rst),
        .line_io_rst      (line_io_rst),
        .pll_a_locked     (pll_a_locked),
        .pll_b_locked     (pll_b_locked),
        .rx_clk_ok        (rx_clk_ok),
        .line_clk_ok      (line_clk_ok)
    );

    wire spi_miso;

    `include "spi_host.svh"

    host_if host (
        .clk                (core_clk),
        .rst_n              (rst_host_n),
        .spi_sck            (spi_sck),
        .spi_cs_n           (spi_cs_n),
        .spi_mosi           (spi_mosi),
        .spi_miso           (spi_miso),
        .bus_addr           (),
        .bus_wdata          (),
        .bus_we             (),
        .bus_re             (),
        .bus_rdata          ({288{1'b0}}),
        .bus_ack            (9'd0),
        .rst_core_n         (rst_core_n),
        .rst_sram_n         (rst_sram_n),
        .rst_rx_n           (rst_rx_n),
        .rst_line_rx_n      (rst_line_rx_n),
        .tables_clearing    (1'b0),
        .soft_rst_core      (soft_rst_core),
        .soft_rst_sram      (soft_rst_sram),
        .soft_rst_rx        (soft_rst_rx),
        .soft_rst_line_rx   (soft_rst_line_rx),
        .pll_a_locked       (pll_a_locked),
        .pll_b_locked       (pll_b_locked),
        .rx_clk_ok          (rx_clk_ok),
        .line_clk_ok        (line_clk_ok),
        .line_ok            (1'b1),
        .line_oof           (1'b0),
        .line_rdi           (1'b0),
        .flow_stopped       (1'b0),
        .sram_uncorrectable (1'b0),
        .sram_corrected     (1'b0),
        .flow_done          (1'b0),
        .stats_done         (1'b0),
        .mdio_done          (1'b0),
        .egress_discard     (1'b0),
        .late_frame         (1'b0),
        .phy_interrupt      (4'd0),
        .rx_frame_lost      (1'b0),
        .rx_boundary        (1'b0),
        .flow_unexpected    (1'b0),
        .traffic            (1'b0),
        .irq                (),
        .now                (),
        .status_led         ()
    );

    // -----------------------------------------------------------------------
    // Domain monitors
    // -----------------------------------------------------------------------
    // Domain 0 core, 1 SRAM, 2 to 5 receive ports, 6 line receive. Every
    // reset edge is timed against the clock edges of its own domain.
    localparam DOMAINS = 7;
    string domain_name [DOMAINS] = '{"rst_core", "rst_sram", "rst_rx[0]", "rst_rx[1]",
                                     "rst_rx[2]", "rst_rx[3]", "rst_line_rx"};

    wire [6:0] domain_clk   = {line_rx_clk, rx_clk, sram_clk, core_clk};
    wire [6:0] domain_rst_n = {rst_line_rx_n, rst_rx_n, rst_sram_n, rst_core_n};
    wire [6:0] domain_soft  = {soft_rst_line_rx, soft_rst_rx, soft_rst_sram, soft_rst_core};

    realtime last_edge     [DOMAINS];
    longint  edge_count    [DOMAINS];
    realtime reset_fall    [DOMAINS];
    realtime reset_rise    [DOMAINS];
    int      falls         [DOMAINS];
    int      rises         [DOMAINS];
    longint  release_edges [DOMAINS];
    int      unsynced      [DOMAINS];
    realtime soft_rise     [DOMAINS];
    realtime soft_fall     [DOMAINS];
    longint  soft_edges    [DOMAINS];

    genvar d;
    generate
        for (d = 0; d < DOMAINS; d = d + 1) begin : domain
            initial begin
                edge_count[d] = 0;
                falls[d]      = 0;
                rises[d]      = 0;
                unsynced[d]   = 0;
                last_edge[d]  = -1.0;
            end
            always @(posedge domain_clk[d]) begin
                last_edge[d] = $realtime;
                edge_count[d]++;
            end
            always @(negedge domain_rst_n[d]) begin
                reset_fall[d] = $realtime;
                falls[d]++;
            end
            always @(posedge domain_rst_n[d]) begin
                reset_rise[d]    = $realtime;
                release_edges[d] = edge_count[d];
                rises[d]++;
                if ($realtime != last_edge[d])
                    unsynced[d]++;
            end
            always @(posedge domain_soft[d])
                soft_rise[d] = $realtime;
            always @(negedge domain_soft[d]) begin
                soft_fall[d]  = $realtime;
                soft_edges[d] = edge_count[d];
            end
        end
    endgenerate

    // clock monitor outputs, indexed like the domains
    wire [6:0] domain_ok = {line_clk_ok, rx_clk_ok, 2'b11};
    realtime   ok_fall [DOMAINS];

    generate
        for (d = 2; d < DOMAINS; d = d + 1) begin : monitor
            always @(negedge domain_ok[d])
                ok_fall[d] = $realtime;
        end
    endgenerate

    realtime host_fall;
    realtime host_rise;
    int      host_falls = 0;
    realtime core_edge  = -1.0;
    int      host_unsynced = 0;
    always @(posedge core_clk) core_edge = $realtime;
    always @(negedge rst_host_n) begin
        host_fall = $realtime;
        host_falls++;
    end
    always @(posedge rst_host_n) begin
        host_rise = $realtime;
        if ($realtime != core_edge)
            host_unsynced++;
    end

    // the clocks run while any one domain is reset
    task automatic snapshot_edges(output longint counts [DOMAINS]);
        foreach (counts[i])
            counts[i] = edge_count[i];
    endtask

    // -----------------------------------------------------------------------
    // Helpers
    // -----------------------------------------------------------------------
    localparam [15:0] SOFT_RESET   = 16'h0002;
    localparam [15:0] RESET_STATUS = 16'h0003;
    localparam [15:0] CLOCK_STATUS = 16'h0004;
    localparam [15:0] INT_STATUS   = 16'h0005;
    localparam [15:0] ALARM_STATUS = 16'h0008;
    localparam [15:0] SCRATCH      = 16'h000B;

    task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        reg_read(address, value);
        check(value === expected, $sformatf("%s: read %04h gave %08h, expected %08h",
                                            what, address, value, expected));
    endtask

    task automatic wait_released(input realtime limit, output bit released);
        realtime deadline;
        deadline = $realtime + limit;
        while ($realtime < deadline && (domain_rst_n !== 7'h7F || rst_host_n !== 1'b1))
            #10;
        released = (domain_rst_n === 7'h7F && rst_host_n === 1'b1);
    endtask

    function automatic bit others_quiet(input int domain, input int falls_before [DOMAINS]);
        for (int i = 0; i < DOMAINS; i++)
            if (i != domain && falls[i] != falls_before[i])
                return 1'b0;
        return 1'b1;
    endfunction

    // -----------------------------------------------------------------------
    // Cases
    // -----------------------------------------------------------------------
    task automatic case_start();
        bit released;
        case_begin("start-up: every domain leaves reset in step with its clock");
        wait_released(40us, released);
        check(released, $sformatf("resets %07b and host %b still asserted", domain_rst_n, rst_host_n));
        check(host_unsynced == 0, "rst_host released off a core_clk edge");
        for (int i = 0; i < DOMAINS; i++)
            check(unsynced[i] == 0, $sformatf("%s released off its clock edge", domain_name[i]));
        check(reset_rise[0] >= host_rise, "rst_core released before rst_host");
        expect_read(CLOCK_STATUS, 32'h7F, "clocks after start-up");
        expect_read(RESET_STATUS, 32'h00, "resets after start-up");
        expect_read(ALARM_STATUS, 32'h00, "alarms after start-up");
        expect_read(INT_STATUS,   32'h00, "interrupts after start-up");
        case_end();
    endtask

    // mean period over 100 rising edges
    `define MEASURE(clock, period) \
        begin \
            realtime first; \
            @(posedge clock); \
            first = $realtime; \
            repeat (100) @(posedge clock); \
            period = ($realtime - first) / 100.0; \
        end

    task automatic case_frequencies();
        realtime core_period, sram_period, line_period, eclk_period, lag;
        case_begin("clock frequencies and the sram_rd_clk phase");
        fork
            `MEASURE(core_clk, core_period)
            `MEASURE(sram_clk, sram_period)
            `MEASURE(line_rx_clk, line_period)
            `MEASURE(tx_eclk, eclk_period)
        join
        check(core_period > 7.999 && core_period < 8.001, $sformatf("core_clk period %0.4f ns", core_period));
        check(sram_period > 7.499 && sram_period < 7.501, $sformatf("sram_clk period %0.4f ns", sram_period));
        check(line_period > 7.999 && line_period < 8.002, $sformatf("line_rx_clk period %0.4f ns", line_period));
        check(eclk_period > 3.999 && eclk_period < 4.001, $sformatf("tx_eclk period %0.4f ns", eclk_period));

        // 0.25 ns late within one phase step of 1/48 period
        @(posedge sram_clk);
        lag = $realtime;
        @(posedge sram_rd_clk);
        lag = $realtime - lag;
        check(lag > 0.25 - 0.157 && lag < 0.25 + 0.157, $sformatf("sram_rd_clk lags by %0.4f ns", lag));
        case_end();
    endtask

    task automatic case_soft(input int domain);
        int      falls_before [DOMAINS];
        longint  edges_before [DOMAINS];
        longint  edges_held   [DOMAINS];
        int      host_before;
        int      rises_before;
        longint  released_after;
        bit      released;
        case_begin($sformatf("SOFT_RESET bit %0d: %s alone, asynchronous assertion, release after two clocks",
                             domain, domain_name[domain]));
        foreach (falls_before[i])
            falls_before[i] = falls[i];
        host_before  = host_falls;
        rises_before = rises[domain];

        reg_write(SOFT_RESET, 32'd1 << domain);
        check(domain_rst_n[domain] === 1'b0, "domain not in reset after the write");
        check(reset_fall[domain] == soft_rise[domain],
              $sformatf("reset asserted %0.3f ns after the soft bit", reset_fall[domain] - soft_rise[domain]));

        // held while the bit is set, host still in service
        snapshot_edges(edges_before);
        expect_read(RESET_STATUS, 32'd1 << domain, "RESET_STATUS while held");
        expect_read(SOFT_RESET, 32'd1 << domain, "SOFT_RESET while held");
        snapshot_edges(edges_held);
        check(domain_rst_n[domain] === 1'b0 && rises[domain] == rises_before, "reset released while the bit is set");
        for (int i = 0; i < DOMAINS; i++)
            check(edges_held[i] - edges_before[i] > 500,
                  $sformatf("%s clock ran %0d edges during the reset", domain_name[i], edges_held[i] - edges_before[i]));

        reg_write(SOFT_RESET, 32'h0);
        wait_released(2us, released);
        check(released, $sformatf("resets %07b after the bit was cleared", domain_rst_n));
        released_after = release_edges[domain] - soft_edges[domain];
        check(released_after == 2 || (domain != 0 && released_after == 3),
              $sformatf("released %0d clock edges after the bit fell", released_after));
        check(unsynced[domain] == 0, "release off a clock edge");
        check(others_quiet(domain, falls_before), "another domain was reset");
        check(host_falls == host_before, "rst_host asserted");
        expect_read(RESET_STATUS, 32'h0, "RESET_STATUS after the release");
        case_end();
    endtask

    task automatic case_reset_pin();
        bit      released;
        realtime asserted;
        case_begin("reset_n resets every domain and the host registers");
        reg_write(SCRATCH, 32'h1234_ABCD);
        expect_read(SCRATCH, 32'h1234_ABCD, "SCRATCH before reset_n");
        @(posedge ref_clk);
        #7.3;
        reset_n  = 1'b0;
        asserted = $realtime;
        #1;
        check(domain_rst_n === 7'h00 && rst_host_n === 1'b0,
              $sformatf("resets %07b, host %b 1 ns after reset_n", domain_rst_n, rst_host_n));
        check(host_fall == asserted, "rst_host asserted late");
        for (int i = 0; i < DOMAINS; i++)
            check(reset_fall[i] == asserted, $sformatf("%s asserted %0.3f ns late", domain_name[i],
                                                       reset_fall[i] - asserted));
        #300;
        reset_n = 1'b1;
        wait_released(40us, released);
        check(released, $sformatf("resets %07b after reset_n", domain_rst_n));
        check(host_unsynced == 0, "rst_host released off a core_clk edge");
        for (int i = 0; i < DOMAINS; i++)
            check(unsynced[i] == 0, $sformatf("%s released off its clock edge", domain_name[i]));
        expect_read(SCRATCH, 32'h0, "SCRATCH after reset_n");
        expect_read(CLOCK_STATUS, 32'h7F, "clocks after reset_n");
        case_end();
    endtask

    // A stopped receive clock is declared lost within 1.03 us. Its domain is
    // then held until the clock has run for 1,024 core cycles, with 16 more
    // allowed for the toggle period and the synchronizers.
    localparam real LOST_MIN    = 960.0;
    localparam real LOST_MAX    = 1030.0;
    localparam real RELEASE_MIN = 1024 * 8.0;
    localparam real RELEASE_MAX = 1040 * 8.0;
    // the line domain also passes the receive gearing sequence (0.9 us)
    localparam real LINE_GEARING = 900.0;

    task automatic stop_clock(input int domain, output realtime stopped);
        if (domain == 6) begin
            @(posedge line_clk);
            stopped = $realtime;
            line_run = 1'b0;
        end else begin
            @(posedge rx_clk[domain - 2]);
            stopped = $realtime;
            rx_run[domain - 2] = 1'b0;
        end
    endtask

    task automatic start_clock(input int domain, output realtime started);
        if (domain == 6) begin
            line_run = 1'b1;
            @(posedge line_clk);
        end else begin
            rx_run[domain - 2] = 1'b1;
            @(posedge rx_clk[domain - 2]);
        end
        started = $realtime;
    endtask

    task automatic wait_lost(input int domain, input realtime stopped, output realtime lost);
        while (domain_ok[domain] && $realtime < stopped + 3000.0)
            #10;
        lost = domain_ok[domain] ? $realtime : ok_fall[domain];
    endtask

    task automatic wait_release(input int domain, input realtime started, output realtime released);
        while (domain_rst_n[domain] !== 1'b1 && $realtime < started + 12000.0)
            #10;
        released = domain_rst_n[domain] ? reset_rise[domain] : $realtime;
    endtask

    // Status registers of a domain whose clock is declared lost
    task automatic expect_lost_status(input int domain, input string state);
        expect_read(CLOCK_STATUS, 32'h7F & ~(32'd1 << domain), {"CLOCK_STATUS while ", state});
        expect_read(ALARM_STATUS, domain == 6 ? 32'h4 : 32'h40 << (domain - 2),
                    {"ALARM_STATUS while ", state});
        expect_read(RESET_STATUS, 32'd1 << domain, {"RESET_STATUS while ", state});
        if (domain != 6)
            expect_read(INT_STATUS, 32'h40, "RX_CLOCK_LOST interrupt");
    endtask

    task automatic case_clock_loss(input int domain);
        int      falls_before [DOMAINS];
        realtime stopped, lost, started, released;
        int      rises_before;
        case_begin($sformatf("%s clock stopped and restarted: loss time and hold in reset",
                             domain_name[domain]));
        foreach (falls_before[i])
            falls_before[i] = falls[i];
        reg_write(INT_STATUS, 32'h1F_FFFF);

        stop_clock(domain, stopped);
        wait_lost(domain, stopped, lost);
        check(lost - stopped >= LOST_MIN && lost - stopped <= LOST_MAX,
              $sformatf("declared lost %0.1f ns after the stop", lost - stopped));
        #1;
        check(domain_rst_n[domain] === 1'b0, "domain not in reset with its clock lost");
        check(reset_fall[domain] == lost, $sformatf("reset asserted %0.1f ns after the loss", reset_fall[domain] - lost));
        rises_before = rises[domain];

        // status while the clock is stopped
        expect_lost_status(domain, "lost");

        start_clock(domain, started);
        wait_release(domain, started, released);
        check(released - started >= RELEASE_MIN
              && released - started <= RELEASE_MAX + (domain == 6 ? LINE_GEARING : 0.0),
              $sformatf("released %0.1f ns after the clock returned", released - started));
        check(rises[domain] == rises_before + 1, "reset released more than once");
        check(unsynced[domain] == 0, "release off a clock edge");
        check(others_quiet(domain, falls_before), "another domain was reset");
        expect_read(CLOCK_STATUS, 32'h7F, "CLOCK_STATUS after the return");
        expect_read(ALARM_STATUS, 32'h0, "ALARM_STATUS after the return");
        reg_write(INT_STATUS, 32'h1F_FFFF);
        case_end();
    endtask

    task automatic case_clock_stutter();
        realtime stopped, lost, started, released;
        int      rises_before;
        case_begin("rst_rx[2] clock that stops again before 1,024 cycles stays in reset");
        stop_clock(4, stopped);
        wait_lost(4, stopped, lost);
        rises_before = rises[4];
        start_clock(4, started);
        #4800;
        stop_clock(4, stopped);
        #2000;
        check(rises[4] == rises_before, "released during a run of 600 cycles");
        start_clock(4, started);
        wait_release(4, started, released);
        check(released - started >= RELEASE_MIN && released - started <= RELEASE_MAX,
              $sformatf("released %0.1f ns after the final return", released - started));
        check(rises[4] == rises_before + 1, "released more than once");
        reg_write(INT_STATUS, 32'h1F_FFFF);
        case_end();
    endtask

    // A clock far below 125 MHz is lost at the end of the first rate window
    // of 512 core cycles that holds fewer than 64 toggle changes, so within
    // two windows, and it is never released while it stays slow. Back at
    // full rate it is released after two windows of at least 120 changes,
    // and the window in which the rate rises does not count.
    localparam real SLOW_MAX         = 1030 * 8.0;
    localparam real SLOW_RELEASE_MAX = 1552 * 8.0;

    task automatic set_half(input int domain, input real half);
        if (domain == 6)
            line_half = half;
        else
            rx_half[domain - 2] = half;
    endtask

    task automatic case_clock_slow(input int domain, input real half, input int trials,
                                   input realtime low, input realtime high);
        int      falls_before [DOMAINS];
        realtime nominal, slowed, lost, started, released, first, last, soonest, latest;
        int      rises_before;
        real     monitored;
        nominal   = domain == 6 ? line_half : rx_half[domain - 2];
        monitored = domain == 6 ? 250.0 / half : 500.0 / half;
        first     = 1.0e9;
        last      = 0.0;
        soonest   = 1.0e9;
        latest    = 0.0;
        case_begin($sformatf("%s clock at %0.1f MHz: lost, held while slow, released at full rate",
                             domain_name[domain], monitored));
        foreach (falls_before[i])
            falls_before[i] = falls[i];
        for (int trial = 0; trial < trials; trial++) begin
            reg_write(INT_STATUS, 32'h1F_FFFF);
            #(97.3 * trial);
            if (domain == 6)
                @(posedge line_clk);
            else
                @(posedge rx_clk[domain - 2]);
            slowed = $realtime;
            set_half(domain, half);
            while (domain_ok[domain] && $realtime < slowed + 3 * SLOW_MAX)
                #10;
            lost = domain_ok[domain] ? $realtime : ok_fall[domain];
            first = lost - slowed < first ? lost - slowed : first;
            last  = lost - slowed > last ? lost - slowed : last;
            check(lost - slowed >= low && lost - slowed <= high,
                  $sformatf("declared lost %0.1f ns after the slow-down", lost - slowed));
            #1;
            check(domain_rst_n[domain] === 1'b0, "domain not in reset with its clock slow");
            rises_before = rises[domain];

            expect_lost_status(domain, "slow");
            #20000;
            check(rises[domain] == rises_before && domain_rst_n[domain] === 1'b0,
                  "released while the clock is slow");

            set_half(domain, nominal);
            if (domain == 6)
                @(posedge line_clk);
            else
                @(posedge rx_clk[domain - 2]);
            started = $realtime;
            while (domain_rst_n[domain] !== 1'b1 && $realtime < started + 2 * SLOW_RELEASE_MAX)
                #10;
            released = domain_rst_n[domain] ? reset_rise[domain] : $realtime;
            soonest  = released - started < soonest ? released - started : soonest;
            latest   = released - started > latest ? released - started : latest;
            check(released - started >= RELEASE_MIN
                  && released - started <= SLOW_RELEASE_MAX + (domain == 6 ? LINE_GEARING : 0.0),
                  $sformatf("released %0.1f ns after full rate returned", released - started));
            check(rises[domain] == rises_before + 1, "reset released more than once");
        end
        check(unsynced[domain] == 0, "release off a clock edge");
        check(others_quiet(domain, falls_before), "another domain was reset");
        expect_read(CLOCK_STATUS, 32'h7F, "CLOCK_STATUS after the return");
        expect_read(ALARM_STATUS, 32'h0, "ALARM_STATUS after the return");
        reg_write(INT_STATUS, 32'h1F_FFFF);
        $display("      lost %0.1f to %0.1f ns after the slow-down, released %0.1f to %0.1f ns after full rate, %0d trials",
                 first, last, soonest, latest, trials);
        case_end();
    endtask

    // Between the two thresholds a clock keeps its state.
    task automatic case_clock_reduced();
        int      falls_before;
        int      rises_before;
        real     nominal;
        realtime stopped, lost, started, released;
        case_begin("rst_rx[3] clock at 75 MHz: no loss while running, no release after a stop");
        falls_before = falls[5];
        nominal = rx_half[3];
        rx_half[3] = 6.6667;
        #20000;
        check(falls[5] == falls_before, "domain reset by a clock at 75 MHz");
        check(rx_clk_ok[3] === 1'b1, "clock declared lost");

        stop_clock(5, stopped);
        wait_lost(5, stopped, lost);
        rises_before = rises[5];
        start_clock(5, started);
        #20000;
        check(rises[5] == rises_before && rx_clk_ok[3] === 1'b0, "released at 75 MHz");

        rx_half[3] = nominal;
        @(posedge rx_clk[3]);
        started = $realtime;
        while (domain_rst_n[5] !== 1'b1 && $realtime < started + 2 * SLOW_RELEASE_MAX)
            #10;
        released = domain_rst_n[5] ? reset_rise[5] : $realtime;
        check(released - started >= RELEASE_MIN && released - started <= SLOW_RELEASE_MAX,
              $sformatf("released %0.1f ns after full rate returned", released - started));
        reg_write(INT_STATUS, 32'h1F_FFFF);
        case_end();
    endtask

    task automatic case_clock_gap();
        int falls_before;
        case_begin("rst_rx[0] clock gap of 0.5 us is not a loss");
        falls_before = falls[2];
        rx_run[0] = 1'b0;
        #500;
        rx_run[0] = 1'b1;
        #2000;
        check(falls[2] == falls_before, "domain reset by a short gap");
        check(rx_clk_ok[0] === 1'b1, "clock declared lost");
        case_end();
    endtask

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    initial begin
        fork
            bench_timeout(2ms);
        join_none
        #200;
        reset_n = 1'b1;

        case_start();
        case_frequencies();
        for (int i = 0; i < DOMAINS; i++)
            case_soft(i);
        for (int i = 2; i < DOMAINS; i++)
            case_clock_loss(i);
        case_clock_stutter();
        case_clock_gap();
        case_clock_slow(3, 20.0, 8, 2400.0, 6800.0);
        case_clock_slow(3, 200.0, 2, 0.0, SLOW_MAX);
        case_clock_slow(4, 10.0, 2, 0.0, SLOW_MAX);
        case_clock_slow(6, 10.0, 2, 0.0, SLOW_MAX);
        case_clock_reduced();
        case_reset_pin();
        bench_finish();
    end

endmodule
