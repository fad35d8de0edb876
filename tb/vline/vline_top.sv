// ===========================================================================
// vline_top.sv : line path units on one clock tree
// ===========================================================================

module vline_top (
    // Clocks and resets from the harness
    input  wire         tx_eclk,
    input  wire         tx_eclk90,
    input  wire         framer_eclk,
    input  wire [4:0]   framer_data,
    input  wire         loopback,
    input  wire         reset_n,
    input  wire         soft_core,
    input  wire         soft_line_rx,
    output wire         core_clk,
    output wire         rst_core_n,
    output wire         rst_line_rx_n,
    output wire         line_clk_ok,

    // Frame words into the encapsulator
    input  wire         fw_valid,
    output wire         fw_ready,
    input  wire [63:0]  fw_data,
    input  wire         fw_first,
    input  wire         fw_last,
    input  wire [9:0]   fw_flow,
    input  wire [10:0]  fw_length,
    input  wire         fw_errored,
    input  wire         gr_take,
    input  wire [23:0]  gr_deadline,
    input  wire [23:0]  now,
    output wire         enc_start,
    output wire         enc_clearing,

    // Payload words between encapsulator and line transmitter
    output wire         pw_ready,
    output wire [63:0]  pw_word,
    output wire         pw_boundary,

    // Line transmitter
    input  wire         rdi_from_demapper,
    input  wire         rdi_in,
    output wire         rdi_sent,
    output wire [4:0]   line_tx_data,
    output wire         line_tx_clk,

    // Line receiver
    output wire         rx_dw_valid,
    output wire [63:0]  rx_dw_word,
    output wire         rx_dw_frame_start,
    output wire [8:0]   rx_dw_fho,
    output wire         rx_line_ok,
    output wire         in_frame_core,
    output wire         far_rdi_core,

    // Demapper input, from the receiver or from the harness
    input  wire         direct,
    input  wire         direct_valid,
    input  wire [63:0]  direct_word,
    input  wire         direct_frame_start,
    input  wire [8:0]   direct_fho,
    input  wire         direct_line_ok,

    // Egress ports
    output wire [3:0]   eg_valid,
    output wire [63:0]  eg_data,
    output wire         eg_first,
    output wire         eg_last,
    output wire [10:0]  eg_length,
    output wire         eg_errored,
    output wire [9:0]   eg_flow,
    output wire         eg_hold,
    output wire         eg_barrier,
    output wire         eg_stamp_ok,
    output wire [17:0]  eg_playout,
    output wire [3:0]   eg_abort,
    output wire [17:0]  sender_now,
    input  wire [51:0]  eg_free,
    input  wire [127:0] eg_held_frames,
    input  wire [127:0] eg_held_late,
    input  wire [127:0] eg_hold_queue_full,
    output wire         demapper_clearing,
    output wire         discard_event,

    // Register bus of blocks 8'h07 and 8'h08
    input  wire [7:0]   bus_addr,
    input  wire [31:0]  bus_wdata,
    input  wire         line_bus_we,
    input  wire         line_bus_re,
    input  wire         bus_we,
    input  wire         bus_re,
    output wire [31:0]  bus_rdata,
    output wire         bus_ack,

    // Stand-alone CRC step
    input  wire [15:0]  crc_seed,
    input  wire [47:0]  crc_data,
    output wire [15:0]  crc_out
);

    // =======================================================================
    // Clock tree
    // =======================================================================
    wire framer_clock = loopback ? line_tx_clk  : framer_eclk;
    wire line_rx_eclk = framer_clock;
    wire line_rx_clk;

    CLKDIVF #(.DIV("2.0")) core_divider (
        .CLKI    (tx_eclk),
        .RST     (1'b0),
        .ALIGNWD (1'b0),
        .CDIVX   (core_clk)
    );

    CLKDIVF #(.DIV("2.0")) line_divider (
        .CLKI    (line_rx_eclk),
        .RST     (1'b0),
        .ALIGNWD (1'b0),
        .CDIVX   (line_rx_clk)
    );

    reset_sync core_reset (
        .clk    (core_clk),
        .arst_n (reset_n & ~soft_core),
        .rst_n  (rst_core_n)
    );

    // =======================================================================
    // Line clock monitor
    // =======================================================================
    // Bench model of the monitor in the clock and reset control: lost after
    // 125 core cycles without a toggle, running again after 1,024 cycles of
    // toggles.
    reg  [2:0]  toggle_count = 3'd0;
    wire        toggle_core;
    reg         toggle_last;
    reg  [7:0]  idle_cycles;
    reg  [10:0] run_cycles;
    reg         running;

    always @(posedge line_rx_clk)
        toggle_count <= toggle_count + 3'd1;

    sync_bits toggle_sync (
        .clk (core_clk),
        .d   (toggle_count[2]),
        .q   (toggle_core)
    );

    always @(posedge core_clk or negedge reset_n) begin
        if (!reset_n) begin
            toggle_last <= 1'b0;
            idle_cycles <= 8'd0;
            run_cycles  <= 11'd0;
            running     <= 1'b0;
        end else begin
            toggle_last <= toggle_core;

            if (toggle_core != toggle_last)
                idle_cycles <= 8'd0;
            else if (idle_cycles != 8'd125)
                idle_cycles <= idle_cycles + 8'd1;

            if (idle_cycles == 8'd125) begin
                running    <= 1'b0;
                run_cycles <= 11'd0;
            end else if (run_cycles == 11'd1023)
                running <= 1'b1;
            else
                run_cycles <= run_cycles + 11'd1;
        end
    end

    assign line_clk_ok = running;

    reset_sync line_reset (
        .clk    (line_rx_clk),
        .arst_n (reset_n & line_clk_ok & ~soft_line_rx),
        .rst_n  (rst_line_rx_n)
    );

    // =======================================================================
    // Add direction
    // =======================================================================
    wire tx_rdi;
    wire rdi_to_tx = rdi_from_demapper ? tx_rdi : rdi_in;

    encapsulator encapsulator (
        .clk         (core_clk),
        .rst_n       (rst_core_n),
        .fw_valid    (fw_valid),
        .fw_ready    (fw_ready),
        .fw_data     (fw_data),
        .fw_first    (fw_first),
        .fw_last     (fw_last),
        .fw_flow     (fw_flow),
        .fw_length   (fw_length),
        .fw_errored  (fw_errored),
        .gr_take     (gr_take),
        .gr_deadline (gr_deadline),
        .now         (now),
        .enc_start   (enc_start),
        .pw_ready    (pw_ready),
        .pw_word     (pw_word),
        .pw_boundary (pw_boundary),
        .clearing    (enc_clearing)
    );

    line_tx line_tx (
        .core_clk     (core_clk),
        .rst_n        (rst_core_n),
        .tx_eclk      (tx_eclk),
        .tx_eclk90    (tx_eclk90),
        .io_rst       (~rst_core_n),
        .pw_ready     (pw_ready),
        .pw_word      (pw_word),
        .pw_boundary  (pw_boundary),
        .rdi          (rdi_to_tx),
        .rdi_sent     (rdi_sent),
        .line_tx_data (line_tx_data),
        .line_tx_clk  (line_tx_clk)
    );

    // =======================================================================
    // Drop direction
    // =======================================================================
    wire [4:0]  line_stat_addr;
    wire [31:0] line_stat_data;
    wire [4:0]  rx_pins = loopback ? line_tx_data : framer_data;

    line_rx line_rx (
        .line_rx_eclk   (line_rx_eclk),
        .line_rx_clk    (line_rx_clk),
        .rx_rst_n       (rst_line_rx_n),
        .io_rst         (~rst_line_rx_n),
        .line_rx_data   (rx_pins),
        .core_clk       (core_clk),
        .core_rst_n     (rst_core_n),
        .line_clk_ok    (line_clk_ok),
        .dw_valid       (rx_dw_valid),
        .dw_word        (rx_dw_word),
        .dw_frame_start (rx_dw_frame_start),
        .dw_fho         (rx_dw_fho),
        .line_ok        (rx_line_ok),
        .in_frame_core  (in_frame_core),
        .far_rdi_core   (far_rdi_core),
        .stat_addr      (line_stat_addr),
        .stat_data      (line_stat_data)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    demapper demapper (
        .clk                 (core_clk),
        .rst_n               (rst_core_n),
        .dw_valid            (direct ? direct_valid       : rx_dw_valid),
        .dw_word             (direct ? direct_word        : rx_dw_word),
        .dw_frame_start      (direct ? direct_frame_start : rx_dw_frame_start),
        .dw_fho              (direct ? direct_fho         : rx_dw_fho),
        .line_ok             (direct ? direct_line_ok     : rx_line_ok),
        .eg_valid            (eg_valid),
        .eg_data             (eg_data),
        .eg_first            (eg_first),
        .eg_last             (eg_last),
        .eg_length           (eg_length),
        .eg_errored          (eg_errored),
        .eg_flow             (eg_flow),
        .eg_hold             (eg_hold),
        .eg_barrier          (eg_barrier),
        .eg_stamp_ok         (eg_stamp_ok),
        .eg_playout          (eg_playout),
        .eg_abort            (eg_abort),
        .sender_now          (sender_now),
        .eg_free             (eg_free),
        .eg_overrun          (4'd0),
        .eg_tx_frames        (128'd0),
        .eg_tx_bytes         (192'd0),
        .eg_tx_errored       (128'd0),
        .eg_high_water       (52'd0),
        .eg_high_water_write (),
        .eg_high_water_data  (),
        .eg_held_frames      (eg_held_frames),
        .eg_held_late        (eg_held_late),
        .eg_hold_queue_full  (eg_hold_queue_full),
        .tx_rdi              (tx_rdi),
        .tx_rdi_sent         (rdi_sent),
        .line_stat_addr      (line_stat_addr),
        .line_stat_data      (line_stat_data),
        .bus_addr            (bus_addr),
        .bus_wdata           (bus_wdata),
        .line_bus_we         (line_bus_we),
        .line_bus_re         (line_bus_re),
        .bus_we              (bus_we),
        .bus_re              (bus_re),
        .bus_rdata           (bus_rdata),
        .bus_ack             (bus_ack),
        .clearing            (demapper_clearing),
        .discard_event       (discard_event)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // =======================================================================
    // CRC step on its own
    // =======================================================================
    crc16 #(.WIDTH(48)) crc_check (
        .seed (crc_seed),
        .data (crc_data),
        .crc  (crc_out)
    );

endmodule
