// ===========================================================================
// tb_top.v : flow engine and statistics for the smoke bench
// ===========================================================================

module tb_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [31:0]  now,

    input  wire         adm_valid,
    output wire         adm_ready,
    input  wire [9:0]   adm_flow,
    input  wire [10:0]  adm_length,
    output wire         adm_done,
    output wire [1:0]   adm_cause,
    output wire [19:0]  adm_addr,
    output wire [31:0]  adm_time,

    input  wire         cm_valid,
    output wire         cm_ready,
    input  wire [9:0]   cm_flow,
    input  wire [10:0]  cm_length,
    input  wire [31:0]  cm_time,

    output wire         rr_valid,
    output wire [9:0]   rr_flow,
    output wire [10:0]  rr_length,
    output wire [19:0]  rr_addr,
    output wire         rr_fetch,
    output wire [19:0]  rr_fetch_addr,

    input  wire         df_valid,
    output wire         df_ready,
    input  wire [9:0]   df_flow,
    input  wire [10:0]  df_length,
    input  wire [31:0]  df_time,
    input  wire         df_bad,

    output wire         hd_valid,
    output wire [9:0]   hd_flow,
    output wire [31:0]  hd_release,
    output wire [31:0]  hd_deadline,
    output wire [10:0]  hd_length,
    output wire         hd_remove,

    input  wire         gr_valid,
    output wire         gr_ready,
    input  wire [9:0]   gr_flow,

    output wire [39:0]  port_rate,

    output wire         st_valid,
    output wire [9:0]   st_flow,
    output wire [1:0]   st_kind,
    output wire [10:0]  st_length,

    input  wire [7:0]   bus_addr,
    input  wire [31:0]  bus_wdata,
    input  wire [4:3]   bus_we,
    input  wire [4:3]   bus_re,
    output wire [31:0]  bus_rdata_fse,
    output wire [31:0]  bus_rdata_stats,
    output wire [4:3]   bus_ack,

    output wire         fse_clearing,
    output wire         stats_clearing,
    output wire         flow_stopped,
    output wire         flow_done,
    output wire         stats_done,
    output wire         unexpected
);

    /* verilator lint_off PINCONNECTEMPTY */
    flow_engine flow_engine (
        .clk           (clk),
        .rst_n         (rst_n),
        .now           (now),
        .adm_valid     (adm_valid),
        .adm_ready     (adm_ready),
        .adm_flow      (adm_flow),
        .adm_length    (adm_length),
        .adm_port      (2'd0),
        .adm_done      (adm_done),
        .adm_cause     (adm_cause),
        .adm_addr      (adm_addr),
        .adm_base      (),
        .adm_last      (),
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
        .rr_base       (),
        .rr_end        (),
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
        .hd_port       (),
        .hd_release    (hd_release),
        .hd_deadline   (hd_deadline),
        .hd_length     (hd_length),
        .hd_remove     (hd_remove),
        .gr_valid      (gr_valid),
        .gr_ready      (gr_ready),
        .gr_flow       (gr_flow),
        .port_rate     (port_rate),
        .st_valid      (st_valid),
        .st_flow       (st_flow),
        .st_kind       (st_kind),
        .st_length     (st_length),
        .bus_addr      (bus_addr),
        .bus_wdata     (bus_wdata),
        .bus_we        (bus_we[3]),
        .bus_re        (bus_re[3]),
        .bus_rdata     (bus_rdata_fse),
        .bus_ack       (bus_ack[3]),
        .clearing      (fse_clearing),
        .flow_stopped  (flow_stopped),
        .command_done  (flow_done),
        .unexpected    (unexpected)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Two operations on one flow must never issue in adjacent cycles.
    reg [3:0] last_kind;
    reg [9:0] last_flow;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            last_kind <= 4'd0;
        else
            last_kind <= flow_engine.arb_kind;

    always @(posedge clk) begin
        last_flow <= flow_engine.arb_flow;
        if (flow_engine.arb_kind != 4'd0 && last_kind != 4'd0 && flow_engine.arb_flow == last_flow)
            $fatal(1, "operations on flow %0d issued in adjacent cycles", last_flow);
    end

    flow_stats flow_stats (
        .clk          (clk),
        .rst_n        (rst_n),
        .fse_valid    (st_valid),
        .fse_flow     (st_flow),
        .fse_kind     (st_kind),
        .fse_length   (st_length),
        .qm_valid     (1'b0),
        .qm_flow      (10'd0),
        .qm_kind      (2'd0),
        .qm_length    (11'd0),
        .bus_addr     (bus_addr),
        .bus_wdata    (bus_wdata),
        .bus_we       (bus_we[4]),
        .bus_re       (bus_re[4]),
        .bus_rdata    (bus_rdata_stats),
        .bus_ack      (bus_ack[4]),
        .clearing     (stats_clearing),
        .command_done (stats_done)
    );

endmodule
