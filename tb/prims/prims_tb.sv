// ===========================================================================
// prims_tb.sv : self-check of the behavioural ECP5 primitives
// ===========================================================================
module prims_tb;

    // -----------------------------------------------------------------------
    // Reference and PLLs as the design sets them
    // -----------------------------------------------------------------------
    reg ref_clk = 1'b0;
    always #20 ref_clk = ~ref_clk;

    wire a_op, a_os, a_lock;
    EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(10), .CLKOP_DIV(2), .CLKOS_DIV(2),
              .CLKOS_ENABLE("ENABLED"), .CLKOP_CPHASE(1), .CLKOS_CPHASE(1),
              .CLKOS_FPHASE(4)) pll_a (
        .CLKI(ref_clk), .CLKFB(a_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
        .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0),
        .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(a_op), .CLKOS(a_os), .CLKOS2(),
        .CLKOS3(), .LOCK(a_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

    wire b_op, b_os, b_lock;
    EHXPLLL #(.CLKI_DIV(3), .CLKFB_DIV(16), .CLKOP_DIV(6), .CLKOS_DIV(6),
              .CLKOS_ENABLE("ENABLED"), .CLKOP_CPHASE(5), .CLKOS_CPHASE(6),
              .CLKOS_FPHASE(3)) pll_b (
        .CLKI(ref_clk), .CLKFB(b_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
        .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0),
        .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(b_op), .CLKOS(b_os), .CLKOS2(),
        .CLKOS3(), .LOCK(b_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

    // -----------------------------------------------------------------------
    // Edge clock, divider and DDR loops
    // -----------------------------------------------------------------------
    wire eclk, sclk;
    ECLKSYNCB sync (.ECLKI(a_op), .STOP(1'b0), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));

    // Half a bit of flight time puts every sampling edge in mid-bit.
    reg  [3:0] tx_nibble = 4'd0;
    wire       serial;
    wire       serial_centred;
    wire [3:0] rx_nibble;
    ODDRX2F gear_out (.SCLK(sclk), .ECLK(eclk), .RST(1'b0), .D0(tx_nibble[0]),
                      .D1(tx_nibble[1]), .D2(tx_nibble[2]), .D3(tx_nibble[3]), .Q(serial));
    assign #1 serial_centred = serial;
    IDDRX2F gear_in (.D(serial_centred), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
                     .Q0(rx_nibble[0]), .Q1(rx_nibble[1]), .Q2(rx_nibble[2]), .Q3(rx_nibble[3]));

    reg  [1:0] tx_pair = 2'd0;
    wire       ddr;
    wire       ddr_centred;
    wire [1:0] rx_pair;
    ODDRX1F pair_out (.SCLK(sclk), .RST(1'b0), .D0(tx_pair[0]), .D1(tx_pair[1]), .Q(ddr));
    assign #2 ddr_centred = ddr;
    IDDRX1F pair_in (.D(ddr_centred), .SCLK(sclk), .RST(1'b0), .Q0(rx_pair[0]), .Q1(rx_pair[1]));

    // -----------------------------------------------------------------------
    // Bit streams, first bit on the wire at the lowest index
    // -----------------------------------------------------------------------
    localparam integer CYCLES = 64;

    reg [4*CYCLES-1:0] tx_bits = 0;
    reg [4*CYCLES-1:0] rx_bits = 0;
    reg [2*CYCLES-1:0] tx_pairs = 0;
    reg [2*CYCLES-1:0] rx_pairs = 0;
    integer            cycle = -1;
    reg [31:0]         random = 32'h1234_5678;

    always @(posedge sclk) begin
        if (cycle >= 0 && cycle < CYCLES) begin
            tx_bits[4*cycle +: 4] <= tx_nibble;
            rx_bits[4*cycle +: 4] <= rx_nibble;
            tx_pairs[2*cycle +: 2] <= tx_pair;
            rx_pairs[2*cycle +: 2] <= rx_pair;
        end
        if (cycle >= 0)
            cycle <= cycle + 1;
        random <= {random[30:0], random[31] ^ random[21] ^ random[1] ^ random[0]};
        tx_nibble <= random[3:0];
        tx_pair <= random[5:4];
    end

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
    integer errors = 0;
    integer word_offset = -1;
    integer pair_offset = -1;
    real    t_op, t_os, t_b, t_bs, period;

    task automatic fail(input string text);
        begin
            $display("FAIL %s at %0t", text, $realtime);
            errors = errors + 1;
        end
    endtask

    function automatic bit stream_match(input integer offset, input integer width);
        integer index;
        stream_match = 1'b1;
        for (index = 64; index < width * CYCLES; index = index + 1)
            if (width == 4 ? rx_bits[index] != tx_bits[index - offset]
                           : rx_pairs[index] != tx_pairs[index - offset])
                stream_match = 1'b0;
    endfunction

    initial begin
        wait (a_lock && b_lock);
        @(posedge a_op) t_op = $realtime;
        @(posedge a_op) period = $realtime - t_op;
        if (period < 3.999 || period > 4.001) fail("PLL A CLKOP period");
        @(posedge a_os) t_os = $realtime;
        if (t_os - t_op - period < 0.999 || t_os - t_op - period > 1.001)
            fail("PLL A CLKOS phase");
        @(posedge b_op) t_b = $realtime;
        @(posedge b_op) period = $realtime - t_b;
        if (period < 7.499 || period > 7.501) fail("PLL B CLKOP period");
        @(posedge b_os) t_bs = $realtime;
        // one VCO period of 1.25 ns plus 3/8
        if (t_bs - (t_b + period) < 1.718 || t_bs - (t_b + period) > 1.720)
            fail("PLL B CLKOS phase");

        // Streams: the received bits repeat the sent ones at a fixed offset.
        @(posedge sclk) cycle = 0;
        wait (cycle == CYCLES + 1);
        for (integer offset = 0; offset < 24 && word_offset < 0; offset = offset + 1)
            if (stream_match(offset, 4)) word_offset = offset;
        for (integer offset = 0; offset < 24 && pair_offset < 0; offset = offset + 1)
            if (stream_match(offset, 2)) pair_offset = offset;
        if (word_offset < 0) fail("ODDRX2F to IDDRX2F bit stream");
        if (pair_offset < 0) fail("ODDRX1F to IDDRX1F bit stream");

        $display("prims: 4:1 offset %0d bits, x1 offset %0d bits, %0d errors", word_offset,
                 pair_offset, errors);
        if (errors != 0) $fatal(1, "primitive self-check failed");
        $finish;
    end

    initial begin
        #100000;
        $fatal(1, "primitive self-check timed out");
    end

endmodule
