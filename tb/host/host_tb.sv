// ===========================================================================
// host_tb.sv : SPI access, bus time-out, global block and MDIO
// ===========================================================================

`timescale 1ps/1ps

module host_tb;

    // -----------------------------------------------------------------------
    // Clock, reset and pins
    // -----------------------------------------------------------------------
    reg clk = 0;
    always #4000 clk = ~clk;

    reg rst_n = 0;
    reg rst_core_n = 0;
    reg spi_sck = 0, spi_cs_n = 1, spi_mosi = 0;
    wire spi_miso_data;
    tri spi_miso;

    // The top level drives MISO only while CS_N is low.
    assign spi_miso = spi_cs_n ? 1'bz : spi_miso_data;

    integer errors = 0;
    integer sck_half = 50000;

    // -----------------------------------------------------------------------
    // Units under test
    // -----------------------------------------------------------------------
    wire [7:0]   bus_addr;
    wire [31:0]  bus_wdata;
    wire [9:1]   bus_we, bus_re;
    wire [319:32] bus_rdata;
    wire [9:1]   bus_ack;
    wire         soft_rst_core, soft_rst_sram, soft_rst_line_rx;
    wire [3:0]   soft_rst_rx;
    wire         irq;
    wire [31:0]  now;
    wire [1:0]   status_led;

    wire         mdc, mdio_out, mdio_oe;
    wire [3:0]   phy_reset_n, phy_interrupt;
    wire         mdio_done;
    reg  [3:0]   phy_int_n = 4'hF;
    tri1         mdio;

    assign mdio = mdio_oe ? mdio_out : 1'bz;

    reg          line_ok = 0, line_rdi = 0;
    reg          flow_done = 0;

    host_if dut (
        .clk(clk), .rst_n(rst_n),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso_data),
        .bus_addr(bus_addr), .bus_wdata(bus_wdata), .bus_we(bus_we), .bus_re(bus_re),
        .bus_rdata(bus_rdata), .bus_ack(bus_ack),
        .rst_core_n(rst_core_n), .rst_sram_n(1'b1), .rst_rx_n(4'hF), .rst_line_rx_n(1'b1),
        .tables_clearing(1'b0),
        .soft_rst_core(soft_rst_core), .soft_rst_sram(soft_rst_sram), .soft_rst_rx(soft_rst_rx),
        .soft_rst_line_rx(soft_rst_line_rx),
        .pll_a_locked(1'b1), .pll_b_locked(1'b1), .rx_clk_ok(4'hF), .line_clk_ok(1'b1),
        .line_ok(line_ok), .line_oof(1'b0), .line_rdi(line_rdi),
        .flow_stopped(1'b0), .sram_uncorrectable(1'b0), .sram_corrected(1'b0),
        .flow_done(flow_done), .stats_done(1'b0), .mdio_done(mdio_done), .egress_discard(1'b0),
        .late_frame(1'b0), .phy_interrupt(phy_interrupt), .rx_frame_lost(1'b0),
        .rx_boundary(1'b0), .flow_unexpected(1'b0), .traffic(1'b0),
        .irq(irq), .now(now), .status_led(status_led));

    mdio_master mdio_unit (
        .clk(clk), .rst_n(rst_n),
        .bus_addr(bus_addr), .bus_wdata(bus_wdata), .bus_we(bus_we[9]), .bus_re(bus_re[9]),
        .bus_rdata(bus_rdata[9*32 +: 32]), .bus_ack(bus_ack[9]),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio),
        .phy_reset_n(phy_reset_n), .phy_int_n(phy_int_n),
        .phy_interrupt(phy_interrupt), .done_event(mdio_done));

    // -----------------------------------------------------------------------
    // Register blocks 1 to 8
    // -----------------------------------------------------------------------
    // Block b holds four registers and acknowledges ack_delay[b] cycles after
    // the cycle in which it sees its strobe. A delay of 255 never answers.
    reg [7:0]  ack_delay [1:8];
    reg [31:0] block_reg [1:8][0:3];

    genvar b;
    generate
        for (b = 1; b <= 8; b = b + 1) begin : block
            reg [7:0]  count;
            reg        pending;
            reg        ack;
            reg [31:0] rdata;
            reg        pending_write;
            reg [7:0]  pending_addr;

            always @(posedge clk) begin
                ack <= 1'b0;
                if (bus_we[b] || bus_re[b]) begin
                    pending       <= 1'b1;
                    count         <= 8'd0;
                    pending_write <= bus_we[b];
                    pending_addr  <= bus_addr;
                    if (bus_we[b])
                        block_reg[b][bus_addr[1:0]] <= bus_wdata;
                    if (ack_delay[b] == 8'd0) begin
                        pending <= 1'b0;
                        ack     <= 1'b1;
                        rdata   <= block_reg[b][bus_addr[1:0]];
                    end
                end else if (pending && ack_delay[b] != 8'd255) begin
                    count <= count + 8'd1;
                    if (count + 8'd1 == ack_delay[b]) begin
                        pending <= 1'b0;
                        ack     <= 1'b1;
                        rdata   <= block_reg[b][pending_addr[1:0]];
                    end
                end
            end

            initial begin
                pending = 0;
                ack = 0;
                count = 0;
            end

            assign bus_ack[b] = ack;
            assign bus_rdata[b*32 +: 32] = ack ? rdata : 32'd0;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // PHY model
    // -----------------------------------------------------------------------
    // Answers PHY address 5 only. A frame starts after MDC has been idle for
    // 2 us. Read data is driven 100 ns after each rising edge, as a PHY may.
    reg  [15:0] phy_regs [0:31];
    reg  [63:0] phy_bits = 0;
    reg  [15:0] phy_read_word = 0;
    reg         phy_reading = 0;
    reg         phy_drive = 0;
    reg         phy_bit = 1;
    integer     phy_count = 0;
    realtime    phy_last_rise = 0;

    assign mdio = phy_drive ? phy_bit : 1'bz;

    always @(posedge mdc) begin
        if ($realtime - phy_last_rise > 2000000)
            phy_count = 0;
        phy_last_rise = $realtime;
        phy_bits  = {phy_bits[62:0], mdio};
        phy_count = phy_count + 1;

        if (phy_count == 46) begin
            phy_reading   = phy_bits[13:12] == 2'b01 && phy_bits[11:10] == 2'b10 && phy_bits[9:5] == 5'd5;
            phy_read_word = phy_regs[phy_bits[4:0]];
        end
        if (phy_count == 64 && phy_bits[31:30] == 2'b01 && phy_bits[29:28] == 2'b01
                && phy_bits[27:23] == 5'd5 && phy_bits[17:16] == 2'b10)
            phy_regs[phy_bits[22:18]] = phy_bits[15:0];

        if (phy_reading && phy_count >= 47) begin
            #100000;
            if (phy_count == 47) begin
                phy_drive = 1;
                phy_bit   = 0;
            end else if (phy_count < 64) begin
                phy_bit = phy_read_word[63 - phy_count];
            end else begin
                phy_drive   = 0;
                phy_reading = 0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // SPI host
    // -----------------------------------------------------------------------
    task spi_frame(input [7:0] command, input [15:0] address, input [31:0] wdata,
                   input integer bits, output [31:0] rdata);
        reg [63:0] out;
        integer i;
        begin
            out = (command == 8'h02) ? {command, address, wdata, 8'h00} : {command, address, 40'd0};
            rdata = 0;
            spi_cs_n = 0;
            #(sck_half);
            for (i = 0; i < bits; i = i + 1) begin
                spi_mosi = out[63 - i];
                #(sck_half);
                spi_sck = 1;
                if (i >= 32)
                    rdata = {rdata[30:0], spi_miso};
                #(sck_half);
                spi_sck = 0;
            end
            #(sck_half);
            spi_cs_n = 1;
            #(4 * sck_half);
        end
    endtask

    task reg_write(input [15:0] address, input [31:0] value);
        reg [31:0] unused;
        spi_frame(8'h02, address, value, 56, unused);
    endtask

    task reg_read(input [15:0] address, output [31:0] value);
        spi_frame(8'h03, address, 32'd0, 64, value);
    endtask

    task check_read(input [15:0] address, input [31:0] expected, input [8*40-1:0] what);
        reg [31:0] value;
        begin
            reg_read(address, value);
            if (value !== expected) begin
                errors = errors + 1;
                $display("FAIL %0s: read %04h gave %08h, expected %08h", what, address, value, expected);
            end else begin
                $display("ok   %0s: %04h = %08h", what, address, value);
            end
        end
    endtask

    task check(input condition, input [8*40-1:0] what);
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("FAIL %0s", what);
            end else begin
                $display("ok   %0s", what);
            end
        end
    endtask

    // MISO must float whenever the slave is deselected
    always @(spi_miso) if (spi_cs_n && spi_miso !== 1'bz) begin
        errors = errors + 1;
        $display("FAIL MISO driven while CS_N is high at %0t", $time);
    end

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    reg [31:0] value;
    integer i;

    initial begin
        for (i = 1; i <= 8; i = i + 1) ack_delay[i] = 8'd0;
        for (i = 0; i < 32; i = i + 1) phy_regs[i] = 16'h1000 + i;
        ack_delay[2] = 8'd63;
        ack_delay[3] = 8'd64;
        ack_delay[8] = 8'd255;

        #100000;
        rst_n = 1;
        #50000;
        @(negedge clk) rst_core_n = 1;
        #200000;

        // global block
        check_read(16'h0000, 32'h4D41_5043, "device identifier");
        check_read(16'h0001, 32'h0001_0000, "version");
        reg_write(16'h000B, 32'hA5C3_0F96);
        check_read(16'h000B, 32'hA5C3_0F96, "scratch write and read");
        check_read(16'h000C, 32'h0000_0000, "unused global address");
        reg_write(16'h0002, 32'h0000_0055);
        check({soft_rst_line_rx, soft_rst_rx, soft_rst_sram, soft_rst_core} == 7'h55, "soft reset outputs");
        check_read(16'h0002, 32'h0000_0055, "soft reset register");
        reg_write(16'h0002, 32'h0000_0000);
        check_read(16'h0004, 32'h0000_007F, "clock status");

        // register bus
        reg_write(16'h0101, 32'h1111_2222);
        check_read(16'h0101, 32'h1111_2222, "block 1, immediate ack");
        reg_write(16'h0203, 32'h3333_4444);
        check_read(16'h0203, 32'h3333_4444, "block 2, ack in cycle 64");
        check_read(16'h000A, 32'h0000_0000, "no bus error yet");
        check_read(16'h0302, 32'h0000_0000, "block 3, ack in cycle 65 reads 0");
        check_read(16'h000A, 32'h8000_0302, "bus error of the late ack");
        check_read(16'h0005, 32'h0000_1001, "bus error and line alarm interrupts");
        reg_write(16'h0005, 32'h0000_1001);
        reg_write(16'h000A, 32'h8000_0000);
        check_read(16'h000A, 32'h0000_0302, "bus error flag cleared");
        reg_write(16'h0810, 32'h0000_0001);
        check_read(16'h000A, 32'h8001_0810, "write to a silent block");
        check_read(16'h0A00, 32'h0000_0000, "block 8'h0A reads 0");
        check_read(16'h000A, 32'h8000_0A00, "bus error of block 8'h0A");
        @(negedge clk) rst_core_n = 0;
        check_read(16'h0101, 32'h0000_0000, "block 1 in reset reads 0");
        check_read(16'h000A, 32'h8000_0101, "bus error of block in reset");
        @(negedge clk) rst_core_n = 1;
        #16000;
        check_read(16'h0101, 32'h1111_2222, "block 1 after reset");

        // interrupts
        reg_write(16'h0005, 32'h0003_FFFF);
        check_read(16'h0005, 32'h0000_0000, "interrupt status cleared");
        reg_write(16'h0006, 32'h0000_0080);
        check(irq == 1'b0, "no interrupt while flow_done idle");
        @(posedge clk) flow_done <= 1'b1;
        @(posedge clk) flow_done <= 1'b0;
        repeat (3) @(posedge clk);
        check(irq == 1'b1, "flow_done interrupt raised");
        check_read(16'h0007, 32'h0000_0080, "interrupt pending");
        reg_write(16'h0005, 32'h0000_0080);
        repeat (3) @(posedge clk);
        check(irq == 1'b0, "interrupt cleared");
        phy_int_n[2] = 1'b0;
        repeat (4) @(posedge clk);
        check_read(16'h0005, 32'h0001_0000, "PHY interrupt level");
        check_read(16'h0906, 32'h0000_0004, "PHY status");
        phy_int_n[2] = 1'b1;
        @(negedge clk) line_ok = 1;
        #100000;
        check_read(16'h0005, 32'h0001_0002, "line alarm released");
        reg_write(16'h0005, 32'h0003_FFFF);
        check_read(16'h0005, 32'h0000_0000, "PHY interrupt cleared after level");

        // MDIO
        check_read(16'h0904, 32'h0000_0018, "MDIO divider reset value");
        reg_write(16'h0905, 32'h0000_0009);
        check(phy_reset_n == 4'b0110, "PHY reset outputs");
        reg_write(16'h0905, 32'h0000_0000);
        reg_write(16'h0900, 32'h0000_0503);
        reg_write(16'h0901, 32'h0000_BEEF);
        reg_write(16'h0902, 32'h0000_0002);
        check_read(16'h0903, 32'h0000_0001, "MDIO busy");
        reg_write(16'h0902, 32'h0000_0001);
        check_read(16'h0903, 32'h0000_0005, "MDIO command refused while busy");
        #30000000;
        check_read(16'h0903, 32'h0000_0006, "MDIO write done, refusal kept");
        check(phy_regs[3] == 16'hBEEF, "PHY register written");
        reg_write(16'h0900, 32'h0000_0507);
        reg_write(16'h0902, 32'h0000_0001);
        #30000000;
        check_read(16'h0903, 32'h0000_0002, "MDIO read done");
        check_read(16'h0901, 32'h0000_1007, "MDIO read data");
        reg_write(16'h0900, 32'h0000_0607);
        reg_write(16'h0902, 32'h0000_0001);
        #30000000;
        check_read(16'h0901, 32'h0000_FFFF, "MDIO read with no PHY");
        reg_write(16'h0902, 32'h0000_0003);
        check_read(16'h0903, 32'h0000_0006, "MDIO unknown command refused");

        // a slower host
        sck_half = 500000;
        check_read(16'h0000, 32'h4D41_5043, "identifier at 1 MHz SCK");

        if (errors == 0)
            $display("host_tb: PASS");
        else
            $display("host_tb: FAIL, %0d error(s)", errors);
        $finish;
    end

    // MDC period never below 400 ns
    realtime mdc_rise = 0;
    always @(posedge mdc) begin
        if (mdc_rise != 0 && $realtime - mdc_rise < 399999) begin
            errors = errors + 1;
            $display("FAIL MDC period %0t", $realtime - mdc_rise);
        end
        mdc_rise = $realtime;
    end

    initial begin
        #2000000000;
        $display("host_tb: FAIL, time-out");
        $finish;
    end

endmodule
