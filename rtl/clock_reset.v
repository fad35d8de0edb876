// ===========================================================================
// clock_reset.v : PLLs, gearing clocks, domain resets, clock monitors
// ===========================================================================

module clock_reset #(
    // sram_rd_clk lag behind sram_clk in 1/48 of its period (156.25 ps)
    parameter SRAM_RD_PHASE = 2,
    // core cycles without an activity edge before a clock is declared lost
    parameter LOST_CYCLES    = 125,
    // rate window in core cycles, toggle changes below which a window is
    // slow and the clock lost, and changes of a window at full rate
    parameter WINDOW_CYCLES  = 512,
    parameter SLOW_CHANGES   = 64,
    parameter FULL_CHANGES   = 120,
    // core cycles a returning clock must run at full rate before its domain
    // is released
    parameter RUN_CYCLES     = 1024
) (
    input  wire       ref_clk,
    input  wire       reset_n,
    input  wire [3:0] rx_clk,
    input  wire       line_rx_clk_in,

    output wire       tx_eclk,
    output wire       tx_eclk90,
    output wire       core_clk,
    output wire       sram_clk,
    output wire       sram_rd_clk,
    output wire       line_rx_eclk,
    output wire       line_rx_clk,

    input  wire       soft_rst_core,
    input  wire       soft_rst_sram,
    input  wire [3:0] soft_rst_rx,
    input  wire       soft_rst_line_rx,

    output wire       rst_host_n,
    output wire       rst_core_n,
    output wire       rst_sram_n,
    output wire [3:0] rst_rx_n,
    output wire       rst_line_rx_n,
    output wire       tx_io_rst,
    output wire       line_io_rst,

    output wire       pll_a_locked,
    output wire       pll_b_locked,
    output wire [3:0] rx_clk_ok,
    output wire       line_clk_ok
);

    // -----------------------------------------------------------------------
    // PLL A: 25 MHz -> 250 MHz, VCO 500 MHz, CLKOS 90 degrees late
    // -----------------------------------------------------------------------
    // The loop filter attributes have no usable default in the bitstream
    // writer, so the values that the Trellis ecppll tool emits are set here.
    // PLL A is fixed in the upper left corner, next to the ref_clk input and
    // bank 7, because the placer would otherwise give that site to PLL B.
    wire pll_a_clkop;
    wire pll_a_clkos;
    wire pll_a_lock;

    (* BEL = "X1/Y4/EHXPLL_UL" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV         (1),
        .CLKFB_DIV        (10),
        .CLKOP_DIV        (2),
        .CLKOS_DIV        (2),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOP_CPHASE     (1),
        .CLKOP_FPHASE     (0),
        .CLKOS_CPHASE     (1),
        .CLKOS_FPHASE     (4),
        .FEEDBK_PATH      ("CLKOP"),
        .PLLRST_ENA       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD")
    ) pll_a (
        .CLKI         (ref_clk),
        .CLKFB        (pll_a_clkop),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (pll_a_clkop),
        .CLKOS        (pll_a_clkos),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (pll_a_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // -----------------------------------------------------------------------
    // PLL B: 25 MHz / 3 x 16 -> 133.33 MHz, VCO 800 MHz
    // -----------------------------------------------------------------------
    // The VCO runs at 25 / 3 x 16 x 6 = 800 MHz, the top of the 400 to
    // 800 MHz range (ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL
    // Timing), because that gives the finest phase step. CLKOP is in the
    // feedback path, so its own phase setting moves nothing. CLKOS lags
    // CLKOP by whole VCO cycles (CPHASE) plus eighths of one (FPHASE).
    localparam SRAM_DIV     = 6;
    localparam SRAM_CPHASE  = SRAM_DIV - 1;
    localparam RD_CPHASE    = SRAM_CPHASE + SRAM_RD_PHASE / 8;
    localparam RD_FPHASE    = SRAM_RD_PHASE % 8;

    wire pll_b_clkop;
    wire pll_b_lock;

    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV         (3),
        .CLKFB_DIV        (16),
        .CLKOP_DIV        (SRAM_DIV),
        .CLKOS_DIV        (SRAM_DIV),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOP_CPHASE     (SRAM_CPHASE),
        .CLKOP_FPHASE     (0),
        .CLKOS_CPHASE     (RD_CPHASE),
        .CLKOS_FPHASE     (RD_FPHASE),
        .FEEDBK_PATH      ("CLKOP"),
        .PLLRST_ENA       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD")
    ) pll_b (
        .CLKI         (ref_clk),
        .CLKFB        (pll_b_clkop),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (pll_b_clkop),
        .CLKOS        (sram_rd_clk),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (pll_b_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    assign sram_clk = pll_b_clkop;

    // -----------------------------------------------------------------------
    // Gearing start sequencers (ref_clk)
    // -----------------------------------------------------------------------
    // Index 0 is the line transmitter, index 1 the line receiver. The edge
    // clock is stopped around the release of the divider reset, so every
    // gearing cell of the bank sees its first divided edge in the same edge
    // clock cycle. The sequence runs from ref_clk because both the edge clock
    // and the divided clock stop while it runs.
    wire       ref_rst_n;
    wire [1:0] start_request;
    wire [1:0] start_done;
    wire [1:0] eclk_stop;
    wire [1:0] divider_reset;
    wire       line_start_request;
    wire       pll_a_lock_ref;

    reset_sync ref_reset (.clk(ref_clk), .arst_n(reset_n), .rst_n(ref_rst_n));

    sync_bits #(.WIDTH(2)) ref_sync (
        .clk (ref_clk),
        .d   ({line_start_request, pll_a_lock}),
        .q   ({start_request[1], pll_a_lock_ref})
    );

    assign start_request[0] = pll_a_lock_ref;

    genvar gear;
    generate
        for (gear = 0; gear < 2; gear = gear + 1) begin : start_sequence
            localparam IDLE_RESET = (gear == 0);

            reg [4:0] step;
            reg       done;
            reg       stop;
            reg       divider;

            always @(posedge ref_clk or negedge ref_rst_n) begin
                if (!ref_rst_n) begin
                    step    <= 5'd0;
                    done    <= 1'b0;
                    stop    <= 1'b0;
                    divider <= IDLE_RESET;
                end else if (!start_request[gear]) begin
                    step    <= 5'd0;
                    done    <= 1'b0;
                    stop    <= 1'b0;
                    divider <= IDLE_RESET;
                end else if (!done) begin
                    step <= step + 5'd1;

                    // stop, reset, release, run
                    case (step)
                        5'd4:  stop    <= 1'b1;
                        5'd8:  divider <= 1'b1;
                        5'd12: divider <= 1'b0;
                        5'd16: stop    <= 1'b0;
                        5'd20: done    <= 1'b1;
                        default: ;
                    endcase
                end
            end

            assign start_done[gear]    = done;
            assign eclk_stop[gear]     = stop;
            assign divider_reset[gear] = divider;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Line transmit edge clock and core clock
    // -----------------------------------------------------------------------
    // The PLL output passes the left edge clock bridge on its way to bank 7.
    // Without the bridge nextpnr gives both line edge clocks index 0 in
    // their banks, and both then need the same left-side CLKDIVF.
    wire tx_bridge_clk;

    ECLKBRIDGECS tx_eclk_bridge (
        .CLK0   (pll_a_clkop),
        .CLK1   (pll_a_clkop),
        .SEL    (1'b0),
        .ECSOUT (tx_bridge_clk)
    );

    ECLKSYNCB tx_eclk_sync (
        .ECLKI (tx_bridge_clk),
        .STOP  (eclk_stop[0]),
        .ECLKO (tx_eclk)
    );

    ECLKSYNCB tx_eclk90_sync (
        .ECLKI (pll_a_clkos),
        .STOP  (eclk_stop[0]),
        .ECLKO (tx_eclk90)
    );

    CLKDIVF #(
        .DIV ("2.0")
    ) core_divider (
        .CLKI    (tx_eclk),
        .RST     (divider_reset[0]),
        .ALIGNWD (1'b0),
        .CDIVX   (core_clk)
    );

    // -----------------------------------------------------------------------
    // Line receive edge clock and divided clock
    // -----------------------------------------------------------------------
    ECLKSYNCB rx_eclk_sync (
        .ECLKI (line_rx_clk_in),
        .STOP  (eclk_stop[1]),
        .ECLKO (line_rx_eclk)
    );

    CLKDIVF #(
        .DIV ("2.0")
    ) line_divider (
        .CLKI    (line_rx_eclk),
        .RST     (divider_reset[1]),
        .ALIGNWD (1'b0),
        .CDIVX   (line_rx_clk)
    );

    // The gearing cells leave reset together with their divider.
    assign tx_io_rst   = divider_reset[0];
    assign line_io_rst = divider_reset[1];

    // -----------------------------------------------------------------------
    // Host and core resets
    // -----------------------------------------------------------------------
    // core_clk runs only after the transmit sequence, so rst_host is held
    // until then and released by two core_clk edges.
    reset_sync host_reset (
        .clk    (core_clk),
        .arst_n (reset_n & pll_a_lock & start_done[0]),
        .rst_n  (rst_host_n)
    );

    reset_sync core_reset (
        .clk    (core_clk),
        .arst_n (rst_host_n & ~soft_rst_core),
        .rst_n  (rst_core_n)
    );

    reset_sync sram_reset (
        .clk    (sram_clk),
        .arst_n (reset_n & pll_b_lock & ~soft_rst_sram),
        .rst_n  (rst_sram_n)
    );

    sync_bits #(.WIDTH(2)) lock_sync (
        .clk (core_clk),
        .d   ({pll_b_lock, pll_a_lock}),
        .q   ({pll_b_locked, pll_a_locked})
    );

    // -----------------------------------------------------------------------
    // Clock activity monitors
    // -----------------------------------------------------------------------
    // Index 0 to 3 are the RGMII receive clocks, index 4 the line receive
    // clock. Each toggle changes every 4 cycles of its clock, which the core
    // samples safely at any frequency offset. A clock is lost when its toggle
    // stands still, or when a rate window holds too few changes, which
    // catches a PHY linked at 10 or 100 Mb/s.
    wire [4:0] monitored_clk = {line_rx_clk, rx_clk};
    wire [4:0] clock_running;

    localparam [7:0]  LOST_LIMIT   = LOST_CYCLES;
    localparam [9:0]  WINDOW_LIMIT = WINDOW_CYCLES - 1;
    localparam [7:0]  SLOW_LIMIT   = SLOW_CHANGES;
    localparam [7:0]  FULL_LIMIT   = FULL_CHANGES;
    localparam [10:0] RUN_LIMIT    = RUN_CYCLES - 1;

    genvar source;
    generate
        for (source = 0; source < 5; source = source + 1) begin : monitor
            wire       toggle_rst_n;
            wire       toggle_sync;
            reg  [2:0] toggle_count;
            reg        toggle_last;
            reg  [7:0] idle_count;
            reg  [9:0] window_count;
            reg  [7:0] change_count;
            reg [10:0] run_count;
            reg        running;

            wire toggled      = toggle_sync != toggle_last;
            wire stopped      = idle_count == LOST_LIMIT;
            wire window_end   = window_count == WINDOW_LIMIT;
            wire window_slow  = window_end && change_count < SLOW_LIMIT;
            wire window_short = window_end && change_count != FULL_LIMIT;

            reset_sync toggle_reset (
                .clk    (monitored_clk[source]),
                .arst_n (reset_n),
                .rst_n  (toggle_rst_n)
            );

            always @(posedge monitored_clk[source] or negedge toggle_rst_n) begin
                if (!toggle_rst_n)
                    toggle_count <= 3'd0;
                else
                    toggle_count <= toggle_count + 3'd1;
            end

            sync_bits toggle_to_core (
                .clk (core_clk),
                .d   (toggle_count[2]),
                .q   (toggle_sync)
            );

            always @(posedge core_clk or negedge rst_host_n) begin
                if (!rst_host_n) begin
                    toggle_last  <= 1'b0;
                    idle_count   <= 8'd0;
                    window_count <= 10'd0;
                    change_count <= 8'd0;
                    run_count    <= 11'd0;
                    running      <= 1'b0;
                end else begin
                    toggle_last <= toggle_sync;

                    if (toggled)
                        idle_count <= 8'd0;
                    else if (!stopped)
                        idle_count <= idle_count + 8'd1;

                    // Windows restart with the first change after a stop, so
                    // a clock that returns at full rate never fails its first.
                    if (stopped || window_end) begin
                        window_count <= 10'd0;
                        change_count <= {7'd0, toggled};
                    end else begin
                        window_count <= window_count + 10'd1;
                        if (toggled && change_count != FULL_LIMIT)
                            change_count <= change_count + 8'd1;
                    end

                    // A clock between the two rates keeps its state.
                    if (stopped || window_slow) begin
                        run_count <= 11'd0;
                        running   <= 1'b0;
                    end else if (window_short) begin
                        run_count <= 11'd0;
                    end else if (run_count == RUN_LIMIT) begin
                        running   <= 1'b1;
                    end else begin
                        run_count <= run_count + 11'd1;
                    end
                end
            end

            assign clock_running[source] = running;
        end
    endgenerate

    assign rx_clk_ok = clock_running[3:0];

    // -----------------------------------------------------------------------
    // Line receive restart handshake
    // -----------------------------------------------------------------------
    // A returning line clock is first run through the gearing sequence. The
    // request is dropped whenever the clock is lost, and a new request waits
    // until the sequencer has seen the old one end.
    wire line_start_done;
    reg  line_request;
    reg  line_ready;

    sync_bits start_done_sync (
        .clk (core_clk),
        .d   (start_done[1]),
        .q   (line_start_done)
    );

    always @(posedge core_clk or negedge rst_host_n) begin
        if (!rst_host_n) begin
            line_request <= 1'b0;
            line_ready   <= 1'b0;
        end else if (!clock_running[4]) begin
            line_request <= 1'b0;
            line_ready   <= 1'b0;
        end else if (!line_request) begin
            line_request <= !line_start_done;
        end else if (line_start_done) begin
            line_ready <= 1'b1;
        end
    end

    assign line_start_request = line_request;
    assign line_clk_ok        = line_ready;

    // -----------------------------------------------------------------------
    // Receive domain resets
    // -----------------------------------------------------------------------
    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : rx_reset
            reset_sync rx_domain_reset (
                .clk    (rx_clk[port]),
                .arst_n (reset_n & rx_clk_ok[port] & ~soft_rst_rx[port]),
                .rst_n  (rst_rx_n[port])
            );
        end
    endgenerate

    reset_sync line_rx_reset (
        .clk    (line_rx_clk),
        .arst_n (reset_n & line_clk_ok & ~soft_rst_line_rx),
        .rst_n  (rst_line_rx_n)
    );

endmodule
