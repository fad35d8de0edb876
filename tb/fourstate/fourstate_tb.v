// ===========================================================================
// fourstate_tb.v : unknown values on the outputs through every reset
// ===========================================================================
`timescale 1ns / 1ps

module fourstate_tb;

    // -----------------------------------------------------------------------
    // Board
    // -----------------------------------------------------------------------
    reg         ref_clk   = 1'b0;
    reg         reset_n   = 1'b0;
    reg  [3:0]  rgmii_rxc = 4'd0;
    reg         spi_sck   = 1'b0;
    reg         spi_cs_n  = 1'b1;
    reg         spi_mosi  = 1'b0;
    reg  [3:0]  rx_ctl    = 4'd0;
    reg  [15:0] rxd       = 16'd0;

    wire [3:0]  rgmii_txc, rgmii_tx_ctl, phy_reset_n;
    wire [15:0] rgmii_txd;
    wire        mdc, mdio, line_tx_clk, sram_clk, sram_we_n, spi_miso, host_irq_n;
    wire [4:0]  line_tx_data;
    wire [71:0] sram_dq;
    wire [19:0] sram_a;
    wire [1:0]  status_led;

    // The framer's clock runs from power-up at the line rate, and the line
    // data is looped back on it.
    reg         line_rx_clk = 1'b0;
    wire [4:0]  line_rx_data;

    always #2 line_rx_clk = ~line_rx_clk;
    assign #1 line_rx_data = line_tx_data;

    pullup (mdio);
    pullup (host_irq_n);
    pullup (spi_miso);

    // -----------------------------------------------------------------------
    // SRAM on its balls, 3.25 ns FPGA clock to pad and 0.5 ns each way
    // -----------------------------------------------------------------------
    localparam T_OUT    = 3.25;
    localparam T_FLIGHT = 0.5;

    reg         ball_ck   = 1'b0;
    reg  [19:0] ball_a    = 20'd0;
    reg         ball_we_n = 1'b1;
    reg  [71:0] ball_d    = 72'd0;
    reg         ball_d_en = 1'b0;
    reg  [71:0] pad_q     = 72'd0;
    reg         pad_q_en  = 1'b0;
    wire [71:0] ball_q;
    wire        ball_q_en;
    reg         checking  = 1'b0;

    always @(sram_clk)  ball_ck   <= #(T_OUT + T_FLIGHT) sram_clk;
    always @(sram_a)    ball_a    <= #(T_OUT + T_FLIGHT) sram_a;
    always @(sram_we_n) ball_we_n <= #(T_OUT + T_FLIGHT) sram_we_n;
    always @(dut.sram_ctrl.pio.dq_out) ball_d <= #(T_OUT + T_FLIGHT) dut.sram_ctrl.pio.dq_out;
    always @(dut.sram_ctrl.pio.dq_t[0]) ball_d_en <= #(T_OUT + T_FLIGHT) ~dut.sram_ctrl.pio.dq_t[0];
    always @(ball_q)    pad_q     <= #(T_FLIGHT) ball_q;
    always @(ball_q_en) pad_q_en  <= #(T_FLIGHT) ball_q_en;

    assign sram_dq = pad_q_en ? pad_q : 72'bz;

    zbt_sram_model sram (
        .ck       (ball_ck),
        .a        (ball_a),
        .we_n     (ball_we_n),
        .d        (ball_d),
        .d_en     (ball_d_en),
        .q        (ball_q),
        .q_en     (ball_q_en),
        .checking (checking)
    );

    always #20    ref_clk      = ~ref_clk;
    always #4     rgmii_rxc[0] = ~rgmii_rxc[0];
    always #4.001 rgmii_rxc[1] = ~rgmii_rxc[1];
    always #3.999 rgmii_rxc[2] = ~rgmii_rxc[2];
    always #4.002 rgmii_rxc[3] = ~rgmii_rxc[3];

    mapper_top dut (
        .ref_clk      (ref_clk),
        .reset_n      (reset_n),
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rx_ctl (rx_ctl),
        .rgmii_rxd    (rxd),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd),
        .phy_reset_n  (phy_reset_n),
        .phy_int_n    (4'hF),
        .mdc          (mdc),
        .mdio         (mdio),
        .line_tx_data (line_tx_data),
        .line_tx_clk  (line_tx_clk),
        .line_rx_data (line_rx_data),
        .line_rx_clk  (line_rx_clk),
        .sram_dq      (sram_dq),
        .sram_a       (sram_a),
        .sram_clk     (sram_clk),
        .sram_we_n    (sram_we_n),
        .spi_sck      (spi_sck),
        .spi_cs_n     (spi_cs_n),
        .spi_mosi     (spi_mosi),
        .spi_miso     (spi_miso),
        .host_irq_n   (host_irq_n),
        .status_led   (status_led)
    );

    // -----------------------------------------------------------------------
    // Outputs under watch
    // -----------------------------------------------------------------------
    // A data bus counts only while its enable is high: TXD of port p with
    // TX_CTL of port p, MISO while the host selects the card.
    wire [15:0] txd_enabled;
    genvar      port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : txd_gate
            assign txd_enabled[4*port +: 4] = rgmii_tx_ctl[port] ? rgmii_txd[4*port +: 4] : 4'd0;
        end
    endgenerate

    wire miso_enabled = spi_cs_n ? 1'b0 : spi_miso;

    // The SRAM drives DQ unknown outside its valid window, so the card's own
    // drive is watched at its I/O registers rather than on the pins.
    wire [71:0] dq_release = dut.sram_ctrl.pio.dq_t;
    wire [71:0] dq_enabled;
    genvar      dq_bit;
    generate
        for (dq_bit = 0; dq_bit < 72; dq_bit = dq_bit + 1) begin : dq_gate
            assign dq_enabled[dq_bit] = dq_release[dq_bit] ? 1'b0 : dut.sram_ctrl.pio.dq_out[dq_bit];
        end
    endgenerate

    localparam OUTPUTS = 15;
    wire [OUTPUTS*72-1:0] watched = {
        {68'd0, rgmii_txc}, {68'd0, rgmii_tx_ctl}, {56'd0, txd_enabled}, {68'd0, phy_reset_n},
        {71'd0, mdc}, {71'd0, mdio}, {67'd0, line_tx_data}, {71'd0, line_tx_clk}, dq_release,
        dq_enabled, {52'd0, sram_a}, {70'd0, sram_clk, sram_we_n}, {71'd0, miso_enabled},
        {71'd0, host_irq_n}, {70'd0, status_led}};

    reg [8*40-1:0] names [0:OUTPUTS-1];
    integer        index;

    initial begin
        names[14] = "rgmii_txc[3:0]";
        names[13] = "rgmii_tx_ctl[3:0]";
        names[12] = "rgmii_txd[15:0] while TX_CTL of its port";
        names[11] = "phy_reset_n[3:0]";
        names[10] = "mdc";
        names[9]  = "mdio (pulled up)";
        names[8]  = "line_tx_data[4:0]";
        names[7]  = "line_tx_clk";
        names[6]  = "sram_dq[71:0] output enables";
        names[5]  = "sram_dq[71:0] while the card drives it";
        names[4]  = "sram_a[19:0]";
        names[3]  = "sram_clk, sram_we_n";
        names[2]  = "spi_miso while spi_cs_n is low";
        names[1]  = "host_irq_n (pulled up)";
        names[0]  = "status_led[1:0]";
    end

    integer               unknowns = 0;
    integer               changes  = 0;
    reg   [OUTPUTS-1:0]   unknown_now = {OUTPUTS{1'b0}};

    // Each output that turns unknown is reported once until it is known again.
    always @(watched or checking) begin
        if (checking) begin
            changes = changes + 1;
            for (index = 0; index < OUTPUTS; index = index + 1) begin
                if (^watched[72*index +: 72] === 1'bx && !unknown_now[index]) begin
                    unknowns = unknowns + 1;
                    if (unknowns <= 20)
                        $display("%t: unknown on %0s: %b", $realtime, names[index],
                                 watched[72*index +: 72]);
                end
                unknown_now[index] = ^watched[72*index +: 72] === 1'bx;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Host writes over SPI, mode 0 at 10 MHz
    // -----------------------------------------------------------------------
    task spi_write;
        input [15:0] address;
        input [31:0] data;
        reg   [55:0] frame;
        integer      bit_index;
        begin
            frame    = {8'h02, address, data};
            spi_cs_n = 1'b0;
            #100;
            for (bit_index = 55; bit_index >= 0; bit_index = bit_index - 1) begin
                spi_mosi = frame[bit_index];
                #50 spi_sck = 1'b1;
                #50 spi_sck = 1'b0;
            end
            #100 spi_cs_n = 1'b1;
            #500;
        end
    endtask

    // -----------------------------------------------------------------------
    // Flow 1 at k = 400 from port 0 to egress port 0, and its frames
    // -----------------------------------------------------------------------
    task configure;
        begin
            spi_write(16'h0300, 32'd1);
            spi_write(16'h0304, 32'h8000_0190);
            spi_write(16'h0305, 32'd20000);
            spi_write(16'h0306, 32'd5);
            spi_write(16'h0307, 32'h0040_0000);
            spi_write(16'h0301, 32'd2);
            spi_write(16'h0800, 32'd1);
            spi_write(16'h0801, 32'h0000_8000);
            spi_write(16'h0200, 32'h0000_8001);
        end
    endtask

    function [31:0] crc32_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer      bit_index;
        begin
            crc32_byte = crc ^ {24'd0, data};
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                crc32_byte = crc32_byte[0] ? (crc32_byte >> 1) ^ 32'hEDB8_8320 : crc32_byte >> 1;
        end
    endfunction

    // An untagged IPv4 frame of length bytes with its FCS, after the
    // preamble and SFD. RXD leads each RXC edge by 2 ns.
    reg [7:0] frame_bytes [0:1535];
    integer   frames_sent = 0;

    task send_frame;
        input integer length;
        reg   [31:0]  crc;
        integer       index;
        begin
            crc = 32'hFFFF_FFFF;
            for (index = 0; index < length + 8; index = index + 1) begin
                if (index < 7)
                    frame_bytes[index] = 8'h55;
                else if (index == 7)
                    frame_bytes[index] = 8'hD5;
                else if (index < length + 4) begin
                    case (index - 8)
                        0:       frame_bytes[index] = 8'h02;
                        5:       frame_bytes[index] = 8'h01;
                        6:       frame_bytes[index] = 8'h02;
                        11:      frame_bytes[index] = 8'h02;
                        12:      frame_bytes[index] = 8'h08;
                        14:      frame_bytes[index] = 8'h45;
                        1, 2, 3, 4, 7, 8, 9, 10, 13, 15:
                                 frame_bytes[index] = 8'h00;
                        default: frame_bytes[index] = index[7:0] ^ frames_sent[7:0];
                    endcase
                    crc = crc32_byte(crc, frame_bytes[index]);
                end else
                    frame_bytes[index] = ~crc[8*(index - length - 4) +: 8];
            end
            for (index = 0; index < length + 8; index = index + 1) begin
                @(negedge rgmii_rxc[0]);
                #2 rx_ctl[0] = 1'b1;
                rxd[3:0] = frame_bytes[index][3:0];
                @(posedge rgmii_rxc[0]);
                #2 rxd[3:0] = frame_bytes[index][7:4];
            end
            @(negedge rgmii_rxc[0]);
            #2 rx_ctl[0] = 1'b0;
            rxd[3:0] = 4'd0;
            frames_sent = frames_sent + 1;
        end
    endtask

    // Frames of 64 to 302 bytes, one every 2 us or so, from power-up to the end
    reg traffic = 1'b1;
    initial begin
        #20000;
        while (traffic) begin
            send_frame(64 + (frames_sent * 37) % 239);
            #1200;
        end
    end

    integer frames_out = 0;
    always @(posedge rgmii_tx_ctl[0])
        if (checking)
            frames_out = frames_out + 1;

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------
    wire [6:0] domains_in_reset = {~dut.rst_line_rx_n, ~dut.rst_rx_n, ~dut.rst_sram_n,
                                   ~dut.rst_core_n};
    integer    failures = 0;

    task wait_released;
        input [6:0]   mask;
        input integer limit_us;
        integer       waited;
        begin
            waited = 0;
            while ((domains_in_reset & mask) !== 7'd0 && waited < limit_us * 10) begin
                #100;
                waited = waited + 1;
            end
            if ((domains_in_reset & mask) !== 7'd0) begin
                failures = failures + 1;
                $display("%t: domains %b still in reset after %0d us", $realtime,
                         domains_in_reset & mask, limit_us);
            end
        end
    endtask

    // A soft reset of the domains in mask, held 2 us, then 20 us to settle
    task soft_reset;
        input [6:0]        mask;
        input [8*16-1:0]   label;
        begin
            spi_write(16'h0002, {25'd0, mask});
            #2000;
            if ((domains_in_reset & mask) !== mask) begin
                failures = failures + 1;
                $display("%t: soft reset of %0s not seen", $realtime, label);
            end
            spi_write(16'h0002, 32'd0);
            wait_released(7'h7F, 100);
            if (mask[0]) begin
                #40000;
                configure;
            end
            #20000;
            $display("%t: %0s reset and released", $realtime, label);
        end
    endtask

    initial begin
        $timeformat(-6, 1, " us", 10);
        $display("four-state: outputs checked");
        for (index = OUTPUTS - 1; index >= 0; index = index - 1)
            $display("    %0s", names[index]);

        // Power-up, then every domain out of reset before the watch begins
        #1000 reset_n = 1'b1;
        wait_released(7'h7F, 400);
        $display("%t: power-up reset released, watch begins", $realtime);
        checking = 1'b1;
        #40000;
        configure;
        #20000;

        // +power_up_only ends the run here, for the planted fault.
        if (!$test$plusargs("power_up_only")) begin
            soft_reset(7'h01, "core");
            soft_reset(7'h02, "sram");
            soft_reset(7'h04, "rx0");
            soft_reset(7'h08, "rx1");
            soft_reset(7'h10, "rx2");
            soft_reset(7'h20, "rx3");
            soft_reset(7'h40, "line_rx");
            soft_reset(7'h7F, "every domain");
        end

        checking = 1'b0;
        traffic  = 1'b0;
        $display("four-state: line in frame at the end: %b", dut.line_ok);
        $display("four-state: %0d frames sent into port 0, %0d left egress port 0",
                 frames_sent, frames_out);
        $display("four-state: %0d SRAM pin errors (unknown command, setup, hold)", sram.errors);
        $display("four-state: %0d output changes checked, %0d unknown, %0d reset failures",
                 changes, unknowns, failures);
        if (unknowns == 0 && failures == 0 && changes > 0 && frames_out > 0 && sram.errors == 0)
            $display("four-state: PASS");
        else
            $display("four-state: FAIL");
        $finish;
    end

endmodule
