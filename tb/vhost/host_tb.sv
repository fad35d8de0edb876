// ===========================================================================
// host_tb.sv : SPI framing, global block and register bus
// ===========================================================================

`timescale 1ns/1ps

module host_tb;

    `include "bench.svh"

    // -----------------------------------------------------------------------
    // Core clock and cycle count
    // -----------------------------------------------------------------------
    reg clk = 1'b0;
    always #4 clk = ~clk;

    // edge number, read at a rising edge before it advances
    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // -----------------------------------------------------------------------
    // SPI host
    // -----------------------------------------------------------------------
    wire spi_miso;

    `include "spi_host.svh"

    // -----------------------------------------------------------------------
    // Unit inputs
    // -----------------------------------------------------------------------
    reg        rst_n           = 1'b0;
    reg        rst_core_n      = 1'b1;
    reg        rst_sram_n      = 1'b1;
    reg  [3:0] rst_rx_n        = 4'hF;
    reg        rst_line_rx_n   = 1'b1;
    reg        tables_clearing = 1'b0;
    reg        pll_a_locked    = 1'b1;
    reg        pll_b_locked    = 1'b1;
    reg  [3:0] rx_clk_ok       = 4'hF;
    reg        line_clk_ok     = 1'b1;
    reg        line_ok         = 1'b1;
    reg        line_oof        = 1'b0;
    reg        line_rdi        = 1'b0;
    reg  [3:0] phy_interrupt   = 4'h0;
    reg        traffic         = 1'b0;

    // one-cycle event inputs, indexed by their INT_STATUS bit
    reg  [20:0] event_in = 21'd0;

    wire        soft_rst_core;
    wire        soft_rst_sram;
    wire [3:0]  soft_rst_rx;
    wire        soft_rst_line_rx;
    wire        irq;
    wire [31:0] now;
    wire [1:0]  status_led;

    wire [7:0]   bus_addr;
    wire [31:0]  bus_wdata;
    wire [9:1]   bus_we;
    wire [9:1]   bus_re;
    reg  [319:32] bus_rdata = {288{1'b1}};
    reg  [9:1]   bus_ack   = 9'd0;

    host_if dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .spi_sck            (spi_sck),
        .spi_cs_n           (spi_cs_n),
        .spi_mosi           (spi_mosi),
        .spi_miso           (spi_miso),
        .bus_addr           (bus_addr),
        .bus_wdata          (bus_wdata),
        .bus_we             (bus_we),
        .bus_re             (bus_re),
        .bus_rdata          (bus_rdata),
        .bus_ack            (bus_ack),
        .rst_core_n         (rst_core_n),
        .rst_sram_n         (rst_sram_n),
        .rst_rx_n           (rst_rx_n),
        .rst_line_rx_n      (rst_line_rx_n),
        .tables_clearing    (tables_clearing),
        .soft_rst_core      (soft_rst_core),
        .soft_rst_sram      (soft_rst_sram),
        .soft_rst_rx        (soft_rst_rx),
        .soft_rst_line_rx   (soft_rst_line_rx),
        .pll_a_locked       (pll_a_locked),
        .pll_b_locked       (pll_b_locked),
        .rx_clk_ok          (rx_clk_ok),
        .line_clk_ok        (line_clk_ok),
        .line_ok            (line_ok),
        .line_oof           (line_oof),
        .line_rdi           (line_rdi),
        .flow_stopped       (event_in[2]),
        .sram_uncorrectable (event_in[3]),
        .sram_corrected     (event_in[4]),
        .flow_done          (event_in[7]),
        .stats_done         (event_in[8]),
        .mdio_done          (event_in[9]),
        .egress_discard     (event_in[10]),
        .late_frame         (event_in[11]),
        .phy_interrupt      (phy_interrupt),
        .rx_frame_lost      (event_in[18]),
        .rx_boundary        (event_in[19]),
        .flow_unexpected    (event_in[20]),
        .traffic            (traffic),
        .irq                (irq),
        .now                (now),
        .status_led         (status_led)
    );

    // -----------------------------------------------------------------------
    // Register bus blocks 1 to 9
    // -----------------------------------------------------------------------
    // Each block answers after its own latency in cycles (0 never answers).
    // Read data is driven only in the acknowledge cycle. Blocks 1 to 8 are
    // on rst_core and stay silent while it is asserted.
    int          ack_latency  [1:9];
    int          strobe_count [1:9];
    longint      strobe_edge  [1:9];
    logic [7:0]  strobe_addr  [1:9];
    logic [31:0] strobe_wdata [1:9];
    logic        strobe_write [1:9];
    int          bus_faults = 0;

    function automatic logic [31:0] block_value(input int block, input logic [7:0] address);
        return {block[7:0], address, ~address, 8'h3C};
    endfunction

    genvar b;
    generate
        for (b = 1; b <= 9; b = b + 1) begin : block
            int         remaining = 0;
            logic [7:0] address;
            logic       strobe_last = 1'b0;
            wire        in_reset = (b != 9) && !rst_core_n;

            always @(posedge clk) begin
                bus_ack[b] <= 1'b0;
                bus_rdata[32*b +: 32] <= 32'hDEAD_BEEF;
                strobe_last <= bus_we[b] | bus_re[b];

                // one-cycle strobes, never both kinds at once
                if ((bus_we[b] | bus_re[b]) && strobe_last)
                    bus_faults++;
                if (bus_we[b] && bus_re[b])
                    bus_faults++;

                if (in_reset) begin
                    remaining = 0;
                end else if ((bus_we[b] | bus_re[b]) && !strobe_last) begin
                    strobe_count[b]++;
                    strobe_edge[b]  = cycle;
                    strobe_addr[b]  = bus_addr;
                    strobe_wdata[b] = bus_wdata;
                    strobe_write[b] = bus_we[b];
                    address = bus_addr;
                    if (ack_latency[b] == 1) begin
                        bus_ack[b] <= 1'b1;
                        bus_rdata[32*b +: 32] <= block_value(b, address);
                    end else if (ack_latency[b] > 1) begin
                        remaining = ack_latency[b] - 1;
                    end
                end else if (remaining > 0) begin
                    remaining--;
                    if (remaining == 0) begin
                        bus_ack[b] <= 1'b1;
                        bus_rdata[32*b +: 32] <= block_value(b, address);
                    end
                end
            end
        end
    endgenerate

    // at most one block strobed in a cycle
    always @(posedge clk)
        if ($countones({bus_we, bus_re}) > 1)
            bus_faults++;

    // -----------------------------------------------------------------------
    // Background monitors
    // -----------------------------------------------------------------------
    // MISO may change only while SCK is low in a mode 0 frame.
    int miso_faults = 0;
    always @(spi_miso)
        if (!spi_cs_n && spi_sck)
            miso_faults++;

    // core time counts one per cycle and is zero in reset
    int      time_faults = 0;
    logic [31:0] now_last = 32'd0;
    logic        now_valid = 1'b0;
    always @(posedge clk) begin
        if (!rst_n) begin
            if (now !== 32'd0)
                time_faults++;
            now_valid = 1'b0;
        end else begin
            if (now_valid && now !== now_last + 32'd1)
                time_faults++;
            now_last  = now;
            now_valid = 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Helpers
    // -----------------------------------------------------------------------
    localparam [15:0] ID           = 16'h0000;
    localparam [15:0] VERSION      = 16'h0001;
    localparam [15:0] SOFT_RESET   = 16'h0002;
    localparam [15:0] RESET_STATUS = 16'h0003;
    localparam [15:0] CLOCK_STATUS = 16'h0004;
    localparam [15:0] INT_STATUS   = 16'h0005;
    localparam [15:0] INT_ENABLE   = 16'h0006;
    localparam [15:0] INT_PENDING  = 16'h0007;
    localparam [15:0] ALARM_STATUS = 16'h0008;
    localparam [15:0] TIME         = 16'h0009;
    localparam [15:0] BUS_ERROR    = 16'h000A;
    localparam [15:0] SCRATCH      = 16'h000B;

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [31:0] expected,
                               input string what);
        logic [31:0] value;
        reg_read(address, value);
        check(value === expected, $sformatf("%s: read %04h gave %08h, expected %08h",
                                            what, address, value, expected));
    endtask

    task automatic pulse_event(input int index);
        @(posedge clk); #1; event_in[index] = 1'b1;
        @(posedge clk); #1; event_in[index] = 1'b0;
    endtask

    // the read of an unused block raises a bus error
    task automatic raise_bus_error();
        logic [31:0] value;
        reg_read(16'h0A00, value);
    endtask

    task automatic expect_no_bus_error(input string what);
        logic [31:0] value;
        reg_read(BUS_ERROR, value);
        check(value[31] === 1'b0, $sformatf("%s: BUS_ERROR %08h", what, value));
    endtask

    task automatic clear_interrupts();
        reg_write(BUS_ERROR, 32'h8000_0000);
        reg_write(INT_STATUS, 32'h001F_FFFF);
    endtask

    // frame started a fixed time after a clock edge, so its decode cycle
    // repeats from run to run
    task automatic aligned_start();
        @(posedge clk);
        #2;
    endtask

    // -----------------------------------------------------------------------
    // Cases: SPI framing
    // -----------------------------------------------------------------------
    task automatic case_identity();
        case_begin("spi read frame at 10 MHz: ID and VERSION");
        sck_half = 50.0;
        expect_read(ID, 32'h4D41_5043, "ID");
        expect_read(VERSION, 32'h0001_0000, "VERSION");
        case_end();
    endtask

    task automatic case_rates();
        real halves [5] = '{50.0, 62.5, 100.0, 500.0, 2000.0};
        logic [31:0] patterns [6] = '{32'h8000_0001, 32'h1234_5678, 32'hA5C3_0FF0,
                                      32'hFFFF_FFFF, 32'h0000_0000, 32'h7FFF_FFFE};
        case_begin("spi write and read frames at 10, 8, 5, 1 and 0.25 MHz, MSB first");
        foreach (halves[h]) begin
            sck_half = halves[h];
            // two patterns are enough at the slow rates
            for (int p = 0; p < (halves[h] > 100.0 ? 2 : 6); p++) begin
                reg_write(SCRATCH, patterns[p] ^ (h << 8));
                expect_read(SCRATCH, patterns[p] ^ (h << 8),
                            $sformatf("SCK half period %0.1f ns", halves[h]));
            end
        end
        sck_half = 50.0;
        case_end();
    endtask

    task automatic case_phases();
        logic [31:0] value;
        case_begin("spi at 10 MHz with every SCK phase against the core clock");
        sck_half = 50.0;
        for (int offset = 0; offset < 16; offset++) begin
            @(posedge clk);
            #(0.5 * offset);
            value = $urandom;
            reg_write(SCRATCH, value);
            @(posedge clk);
            #(0.5 * offset + 0.25);
            expect_read(SCRATCH, value, $sformatf("offset %0.1f ns", 0.5 * offset));
        end
        case_end();
    endtask

    task automatic case_dummy();
        case_begin("spi read ignores MOSI in the dummy byte and data phase");
        sck_half = 50.0;
        reg_write(SCRATCH, 32'hC001_D00D);
        spi_dummy = 8'hFF;
        spi_filler = 32'hFFFF_FFFF;
        expect_read(SCRATCH, 32'hC001_D00D, "dummy FF");
        spi_dummy = 8'h5A;
        spi_filler = 32'h0F0F_3C3C;
        expect_read(SCRATCH, 32'hC001_D00D, "dummy 5A");
        spi_dummy = 8'h00;
        spi_filler = 32'h0;
        expect_read(SCRATCH, 32'hC001_D00D, "dummy 00");
        case_end();
    endtask

    task automatic case_abort();
        int cut_write [7] = '{3, 9, 20, 31, 45, 53, 55};
        int cut_read  [5] = '{5, 19, 28, 40, 61};
        case_begin("spi frame cut by CS_N in mid-byte leaves no access");
        sck_half = 50.0;
        reg_write(SCRATCH, 32'h600D_F00D);
        foreach (cut_write[i]) begin
            reg_write_abort(SCRATCH, 32'hBAD0_0000 | cut_write[i], cut_write[i]);
            expect_read(SCRATCH, 32'h600D_F00D, $sformatf("write cut after %0d bits", cut_write[i]));
        end
        foreach (cut_read[i]) begin
            reg_read_abort(SCRATCH, cut_read[i]);
            expect_read(SCRATCH, 32'h600D_F00D, $sformatf("read cut after %0d bits", cut_read[i]));
            reg_write(SCRATCH, 32'h600D_F00D ^ cut_read[i]);
            expect_read(SCRATCH, 32'h600D_F00D ^ cut_read[i], "write after a cut read");
            reg_write(SCRATCH, 32'h600D_F00D);
        end
        case_end();
    endtask

    task automatic case_miso_timing();
        case_begin("MISO changes only while SCK is low");
        check(miso_faults == 0, $sformatf("%0d MISO changes while SCK was high", miso_faults));
        case_end();
    endtask

    task automatic case_monitors();
        case_begin("whole run: one-cycle strobes to one block, core time by one per cycle");
        check(bus_faults == 0, $sformatf("%0d strobe faults", bus_faults));
        check(time_faults == 0, $sformatf("core time skipped %0d times", time_faults));
        case_end();
    endtask

    // -----------------------------------------------------------------------
    // Cases: global block
    // -----------------------------------------------------------------------
    task automatic case_reset_values();
        case_begin("global block reset values");
        expect_read(ID,           32'h4D41_5043, "ID");
        expect_read(VERSION,      32'h0001_0000, "VERSION");
        expect_read(SOFT_RESET,   32'h0000_0000, "SOFT_RESET");
        expect_read(RESET_STATUS, 32'h0000_0000, "RESET_STATUS");
        expect_read(CLOCK_STATUS, 32'h0000_007F, "CLOCK_STATUS");
        expect_read(INT_STATUS,   32'h0000_0000, "INT_STATUS");
        expect_read(INT_ENABLE,   32'h0000_0000, "INT_ENABLE");
        expect_read(INT_PENDING,  32'h0000_0000, "INT_PENDING");
        expect_read(ALARM_STATUS, 32'h0000_0000, "ALARM_STATUS");
        expect_read(BUS_ERROR,    32'h0000_0000, "BUS_ERROR");
        expect_read(SCRATCH,      32'h0000_0000, "SCRATCH");
        check(soft_rst_core === 1'b0 && soft_rst_sram === 1'b0 && soft_rst_rx === 4'd0
              && soft_rst_line_rx === 1'b0, "soft reset outputs not low after reset");
        check(irq === 1'b0, "interrupt asserted after reset");
        case_end();
    endtask

    task automatic case_unused();
        logic [15:0] unused [5] = '{16'h000C, 16'h000F, 16'h0010, 16'h0080, 16'h00FF};
        case_begin("unused global addresses read zero, ignore writes, raise no bus error");
        reg_write(SCRATCH, 32'h2468_ACE0);
        foreach (unused[i]) begin
            reg_write(unused[i], 32'hFFFF_FFFF);
            expect_read(unused[i], 32'h0, "unused address");
        end
        expect_no_bus_error("after unused accesses");
        expect_read(INT_STATUS, 32'h0, "INT_STATUS after unused accesses");
        expect_read(SCRATCH, 32'h2468_ACE0, "SCRATCH after unused writes");
        case_end();
    endtask

    task automatic case_read_only();
        logic [31:0] earlier;
        logic [31:0] later;
        case_begin("RO registers ignore writes");
        reg_write(SCRATCH, 32'h1357_9BDF);
        for (int pass = 0; pass < 2; pass++) begin
            logic [31:0] data;
            data = pass ? 32'h0000_0000 : 32'hFFFF_FFFF;
            reg_write(ID, data);
            expect_read(ID, 32'h4D41_5043, "ID after write");
            reg_write(VERSION, data);
            expect_read(VERSION, 32'h0001_0000, "VERSION after write");
            reg_write(RESET_STATUS, data);
            expect_read(RESET_STATUS, 32'h0, "RESET_STATUS after write");
            reg_write(CLOCK_STATUS, data);
            expect_read(CLOCK_STATUS, 32'h7F, "CLOCK_STATUS after write");
            reg_write(INT_PENDING, data);
            expect_read(INT_PENDING, 32'h0, "INT_PENDING after write");
            expect_read(INT_STATUS, 32'h0, "INT_STATUS after INT_PENDING write");
            reg_write(ALARM_STATUS, data);
            expect_read(ALARM_STATUS, 32'h0, "ALARM_STATUS after write");
            reg_read(TIME, earlier);
            reg_write(TIME, data);
            reg_read(TIME, later);
            check(later - earlier > 32'd1000 && later - earlier < 32'd3000,
                  $sformatf("TIME moved by %0d over two frames after a write", later - earlier));
        end
        expect_read(SCRATCH, 32'h1357_9BDF, "SCRATCH after RO writes");
        expect_read(SOFT_RESET, 32'h0, "SOFT_RESET after RO writes");
        expect_read(INT_ENABLE, 32'h0, "INT_ENABLE after RO writes");
        case_end();
    endtask

    task automatic case_read_write();
        case_begin("RW registers keep their bits, reserved bits read zero");
        reg_write(SCRATCH, 32'hFFFF_FFFF);
        expect_read(SCRATCH, 32'hFFFF_FFFF, "SCRATCH ones");
        reg_write(SCRATCH, 32'h0);
        expect_read(SCRATCH, 32'h0, "SCRATCH zero");
        reg_write(INT_ENABLE, 32'hFFFF_FFFF);
        expect_read(INT_ENABLE, 32'h001F_FFFF, "INT_ENABLE ones");
        reg_write(INT_ENABLE, 32'h0002_A5A5);
        expect_read(INT_ENABLE, 32'h0002_A5A5, "INT_ENABLE pattern");
        reg_write(INT_ENABLE, 32'h0);
        reg_write(SOFT_RESET, 32'hFFFF_FF80);
        expect_read(SOFT_RESET, 32'h0, "SOFT_RESET reserved bits");
        reg_write(SOFT_RESET, 32'hFFFF_FFFF);
        expect_read(SOFT_RESET, 32'h7F, "SOFT_RESET ones");
        reg_write(SOFT_RESET, 32'h0);
        expect_read(SOFT_RESET, 32'h0, "SOFT_RESET cleared");
        case_end();
    endtask

    task automatic case_soft_reset_bits();
        logic [6:0] outputs;
        case_begin("each SOFT_RESET bit drives its own domain reset request");
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
            reg_write(SOFT_RESET, 32'd1 << bit_index);
            outputs = {soft_rst_line_rx, soft_rst_rx, soft_rst_sram, soft_rst_core};
            check(outputs === 7'd1 << bit_index,
                  $sformatf("bit %0d gave outputs %07b", bit_index, outputs));
            expect_read(SOFT_RESET, 32'd1 << bit_index, "SOFT_RESET read back");
        end
        reg_write(SOFT_RESET, 32'h7F);
        outputs = {soft_rst_line_rx, soft_rst_rx, soft_rst_sram, soft_rst_core};
        check(outputs === 7'h7F, $sformatf("all bits gave outputs %07b", outputs));
        reg_write(SOFT_RESET, 32'h0);
        outputs = {soft_rst_line_rx, soft_rst_rx, soft_rst_sram, soft_rst_core};
        check(outputs === 7'h00, $sformatf("cleared bits gave outputs %07b", outputs));
        case_end();
    endtask

    task automatic set_reset_inputs(input logic [6:0] active);
        @(posedge clk);
        #1;
        rst_core_n    = ~active[0];
        rst_sram_n    = ~active[1];
        rst_rx_n      = ~active[5:2];
        rst_line_rx_n = ~active[6];
    endtask

    task automatic case_reset_status();
        case_begin("RESET_STATUS shows every domain reset and the table sweep");
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
            set_reset_inputs(7'd1 << bit_index);
            expect_read(RESET_STATUS, 32'd1 << bit_index, $sformatf("reset bit %0d", bit_index));
        end
        set_reset_inputs(7'h7F);
        expect_read(RESET_STATUS, 32'h7F, "all resets");
        set_reset_inputs(7'h00);
        @(posedge clk); #1; tables_clearing = 1'b1;
        expect_read(RESET_STATUS, 32'h100, "table sweep");
        @(posedge clk); #1; tables_clearing = 1'b0;
        expect_read(RESET_STATUS, 32'h0, "all released");
        case_end();
    endtask

    task automatic case_clock_status();
        logic [6:0] state;
        case_begin("CLOCK_STATUS shows PLL lock and clock presence");
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
            state = ~(7'd1 << bit_index);
            @(posedge clk); #1; {line_clk_ok, rx_clk_ok, pll_b_locked, pll_a_locked} = state;
            expect_read(CLOCK_STATUS, {25'd0, state}, $sformatf("bit %0d low", bit_index));
        end
        @(posedge clk); #1; {line_clk_ok, rx_clk_ok, pll_b_locked, pll_a_locked} = 7'h7F;
        expect_read(CLOCK_STATUS, 32'h7F, "all present");
        clear_interrupts();
        case_end();
    endtask

    task automatic case_alarm_status();
        case_begin("ALARM_STATUS shows every alarm level");
        @(posedge clk); #1; line_ok = 1'b0;
        expect_read(ALARM_STATUS, 32'h001, "line alarm");
        @(posedge clk); #1; line_ok = 1'b1;
        @(posedge clk); #1; line_oof = 1'b1;
        expect_read(ALARM_STATUS, 32'h002, "out of frame");
        @(posedge clk); #1; line_oof = 1'b0;
        @(posedge clk); #1; line_clk_ok = 1'b0;
        expect_read(ALARM_STATUS, 32'h004, "line clock lost");
        @(posedge clk); #1; line_clk_ok = 1'b1;
        @(posedge clk); #1; line_rdi = 1'b1;
        expect_read(ALARM_STATUS, 32'h008, "RDI");
        @(posedge clk); #1; line_rdi = 1'b0;
        @(posedge clk); #1; pll_a_locked = 1'b0;
        expect_read(ALARM_STATUS, 32'h010, "PLL A");
        @(posedge clk); #1; pll_a_locked = 1'b1;
        @(posedge clk); #1; pll_b_locked = 1'b0;
        expect_read(ALARM_STATUS, 32'h020, "PLL B");
        @(posedge clk); #1; pll_b_locked = 1'b1;
        for (int port = 0; port < 4; port++) begin
            @(posedge clk); #1; rx_clk_ok = ~(4'd1 << port);
            expect_read(ALARM_STATUS, 32'h040 << port, $sformatf("rx_clk %0d lost", port));
        end
        @(posedge clk); #1; rx_clk_ok = 4'hF;
        expect_read(ALARM_STATUS, 32'h0, "no alarm");
        clear_interrupts();
        case_end();
    endtask

    task automatic case_time();
        logic [31:0] first;
        logic [31:0] second;
        logic [31:0] low;
        logic [31:0] high;
        case_begin("TIME returns core time of the read");
        for (int i = 0; i < 4; i++) begin
            fork
                reg_read(TIME, first);
                begin
                    // now at the last address bit and at the first data bit
                    wait (frame_edges == 24);
                    low = now;
                    wait (frame_edges == 33);
                    high = now;
                end
            join
            check(first >= low && first <= high,
                  $sformatf("TIME %0d outside the frame window %0d to %0d", first, low, high));
        end
        reg_read(TIME, first);
        wait_cycles(1000);
        reg_read(TIME, second);
        check(second - first >= 32'd1000 + 32'd700 && second - first <= 32'd1000 + 32'd900,
              $sformatf("TIME advanced %0d over 1,000 cycles and one frame", second - first));
        check(time_faults == 0, $sformatf("core time skipped %0d times", time_faults));
        case_end();
    endtask

    // -----------------------------------------------------------------------
    // Cases: interrupts
    // -----------------------------------------------------------------------
    task automatic trigger(input int source);
        case (source)
            0: begin
                @(posedge clk); #1; line_ok = 1'b0;
            end
            1: begin
                @(posedge clk); #1; line_ok = 1'b1;
            end
            5: begin
                @(posedge clk); #1; pll_b_locked = 1'b0;
                @(posedge clk); #1; pll_b_locked = 1'b1;
            end
            6: begin
                @(posedge clk); #1; rx_clk_ok[2] = 1'b0;
                @(posedge clk); #1; rx_clk_ok[2] = 1'b1;
            end
            12: raise_bus_error();
            13: begin
                @(posedge clk); #1; line_rdi = 1'b1;
                wait_cycles(3);
                @(posedge clk); #1; line_rdi = 1'b0;
            end
            14, 15, 16, 17: begin
                @(posedge clk); #1; phy_interrupt[source - 14] = 1'b1;
                wait_cycles(5);
                @(posedge clk); #1; phy_interrupt[source - 14] = 1'b0;
            end
            default: pulse_event(source);
        endcase
        wait_cycles(4);
    endtask

    task automatic case_sources();
        case_begin("every interrupt source sets only its own INT_STATUS bit");
        clear_interrupts();
        expect_read(INT_STATUS, 32'h0, "before the sources");
        for (int source = 0; source < 21; source++) begin
            trigger(source);
            expect_read(INT_STATUS, 32'd1 << source, $sformatf("source %0d", source));
            reg_write(INT_STATUS, 32'd1 << source);
            expect_read(INT_STATUS, 32'h0, $sformatf("source %0d cleared", source));
        end
        reg_write(BUS_ERROR, 32'h8000_0000);
        case_end();
    endtask

    task automatic case_edges_only();
        case_begin("release edges of PLL lock, rx clock and RDI raise nothing");
        @(posedge clk); #1; pll_a_locked = 1'b0;
        wait_cycles(4);
        reg_write(INT_STATUS, 32'h20);
        @(posedge clk); #1; pll_a_locked = 1'b1;
        @(posedge clk); #1; rx_clk_ok[0] = 1'b0;
        wait_cycles(4);
        reg_write(INT_STATUS, 32'h40);
        @(posedge clk); #1; rx_clk_ok[0] = 1'b1;
        @(posedge clk); #1; line_rdi = 1'b1;
        wait_cycles(4);
        reg_write(INT_STATUS, 32'h2000);
        @(posedge clk); #1; line_rdi = 1'b0;
        wait_cycles(4);
        expect_read(INT_STATUS, 32'h0, "after the release edges");
        @(posedge clk); #1; pll_a_locked = 1'b0;
        wait_cycles(4);
        expect_read(INT_STATUS, 32'h20, "PLL A unlock");
        @(posedge clk); #1; pll_a_locked = 1'b1;
        reg_write(INT_STATUS, 32'h20);
        case_end();
    endtask

    task automatic case_w1c();
        case_begin("INT_STATUS is write-one-to-clear");
        clear_interrupts();
        pulse_event(2);
        pulse_event(7);
        pulse_event(11);
        expect_read(INT_STATUS, 32'h884, "three sources");
        reg_write(INT_STATUS, 32'h0);
        expect_read(INT_STATUS, 32'h884, "write of zero");
        reg_write(INT_STATUS, 32'h1F_F77B);
        expect_read(INT_STATUS, 32'h884, "write of ones to clear bits");
        reg_write(INT_STATUS, 32'h80);
        expect_read(INT_STATUS, 32'h804, "bit 7 cleared");
        reg_write(INT_STATUS, 32'hFFFF_FFFF);
        expect_read(INT_STATUS, 32'h0, "all cleared");
        case_end();
    endtask

    task automatic case_level();
        case_begin("PHY_INT is a level source that re-sets while present");
        clear_interrupts();
        @(posedge clk); #1; phy_interrupt[1] = 1'b1;
        wait_cycles(5);
        expect_read(INT_STATUS, 32'h8000, "level present");
        reg_write(INT_STATUS, 32'h8000);
        expect_read(INT_STATUS, 32'h8000, "cleared while present");
        @(posedge clk); #1; phy_interrupt[1] = 1'b0;
        wait_cycles(5);
        reg_write(INT_STATUS, 32'h8000);
        expect_read(INT_STATUS, 32'h0, "cleared after the level");
        case_end();
    endtask

    task automatic case_pending();
        case_begin("INT_PENDING is INT_STATUS and INT_ENABLE, irq follows it");
        clear_interrupts();
        pulse_event(3);
        pulse_event(9);
        @(posedge clk); #1; phy_interrupt[3] = 1'b1;
        wait_cycles(5);
        expect_read(INT_PENDING, 32'h0, "nothing enabled");
        check(irq === 1'b0, "irq asserted with nothing enabled");
        reg_write(INT_ENABLE, 32'h0000_0200);
        expect_read(INT_PENDING, 32'h200, "bit 9 enabled");
        check(irq === 1'b1, "irq not asserted with bit 9 pending");
        reg_write(INT_ENABLE, 32'h0002_0008);
        expect_read(INT_PENDING, 32'h2_0008, "bits 3 and 17 enabled");
        check(irq === 1'b1, "irq not asserted with bits 3 and 17 pending");
        reg_write(INT_STATUS, 32'h8);
        check(irq === 1'b1, "irq not asserted with the level source pending");
        @(posedge clk); #1; phy_interrupt[3] = 1'b0;
        wait_cycles(5);
        reg_write(INT_STATUS, 32'h2_0000);
        expect_read(INT_PENDING, 32'h0, "all enabled bits cleared");
        check(irq === 1'b0, "irq asserted with nothing pending");
        expect_read(INT_STATUS, 32'h200, "disabled bit kept");
        reg_write(INT_ENABLE, 32'h0);
        clear_interrupts();
        case_end();
    endtask

    // The clearing write takes effect at some edge C. An event sampled at C
    // or later must survive it, an earlier one is cleared. C is found from
    // the interrupt output, whose lag behind INT_STATUS is measured first.
    longint irq_rise_edge = 0;
    longint irq_fall_edge = 0;
    reg     irq_last      = 1'b0;

    always @(posedge clk) begin
        if (irq && !irq_last)
            irq_rise_edge = cycle;
        if (!irq && irq_last)
            irq_fall_edge = cycle;
    end
    always @(posedge clk) irq_last <= irq;

    task automatic case_collision();
        longint start;
        longint event_edge;
        longint lag;
        longint clear_offset;
        logic [31:0] status;
        case_begin("an event in the cycle of its clearing write leaves the bit set");
        clear_interrupts();
        reg_write(INT_ENABLE, 32'h80);

        // lag from the sampling edge of an event to the edge that sees irq,
        // one more than the register stage between INT_STATUS and irq
        @(posedge clk); #1; event_in[7] = 1'b1;
        event_edge = cycle;
        @(posedge clk); #1; event_in[7] = 1'b0;
        wait_cycles(6);
        lag = irq_rise_edge - event_edge;
        check(lag >= 1 && lag <= 2, $sformatf("irq lags INT_STATUS by %0d cycles", lag - 1));

        // edge at which an aligned clearing write applies
        aligned_start();
        start = cycle;
        reg_write(INT_STATUS, 32'h180);
        clear_offset = irq_fall_edge - lag - start;

        for (int shift = -3; shift <= 3; shift++) begin
            pulse_event(7);
            wait_cycles(4);
            start = 0;
            fork
                begin
                    aligned_start();
                    start = cycle;
                    reg_write(INT_STATUS, 32'h180);
                end
                begin
                    wait (start != 0);
                    wait (cycle == start + clear_offset + shift - 1);
                    @(posedge clk); #1; event_in[8] = 1'b1;
                    @(posedge clk); #1; event_in[8] = 1'b0;
                end
            join
            reg_read(INT_STATUS, status);
            check(status[7] == 1'b0, $sformatf("shift %0d: enabled bit not cleared", shift));
            check(status[8] == (shift >= 0),
                  $sformatf("shift %0d: event %s", shift, status[8] ? "kept" : "lost"));
            reg_write(INT_STATUS, 32'h100);
            start = 0;
        end
        reg_write(INT_ENABLE, 32'h0);
        case_end();
    endtask

    // -----------------------------------------------------------------------
    // Cases: register bus
    // -----------------------------------------------------------------------
    task automatic case_forward();
        logic [31:0] value;
        int strobes;
        case_begin("accesses reach blocks 1 to 9 as one-cycle strobes");
        for (int block_number = 1; block_number <= 9; block_number++) begin
            ack_latency[block_number] = (block_number == 4) ? 7 : 1;
            strobes = strobe_count[block_number];
            reg_write({block_number[7:0], 8'h5C}, 32'hFACE_0000 | block_number);
            check(strobe_count[block_number] == strobes + 1, $sformatf("block %0d write strobes", block_number));
            check(strobe_write[block_number] === 1'b1 && strobe_addr[block_number] === 8'h5C
                  && strobe_wdata[block_number] === (32'hFACE_0000 | block_number),
                  $sformatf("block %0d write fields", block_number));
            reg_read({block_number[7:0], 8'hA3}, value);
            check(strobe_count[block_number] == strobes + 2, $sformatf("block %0d read strobes", block_number));
            check(strobe_write[block_number] === 1'b0 && strobe_addr[block_number] === 8'hA3,
                  $sformatf("block %0d read fields", block_number));
            check(value === block_value(block_number, 8'hA3),
                  $sformatf("block %0d read %08h", block_number, value));
        end
        expect_no_bus_error("no bus error");
        check(bus_faults == 0, $sformatf("%0d strobe faults", bus_faults));
        case_end();
    endtask

    task automatic check_bus_error(input logic [15:0] address, input bit write, input string what);
        expect_read(BUS_ERROR, {1'b1, 14'd0, write, address}, what);
        expect_read(INT_STATUS, 32'h1000, {what, ", interrupt"});
        clear_interrupts();
        expect_read(BUS_ERROR, {1'b0, 14'd0, write, address}, {what, ", flag cleared"});
    endtask

    task automatic case_timeout();
        logic [31:0] value;
        int latencies [4] = '{2, 33, 63, 64};
        int late      [4] = '{65, 66, 90, 0};
        case_begin("an acknowledge within 64 cycles completes, a later one is a bus error");
        sck_half = 50.0;
        clear_interrupts();
        foreach (latencies[i]) begin
            ack_latency[6] = latencies[i];
            reg_read(16'h0612, value);
            check(value === block_value(6, 8'h12),
                  $sformatf("latency %0d read %08h", latencies[i], value));
            reg_write(16'h0612, 32'h1);
        end
        expect_no_bus_error("no bus error within the limit");
        foreach (late[i]) begin
            ack_latency[6] = late[i];
            reg_read(16'h0634 + i, value);
            check(value === 32'h0, $sformatf("latency %0d read %08h, expected zero", late[i], value));
            check_bus_error(16'h0634 + i, 1'b0, $sformatf("latency %0d read", late[i]));
            reg_write(16'h06C0 + i, 32'h1);
            check_bus_error(16'h06C0 + i, 1'b1, $sformatf("latency %0d write", late[i]));
        end
        ack_latency[6] = 1;
        case_end();
    endtask

    task automatic case_unused_blocks();
        logic [31:0] value;
        logic [7:0] blocks [5] = '{8'h0A, 8'h0B, 8'h10, 8'h81, 8'hFF};
        int strobes;
        case_begin("blocks 8'h0A to 8'hFF give a bus error");
        strobes = strobe_count[1] + strobe_count[2] + strobe_count[3] + strobe_count[4] + strobe_count[5]
               + strobe_count[6] + strobe_count[7] + strobe_count[8] + strobe_count[9];
        foreach (blocks[i]) begin
            reg_read({blocks[i], 8'h01}, value);
            check(value === 32'h0, $sformatf("block %02h read %08h", blocks[i], value));
            check_bus_error({blocks[i], 8'h01}, 1'b0, $sformatf("block %02h read", blocks[i]));
            reg_write({blocks[i], 8'h02}, 32'hFFFF_FFFF);
            check_bus_error({blocks[i], 8'h02}, 1'b1, $sformatf("block %02h write", blocks[i]));
        end
        check(strobes == strobe_count[1] + strobe_count[2] + strobe_count[3] + strobe_count[4] + strobe_count[5]
                      + strobe_count[6] + strobe_count[7] + strobe_count[8] + strobe_count[9],
              "an unused block access reached a block");
        case_end();
    endtask

    task automatic case_bus_error_register();
        case_begin("BUS_ERROR keeps the last failure, bit 31 is write-one-to-clear");
        clear_interrupts();
        raise_bus_error();
        reg_write(16'h2345, 32'h0);
        expect_read(BUS_ERROR, 32'h8001_2345, "last failure is the write");
        reg_write(BUS_ERROR, 32'h7FFF_FFFF);
        expect_read(BUS_ERROR, 32'h8001_2345, "write without bit 31");
        reg_write(BUS_ERROR, 32'h8000_0000);
        expect_read(BUS_ERROR, 32'h0001_2345, "bit 31 cleared, address kept");
        clear_interrupts();
        case_end();
    endtask

    task automatic case_block_in_reset();
        logic [31:0] value;
        case_begin("blocks 1 to 8 give a bus error in core reset, blocks 0 and 9 answer");
        clear_interrupts();
        reg_write(SCRATCH, 32'h600D_F00D);
        for (int block_number = 1; block_number <= 9; block_number++)
            ack_latency[block_number] = 1;
        @(posedge clk); #1; rst_core_n = 1'b0;
        for (int block_number = 1; block_number <= 8; block_number++) begin
            reg_read({block_number[7:0], 8'h07}, value);
            check(value === 32'h0, $sformatf("block %0d in reset read %08h", block_number, value));
            check_bus_error({block_number[7:0], 8'h07}, 1'b0, $sformatf("block %0d in reset", block_number));
        end
        reg_read(16'h0907, value);
        check(value === block_value(9, 8'h07), $sformatf("MDIO block in core reset read %08h", value));
        expect_read(SCRATCH, 32'h600D_F00D, "global block in core reset");
        expect_read(BUS_ERROR, 32'h0000_0807, "no new failure from blocks 0 and 9");
        @(posedge clk); #1; rst_core_n = 1'b1;

        // the SRAM, receive and line domains do not hold the core blocks
        @(posedge clk); #1;
        rst_sram_n    = 1'b0;
        rst_rx_n      = 4'h0;
        rst_line_rx_n = 1'b0;
        reg_read(16'h0508, value);
        check(value === block_value(5, 8'h08), $sformatf("block 5 in SRAM reset read %08h", value));
        reg_read(16'h0704, value);
        check(value === block_value(7, 8'h04), $sformatf("block 7 in line reset read %08h", value));
        reg_read(16'h0100, value);
        check(value === block_value(1, 8'h00), $sformatf("block 1 in receive reset read %08h", value));
        @(posedge clk); #1;
        rst_sram_n    = 1'b1;
        rst_rx_n      = 4'hF;
        rst_line_rx_n = 1'b1;
        expect_read(BUS_ERROR, 32'h0000_0807, "no failure in the other domain resets");
        clear_interrupts();
        case_end();
    endtask

    // rst_core_n is released at an edge R near the edge D at which the host
    // interface decides the access. An access decided at the first edge that
    // samples rst_core_n high must reach the block.
    task automatic case_first_cycle_core();
        logic [31:0] value;
        longint start;
        longint decide_offset;
        int strobes;
        case_begin("core block access in the first cycle after rst_core ends");
        clear_interrupts();
        ack_latency[3] = 1;
        aligned_start();
        start = cycle;
        reg_read(16'h0321, value);
        decide_offset = strobe_edge[3] - 1 - start;
        for (int shift = -3; shift <= 2; shift++) begin
            @(posedge clk); #1; rst_core_n = 1'b0;
            wait_cycles(3);
            strobes = strobe_count[3];
            start = 0;
            fork
                begin
                    aligned_start();
                    start = cycle;
                    reg_read(16'h0321, value);
                end
                begin
                    wait (start != 0);
                    wait (cycle == start + decide_offset + shift);
                    @(posedge clk); #1; rst_core_n = 1'b1;
                end
            join
            if (shift < 0) begin
                check(value === block_value(3, 8'h21),
                      $sformatf("released %0d cycles before the decision, read %08h", -shift, value));
                check(strobe_count[3] == strobes + 1, $sformatf("shift %0d: no strobe", shift));
            end else begin
                check(value === 32'h0, $sformatf("released %0d cycles after the decision, read %08h", shift, value));
            end
            start = 0;
            clear_interrupts();
        end
        case_end();
    endtask

    task automatic case_host_reset();
        logic [31:0] value;
        case_begin("host reset in mid-frame and mid-access, frame in the first cycle after");
        reg_write(SCRATCH, 32'h5555_AAAA);
        reg_write(INT_ENABLE, 32'h1F_FFFF);
        reg_write(SOFT_RESET, 32'h7F);
        pulse_event(4);

        // reset while a slow block holds the bus and the frame runs
        ack_latency[8] = 60;
        fork
            reg_read(16'h0811, value);
            begin
                wait (frame_edges == 24);
                wait_cycles(20);
                @(posedge clk); #1; rst_n = 1'b0;
            end
        join
        check(soft_rst_core === 1'b0 && soft_rst_sram === 1'b0 && soft_rst_rx === 4'd0
              && soft_rst_line_rx === 1'b0, "soft reset outputs set during host reset");
        check(irq === 1'b0, "irq asserted during host reset");
        check(bus_we === 9'd0 && bus_re === 9'd0, "strobe during host reset");
        wait_cycles(10);

        // a write frame starts in the first cycle after the release
        @(posedge clk); #1; rst_n = 1'b1;
        @(posedge clk);
        #1;
        reg_write(SCRATCH, 32'h0BAD_CAFE);
        expect_read(SCRATCH, 32'h0BAD_CAFE, "write after the release");
        expect_read(SOFT_RESET, 32'h0, "SOFT_RESET after host reset");
        expect_read(INT_ENABLE, 32'h0, "INT_ENABLE after host reset");
        expect_read(INT_STATUS, 32'h0, "INT_STATUS after host reset");
        expect_read(BUS_ERROR, 32'h0, "BUS_ERROR after host reset");

        // and a reset cut into a write frame leaves no write behind
        fork
            reg_write(SCRATCH, 32'hDEAD_DEAD);
            begin
                wait (frame_edges == 40);
                @(posedge clk); #1; rst_n = 1'b0;
                wait_cycles(4);
                @(posedge clk); #1; rst_n = 1'b1;
            end
        join
        expect_read(SCRATCH, 32'h0, "write frame cut by host reset");
        ack_latency[8] = 1;
        reg_read(16'h0811, value);
        check(value === block_value(8, 8'h11), $sformatf("block access after host reset read %08h", value));
        case_end();
    endtask

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    initial begin
        for (int block_number = 1; block_number <= 9; block_number++) begin
            ack_latency[block_number]  = 1;
            strobe_count[block_number] = 0;
        end
        fork
            bench_timeout(60ms);
        join_none

        wait_cycles(5);
        @(posedge clk); #1; rst_n = 1'b1;
        wait_cycles(5);

        case_reset_values();
        case_identity();
        case_rates();
        case_phases();
        case_dummy();
        case_abort();
        case_unused();
        case_read_only();
        case_read_write();
        case_soft_reset_bits();
        case_reset_status();
        case_clock_status();
        case_alarm_status();
        case_time();
        case_sources();
        case_edges_only();
        case_w1c();
        case_level();
        case_pending();
        case_collision();
        case_forward();
        case_timeout();
        case_unused_blocks();
        case_bus_error_register();
        case_block_in_reset();
        case_first_cycle_core();
        case_host_reset();
        case_miso_timing();
        case_monitors();
        bench_finish();
    end

endmodule
