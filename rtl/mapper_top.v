// ===========================================================================
// mapper_top.v : mapper card FPGA top level
// ===========================================================================

module mapper_top (
    input  wire        ref_clk,
    input  wire        reset_n,

    input  wire [3:0]  rgmii_rxc,
    input  wire [3:0]  rgmii_rx_ctl,
    input  wire [15:0] rgmii_rxd,
    output wire [3:0]  rgmii_txc,
    output wire [3:0]  rgmii_tx_ctl,
    output wire [15:0] rgmii_txd,
    output wire [3:0]  phy_reset_n,
    input  wire [3:0]  phy_int_n,
    output wire        mdc,
    inout  wire        mdio,

    output wire [4:0]  line_tx_data,
    output wire        line_tx_clk,
    input  wire [4:0]  line_rx_data,
    input  wire        line_rx_clk,

    inout  wire [71:0] sram_dq,
    output wire [19:0] sram_a,
    output wire        sram_clk,
    output wire        sram_we_n,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        host_irq_n,
    output wire [1:0]  status_led
);

    // =======================================================================
    // Clocks and resets
    // =======================================================================
    // sram_clk and line_rx_clk are pin names here, so the SRAM domain clock
    // is sram_bus_clk and the divided line receive clock is line_rx_sclk.
    wire       tx_eclk;
    wire       tx_eclk90;
    wire       core_clk;
    wire       sram_bus_clk;
    wire       sram_rd_clk;
    wire       line_rx_eclk;
    wire       line_rx_sclk;

    wire       rst_host_n;
    wire       rst_core_n;
    wire       rst_sram_n;
    wire [3:0] rst_rx_n;
    wire       rst_line_rx_n;
    wire       tx_io_rst;
    wire       line_io_rst;

    wire       soft_rst_core;
    wire       soft_rst_sram;
    wire [3:0] soft_rst_rx;
    wire       soft_rst_line_rx;
    wire       pll_a_locked;
    wire       pll_b_locked;
    wire [3:0] rx_clk_ok;
    wire       line_clk_ok;

    // One phase setting for the capture clock and the controller's retime
    localparam SRAM_RD_PHASE = 45;

    clock_reset #(
        .SRAM_RD_PHASE    (SRAM_RD_PHASE)
    ) clocks (
        .ref_clk          (ref_clk),
        .reset_n          (reset_n),
        .rx_clk           (rgmii_rxc),
        .line_rx_clk_in   (line_rx_clk),
        .tx_eclk          (tx_eclk),
        .tx_eclk90        (tx_eclk90),
        .core_clk         (core_clk),
        .sram_clk         (sram_bus_clk),
        .sram_rd_clk      (sram_rd_clk),
        .line_rx_eclk     (line_rx_eclk),
        .line_rx_clk      (line_rx_sclk),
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

    // =======================================================================
    // Register bus and core time
    // =======================================================================
    wire [7:0]    bus_addr;
    wire [31:0]   bus_wdata;
    wire [9:1]    bus_we;
    wire [9:1]    bus_re;
    wire [319:32] bus_rdata;
    wire [9:1]    bus_ack;
    wire [31:0]   now;

    // Every unit takes the bus through its own register slice, because the
    // shared address and data would otherwise run from the host interface
    // into the decode of every unit in one cycle across the die.
    wire [7:0]    unit_addr  [1:9];
    wire [31:0]   unit_wdata [1:9];
    wire [9:1]    unit_we;
    wire [9:1]    unit_re;

    genvar block;
    generate
        for (block = 1; block <= 9; block = block + 1) begin : g_bus_stage
            if (block != 2 && block != 8) begin : g_stage
                localparam STROBES = (block == 1 || block == 7) ? 2 : 1;

                bus_stage #(.STROBES(STROBES)) stage (
                    .clk       (core_clk),
                    .rst_n     ((block == 9) ? rst_host_n : rst_core_n),
                    .in_addr   (bus_addr),
                    .in_wdata  (bus_wdata),
                    .in_we     (bus_we[block +: STROBES]),
                    .in_re     (bus_re[block +: STROBES]),
                    .out_addr  (unit_addr[block]),
                    .out_wdata (unit_wdata[block]),
                    .out_we    (unit_we[block +: STROBES]),
                    .out_re    (unit_re[block +: STROBES])
                );
            end
        end
    endgenerate

    // =======================================================================
    // RGMII receive, MAC and receive FIFOs
    // =======================================================================
    wire [3:0]   rxq_valid;
    wire [3:0]   rxq_ready;
    wire [287:0] rxq_entry;
    wire [3:0]   rxq_flush;
    wire [3:0]   rxq_lost;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : receive
            wire [7:0]  gmii_data;
            wire        gmii_dv;
            wire        gmii_er;
            wire        fifo_open;
            wire        fifo_can_open;
            wire        fifo_valid;
            wire [71:0] fifo_entry;
            wire        fifo_room;
            wire        fifo_close;
            wire        fifo_drop;
            wire [63:0] fifo_status;

            rgmii_rx_io rx_io (
                .rx_clk       (rgmii_rxc[port]),
                .rgmii_rxd    (rgmii_rxd[4*port +: 4]),
                .rgmii_rx_ctl (rgmii_rx_ctl[port]),
                .gmii_data    (gmii_data),
                .gmii_dv      (gmii_dv),
                .gmii_er      (gmii_er)
            );

            mac_rx mac (
                .clk           (rgmii_rxc[port]),
                .rst_n         (rst_rx_n[port]),
                .gmii_data     (gmii_data),
                .gmii_dv       (gmii_dv),
                .gmii_er       (gmii_er),
                .fifo_open     (fifo_open),
                .fifo_can_open (fifo_can_open),
                .fifo_valid    (fifo_valid),
                .fifo_entry    (fifo_entry),
                .fifo_room     (fifo_room),
                .fifo_close    (fifo_close),
                .fifo_drop     (fifo_drop),
                .fifo_status   (fifo_status)
            );

            rx_fifo fifo (
                .wr_clk      (rgmii_rxc[port]),
                .wr_rst_n    (rst_rx_n[port]),
                .wr_open     (fifo_open),
                .wr_can_open (fifo_can_open),
                .wr_valid    (fifo_valid),
                .wr_entry    (fifo_entry),
                .wr_room     (fifo_room),
                .wr_close    (fifo_close),
                .wr_drop     (fifo_drop),
                .wr_status   (fifo_status),
                .rd_clk      (core_clk),
                .rd_rst_n    (rst_core_n),
                .rxq_valid   (rxq_valid[port]),
                .rxq_ready   (rxq_ready[port]),
                .rxq_entry   (rxq_entry[72*port +: 72]),
                .rxq_flush   (rxq_flush[port]),
                .rxq_lost    (rxq_lost[port])
            );
        end
    endgenerate

    // =======================================================================
    // Ingress and classifier
    // =======================================================================
    wire        adm_valid;
    wire        adm_ready;
    wire [9:0]  adm_flow;
    wire [10:0] adm_length;
    wire [1:0]  adm_port;
    wire        adm_done;
    wire [1:0]  adm_cause;
    wire [19:0] adm_addr;
    wire [19:0] adm_base;
    wire [19:0] adm_last;
    wire [31:0] adm_time;

    wire        qw_valid;
    wire        qw_ready;
    wire [63:0] qw_data;
    wire        qw_first;
    wire        qw_last;
    wire [9:0]  qw_flow;
    wire [10:0] qw_length;
    wire [31:0] qw_time;
    wire [19:0] qw_addr;
    wire [19:0] qw_base;
    wire [19:0] qw_end;

    wire [31:0] ingress_rdata;
    wire        ingress_ack;
    wire        ingress_clearing;
    wire        rx_frame_lost;
    wire        rx_boundary;

    ingress ingress (
        .clk             (core_clk),
        .rst_n           (rst_core_n),
        .rxq_valid       (rxq_valid),
        .rxq_ready       (rxq_ready),
        .rxq_entry       (rxq_entry),
        .rxq_flush       (rxq_flush),
        .rxq_lost        (rxq_lost),
        .adm_valid       (adm_valid),
        .adm_ready       (adm_ready),
        .adm_flow        (adm_flow),
        .adm_length      (adm_length),
        .adm_port        (adm_port),
        .adm_done        (adm_done),
        .adm_cause       (adm_cause),
        .adm_addr        (adm_addr),
        .adm_base        (adm_base),
        .adm_last        (adm_last),
        .adm_time        (adm_time),
        .qw_valid        (qw_valid),
        .qw_ready        (qw_ready),
        .qw_data         (qw_data),
        .qw_first        (qw_first),
        .qw_last         (qw_last),
        .qw_flow         (qw_flow),
        .qw_length       (qw_length),
        .qw_time         (qw_time),
        .qw_addr         (qw_addr),
        .qw_base         (qw_base),
        .qw_end          (qw_end),
        .bus_addr        (unit_addr[1]),
        .bus_wdata       (unit_wdata[1]),
        .bus_we          (unit_we[2:1]),
        .bus_re          (unit_re[2:1]),
        .bus_rdata       (ingress_rdata),
        .bus_ack         (ingress_ack),
        .tables_clearing (ingress_clearing),
        .loss_event      (rx_frame_lost),
        .boundary_event  (rx_boundary)
    );

    assign bus_rdata[32*1 +: 32] = ingress_rdata;
    assign bus_rdata[32*2 +: 32] = ingress_rdata;
    assign bus_ack[1]            = ingress_ack;
    assign bus_ack[2]            = ingress_ack;

    // =======================================================================
    // Flow state engine
    // =======================================================================
    wire        cm_valid;
    wire        cm_ready;
    wire [9:0]  cm_flow;
    wire [10:0] cm_length;
    wire [31:0] cm_time;

    wire        rr_valid;
    wire [9:0]  rr_flow;
    wire [10:0] rr_length;
    wire [19:0] rr_addr;
    wire [19:0] rr_base;
    wire [19:0] rr_end;
    wire        rr_fetch;
    wire [19:0] rr_fetch_addr;

    wire        df_valid;
    wire        df_ready;
    wire [9:0]  df_flow;
    wire [10:0] df_length;
    wire [31:0] df_time;
    wire        df_bad;

    wire        hd_valid;
    wire [9:0]  hd_flow;
    wire [1:0]  hd_port;
    wire [31:0] hd_release;
    wire [31:0] hd_deadline;
    wire [10:0] hd_length;
    wire        hd_remove;
    wire        gr_valid;
    wire        gr_ready;
    wire [9:0]  gr_flow;
    wire [23:0] gr_deadline;
    wire [39:0] port_rate;

    wire        fse_st_valid;
    wire [9:0]  fse_st_flow;
    wire [1:0]  fse_st_kind;
    wire [10:0] fse_st_length;

    wire        fse_clearing;
    wire        flow_stopped;
    wire        flow_done;
    wire        flow_unexpected;

    flow_engine flow_engine (
        .clk           (core_clk),
        .rst_n         (rst_core_n),
        .now           (now),
        .adm_valid     (adm_valid),
        .adm_ready     (adm_ready),
        .adm_flow      (adm_flow),
        .adm_length    (adm_length),
        .adm_port      (adm_port),
        .adm_done      (adm_done),
        .adm_cause     (adm_cause),
        .adm_addr      (adm_addr),
        .adm_base      (adm_base),
        .adm_last      (adm_last),
        .adm_time      (adm_time),
        .cm_valid      (cm_valid),
        .cm_ready      (cm_ready),
        .cm_flow       (cm_flow),
        .cm_length     (cm_length),
        .cm_time       (cm_time),
        .rr_valid      (rr_valid),
        .rr_flow       (rr_flow),
        .rr_length     (rr_length),
        .rr_addr       (rr_addr),
        .rr_base       (rr_base),
        .rr_end        (rr_end),
        .rr_fetch      (rr_fetch),
        .rr_fetch_addr (rr_fetch_addr),
        .df_valid      (df_valid),
        .df_ready      (df_ready),
        .df_flow       (df_flow),
        .df_length     (df_length),
        .df_time       (df_time),
        .df_bad        (df_bad),
        .hd_valid      (hd_valid),
        .hd_flow       (hd_flow),
        .hd_port       (hd_port),
        .hd_release    (hd_release),
        .hd_deadline   (hd_deadline),
        .hd_length     (hd_length),
        .hd_remove     (hd_remove),
        .gr_valid      (gr_valid),
        .gr_ready      (gr_ready),
        .gr_flow       (gr_flow),
        .port_rate     (port_rate),
        .st_valid      (fse_st_valid),
        .st_flow       (fse_st_flow),
        .st_kind       (fse_st_kind),
        .st_length     (fse_st_length),
        .bus_addr      (unit_addr[3]),
        .bus_wdata     (unit_wdata[3]),
        .bus_we        (unit_we[3]),
        .bus_re        (unit_re[3]),
        .bus_rdata     (bus_rdata[32*3 +: 32]),
        .bus_ack       (bus_ack[3]),
        .clearing      (fse_clearing),
        .flow_stopped  (flow_stopped),
        .command_done  (flow_done),
        .unexpected    (flow_unexpected)
    );

    // =======================================================================
    // Per-flow statistics
    // =======================================================================
    wire        qm_st_valid;
    wire [9:0]  qm_st_flow;
    wire [1:0]  qm_st_kind;
    wire [10:0] qm_st_length;
    wire        stats_clearing;
    wire        stats_done;

    flow_stats flow_stats (
        .clk          (core_clk),
        .rst_n        (rst_core_n),
        .fse_valid    (fse_st_valid),
        .fse_flow     (fse_st_flow),
        .fse_kind     (fse_st_kind),
        .fse_length   (fse_st_length),
        .qm_valid     (qm_st_valid),
        .qm_flow      (qm_st_flow),
        .qm_kind      (qm_st_kind),
        .qm_length    (qm_st_length),
        .bus_addr     (unit_addr[4]),
        .bus_wdata    (unit_wdata[4]),
        .bus_we       (unit_we[4]),
        .bus_re       (unit_re[4]),
        .bus_rdata    (bus_rdata[32*4 +: 32]),
        .bus_ack      (bus_ack[4]),
        .clearing     (stats_clearing),
        .command_done (stats_done)
    );

    // =======================================================================
    // Queue manager and SRAM controller
    // =======================================================================
    wire        fw_valid;
    wire        fw_ready;
    wire [63:0] fw_data;
    wire        fw_first;
    wire        fw_last;
    wire [9:0]  fw_flow;
    wire [10:0] fw_length;
    wire        fw_errored;

    wire        cmd_valid;
    wire        cmd_ready;
    wire        cmd_write;
    wire [19:0] cmd_addr;
    wire [71:0] cmd_data;
    wire        rd_valid;
    wire [71:0] rd_data;
    wire        wr_ack;

    wire        sram_ready;
    wire        sram_idle;
    wire        stat_capture;
    wire        stat_capture_done;
    wire [31:0] stat_cycles;
    wire [31:0] stat_read_words;
    wire [31:0] stat_write_words;
    wire [31:0] stat_turnarounds;

    wire        qm_clearing;
    wire        sram_uncorrectable;
    wire        sram_corrected;

    queue_manager queue_manager (
        .clk                (core_clk),
        .rst_n              (rst_core_n),
        .qw_valid           (qw_valid),
        .qw_ready           (qw_ready),
        .qw_data            (qw_data),
        .qw_first           (qw_first),
        .qw_last            (qw_last),
        .qw_flow            (qw_flow),
        .qw_length          (qw_length),
        .qw_time            (qw_time),
        .qw_addr            (qw_addr),
        .qw_base            (qw_base),
        .qw_end             (qw_end),
        .cm_valid           (cm_valid),
        .cm_ready           (cm_ready),
        .cm_flow            (cm_flow),
        .cm_length          (cm_length),
        .cm_time            (cm_time),
        .rr_valid           (rr_valid),
        .rr_flow            (rr_flow),
        .rr_length          (rr_length),
        .rr_addr            (rr_addr),
        .rr_base            (rr_base),
        .rr_end             (rr_end),
        .rr_fetch           (rr_fetch),
        .rr_fetch_addr      (rr_fetch_addr),
        .df_valid           (df_valid),
        .df_ready           (df_ready),
        .df_flow            (df_flow),
        .df_length          (df_length),
        .df_time            (df_time),
        .df_bad             (df_bad),
        .fw_valid           (fw_valid),
        .fw_ready           (fw_ready),
        .fw_data            (fw_data),
        .fw_first           (fw_first),
        .fw_last            (fw_last),
        .fw_flow            (fw_flow),
        .fw_length          (fw_length),
        .fw_errored         (fw_errored),
        .cmd_valid          (cmd_valid),
        .cmd_ready          (cmd_ready),
        .cmd_write          (cmd_write),
        .cmd_addr           (cmd_addr),
        .cmd_data           (cmd_data),
        .rd_valid           (rd_valid),
        .rd_data            (rd_data),
        .wr_ack             (wr_ack),
        .sram_ready         (sram_ready),
        .sram_idle          (sram_idle),
        .stat_capture       (stat_capture),
        .stat_capture_done  (stat_capture_done),
        .stat_cycles        (stat_cycles),
        .stat_read_words    (stat_read_words),
        .stat_write_words   (stat_write_words),
        .stat_turnarounds   (stat_turnarounds),
        .fse_st_valid       (fse_st_valid),
        .fse_st_kind        (fse_st_kind),
        .fse_st_length      (fse_st_length),
        .st_valid           (qm_st_valid),
        .st_flow            (qm_st_flow),
        .st_kind            (qm_st_kind),
        .st_length          (qm_st_length),
        .bus_addr           (unit_addr[5]),
        .bus_wdata          (unit_wdata[5]),
        .bus_we             (unit_we[5]),
        .bus_re             (unit_re[5]),
        .bus_rdata          (bus_rdata[32*5 +: 32]),
        .bus_ack            (bus_ack[5]),
        .clearing           (qm_clearing),
        .uncorrectable      (sram_uncorrectable),
        .corrected          (sram_corrected)
    );

    sram_ctrl #(
        .RD_PHASE_STEPS   (SRAM_RD_PHASE)
    ) sram_ctrl (
        .core_clk          (core_clk),
        .core_rst_n        (rst_core_n),
        .cmd_valid         (cmd_valid),
        .cmd_ready         (cmd_ready),
        .cmd_write         (cmd_write),
        .cmd_addr          (cmd_addr),
        .cmd_data          (cmd_data),
        .rd_valid          (rd_valid),
        .rd_data           (rd_data),
        .wr_ack            (wr_ack),
        .sram_ready        (sram_ready),
        .sram_idle         (sram_idle),
        .stat_capture      (stat_capture),
        .stat_capture_done (stat_capture_done),
        .stat_cycles       (stat_cycles),
        .stat_read_words   (stat_read_words),
        .stat_write_words  (stat_write_words),
        .stat_turnarounds  (stat_turnarounds),
        .sram_clk          (sram_bus_clk),
        .sram_rd_clk       (sram_rd_clk),
        .sram_rst_n        (rst_sram_n),
        .sram_ck           (sram_clk),
        .sram_a            (sram_a),
        .sram_we_n         (sram_we_n),
        .sram_dq           (sram_dq)
    );

    // =======================================================================
    // Scheduler
    // =======================================================================
    wire enc_start;
    wire late_frame;
    wire scheduler_clearing;

    scheduler scheduler (
        .clk         (core_clk),
        .rst_n       (rst_core_n),
        .now         (now),
        .hd_valid    (hd_valid),
        .hd_flow     (hd_flow),
        .hd_port     (hd_port),
        .hd_release  (hd_release),
        .hd_deadline (hd_deadline),
        .hd_length   (hd_length),
        .hd_remove   (hd_remove),
        .gr_valid    (gr_valid),
        .gr_ready    (gr_ready),
        .gr_flow     (gr_flow),
        .gr_deadline (gr_deadline),
        .port_rate   (port_rate),
        .enc_start   (enc_start),
        .bus_addr    (unit_addr[6]),
        .bus_wdata   (unit_wdata[6]),
        .bus_we      (unit_we[6]),
        .bus_re      (unit_re[6]),
        .bus_rdata   (bus_rdata[32*6 +: 32]),
        .bus_ack     (bus_ack[6]),
        .late_frame  (late_frame),
        .clearing    (scheduler_clearing)
    );

    // =======================================================================
    // Encapsulator and line transmitter
    // =======================================================================
    wire        pw_ready;
    wire [63:0] pw_word;
    wire        pw_boundary;
    wire        encapsulator_clearing;
    wire        tx_rdi;
    wire        tx_rdi_sent;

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
        .gr_take     (gr_valid & gr_ready),
        .gr_deadline (gr_deadline),
        .enc_start   (enc_start),
        .now         (now[23:0]),
        .pw_ready    (pw_ready),
        .pw_word     (pw_word),
        .pw_boundary (pw_boundary),
        .clearing    (encapsulator_clearing)
    );

    line_tx line_tx (
        .core_clk     (core_clk),
        .rst_n        (rst_core_n),
        .tx_eclk      (tx_eclk),
        .tx_eclk90    (tx_eclk90),
        .io_rst       (tx_io_rst),
        .pw_ready     (pw_ready),
        .pw_word      (pw_word),
        .pw_boundary  (pw_boundary),
        .rdi          (tx_rdi),
        .rdi_sent     (tx_rdi_sent),
        .line_tx_data (line_tx_data),
        .line_tx_clk  (line_tx_clk)
    );

    // =======================================================================
    // Line receiver
    // =======================================================================
    wire        dw_valid;
    wire [63:0] dw_word;
    wire        dw_frame_start;
    wire [8:0]  dw_fho;
    wire        line_ok;
    wire        in_frame;
    wire        far_rdi;
    wire [4:0]  line_stat_addr;
    wire [31:0] line_stat_data;

    line_rx line_rx (
        .line_rx_eclk   (line_rx_eclk),
        .line_rx_clk    (line_rx_sclk),
        .rx_rst_n       (rst_line_rx_n),
        .io_rst         (line_io_rst),
        .line_rx_data   (line_rx_data),
        .core_clk       (core_clk),
        .core_rst_n     (rst_core_n),
        .line_clk_ok    (line_clk_ok),
        .dw_valid       (dw_valid),
        .dw_word        (dw_word),
        .dw_frame_start (dw_frame_start),
        .dw_fho         (dw_fho),
        .line_ok        (line_ok),
        .in_frame_core  (in_frame),
        .far_rdi_core   (far_rdi),
        .stat_addr      (line_stat_addr),
        .stat_data      (line_stat_data)
    );

    // =======================================================================
    // Demapper and egress ports
    // =======================================================================
    wire [3:0]   eg_valid;
    wire [63:0]  eg_data;
    wire         eg_first;
    wire         eg_last;
    wire [10:0]  eg_length;
    wire         eg_errored;
    wire [9:0]   eg_flow;
    wire         eg_hold;
    wire         eg_barrier;
    wire         eg_stamp_ok;
    wire [17:0]  eg_playout;
    wire [3:0]   eg_abort;
    wire [17:0]  sender_now;
    wire [51:0]  eg_free;
    wire [3:0]   eg_overrun;
    wire [127:0] eg_tx_frames;
    wire [191:0] eg_tx_bytes;
    wire [127:0] eg_tx_errored;
    wire [51:0]  eg_high_water;
    wire [3:0]   eg_high_water_write;
    wire [12:0]  eg_high_water_data;
    wire [127:0] eg_held_frames;
    wire [127:0] eg_held_late;
    wire [127:0] eg_hold_queue_full;

    wire [31:0]  demapper_rdata;
    wire         demapper_ack;
    wire         demapper_clearing;
    wire         egress_discard;

    demapper demapper (
        .clk                 (core_clk),
        .rst_n               (rst_core_n),
        .dw_valid            (dw_valid),
        .dw_word             (dw_word),
        .dw_frame_start      (dw_frame_start),
        .dw_fho              (dw_fho),
        .line_ok             (line_ok),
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
        .eg_overrun          (eg_overrun),
        .eg_tx_frames        (eg_tx_frames),
        .eg_tx_bytes         (eg_tx_bytes),
        .eg_tx_errored       (eg_tx_errored),
        .eg_high_water       (eg_high_water),
        .eg_high_water_write (eg_high_water_write),
        .eg_high_water_data  (eg_high_water_data),
        .eg_held_frames      (eg_held_frames),
        .eg_held_late        (eg_held_late),
        .eg_hold_queue_full  (eg_hold_queue_full),
        .tx_rdi              (tx_rdi),
        .tx_rdi_sent         (tx_rdi_sent),
        .line_stat_addr      (line_stat_addr),
        .line_stat_data      (line_stat_data),
        .bus_addr            (unit_addr[7]),
        .bus_wdata           (unit_wdata[7]),
        .line_bus_we         (unit_we[7]),
        .line_bus_re         (unit_re[7]),
        .bus_we              (unit_we[8]),
        .bus_re              (unit_re[8]),
        .bus_rdata           (demapper_rdata),
        .bus_ack             (demapper_ack),
        .clearing            (demapper_clearing),
        .discard_event       (egress_discard)
    );

    assign bus_rdata[32*7 +: 32] = demapper_rdata;
    assign bus_rdata[32*8 +: 32] = demapper_rdata;
    assign bus_ack[7]            = demapper_ack;
    assign bus_ack[8]            = demapper_ack;

    generate
        for (port = 0; port < 4; port = port + 1) begin : transmit
            wire [7:0] gmii_data;
            wire       gmii_en;

            egress_port egress (
                .clk              (core_clk),
                .rst_n            (rst_core_n),
                .eg_valid         (eg_valid[port]),
                .eg_data          (eg_data),
                .eg_first         (eg_first),
                .eg_last          (eg_last),
                .eg_length        (eg_length),
                .eg_errored       (eg_errored),
                .eg_flow          (eg_flow),
                .eg_hold          (eg_hold),
                .eg_barrier       (eg_barrier),
                .eg_stamp_ok      (eg_stamp_ok),
                .eg_playout       (eg_playout),
                .eg_abort         (eg_abort[port]),
                .eg_free          (eg_free[13*port +: 13]),
                .eg_overrun       (eg_overrun[port]),
                .sender_now       (sender_now),
                .line_ok          (line_ok),
                .gmii_data        (gmii_data),
                .gmii_en          (gmii_en),
                .tx_frames        (eg_tx_frames[32*port +: 32]),
                .tx_bytes         (eg_tx_bytes[48*port +: 48]),
                .tx_errored       (eg_tx_errored[32*port +: 32]),
                .held_frames      (eg_held_frames[32*port +: 32]),
                .held_late        (eg_held_late[32*port +: 32]),
                .hold_queue_full  (eg_hold_queue_full[32*port +: 32]),
                .high_water       (eg_high_water[13*port +: 13]),
                .high_water_write (eg_high_water_write[port]),
                .high_water_data  (eg_high_water_data)
            );

            rgmii_tx_io tx_io (
                .clk          (core_clk),
                .rst_n        (rst_core_n),
                .gmii_data    (gmii_data),
                .gmii_en      (gmii_en),
                .gmii_er      (1'b0),
                .rgmii_txd    (rgmii_txd[4*port +: 4]),
                .rgmii_tx_ctl (rgmii_tx_ctl[port]),
                .rgmii_txc    (rgmii_txc[port])
            );
        end
    endgenerate

    // =======================================================================
    // Host interface and MDIO
    // =======================================================================
    wire       spi_miso_data;
    wire       irq;
    wire       mdio_out;
    wire       mdio_oe;
    wire [3:0] phy_interrupt;
    wire       mdio_done;

    wire tables_clearing = ingress_clearing | fse_clearing | stats_clearing | qm_clearing |
                           scheduler_clearing | encapsulator_clearing | demapper_clearing;
    wire traffic         = |(rxq_valid & rxq_ready) | (|eg_valid);

    host_if #(
        .STAGE_DELAY (1)
    ) host_if (
        .clk                (core_clk),
        .rst_n              (rst_host_n),
        .spi_sck            (spi_sck),
        .spi_cs_n           (spi_cs_n),
        .spi_mosi           (spi_mosi),
        .spi_miso           (spi_miso_data),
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
        .line_oof           (~in_frame),
        .line_rdi           (far_rdi),
        .flow_stopped       (flow_stopped),
        .sram_uncorrectable (sram_uncorrectable),
        .sram_corrected     (sram_corrected),
        .flow_done          (flow_done),
        .stats_done         (stats_done),
        .mdio_done          (mdio_done),
        .egress_discard     (egress_discard),
        .late_frame         (late_frame),
        .phy_interrupt      (phy_interrupt),
        .rx_frame_lost      (rx_frame_lost),
        .rx_boundary        (rx_boundary),
        .flow_unexpected    (flow_unexpected),
        .traffic            (traffic),
        .irq                (irq),
        .now                (now),
        .status_led         (status_led)
    );

    mdio_master mdio_master (
        .clk           (core_clk),
        .rst_n         (rst_host_n),
        .bus_addr      (unit_addr[9]),
        .bus_wdata     (unit_wdata[9]),
        .bus_we        (unit_we[9]),
        .bus_re        (unit_re[9]),
        .bus_rdata     (bus_rdata[32*9 +: 32]),
        .bus_ack       (bus_ack[9]),
        .mdc           (mdc),
        .mdio_out      (mdio_out),
        .mdio_oe       (mdio_oe),
        .mdio_in       (mdio),
        .phy_reset_n   (phy_reset_n),
        .phy_int_n     (phy_int_n),
        .phy_interrupt (phy_interrupt),
        .done_event    (mdio_done)
    );

    // =======================================================================
    // Pin drivers
    // =======================================================================
    // MISO is released straight from the CS_N pin rather than from the
    // synchronized select, so another slave on the host's bus never sees it
    // driven after deselection. The host interrupt is open drain.
    assign mdio       = mdio_oe ? mdio_out : 1'bz;
    assign spi_miso   = spi_cs_n ? 1'bz : spi_miso_data;
    assign host_irq_n = irq ? 1'b0 : 1'bz;

endmodule
