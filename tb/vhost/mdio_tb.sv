// ===========================================================================
// mdio_tb.sv : clause 22 frames, MDC rate and MDIO block registers
// ===========================================================================

`timescale 1ns/1ps

module mdio_tb;

    `include "bench.svh"

    // -----------------------------------------------------------------------
    // Core clock
    // -----------------------------------------------------------------------
    reg clk = 1'b0;
    always #4 clk = ~clk;

    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // -----------------------------------------------------------------------
    // Unit under test
    // -----------------------------------------------------------------------
    reg         rst_n     = 1'b0;
    reg  [7:0]  bus_addr  = 8'd0;
    reg  [31:0] bus_wdata = 32'd0;
    reg         bus_we    = 1'b0;
    reg         bus_re    = 1'b0;
    wire [31:0] bus_rdata;
    wire        bus_ack;

    wire        mdc;
    wire        mdio_out;
    wire        mdio_oe;
    wire        mdio_in;
    wire [3:0]  phy_reset_n;
    reg  [3:0]  phy_int_n = 4'hF;
    wire [3:0]  phy_interrupt;
    wire        done_event;

    mdio_master dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .bus_addr      (bus_addr),
        .bus_wdata     (bus_wdata),
        .bus_we        (bus_we),
        .bus_re        (bus_re),
        .bus_rdata     (bus_rdata),
        .bus_ack       (bus_ack),
        .mdc           (mdc),
        .mdio_out      (mdio_out),
        .mdio_oe       (mdio_oe),
        .mdio_in       (mdio_in),
        .phy_reset_n   (phy_reset_n),
        .phy_int_n     (phy_int_n),
        .phy_interrupt (phy_interrupt),
        .done_event    (done_event)
    );

    // -----------------------------------------------------------------------
    // MDIO wire with board pull-up and one PHY
    // -----------------------------------------------------------------------
    localparam [4:0] PHY_ADDRESS = 5'h11;

    reg  phy_drive = 1'b0;
    reg  phy_bit   = 1'b1;
    wire mdio_line = mdio_oe ? mdio_out : (phy_drive ? phy_bit : 1'b1);
    assign mdio_in = mdio_line;

    int  contention = 0;
    always @(mdio_oe or phy_drive)
        if (mdio_oe && phy_drive)
            contention++;

    function automatic logic [15:0] phy_register(input logic [4:0] address);
        return 16'h6A00 ^ {address, 3'b101, address, 3'b010};
    endfunction

    // Each MDC rising edge is recorded with the wire level and whether the
    // master drove it. The PHY answers a read addressed to it, driving each
    // bit phy_delay after the rising edge before the one that samples it.
    real         phy_delay = 100.0;
    logic [63:0] frame_bits;
    logic [63:0] frame_driven;
    int          frame_edges = 0;
    realtime     first_rise;
    realtime     last_rise;
    realtime     last_fall;
    realtime     min_period;
    realtime     max_period;
    realtime     min_high;
    realtime     min_low;
    logic [15:0] answer;

    always @(posedge mdc) begin
        if (frame_edges > 0) begin
            if ($realtime - last_rise < min_period) min_period = $realtime - last_rise;
            if ($realtime - last_rise > max_period) max_period = $realtime - last_rise;
            if ($realtime - last_fall < min_low) min_low = $realtime - last_fall;
        end else begin
            first_rise = $realtime;
        end
        last_rise = $realtime;
        if (frame_edges < 64) begin
            frame_bits[63 - frame_edges]   = mdio_line;
            frame_driven[63 - frame_edges] = mdio_oe;
        end
        frame_edges++;

        // after the first turnaround bit, a read to this PHY is answered
        if (frame_edges >= 47 && frame_edges <= 63 && frame_bits[29:28] == 2'b10
                && frame_bits[27:23] == PHY_ADDRESS) begin
            answer = phy_register(frame_bits[22:18]);
            phy_send(frame_edges == 47 ? 1'b0 : answer[63 - frame_edges]);
        end
        if (frame_edges == 64 && phy_drive)
            phy_release();
    end

    always @(negedge mdc) begin
        last_fall = $realtime;
        if ($realtime - last_rise < min_high) min_high = $realtime - last_rise;
    end

    task automatic phy_send(input logic value);
        fork
            begin
                #(phy_delay);
                phy_drive = 1'b1;
                phy_bit   = value;
            end
        join_none
    endtask

    task automatic phy_release();
        fork
            begin
                #(phy_delay);
                phy_drive = 1'b0;
                phy_bit   = 1'b1;
            end
        join_none
    endtask

    task automatic frame_clear();
        frame_edges  = 0;
        frame_bits   = 64'd0;
        frame_driven = 64'd0;
        min_period   = 1.0e9;
        max_period   = 0.0;
        min_high     = 1.0e9;
        min_low      = 1.0e9;
    endtask

    // MDIO driven by the master is held 10 ns either side of each MDC rise.
    int      hold_faults  = 0;
    int      setup_faults = 0;
    realtime line_change  = 0.0;
    always @(mdio_line) begin
        if (mdio_oe && $realtime - last_rise < 10.0 && frame_edges > 0)
            hold_faults++;
        line_change = $realtime;
    end
    always @(posedge mdc)
        if (mdio_oe && $realtime - line_change < 10.0)
            setup_faults++;

    int done_pulses = 0;
    always @(posedge clk)
        if (done_event)
            done_pulses++;

    // -----------------------------------------------------------------------
    // Register bus
    // -----------------------------------------------------------------------
    localparam [7:0] MDIO_ADDRESS = 8'h00;
    localparam [7:0] MDIO_DATA    = 8'h01;
    localparam [7:0] MDIO_COMMAND = 8'h02;
    localparam [7:0] MDIO_STATUS  = 8'h03;
    localparam [7:0] MDIO_DIVIDER = 8'h04;
    localparam [7:0] PHY_CONTROL  = 8'h05;
    localparam [7:0] PHY_STATUS   = 8'h06;

    int bus_faults = 0;
    int worst_latency = 0;

    // The strobe is sampled at one edge. The acknowledge must be seen within
    // the following 64 edges, and read data is taken with it.
    task automatic bus_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] result);
        int latency;
        @(posedge clk);
        #1;
        bus_addr  = address;
        bus_wdata = data;
        bus_we    = write;
        bus_re    = !write;
        @(posedge clk);
        #1;
        bus_we    = 1'b0;
        bus_re    = 1'b0;
        bus_wdata = 32'hA5A5_5A5A;
        latency   = 1;
        result    = 32'hXXXX_XXXX;
        while (latency <= 80) begin
            @(posedge clk);
            if (bus_ack) begin
                result = bus_rdata;
                break;
            end
            latency++;
        end
        if (latency > worst_latency)
            worst_latency = latency;
        if (latency > 64)
            bus_faults++;
    endtask

    task automatic bus_write(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        bus_access(1'b1, address, data, ignored);
    endtask

    task automatic bus_read(input logic [7:0] address, output logic [31:0] data);
        bus_access(1'b0, address, 32'd0, data);
    endtask

    task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        bus_read(address, value);
        check(value === expected, $sformatf("%s: read %02h gave %08h, expected %08h",
                                            what, address, value, expected));
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // polls MDIO_STATUS until busy is clear
    task automatic wait_done(input int limit_us, output logic [31:0] status);
        realtime limit;
        limit = $realtime + limit_us * 1000.0;
        status = 32'h1;
        while (status[0] === 1'b1 && $realtime < limit) begin
            wait_cycles(200);
            bus_read(MDIO_STATUS, status);
        end
        check(status[0] === 1'b0, "command still busy at its time limit");
    endtask

    // checks the recorded frame against clause 22 and the divider
    task automatic check_frame(input bit read, input logic [4:0] phy, input logic [4:0] register_address,
                               input logic [15:0] data, input int divider, input string what);
        int      half;
        realtime period;
        half   = (divider < 24 ? 24 : divider) + 1;
        period = 2.0 * half * 8.0;
        check(frame_edges == 64, $sformatf("%s: %0d MDC cycles", what, frame_edges));
        check(frame_bits[63:32] === 32'hFFFF_FFFF, $sformatf("%s: preamble %08h", what, frame_bits[63:32]));
        check(frame_bits[31:30] === 2'b01, $sformatf("%s: start %02b", what, frame_bits[31:30]));
        check(frame_bits[29:28] === (read ? 2'b10 : 2'b01), $sformatf("%s: opcode %02b", what, frame_bits[29:28]));
        check(frame_bits[27:23] === phy, $sformatf("%s: PHY address %05b", what, frame_bits[27:23]));
        check(frame_bits[22:18] === register_address, $sformatf("%s: register %05b", what, frame_bits[22:18]));
        check(frame_driven[63:18] === {46{1'b1}}, $sformatf("%s: master released MDIO early", what));
        if (read) begin
            check(frame_driven[17:0] === 18'd0, $sformatf("%s: master drove turnaround or data", what));
            check(frame_bits[16] === ((phy == PHY_ADDRESS) ? 1'b0 : 1'b1), $sformatf("%s: turnaround", what));
        end else begin
            check(frame_driven[17:0] === {18{1'b1}}, $sformatf("%s: master released turnaround or data", what));
            check(frame_bits[17:16] === 2'b10, $sformatf("%s: turnaround %02b", what, frame_bits[17:16]));
            check(frame_bits[15:0] === data, $sformatf("%s: data %04h", what, frame_bits[15:0]));
        end
        check(min_period > period - 0.01 && max_period < period + 0.01,
              $sformatf("%s: MDC period %0.1f to %0.1f ns, expected %0.1f", what, min_period, max_period, period));
        check(min_high >= 160.0 && min_low >= 160.0,
              $sformatf("%s: MDC high %0.1f ns, low %0.1f ns", what, min_high, min_low));
    endtask

    task automatic run_command(input bit read, input logic [4:0] phy, input logic [4:0] register_address,
                               input logic [15:0] data, output logic [31:0] status);
        bus_write(MDIO_ADDRESS, {19'd0, phy, 3'd0, register_address});
        if (!read)
            bus_write(MDIO_DATA, {16'd0, data});
        frame_clear();
        bus_write(MDIO_COMMAND, read ? 32'd1 : 32'd2);
        wait_done(400, status);
    endtask

    // -----------------------------------------------------------------------
    // Cases
    // -----------------------------------------------------------------------
    task automatic case_reset_values();
        case_begin("MDIO block reset values");
        expect_read(MDIO_ADDRESS, 32'h0, "MDIO_ADDRESS");
        expect_read(MDIO_DATA,    32'h0, "MDIO_DATA");
        expect_read(MDIO_COMMAND, 32'h0, "MDIO_COMMAND");
        expect_read(MDIO_STATUS,  32'h0, "MDIO_STATUS");
        expect_read(MDIO_DIVIDER, 32'd24, "MDIO_DIVIDER");
        expect_read(PHY_CONTROL,  32'h0, "PHY_CONTROL");
        expect_read(PHY_STATUS,   32'h0, "PHY_STATUS");
        check(phy_reset_n === 4'hF, $sformatf("phy_reset_n %04b after reset", phy_reset_n));
        check(mdio_oe === 1'b0 || mdio_out === 1'b1, "MDIO driven low at rest");
        case_end();
    endtask

    task automatic case_registers();
        logic [7:0] unused [4] = '{8'h07, 8'h08, 8'h80, 8'hFF};
        case_begin("MDIO registers: access types and reserved bits");
        bus_write(MDIO_ADDRESS, 32'hFFFF_FFFF);
        expect_read(MDIO_ADDRESS, 32'h0000_1F1F, "MDIO_ADDRESS ones");
        bus_write(MDIO_ADDRESS, 32'h0000_0A15);
        expect_read(MDIO_ADDRESS, 32'h0000_0A15, "MDIO_ADDRESS pattern");
        bus_write(MDIO_DATA, 32'hFFFF_FFFF);
        expect_read(MDIO_DATA, 32'h0000_FFFF, "MDIO_DATA ones");
        bus_write(MDIO_DATA, 32'h0000_1234);
        expect_read(MDIO_DATA, 32'h0000_1234, "MDIO_DATA pattern");
        bus_write(MDIO_DIVIDER, 32'hFFFF_FF3C);
        expect_read(MDIO_DIVIDER, 32'h0000_003C, "MDIO_DIVIDER pattern");
        bus_write(MDIO_DIVIDER, 32'd24);
        bus_write(PHY_STATUS, 32'hFFFF_FFFF);
        expect_read(PHY_STATUS, 32'h0, "PHY_STATUS after write");
        bus_write(MDIO_STATUS, 32'hFFFF_FFFF);
        expect_read(MDIO_STATUS, 32'h0, "MDIO_STATUS after write");
        foreach (unused[i]) begin
            bus_write(unused[i], 32'hFFFF_FFFF);
            expect_read(unused[i], 32'h0, "unused address");
        end
        expect_read(MDIO_ADDRESS, 32'h0000_0A15, "MDIO_ADDRESS after other writes");
        expect_read(MDIO_DATA, 32'h0000_1234, "MDIO_DATA after other writes");
        check(frame_edges == 0, "a register write started a frame");
        case_end();
    endtask

    task automatic case_phy_pins();
        case_begin("PHY_CONTROL drives phy_reset_n, PHY_STATUS shows phy_int_n");
        for (int port = 0; port < 4; port++) begin
            bus_write(PHY_CONTROL, 32'd1 << port);
            check(phy_reset_n === ~(4'd1 << port), $sformatf("bit %0d gave phy_reset_n %04b", port, phy_reset_n));
            expect_read(PHY_CONTROL, 32'd1 << port, "PHY_CONTROL read back");
        end
        bus_write(PHY_CONTROL, 32'hFFFF_FFFF);
        expect_read(PHY_CONTROL, 32'hF, "PHY_CONTROL ones");
        check(phy_reset_n === 4'h0, "all PHY resets");
        bus_write(PHY_CONTROL, 32'h0);
        check(phy_reset_n === 4'hF, "PHY resets released");
        for (int port = 0; port < 4; port++) begin
            @(posedge clk);
            #1;
            phy_int_n = ~(4'd1 << port);
            wait_cycles(4);
            expect_read(PHY_STATUS, 32'd1 << port, $sformatf("phy_int_n %0d low", port));
        end
        @(posedge clk);
        #1;
        phy_int_n = 4'h5;
        wait_cycles(4);
        expect_read(PHY_STATUS, 32'hA, "two interrupts");
        phy_int_n = 4'hF;
        wait_cycles(4);
        expect_read(PHY_STATUS, 32'h0, "no interrupt");
        case_end();
    endtask

    task automatic case_write_frame();
        logic [31:0] status;
        int pulses;
        realtime started;
        case_begin("clause 22 write frame at the reset divider (2.5 MHz)");
        pulses = done_pulses;
        bus_write(MDIO_ADDRESS, {19'd0, 5'h1B, 3'd0, 5'h04});
        bus_write(MDIO_DATA, 32'h0000_C35A);
        frame_clear();
        started = $realtime;
        bus_write(MDIO_COMMAND, 32'd2);
        wait_cycles(100);
        expect_read(MDIO_STATUS, 32'h1, "busy during the frame");
        wait_done(40, status);
        check(status[2:0] === 3'b010, $sformatf("status %03b after the frame", status[2:0]));
        check_frame(1'b0, 5'h1B, 5'h04, 16'hC35A, 24, "write");
        check(last_rise - first_rise + 400.0 > 25590.0 && last_rise - first_rise + 400.0 < 25610.0,
              $sformatf("frame of %0.1f ns, expected 25,600", last_rise - first_rise + 400.0));
        check(done_pulses == pulses + 1, $sformatf("%0d done events", done_pulses - pulses));
        case_end();
    endtask

    task automatic case_read_frame(input real delay, input string name);
        logic [31:0] status;
        case_begin(name);
        phy_delay = delay;
        for (int register_address = 0; register_address < 32; register_address += 9) begin
            run_command(1'b1, PHY_ADDRESS, register_address[4:0], 16'h0, status);
            check(status[2:0] === 3'b010, $sformatf("status %03b after the read", status[2:0]));
            check_frame(1'b1, PHY_ADDRESS, register_address[4:0], 16'h0, 24, "read");
            expect_read(MDIO_DATA, {16'd0, phy_register(register_address[4:0])},
                        $sformatf("read data of register %0d", register_address));
        end
        phy_delay = 100.0;
        case_end();
    endtask

    task automatic case_absent();
        logic [31:0] status;
        case_begin("read from an absent PHY returns 16'hFFFF");
        bus_write(MDIO_DATA, 32'h0000_0000);
        run_command(1'b1, 5'h03, 5'h01, 16'h0, status);
        check_frame(1'b1, 5'h03, 5'h01, 16'h0, 24, "absent");
        expect_read(MDIO_DATA, 32'h0000_FFFF, "read data");
        case_end();
    endtask

    task automatic case_dividers();
        logic [31:0] status;
        int dividers [6] = '{25, 49, 100, 255, 23, 0};
        case_begin("MDC is core_clk / (2 x (N + 1)), N below 24 acts as 24");
        foreach (dividers[i]) begin
            bus_write(MDIO_DIVIDER, dividers[i]);
            expect_read(MDIO_DIVIDER, dividers[i], "MDIO_DIVIDER read back");
            run_command(1'b0, 5'h05, 5'h1F, 16'h8001 ^ dividers[i], status);
            check_frame(1'b0, 5'h05, 5'h1F, 16'h8001 ^ dividers[i], dividers[i],
                        $sformatf("divider %0d", dividers[i]));
        end
        bus_write(MDIO_DIVIDER, 32'd24);
        case_end();
    endtask

    task automatic case_timing();
        case_begin("MDIO held 10 ns around MDC rise, no bus contention");
        check(setup_faults == 0, $sformatf("%0d setup faults", setup_faults));
        check(hold_faults == 0, $sformatf("%0d hold faults", hold_faults));
        check(contention == 0, $sformatf("%0d contentions", contention));
        case_end();
    endtask

    task automatic case_refused();
        logic [31:0] status;
        int pulses;
        case_begin("command while busy or with an unknown code is refused");
        bus_write(MDIO_ADDRESS, {19'd0, 5'h0E, 3'd0, 5'h09});
        bus_write(MDIO_DATA, 32'h0000_7E81);
        frame_clear();
        pulses = done_pulses;
        bus_write(MDIO_COMMAND, 32'd2);
        wait_cycles(300);
        bus_write(MDIO_COMMAND, 32'd1);
        expect_read(MDIO_STATUS, 32'h5, "busy and refused");
        check(done_pulses == pulses + 1, "no done event for the refusal");
        wait_done(40, status);
        check(status[1:0] === 2'b10, $sformatf("status %03b after the frame", status[2:0]));
        check_frame(1'b0, 5'h0E, 5'h09, 16'h7E81, 24, "running write");
        check(done_pulses == pulses + 2, $sformatf("%0d done events", done_pulses - pulses));

        for (int code = 0; code < 4; code += 3) begin
            frame_clear();
            pulses = done_pulses;
            bus_write(MDIO_COMMAND, code);
            wait_cycles(200);
            bus_read(MDIO_STATUS, status);
            check(status[2] === 1'b1 && status[0] === 1'b0, $sformatf("code %0d: status %03b", code, status[2:0]));
            check(done_pulses == pulses + 1, $sformatf("code %0d: %0d done events", code, done_pulses - pulses));
            wait_cycles(1000);
            check(frame_edges == 0, $sformatf("code %0d started a frame", code));
        end
        case_end();
    endtask

    task automatic case_reset();
        logic [31:0] status;
        case_begin("reset in mid-frame, command in the first cycle after");
        bus_write(MDIO_DIVIDER, 32'd30);
        bus_write(PHY_CONTROL, 32'h6);
        bus_write(MDIO_ADDRESS, {19'd0, 5'h07, 3'd0, 5'h0C});
        bus_write(MDIO_DATA, 32'h0000_55AA);
        frame_clear();
        bus_write(MDIO_COMMAND, 32'd2);
        wait_cycles(1500);
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        wait_cycles(2);
        check(mdio_oe === 1'b0 || mdio_out === 1'b1, "MDIO driven low in reset");
        check(phy_reset_n === 4'hF, "PHY_CONTROL not at its reset value during reset");
        wait_cycles(20);
        frame_clear();

        // register write in the first cycle after the release
        @(posedge clk);
        #1;
        rst_n     = 1'b1;
        bus_addr  = MDIO_ADDRESS;
        bus_wdata = {19'd0, 5'h02, 3'd0, 5'h11};
        bus_we    = 1'b1;
        @(posedge clk);
        #1;
        bus_we = 1'b0;
        wait_cycles(4);
        expect_read(MDIO_ADDRESS, 32'h0000_0211, "write in the first cycle");
        expect_read(MDIO_DIVIDER, 32'd24, "divider after reset");
        expect_read(MDIO_DATA, 32'h0, "data after reset");
        expect_read(MDIO_STATUS, 32'h0, "status after reset");
        check(frame_edges == 0, "the cut frame went on after reset");
        bus_write(MDIO_DATA, 32'h0000_3C3C);
        frame_clear();
        bus_write(MDIO_COMMAND, 32'd2);
        wait_done(40, status);
        check_frame(1'b0, 5'h02, 5'h11, 16'h3C3C, 24, "write after reset");
        case_end();
    endtask

    task automatic case_bus();
        case_begin("every access acknowledged within 64 cycles");
        check(bus_faults == 0, $sformatf("%0d late acknowledges, worst %0d cycles", bus_faults, worst_latency));
        case_end();
    endtask

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    initial begin
        fork
            bench_timeout(10ms);
        join_none
        frame_clear();
        wait_cycles(5);
        @(posedge clk);
        #1;
        rst_n = 1'b1;
        wait_cycles(5);

        case_reset_values();
        case_registers();
        case_phy_pins();
        case_write_frame();
        case_read_frame(300.0, "clause 22 read frame, PHY answers 300 ns after MDC rise");
        case_read_frame(1.0, "clause 22 read frame, PHY answers 1 ns after MDC rise");
        case_absent();
        case_dividers();
        case_refused();
        case_reset();
        case_timing();
        case_bus();
        bench_finish();
    end

endmodule
