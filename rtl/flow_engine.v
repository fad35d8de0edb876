// ===========================================================================
// flow_engine.v : flow record pipeline with bypass
// ===========================================================================

module flow_engine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [31:0]  now,

    input  wire         adm_valid,
    output wire         adm_ready,
    input  wire [9:0]   adm_flow,
    input  wire [10:0]  adm_length,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]   adm_port,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          adm_done,
    output reg  [1:0]   adm_cause,
    output reg  [19:0]  adm_addr,
    output reg  [19:0]  adm_base,
    output reg  [19:0]  adm_last,
    output reg  [31:0]  adm_time,

    input  wire         cm_valid,
    output wire         cm_ready,
    input  wire [9:0]   cm_flow,
    input  wire [10:0]  cm_length,
    input  wire [31:0]  cm_time,

    output reg          rr_valid,
    output reg  [9:0]   rr_flow,
    output reg  [10:0]  rr_length,
    output reg  [19:0]  rr_addr,
    output reg  [19:0]  rr_base,
    output reg  [19:0]  rr_end,
    output reg          rr_fetch,
    output reg  [19:0]  rr_fetch_addr,

    input  wire         df_valid,
    output wire         df_ready,
    input  wire [9:0]   df_flow,
    input  wire [10:0]  df_length,
    input  wire [31:0]  df_time,
    input  wire         df_bad,

    output reg          hd_valid,
    output reg  [9:0]   hd_flow,
    output reg  [1:0]   hd_port,
    output reg  [31:0]  hd_release,
    output reg  [31:0]  hd_deadline,
    output reg  [10:0]  hd_length,
    output wire         hd_remove,

    input  wire         gr_valid,
    output wire         gr_ready,
    input  wire [9:0]   gr_flow,

    output wire [39:0]  port_rate,

    output reg          st_valid,
    output reg  [9:0]   st_flow,
    output reg  [1:0]   st_kind,
    output reg  [10:0]  st_length,

    input  wire [7:0]   bus_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  bus_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         bus_we,
    input  wire         bus_re,
    output reg  [31:0]  bus_rdata,
    output reg          bus_ack,

    output wire         clearing,
    output reg          flow_stopped,
    output reg          command_done
);

    // =======================================================================
    // Encodings
    // =======================================================================
    localparam [3:0] OP_NONE   = 4'd0,
                     OP_REFILL = 4'd1,
                     OP_ADMIT  = 4'd2,
                     OP_COMMIT = 4'd3,
                     OP_GRANT  = 4'd4,
                     OP_FILL   = 4'd5,
                     OP_HEAD   = 4'd6,
                     OP_RETIME = 4'd7,
                     OP_READ   = 4'd8,
                     OP_CONFIG = 4'd9,
                     OP_RATE   = 4'd10,
                     OP_CLEAR  = 4'd11;

    // policer part of the record
    localparam P_LEVEL = 0, P_FINISH = 36, POL_W = 88;

    // queue part of the record
    localparam Q_STOPPED = 0,   Q_ELIG    = 1,   Q_HEAD    = 33,  Q_HLEN    = 35,
               Q_HWORDS  = 46,  Q_FRAMES  = 54,  Q_PENDING = 70,  Q_USED    = 78,
               Q_WPTR    = 98,  Q_RPTR    = 118, Q_FPTR    = 138, Q_FETCH   = 158,
               Q_CCOUNT  = 159, Q_C0LEN   = 161, Q_C0TIME  = 172, Q_C1LEN   = 204,
               Q_C1TIME  = 215, QUE_W     = 247;

    // configuration fields
    localparam C_K = 0, C_PORT = 9, C_ENABLE = 11, C_BURST = 12, C_WINDOW = 32,
               C_BASE = 44, C_SIZE = 58, CFG_W = 72;

    localparam [1:0] HEAD_NONE = 2'd0, HEAD_WAIT = 2'd1, HEAD_SCHED = 2'd2;

    // statistics kinds 0 to 2 equal the admission causes
    localparam [1:0] ST_DISCARD = 2'd3;

    // =======================================================================
    // Reset sweep
    // =======================================================================
    reg        sweep_active;
    reg [9:0]  sweep_flow;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active <= 1'b1;
            sweep_flow   <= 10'd0;
        end else if (sweep_active) begin
            sweep_flow <= sweep_flow + 10'd1;
            if (sweep_flow == 10'd1023)
                sweep_active <= 1'b0;
        end
    end

    assign clearing = sweep_active;

    // =======================================================================
    // Issue
    // =======================================================================
    wire        trig_valid;
    wire [3:0]  trig_kind;
    wire [9:0]  trig_flow;
    wire [10:0] trig_length;
    wire [31:0] trig_time;

    wire        host_request;
    wire [3:0]  host_kind;
    wire [9:0]  host_flow;
    wire        host_block;
    wire        host_enabling;
    wire        drain_busy;

    wire refill_slot = ~now[0];
    wire open_slot   = ~sweep_active & ~refill_slot;
    wire take_refill = ~sweep_active & refill_slot;

    // priority in an open slot: head update, host, fill, commit, grant,
    // admission, with every select formed in parallel
    wire fill_ok  = df_valid & ~drain_busy;
    wire admit_ok = adm_valid & ~(host_block & adm_flow == host_flow);
    wire others   = open_slot & ~trig_valid & ~host_request;

    wire take_head   = open_slot & trig_valid;
    wire take_host   = open_slot & ~trig_valid & host_request;
    wire take_fill   = others & fill_ok;
    wire take_commit = others & ~fill_ok & cm_valid;
    wire take_grant  = others & ~fill_ok & ~cm_valid & gr_valid;
    wire take_admit  = others & ~fill_ok & ~cm_valid & ~gr_valid & admit_ok;

    assign df_ready  = take_fill;
    assign cm_ready  = take_commit;
    assign gr_ready  = take_grant;
    assign adm_ready = take_admit;

    wire [3:0]  issue_kind =
          {4{take_refill}} & OP_REFILL
        | {4{take_head}}   & trig_kind
        | {4{take_host}}   & host_kind
        | {4{take_fill}}   & OP_FILL
        | {4{take_commit}} & OP_COMMIT
        | {4{take_grant}}  & OP_GRANT
        | {4{take_admit}}  & OP_ADMIT;
    wire [9:0]  issue_flow =
          {10{take_refill}} & now[10:1]
        | {10{take_head}}   & trig_flow
        | {10{take_host}}   & host_flow
        | {10{take_fill}}   & df_flow
        | {10{take_commit}} & cm_flow
        | {10{take_grant}}  & gr_flow
        | {10{take_admit}}  & adm_flow;
    wire [10:0] issue_length =
          {11{take_head}}   & trig_length
        | {11{take_fill}}   & df_length
        | {11{take_commit}} & cm_length
        | {11{take_admit}}  & adm_length;
    wire [31:0] issue_time =
          {32{take_head}}   & trig_time
        | {32{take_fill}}   & df_time
        | {32{take_commit}} & cm_time;
    wire        issue_bad = take_fill & df_bad | take_host & host_enabling;

    // =======================================================================
    // Operation stages
    // =======================================================================
    // An operation is chosen one cycle before its issue and registered in
    // age 0, when it reads the configuration table. Every operation behaves
    // as if applied whole in that cycle, in issue order. Kind and flow are
    // held to age 9, length and time to age 7, bad to age 6.
    reg [3:0]  arb_kind;
    reg [9:0]  arb_flow;
    reg [10:0] arb_length;
    reg [31:0] arb_time;
    reg        arb_bad;
    reg        fill_busy;

    reg [3:0]  op_kind   [1:9];
    reg [9:0]  op_flow   [1:9];
    reg [10:0] op_length [1:7];
    reg [31:0] op_time   [1:7];
    reg        op_bad    [1:6];
    reg        op_void   [1:8];

    // A grant voids the re-timed heads of its flow that have not yet left,
    // because the scheduler voids only those it has already received.
    wire [8:0] void_now;
    assign void_now[0] = take_grant & arb_kind == OP_RETIME & arb_flow == gr_flow;
    genvar a;
    generate
        for (a = 1; a <= 8; a = a + 1) begin : g_void
            assign void_now[a] = take_grant & op_kind[a] == OP_RETIME & op_flow[a] == gr_flow;
        end
    endgenerate

    integer i, j;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arb_kind  <= OP_NONE;
            fill_busy <= 1'b0;
            for (i = 1; i <= 9; i = i + 1)
                op_kind[i] <= OP_NONE;
            for (i = 1; i <= 8; i = i + 1)
                op_void[i] <= 1'b0;
        end else begin
            arb_kind   <= issue_kind;
            fill_busy  <= take_fill | arb_kind == OP_FILL | op_kind[1] == OP_FILL
                        | op_kind[2] == OP_FILL | op_kind[3] == OP_FILL | op_kind[4] == OP_FILL
                        | op_kind[5] == OP_FILL | op_kind[6] == OP_FILL | op_kind[7] == OP_FILL;
            op_kind[1] <= arb_kind;
            op_void[1] <= void_now[0];
            for (i = 2; i <= 9; i = i + 1)
                op_kind[i] <= op_kind[i-1];
            for (i = 2; i <= 8; i = i + 1)
                op_void[i] <= op_void[i-1] | void_now[i-1];
        end
    end

    always @(posedge clk) begin
        arb_flow     <= issue_flow;
        arb_length   <= issue_length;
        arb_time     <= issue_time;
        arb_bad      <= issue_bad;
        op_flow[1]   <= arb_flow;
        op_length[1] <= arb_length;
        op_time[1]   <= arb_time;
        op_bad[1]    <= arb_bad;
        for (j = 2; j <= 9; j = j + 1)
            op_flow[j] <= op_flow[j-1];
        for (j = 2; j <= 7; j = j + 1) begin
            op_length[j] <= op_length[j-1];
            op_time[j]   <= op_time[j-1];
        end
        for (j = 2; j <= 6; j = j + 1)
            op_bad[j] <= op_bad[j-1];
    end

    // =======================================================================
    // Configuration table, ages 0 to 2
    // =======================================================================
    // A host write reaches the table at its issue, so every later operation
    // of the flow reads the new configuration. In the write cycle itself the
    // read data is replaced by the written word.
    wire [CFG_W-1:0] host_config;
    wire             host_write = arb_kind == OP_CONFIG | arb_kind == OP_RATE;

    (* no_rw_check *)
    reg  [CFG_W-1:0] cfg_mem [0:1023];
    reg  [CFG_W-1:0] cfg_mem_q;
    reg  [CFG_W-1:0] cfg_q;
    reg  [1:0]       cfg_own;

    wire             cfg_write = sweep_active | host_write;
    wire [9:0]       cfg_waddr = sweep_active ? sweep_flow : arb_flow;
    wire [CFG_W-1:0] cfg_wdata = sweep_active ? {CFG_W{1'b0}} : host_config;

    always @(posedge clk) begin
        if (cfg_write)
            cfg_mem[cfg_waddr] <= cfg_wdata;
        cfg_mem_q <= cfg_mem[arb_flow];
        cfg_q     <= cfg_mem_q;
        cfg_own   <= {cfg_own[0], host_write};
    end

    wire [CFG_W-1:0] cfg2 = cfg_own[1] ? host_config : cfg_q;

    // =======================================================================
    // Operands of the operation, ages 1 to 6
    // =======================================================================
    wire [8:0]  host_rom_k;

    reg  [10:0] layer1_2;
    reg  [7:0]  words_2;

    always @(posedge clk) begin
        layer1_2 <= op_length[1] + 11'd20;
        words_2  <= op_length[1][10:3] + {7'd0, |op_length[1][2:0]} + 8'd1;
    end

    // rate table
    wire [56:0] rom_data;
    reg  [56:0] rom_q;

    rate_rom rate_rom (
        .clk  (clk),
        .addr (op_kind[2] == OP_READ ? host_rom_k : cfg2[C_K +: 9]),
        .data (rom_data)
    );

    always @(posedge clk)
        rom_q <= rom_data;

    wire [28:0] rate_t = rom_q[56:28];
    wire [27:0] rate_i = rom_q[27:0];

    // configuration and region, ages 3 to 7
    reg  [CFG_W-1:0] cfg3, cfg4, cfg5, cfg6, cfg7;
    reg  [10:0]      layer1_3, layer1_4, layer1_5, layer1_6, layer1_7;
    reg  [7:0]       words_3,  words_4,  words_5,  words_6,  words_7;
    reg  [19:0]      region_3, region_4, region_5;
    reg  [20:0]      limit_4,  limit_5,  limit_6;
    reg  [19:0]      last_4,   last_5,   last_6,   last_7;
    reg  [35:0]      cap_5,    cap_6,    cap_7;
    reg  [35:0]      capi_5,   capi_6,   capi_7;
    reg  [27:0]      refill_5, refill_6, refill_7;

    wire [19:0] base_3 = {cfg3[C_BASE +: 14], 6'd0};
    wire [35:0] cap_4  = {cfg4[C_BURST +: 20], 16'd0};

    always @(posedge clk) begin
        cfg3     <= cfg2;
        cfg4     <= cfg3;
        cfg5     <= cfg4;
        cfg6     <= cfg5;
        cfg7     <= cfg6;
        layer1_3 <= layer1_2;  layer1_4 <= layer1_3;  layer1_5 <= layer1_4;
        layer1_6 <= layer1_5;  layer1_7 <= layer1_6;
        words_3  <= words_2;   words_4  <= words_3;   words_5  <= words_4;
        words_6  <= words_5;   words_7  <= words_6;

        region_3 <= {cfg2[C_SIZE +: 14], 6'd0};
        region_4 <= region_3;  region_5 <= region_4;
        limit_4  <= {1'b0, region_3} - {13'd0, words_3};
        limit_5  <= limit_4;   limit_6  <= limit_5;
        last_4   <= base_3 + region_3 - 20'd1;
        last_5   <= last_4;    last_6   <= last_5;    last_7   <= last_6;

        cap_5    <= cap_4;     cap_6    <= cap_5;     cap_7    <= cap_6;
        capi_5   <= (cap_4 > {8'd0, rate_i}) ? cap_4 - {8'd0, rate_i} : 36'd0;
        capi_6   <= capi_5;    capi_7   <= capi_6;
        refill_5 <= rate_i;    refill_6 <= refill_5;  refill_7 <= refill_6;
    end

    // =======================================================================
    // Product (L + 20) x T(k), ages 4 to 6
    // =======================================================================
    // Radix-8 digits select from the odd multiples formed in age 4, with each
    // digit decoded one-hot in the same age.
    reg  [28:0] t_x1;
    reg  [30:0] t_x3;
    reg  [31:0] t_x5, t_x7;
    reg  [7:1]  digit0_5, digit1_5, digit2_5, digit3_5;

    function [7:1] one_hot;
        input [2:0] digit;
        integer k;
        begin
            for (k = 1; k <= 7; k = k + 1)
                one_hot[k] = digit == k[2:0];
        end
    endfunction
    reg  [34:0] sum_low;
    reg  [39:0] sum_high;
    reg  [39:0] product_7;

    always @(posedge clk) begin
        t_x1     <= rate_t;
        t_x3     <= {2'd0, rate_t} + {1'd0, rate_t, 1'b0};
        t_x5     <= {3'd0, rate_t} + {1'd0, rate_t, 2'b0};
        t_x7     <= {rate_t, 3'b0} - {3'd0, rate_t};
        digit0_5 <= one_hot(layer1_4[2:0]);
        digit1_5 <= one_hot(layer1_4[5:3]);
        digit2_5 <= one_hot(layer1_4[8:6]);
        digit3_5 <= one_hot({1'b0, layer1_4[10:9]});
    end

    function [31:0] multiple;
        input [7:1]  digit;
        input [28:0] x1;
        input [30:0] x3;
        input [31:0] x5;
        input [31:0] x7;
        begin
            multiple = {32{digit[1]}} & {3'd0, x1}
                     | {32{digit[2]}} & {2'd0, x1, 1'b0}
                     | {32{digit[3]}} & {1'd0, x3}
                     | {32{digit[4]}} & {1'd0, x1, 2'b0}
                     | {32{digit[5]}} & x5
                     | {32{digit[6]}} & {x3, 1'b0}
                     | {32{digit[7]}} & x7;
        end
    endfunction

    wire [31:0] part0 = multiple(digit0_5, t_x1, t_x3, t_x5, t_x7);
    wire [31:0] part1 = multiple(digit1_5, t_x1, t_x3, t_x5, t_x7);
    wire [31:0] part2 = multiple(digit2_5, t_x1, t_x3, t_x5, t_x7);
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] part3 = multiple(digit3_5, t_x1, t_x3, t_x5, t_x7);
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        sum_low   <= {3'd0, part0} + {part1, 3'd0};
        sum_high  <= {2'd0, part2, 6'd0} + {part3[30:0], 9'd0};
        product_7 <= {5'd0, sum_low} + sum_high;
    end

    // =======================================================================
    // Record tables and bypass, ages 4 to 7
    // =======================================================================
    // The record is kept in two tables, read in age 4 and written in age 8.
    // The policer part (level and F) is written by every operation, the
    // queue part by every operation but a refill. Refills take the even
    // cycles, so the operations one and three cycles older than an odd
    // operation are refills, and the queue part is bypassed from the
    // operations two and four cycles older only. The policer part is
    // bypassed from all four, the three oldest merged with the table data
    // in age 6 and the newest in age 7. Data read in the cycle of a write to
    // the same flow is never used, because a bypass source replaces it.
    (* no_rw_check *)
    reg  [POL_W-1:0] pol_mem [0:1023];
    reg  [POL_W-1:0] pol_mem_q;
    reg  [POL_W-1:0] pol_q;
    (* no_rw_check *)
    reg  [QUE_W-1:0] que_mem [0:1023];
    reg  [QUE_W-1:0] que_mem_q;
    reg  [QUE_W-1:0] que_q;

    reg  [POL_W-1:0] pol_8, pol_9, pol_10;
    reg  [QUE_W-1:0] que_8, que_9, que_10;
    reg  [POL_W-1:0] pol_pre;
    (* keep *) reg [2:0] match_level;
    (* keep *) reg [3:0] match_finish;
    reg              match_2, match_3, match_4, match_q2, match_q4;

    wire pol_write = sweep_active | op_kind[8] != OP_NONE;
    wire que_write = sweep_active | (op_kind[8] != OP_NONE & op_kind[8] != OP_REFILL);
    wire [9:0] rec_waddr = sweep_active ? sweep_flow : op_flow[8];

    always @(posedge clk) begin
        if (pol_write)
            pol_mem[rec_waddr] <= sweep_active ? {POL_W{1'b0}} : pol_8;
        if (que_write)
            que_mem[rec_waddr] <= sweep_active ? {QUE_W{1'b0}} : que_8;
        pol_mem_q <= pol_mem[op_flow[4]];
        que_mem_q <= que_mem[op_flow[4]];
        pol_q     <= pol_mem_q;
        que_q     <= que_mem_q;
    end

    // source matches, formed one cycle ahead of their use
    wire same_7 = op_kind[7] != OP_NONE & op_flow[7] == op_flow[5];
    wire same_8 = op_kind[8] != OP_NONE & op_flow[8] == op_flow[5];
    wire same_9 = op_kind[9] != OP_NONE & op_flow[9] == op_flow[5];
    wire same_1 = op_kind[7] != OP_NONE & op_flow[7] == op_flow[6];

    always @(posedge clk) begin
        match_2  <= same_7;
        match_3  <= same_8;
        match_4  <= same_9;
        match_q2 <= same_7 & op_kind[7] != OP_REFILL;
        match_q4 <= same_9 & op_kind[9] != OP_REFILL;
        match_level  <= {3{same_1}};
        match_finish <= {4{same_1}};
    end

    // age 6
    wire [QUE_W-1:0] que_op = match_q2 ? que_8 : match_q4 ? que_10 : que_q;

    always @(posedge clk)
        pol_pre <= match_2 ? pol_8 : match_3 ? pol_9 : match_4 ? pol_10 : pol_q;

    // age 7
    // The newest source is selected by copies of one match bit, each
    // driving a quarter of a field, to keep the fan-out of the loop low.
    wire [POL_W-1:0] pol_op = {
        match_finish[3] ? pol_8[P_FINISH + 39 +: 13] : pol_pre[P_FINISH + 39 +: 13],
        match_finish[2] ? pol_8[P_FINISH + 26 +: 13] : pol_pre[P_FINISH + 26 +: 13],
        match_finish[1] ? pol_8[P_FINISH + 13 +: 13] : pol_pre[P_FINISH + 13 +: 13],
        match_finish[0] ? pol_8[P_FINISH      +: 13] : pol_pre[P_FINISH      +: 13],
        match_level[2]  ? pol_8[P_LEVEL  + 24 +: 12] : pol_pre[P_LEVEL  + 24 +: 12],
        match_level[1]  ? pol_8[P_LEVEL  + 12 +: 12] : pol_pre[P_LEVEL  + 12 +: 12],
        match_level[0]  ? pol_8[P_LEVEL       +: 12] : pol_pre[P_LEVEL       +: 12]};

    // =======================================================================
    // Queue conditions and candidates, age 6
    // =======================================================================
    wire        q_stopped = que_op[Q_STOPPED];
    wire [31:0] q_elig    = que_op[Q_ELIG    +: 32];
    wire [1:0]  q_head    = que_op[Q_HEAD    +: 2];
    wire [10:0] q_hlen    = que_op[Q_HLEN    +: 11];
    wire [7:0]  q_hwords  = que_op[Q_HWORDS  +: 8];
    wire [15:0] q_frames  = que_op[Q_FRAMES  +: 16];
    wire [7:0]  q_pending = que_op[Q_PENDING +: 8];
    wire [19:0] q_used    = que_op[Q_USED    +: 20];
    wire [19:0] q_wptr    = que_op[Q_WPTR    +: 20];
    wire [19:0] q_rptr    = que_op[Q_RPTR    +: 20];
    wire [19:0] q_fptr    = que_op[Q_FPTR    +: 20];
    wire        q_fetch   = que_op[Q_FETCH];
    wire [1:0]  q_ccount  = que_op[Q_CCOUNT  +: 2];
    wire [10:0] q_c0len   = que_op[Q_C0LEN   +: 11];

    wire [3:0]  b_kind   = op_kind[6];
    wire [10:0] b_length = op_length[6];
    wire        b_bad    = op_bad[6];

    reg  [31:0] now_6;
    reg  [20:0] neg_region_6;

    always @(posedge clk) begin
        now_6        <= now - 32'd6;
        neg_region_6 <= 21'd0 - {1'b0, region_5};
    end

    // offset + count in the ring, with limit = region - count formed earlier
    function [19:0] ring_add;
        input [19:0] offset;
        input [7:0]  count;
        input [20:0] limit;
        reg   [20:0] over;
        begin
            over     = {1'b0, offset} - limit;
            ring_add = over[20] ? offset + {12'd0, count} : over[19:0];
        end
    endfunction

    // The read pointer's count comes from the record, so offset + count -
    // region goes through one carry-save step and a single carry chain.
    function [19:0] ring_add_csa;
        input [19:0] offset;
        input [7:0]  count;
        input [20:0] neg_region;
        reg   [20:0] x, y, z, sum, carry, over;
        begin
            x        = {1'b0, offset};
            y        = {13'd0, count};
            z        = neg_region;
            sum      = x ^ y ^ z;
            carry    = {(x[19:0] & y[19:0]) | (x[19:0] & z[19:0]) | (y[19:0] & z[19:0]), 1'b0};
            over     = sum + carry;
            ring_add_csa = over[20] ? offset + {12'd0, count} : over[19:0];
        end
    endfunction

    function [7:0] words_of;
        input [10:0] length;
        begin
            words_of = length[10:3] + {7'd0, |length[2:0]} + 8'd1;
        end
    endfunction

    wire        q_has      = q_head != HEAD_NONE;
    wire        q_wait     = q_head == HEAD_WAIT;
    wire        q_sched    = q_head == HEAD_SCHED;
    wire [1:0]  on_chip    = {1'b0, q_has} + q_ccount;
    wire        room       = on_chip != 2'd3;
    wire        all_chip   = q_frames[15:2] == 14'd0 & q_frames[1:0] == on_chip;
    wire        gt_cache   = q_frames[15:2] != 14'd0 | {1'b0, q_frames[1:0]} > {1'b0, q_ccount} + 3'd1;
    wire        gt_chip    = q_frames[15:2] != 14'd0 | {1'b0, q_frames[1:0]} > {1'b0, on_chip} + 3'd1;
    wire        hlen_match = q_hlen == b_length;
    wire        live       = q_frames != 16'd0 | q_pending != 8'd0 | q_has;
    wire        room_ring  = ~limit_6[20] & q_used <= limit_6[19:0] & q_pending != 8'hFF;
    wire        now_first  = $signed(now_6 - q_elig) < 0;
    wire        enable_6   = cfg6[C_ENABLE];
    wire        rate0_6    = cfg6[C_K +: 9] == 9'd0;

    wire is_commit_6 = b_kind == OP_COMMIT;
    wire is_grant_6  = b_kind == OP_GRANT;
    wire is_fill_6   = b_kind == OP_FILL;
    wire is_admit_6  = b_kind == OP_ADMIT;

    wire cl_ok    = b_kind == OP_CLEAR & q_frames == 16'd0 & q_pending == 8'd0;
    wire cm_place = is_commit_6 & ~q_stopped & all_chip & room;
    wire gr_ok    = is_grant_6 & q_sched;
    wire gr_move  = gr_ok & q_ccount != 2'd0;
    wire fl_ok    = is_fill_6 & q_fetch;
    wire fl_place = fl_ok & ~q_stopped & ~b_bad;
    wire fl_stop  = is_fill_6 & b_bad & ~q_stopped;
    wire place    = cm_place | fl_place;

    // registered for age 7
    reg  [QUE_W-1:0] que_7;
    reg  [3:0]       kind_7;
    reg              k_refill, k_admit, k_commit, k_clear;
    reg              d_adm_room, d_cause3, d_rate0;
    reg              d_cm_keep, d_gr_ok, d_gr_move, d_gr_fetch;
    reg              d_fl_ok, d_fl_stop, d_fl_chain;
    reg              d_hu_ok, d_rt_ok, d_rw_sched, d_ring_zero;
    reg              d_place, d_place_head, d_place_c0, d_place_c1;
    reg              d_pending_dec, d_q_sched, d_q_wait;
    reg              d_adm_pre, d_rate_other, d_finish_keep, d_level_keep;
    reg              d_cfg_fill, d_cfg_cap;
    reg  [15:0]      n_frames_inc, n_frames_dec;
    reg  [7:0]       n_pending_inc, n_pending_dec;
    reg  [19:0]      n_used_add, n_used_sub;
    reg  [19:0]      n_wptr, n_rptr, n_fptr, n_rptr_data;
    reg  [7:0]       n_c0words;
    reg  [31:0]      n_e_retime;
    reg  [15:0]      n_stop_count;

    always @(posedge clk) begin
        que_7    <= que_op;
        kind_7   <= b_kind;
        k_refill <= b_kind == OP_REFILL;
        k_admit  <= is_admit_6;
        k_commit <= is_commit_6;
        k_clear  <= cl_ok;

        d_adm_room    <= room_ring;
        d_cause3      <= ~enable_6 | q_stopped;
        d_rate0       <= rate0_6;
        d_cm_keep     <= is_commit_6 & ~q_stopped;
        d_gr_ok       <= gr_ok;
        d_gr_move     <= gr_move;
        d_gr_fetch    <= gr_ok & ~q_stopped & ~q_fetch & gt_cache;
        d_fl_ok       <= fl_ok;
        d_fl_stop     <= fl_stop;
        d_fl_chain    <= fl_place & on_chip != 2'd2 & gt_chip;
        d_hu_ok       <= b_kind == OP_HEAD & q_wait & hlen_match;
        d_rt_ok       <= b_kind == OP_RETIME & q_sched & hlen_match;
        d_rw_sched    <= b_kind == OP_RATE & q_sched;
        d_ring_zero   <= (b_kind == OP_CONFIG & ~live) | cl_ok;
        d_place       <= place;
        d_place_head  <= place & ~q_has;
        d_place_c0    <= place & q_has & q_ccount == 2'd0;
        d_place_c1    <= place & q_has & q_ccount != 2'd0;
        d_pending_dec <= is_commit_6 & q_pending != 8'd0;
        d_adm_pre     <= is_admit_6 & enable_6 & ~q_stopped & ~rate0_6 & room_ring;
        d_rate_other  <= b_kind == OP_RATE & ~q_sched;
        d_finish_keep <= ~(b_kind == OP_REFILL | (b_kind == OP_HEAD & q_wait & hlen_match)
                           | (b_kind == OP_RETIME & q_sched & hlen_match) | b_kind == OP_RATE);
        d_level_keep  <= (b_kind != OP_REFILL & b_kind != OP_ADMIT & b_kind != OP_CONFIG)
                       | (is_admit_6 & ~(enable_6 & ~q_stopped & ~rate0_6 & room_ring));
        d_cfg_fill    <= b_kind == OP_CONFIG & b_bad;
        d_cfg_cap     <= b_kind == OP_CONFIG & ~b_bad;
        d_q_sched     <= q_sched;
        d_q_wait      <= q_wait;

        n_frames_inc  <= q_frames + 16'd1;
        n_frames_dec  <= q_frames - 16'd1;
        n_pending_inc <= q_pending + 8'd1;
        n_pending_dec <= q_pending - 8'd1;
        n_used_add    <= q_used + {12'd0, words_6};
        n_used_sub    <= q_used - {12'd0, q_hwords};
        n_wptr        <= ring_add(q_wptr, words_6, limit_6);
        n_fptr        <= ring_add(q_fptr, words_6, limit_6);
        n_rptr        <= ring_add_csa(q_rptr, q_hwords, neg_region_6);
        n_rptr_data   <= ring_add_csa(q_rptr, 8'd1, neg_region_6);
        n_c0words     <= words_of(q_c0len);
        n_e_retime    <= now_first ? now_6 : q_elig;
        n_stop_count  <= q_frames - {15'd0, q_sched};
    end

    // =======================================================================
    // Compute, age 7
    // =======================================================================
    wire [1:0]  o_head    = que_7[Q_HEAD    +: 2];
    wire [10:0] o_hlen    = que_7[Q_HLEN    +: 11];
    wire [19:0] o_wptr    = que_7[Q_WPTR    +: 20];
    wire [19:0] o_fptr    = que_7[Q_FPTR    +: 20];
    wire [1:0]  o_ccount  = que_7[Q_CCOUNT  +: 2];
    wire [10:0] o_c0len   = que_7[Q_C0LEN   +: 11];
    wire [31:0] o_c0time  = que_7[Q_C0TIME  +: 32];
    wire [10:0] o_c1len   = que_7[Q_C1LEN   +: 11];
    wire [31:0] o_c1time  = que_7[Q_C1TIME  +: 32];

    wire [10:0] c_length = op_length[7];
    wire [31:0] c_time   = op_time[7];

    reg  [31:0] now_7;
    reg  [31:0] back_7;

    always @(posedge clk) begin
        now_7  <= now_6;
        back_7 <= now_6 - 32'h4000_0000;
    end

    // =======================================================================
    // Policer part, age 7
    // =======================================================================
    // The policer part is computed twice, once from the newest source and
    // once from the merged older sources, and the result is selected at the
    // end, so that every path of the one-cycle loop starts at a register.
    // Each field takes one compare, one add and one select. The sums are
    // kept apart so that synthesis does not share one adder between them,
    // which would put the select ahead of the carry chain.
    (* keep *) wire [51:0] d_from_a = {c_time, 20'd0} + {12'd0, product_7};

    wire [POL_W-1:0] source [0:1];
    assign source[0] = pol_8;
    assign source[1] = pol_pre;

    genvar v;
    generate
        for (v = 0; v < 2; v = v + 1) begin : g_pol
            wire [35:0] level  = source[v][P_LEVEL  +: 36];
            wire [51:0] finish = source[v][P_FINISH +: 52];

            wire        conform   = level[35:16] >= {9'd0, layer1_7};
            (* keep *) wire conform_q = level[35:16] >= {9'd0, layer1_7};
            (* keep *) wire [19:0] charged   = level[35:16] - {9'd0, layer1_7};
            (* keep *) wire [35:0] level_sum = level + {8'd0, refill_7};
            wire        level_top = level >= capi_7;
            wire        over_cap  = level > cap_7;
            wire        stale     = $signed(finish[51:20] - back_7) < 0;
            wire        a_later   = $signed(finish[51:20] - c_time) < 0;
            (* keep *) wire a_later_q = $signed(finish[51:20] - c_time) < 0;
            wire        f_later   = $signed(now_7 - finish[51:20]) < 0;
            (* keep *) wire [51:0] d_from_f = finish + {12'd0, product_7};

            // each term is one LUT of an early select and a late compare
            wire [35:0] level_t1 = {36{k_refill}} & (level_top ? cap_7 : level_sum);
            wire [35:0] level_t2 = {36{d_adm_pre}} & (conform ? {charged, level[15:0]} : level);
            wire [35:0] level_t3 = {36{d_cfg_fill}} & cap_7 | {36{d_cfg_cap}} & (over_cap ? cap_7 : level);
            wire [35:0] level_t4 = {36{d_level_keep}} & level;

            wire [51:0] fin_t1 = {52{k_refill}} & (stale ? {back_7, 20'd0} : finish);
            wire [51:0] fin_t2 = {52{d_hu_ok}} & (a_later ? d_from_a : d_from_f) | {52{d_rt_ok}} & d_from_f;
            wire [51:0] fin_t3 = {52{d_rw_sched}} & {n_e_retime, 20'd0};
            wire [51:0] fin_t4 = {52{d_rate_other}} & (f_later ? {now_7, 20'd0} : finish);
            wire [51:0] fin_t5 = {52{d_finish_keep}} & finish;

            wire [35:0] level_next  = level_t1 | level_t2 | level_t3 | level_t4;
            wire [51:0] finish_next = fin_t1 | fin_t2 | fin_t3 | fin_t4 | fin_t5;
            wire [31:0] head_elig   = a_later_q ? c_time : finish[51:20];

            // queue fields that follow the policer test
            wire        admitted     = d_adm_pre & conform_q;
            wire [7:0]  pending_next = {8{admitted}} & n_pending_inc
                                     | {8{d_pending_dec}} & n_pending_dec
                                     | {8{~admitted & ~d_pending_dec}} & que_7[Q_PENDING +: 8];
            wire [19:0] used_next    = {20{admitted}} & n_used_add
                                     | {20{d_gr_ok}} & n_used_sub
                                     | {20{~admitted & ~d_gr_ok & ~d_ring_zero}} & que_7[Q_USED +: 20];
            wire [19:0] wptr_next    = {20{admitted}} & n_wptr
                                     | {20{~admitted & ~d_ring_zero}} & o_wptr;
        end
    endgenerate

    wire        conform_q = match_level[0] ? g_pol[0].conform_q : g_pol[1].conform_q;
    wire [31:0] head_elig = match_finish[0] ? g_pol[0].head_elig : g_pol[1].head_elig;
    wire [31:0] head_from = match_finish[0] ? g_pol[0].finish[51:20] : g_pol[1].finish[51:20];

    reg  [QUE_W-1:0] que_next;
    reg  [POL_W-1:0] pol_next;

    always @* begin
        que_next = que_7;

        que_next[Q_STOPPED] = d_fl_stop | (que_7[Q_STOPPED] & ~k_clear);

        que_next[Q_HEAD +: 2] =
              {2{d_place_head | d_gr_move}} & HEAD_WAIT
            | {2{d_hu_ok}} & HEAD_SCHED
            | {2{~(d_place_head | d_gr_ok | d_hu_ok | (d_fl_stop & d_q_wait) | k_clear)}} & o_head;

        que_next[Q_HLEN +: 11]  = d_place_head ? c_length : d_gr_move ? o_c0len : o_hlen;
        que_next[Q_HWORDS +: 8] = d_place_head ? words_7 : d_gr_move ? n_c0words : que_7[Q_HWORDS +: 8];

        que_next[Q_FRAMES +: 16] =
              d_cm_keep ? n_frames_inc
            : d_gr_ok   ? n_frames_dec
            : d_fl_stop ? {15'd0, d_q_sched}
            : k_clear   ? 16'd0
            : que_7[Q_FRAMES +: 16];

        que_next[Q_PENDING +: 8] = match_level[1] ? g_pol[0].pending_next : g_pol[1].pending_next;
        que_next[Q_USED    +: 20] = match_level[1] ? g_pol[0].used_next : g_pol[1].used_next;
        que_next[Q_WPTR    +: 20] = match_level[2] ? g_pol[0].wptr_next : g_pol[1].wptr_next;
        que_next[Q_RPTR +: 20] = d_gr_ok ? n_rptr : d_ring_zero ? 20'd0 : que_7[Q_RPTR +: 20];
        que_next[Q_FPTR +: 20] = d_place ? n_fptr : d_ring_zero ? 20'd0 : o_fptr;

        que_next[Q_FETCH] = d_gr_fetch | d_fl_chain | (que_7[Q_FETCH] & ~d_fl_ok & ~k_clear);

        que_next[Q_CCOUNT +: 2] =
              d_place_c0 ? 2'd1
            : d_place_c1 ? 2'd2
            : d_gr_move  ? o_ccount - 2'd1
            : (d_fl_stop | k_clear) ? 2'd0
            : o_ccount;

        que_next[Q_C0LEN  +: 11] = d_place_c0 ? c_length : d_gr_move ? o_c1len  : o_c0len;
        que_next[Q_C0TIME +: 32] = d_place_c0 ? c_time   : d_gr_move ? o_c1time : o_c0time;
        que_next[Q_C1LEN  +: 11] = d_place_c1 ? c_length : o_c1len;
        que_next[Q_C1TIME +: 32] = d_place_c1 ? c_time   : o_c1time;

        que_next[Q_ELIG +: 32] =
              {32{d_hu_ok}} & head_elig
            | {32{d_rt_ok}} & head_from
            | {32{~d_hu_ok & ~d_rt_ok}} & que_7[Q_ELIG +: 32];
    end

    always @*
        pol_next = {match_finish[3] ? g_pol[0].finish_next[39 +: 13] : g_pol[1].finish_next[39 +: 13],
                    match_finish[2] ? g_pol[0].finish_next[26 +: 13] : g_pol[1].finish_next[26 +: 13],
                    match_finish[1] ? g_pol[0].finish_next[13 +: 13] : g_pol[1].finish_next[13 +: 13],
                    match_finish[0] ? g_pol[0].finish_next[0  +: 13] : g_pol[1].finish_next[0  +: 13],
                    match_level[2]  ? g_pol[0].level_next[24 +: 12]  : g_pol[1].level_next[24 +: 12],
                    match_level[1]  ? g_pol[0].level_next[12 +: 12]  : g_pol[1].level_next[12 +: 12],
                    match_level[0]  ? g_pol[0].level_next[0  +: 12]  : g_pol[1].level_next[0  +: 12]};

    // events
    wire [3:0]  c_kind          = kind_7;
    wire        ev_adm          = k_admit;
    wire [2:0]  ev_cause_flags  = {d_cause3, d_rate0, d_adm_room};
    wire        ev_read         = d_gr_ok | d_fl_chain;
    wire [10:0] ev_read_length  = d_gr_ok ? o_hlen : 11'd0;
    wire        ev_fetch        = d_gr_fetch | d_fl_chain;
    wire [19:0] ev_fetch_offset = d_fl_chain ? n_fptr : o_fptr;
    wire        ev_head         = d_hu_ok | d_rt_ok;
    wire        ev_stat         = (k_admit & ~d_cause3) | (k_commit & ~d_cm_keep)
                                | (d_fl_stop & n_stop_count != 16'd0);
    wire        ev_stat_admit   = k_admit;
    wire [15:0] ev_stat_count   = d_fl_stop ? n_stop_count : 16'd1;
    wire        ev_stop         = d_fl_stop;
    wire        ev_trig         = d_place_head | d_gr_move | d_rw_sched;
    wire [3:0]  ev_trig_kind    = d_rw_sched ? OP_RETIME : OP_HEAD;
    wire [10:0] ev_trig_length  = d_place_head ? c_length : d_gr_move ? o_c0len : o_hlen;
    wire [31:0] ev_trig_time    = d_place_head ? c_time : o_c0time;
    wire [19:0] rptr_data       = n_rptr_data;

    // =======================================================================
    // Head update sequencer
    // =======================================================================
    // One entry is enough. A trigger is computed in age 7 of an operation
    // chosen in an odd cycle, which is an odd cycle again, and the head
    // update is chosen two cycles later ahead of every other source, in the
    // cycle in which the next trigger can be computed.
    reg        seq_valid;
    reg [3:0]  seq_kind;
    reg [9:0]  seq_flow;
    reg [10:0] seq_length;
    reg [31:0] seq_time;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            seq_valid <= 1'b0;
        else
            seq_valid <= ev_trig | (seq_valid & ~take_head);
    end

    always @(posedge clk)
        if (ev_trig) begin
            seq_kind   <= ev_trig_kind;
            seq_flow   <= op_flow[7];
            seq_length <= ev_trig_length;
            seq_time   <= ev_trig_time;
        end

    assign trig_valid  = seq_valid;
    assign trig_kind   = seq_kind;
    assign trig_flow   = seq_flow;
    assign trig_length = seq_length;
    assign trig_time   = seq_time;

    // =======================================================================
    // Write stage and outputs, age 8
    // =======================================================================
    reg         out_adm;
    reg  [2:0]  out_cause_flags;
    reg         out_conform;
    reg         out_stat_admit;
    reg  [19:0] out_wptr;
    reg         out_read;
    reg  [10:0] out_read_length;
    reg  [19:0] out_read_offset;
    reg         out_fetch;
    reg  [19:0] out_fetch_offset;
    reg         out_head;
    reg  [10:0] out_length;
    reg         out_stat;
    reg  [15:0] out_stat_count;
    reg         out_stop;
    reg  [19:0] out_base;
    reg  [19:0] out_last;
    reg  [1:0]  out_port;
    reg  [11:0] out_window;
    reg  [31:0] out_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_adm  <= 1'b0;
            out_read <= 1'b0;
            out_head <= 1'b0;
            out_stat <= 1'b0;
            out_stop <= 1'b0;
        end else begin
            out_adm  <= ev_adm;
            out_read <= ev_read;
            out_head <= ev_head;
            out_stat <= ev_stat;
            out_stop <= ev_stop;
        end
    end

    always @(posedge clk) begin
        pol_8            <= pol_next;
        pol_9            <= pol_8;
        pol_10           <= pol_9;
        que_8            <= que_next;
        que_9            <= que_8;
        que_10           <= que_9;
        out_cause_flags  <= ev_cause_flags;
        out_conform      <= conform_q;
        out_stat_admit   <= ev_stat_admit;
        out_wptr         <= o_wptr;
        out_read_length  <= ev_read_length;
        out_read_offset  <= rptr_data;
        out_fetch        <= ev_fetch;
        out_fetch_offset <= ev_fetch_offset;
        out_length       <= c_length;
        out_stat_count   <= ev_stat_count;
        out_base         <= {cfg7[C_BASE +: 14], 6'd0};
        out_last         <= last_7;
        out_port         <= cfg7[C_PORT +: 2];
        out_window       <= cfg7[C_WINDOW +: 12];
        out_now          <= now_7;
    end

    // admission cause, and release time R = max(E, D - W) of the new head
    wire [1:0]  out_cause = out_cause_flags[2]                  ? 2'd3
                          : (out_cause_flags[1] | ~out_conform) ? 2'd1
                          : ~out_cause_flags[0]                 ? 2'd2 : 2'd0;
    wire [1:0]  out_stat_kind = out_stat_admit ? out_cause : ST_DISCARD;
    wire [31:0] out_eligible  = que_8[Q_ELIG +: 32];
    wire [31:0] out_deadline  = pol_8[P_FINISH + 20 +: 32];
    wire [31:0] early         = out_deadline - {12'd0, out_window, 8'd0};
    wire [31:0] release_time  = $signed(out_eligible - early) < 0 ? early : out_eligible;

    // Large discard counts leave in several events. Only a fill can stop a
    // flow, so one fill at a time is let into the pipeline (fill_busy covers
    // ages 0 to 8) and none while a count is draining.
    reg         drain_valid;
    reg  [9:0]  drain_flow;
    reg  [15:0] drain_count;

    wire [15:0] stat_first = out_stat_count > 16'd2047 ? 16'd2047 : out_stat_count;

    assign drain_busy = drain_valid | fill_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adm_done     <= 1'b0;
            rr_valid     <= 1'b0;
            hd_valid     <= 1'b0;
            st_valid     <= 1'b0;
            drain_valid  <= 1'b0;
            flow_stopped <= 1'b0;
        end else begin
            adm_done     <= out_adm;
            rr_valid     <= out_read;
            hd_valid     <= out_head & ~op_void[8] & ~void_now[8];
            flow_stopped <= out_stop;
            if (out_stat) begin
                st_valid <= 1'b1;
                if (out_stat_count > 16'd2047)
                    drain_valid <= 1'b1;
            end else if (drain_valid) begin
                st_valid <= 1'b1;
                if (drain_count <= 16'd2047)
                    drain_valid <= 1'b0;
            end else begin
                st_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        adm_cause     <= out_cause;
        adm_addr      <= out_base + out_wptr;
        adm_base      <= out_base;
        adm_last      <= out_last;
        adm_time      <= out_now;

        rr_flow       <= op_flow[8];
        rr_length     <= out_read_length;
        rr_addr       <= out_base + out_read_offset;
        rr_base       <= out_base;
        rr_end        <= out_last;
        rr_fetch      <= out_fetch;
        rr_fetch_addr <= out_base + out_fetch_offset;

        hd_flow       <= op_flow[8];
        hd_port       <= out_port;
        hd_release    <= release_time;
        hd_deadline   <= out_deadline;
        hd_length     <= out_length;

        if (out_stat) begin
            st_flow     <= op_flow[8];
            st_kind     <= out_stat_kind;
            st_length   <= stat_first[10:0];
            drain_flow  <= op_flow[8];
            drain_count <= out_stat_count - stat_first;
        end else if (drain_valid) begin
            st_flow     <= drain_flow;
            st_kind     <= ST_DISCARD;
            st_length   <= drain_count > 16'd2047 ? 11'd2047 : drain_count[10:0];
            drain_count <= drain_count > 16'd2047 ? drain_count - 16'd2047 : 16'd0;
        end
    end

    assign hd_remove = 1'b0;

    // =======================================================================
    // Host commands
    // =======================================================================
    // A write command first reads the record, and the rate table at the new
    // k, decides, and only then issues the write, so the configuration table
    // is written only by writes that are accepted. Admissions of the flow
    // wait meanwhile, which keeps the flow's liveness fixed.
    localparam [2:0] H_IDLE = 3'd0, H_PROBE = 3'd1, H_PROBE_WAIT = 3'd2,
                     H_SUM = 3'd3, H_CHECK = 3'd4, H_DECIDE = 3'd5, H_WRITE = 3'd6,
                     H_WRITE_WAIT = 3'd7;

    localparam [2:0] CMD_READ = 3'd1, CMD_CONFIG = 3'd2, CMD_RATE = 3'd3,
                     CMD_CLEAR = 3'd4;

    reg  [2:0]       h_state;
    reg  [2:0]       h_command;
    reg  [3:0]       h_wait;
    reg  [9:0]       flow_number;
    reg              status_busy, status_done, status_refused;
    reg  [2:0]       status_cause;
    reg  [31:0]      flow_time;
    reg  [8:0]       reg_k;
    reg  [1:0]       reg_port;
    reg              reg_enable;
    reg  [19:0]      reg_burst;
    reg  [11:0]      reg_window;
    reg  [13:0]      reg_base;
    reg  [13:0]      reg_size;
    reg  [POL_W-1:0] shown_pol;
    reg  [QUE_W-1:0] shown_que;
    reg  [CFG_W-1:0] probe_config;
    reg  [27:0]      probe_refill;
    reg              probe_live;
    reg  [10:0]      sum_port;
    reg  [11:0]      sum_line;
    reg  [12:0]      burst_min;
    reg  [9:0]       new_sum_old, new_sum_new;
    reg              check_rates, check_moved;
    reg  [19:0]      check_burst;
    reg  [CFG_W-1:0] write_config;
    reg  [3:0]       write_kind;
    reg              write_enabling;
    reg  [9:0]       rate_sum [0:3];

    assign host_request  = h_state == H_PROBE | h_state == H_WRITE;
    assign host_kind     = h_state == H_PROBE ? OP_READ : write_kind;
    assign host_flow     = flow_number;
    assign host_block    = h_state != H_IDLE;
    assign host_config   = write_config;
    assign host_rom_k    = reg_k;
    assign host_enabling = write_enabling;

    // read result, age 8
    reg [POL_W-1:0] read_pol;
    reg [QUE_W-1:0] read_que;
    reg [CFG_W-1:0] read_config;
    reg [27:0]      read_refill;
    reg             read_done;
    reg             clear_done, clear_ok;

    always @(posedge clk) begin
        read_pol    <= pol_op;
        read_que    <= que_7;
        read_config <= cfg7;
        read_refill <= refill_7;
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            read_done  <= 1'b0;
            clear_done <= 1'b0;
        end else begin
            read_done  <= c_kind == OP_READ;
            clear_done <= c_kind == OP_CLEAR;
        end

    always @(posedge clk)
        clear_ok <= k_clear;

    wire [8:0]  p_k    = probe_config[C_K +: 9];
    wire [1:0]  p_port = probe_config[C_PORT +: 2];

    reg  [10:0] line_rate;

    always @(posedge clk)
        line_rate <= {1'b0, rate_sum[0]} + {1'b0, rate_sum[1]}
                   + {1'b0, rate_sum[2]} + {1'b0, rate_sum[3]};

    // the write being decided
    wire        w_rate   = h_command == CMD_RATE;
    wire [1:0]  w_port   = w_rate ? p_port : reg_port;
    wire [10:0] w_port_base = {1'b0, rate_sum[w_port]} - (w_port == p_port ? {2'd0, p_k} : 11'd0);
    wire [11:0] w_line_base = {1'b0, line_rate} - {3'd0, p_k};
    wire [12:0] w_bmin   = 13'd3084 + {1'b0, probe_refill[27:16]} + {12'd0, |probe_refill[15:0]};
    wire [19:0] w_burst  = w_rate ? probe_config[C_BURST +: 20] : reg_burst;
    wire        w_moved  = reg_port != p_port | reg_k != p_k
                         | reg_base != probe_config[C_BASE +: 14]
                         | reg_size != probe_config[C_SIZE +: 14];

    wire        command_write = bus_we & bus_addr == 8'h01;
    wire [2:0]  command_code  = bus_wdata[2:0];
    wire        command_bad   = command_code == 3'd0 || command_code > CMD_CLEAR ||
                                ((command_code == CMD_CONFIG || command_code == CMD_RATE) && reg_k > 9'd500);

    task finish_command;
        input       refused;
        input [2:0] cause;
        begin
            status_busy    <= 1'b0;
            status_done    <= ~refused;
            status_refused <= refused;
            status_cause   <= cause;
            command_done   <= 1'b1;
            h_state        <= H_IDLE;
        end
    endtask

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            h_state        <= H_IDLE;
            h_command      <= 3'd0;
            h_wait         <= 4'd0;
            status_busy    <= 1'b0;
            status_done    <= 1'b0;
            status_refused <= 1'b0;
            status_cause   <= 3'd0;
            command_done   <= 1'b0;
            rate_sum[0]    <= 10'd0;
            rate_sum[1]    <= 10'd0;
            rate_sum[2]    <= 10'd0;
            rate_sum[3]    <= 10'd0;
            write_kind     <= OP_READ;
            write_enabling <= 1'b0;
        end else begin
            command_done <= 1'b0;

            case (h_state)
                H_IDLE: begin
                    if (command_write) begin
                        h_command <= command_code;
                        if (sweep_active)
                            finish_command(1'b1, 3'd1);
                        else if (command_bad)
                            finish_command(1'b1, 3'd2);
                        else begin
                            status_busy    <= 1'b1;
                            status_done    <= 1'b0;
                            status_refused <= 1'b0;
                            status_cause   <= 3'd0;
                            write_kind     <= OP_CLEAR;
                            write_enabling <= 1'b0;
                            h_state        <= command_code == CMD_CLEAR ? H_WRITE : H_PROBE;
                        end
                    end
                end

                H_PROBE: begin
                    if (take_host) begin
                        flow_time <= now;
                        h_state   <= H_PROBE_WAIT;
                    end
                end

                H_PROBE_WAIT: begin
                    if (read_done) begin
                        probe_config <= read_config;
                        probe_refill <= read_refill;
                        probe_live   <= read_que[Q_FRAMES +: 16] != 16'd0
                                      | read_que[Q_PENDING +: 8] != 8'd0
                                      | read_que[Q_HEAD +: 2] != HEAD_NONE;
                        h_state      <= H_SUM;
                    end
                end

                H_SUM: begin
                    sum_port    <= w_port_base;
                    sum_line    <= w_line_base;
                    burst_min   <= w_bmin;
                    check_moved <= w_moved;
                    h_state     <= H_CHECK;
                end

                H_CHECK: begin
                    check_rates <= sum_port + {2'd0, reg_k} > 11'd500
                                || sum_line + {3'd0, reg_k} > 12'd1240;
                    new_sum_old <= rate_sum[p_port] - {1'b0, p_k};
                    new_sum_new <= sum_port[9:0] + {1'b0, reg_k};
                    check_burst <= w_burst < {7'd0, burst_min} ? {7'd0, burst_min} : w_burst;
                    h_state     <= H_DECIDE;
                end

                H_DECIDE: begin
                    if (h_command == CMD_READ)
                        finish_command(1'b0, 3'd0);
                    else if (h_command == CMD_CONFIG && probe_live && check_moved)
                        finish_command(1'b1, 3'd3);
                    else if (check_rates)
                        finish_command(1'b1, 3'd4);
                    else begin
                        write_kind     <= h_command == CMD_CONFIG ? OP_CONFIG : OP_RATE;
                        write_enabling <= h_command == CMD_CONFIG & reg_enable & ~probe_config[C_ENABLE];
                        write_config   <= h_command == CMD_CONFIG ?
                            {reg_size, reg_base, reg_window, check_burst, reg_enable, reg_port, reg_k} :
                            {probe_config[CFG_W-1:C_BURST+20], check_burst,
                             probe_config[C_BURST-1:C_K+9], reg_k};
                        h_state        <= H_WRITE;
                    end
                end

                H_WRITE: begin
                    if (take_host) begin
                        flow_time <= now;
                        h_wait    <= 4'd0;
                        h_state   <= H_WRITE_WAIT;
                        if (write_kind != OP_CLEAR) begin
                            rate_sum[p_port] <= new_sum_old;
                            rate_sum[w_port] <= new_sum_new;
                        end
                    end
                end

                H_WRITE_WAIT: begin
                    h_wait <= h_wait + 4'd1;
                    if (write_kind == OP_CLEAR) begin
                        if (clear_done)
                            finish_command(~clear_ok, clear_ok ? 3'd0 : 3'd5);
                    end else if (h_wait == 4'd10)
                        finish_command(1'b0, 3'd0);
                end

                default: h_state <= H_IDLE;
            endcase

            // a command written while one runs is refused
            if (command_write && h_state != H_IDLE) begin
                status_refused <= 1'b1;
                status_cause   <= 3'd1;
                command_done   <= 1'b1;
            end
        end
    end

    // data registers, written by the host while idle and by a read command
    wire copy_read = h_state == H_DECIDE & h_command == CMD_READ;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flow_number <= 10'd0;
            reg_k       <= 9'd0;
            reg_port    <= 2'd0;
            reg_enable  <= 1'b0;
            reg_burst   <= 20'd0;
            reg_window  <= 12'd0;
            reg_base    <= 14'd0;
            reg_size    <= 14'd0;
        end else if (copy_read) begin
            reg_k      <= probe_config[C_K +: 9];
            reg_port   <= probe_config[C_PORT +: 2];
            reg_enable <= probe_config[C_ENABLE];
            reg_burst  <= probe_config[C_BURST +: 20];
            reg_window <= probe_config[C_WINDOW +: 12];
            reg_base   <= probe_config[C_BASE +: 14];
            reg_size   <= probe_config[C_SIZE +: 14];
        end else if (bus_we && h_state == H_IDLE) begin
            case (bus_addr)
                8'h00: flow_number <= bus_wdata[9:0];
                8'h04: begin
                    reg_k      <= bus_wdata[8:0];
                    reg_port   <= bus_wdata[17:16];
                    reg_enable <= bus_wdata[31];
                end
                8'h05: reg_burst  <= bus_wdata[19:0];
                8'h06: reg_window <= bus_wdata[11:0];
                8'h07: begin
                    reg_base <= bus_wdata[13:0];
                    reg_size <= bus_wdata[29:16];
                end
                default: ;
            endcase
        end
    end

    always @(posedge clk)
        if (h_state == H_PROBE_WAIT && read_done && h_command == CMD_READ) begin
            shown_pol <= read_pol;
            shown_que <= read_que;
        end

    // register read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_ack   <= 1'b0;
            bus_rdata <= 32'd0;
        end else begin
            bus_ack   <= bus_we | bus_re;
            bus_rdata <= 32'd0;
            if (bus_re) begin
                case (bus_addr)
                    8'h00: bus_rdata <= {22'd0, flow_number};
                    8'h02: bus_rdata <= {25'd0, status_cause, 1'b0, status_refused, status_done, status_busy};
                    8'h03: bus_rdata <= flow_time;
                    8'h04: bus_rdata <= {reg_enable, 13'd0, reg_port, 7'd0, reg_k};
                    8'h05: bus_rdata <= {12'd0, reg_burst};
                    8'h06: bus_rdata <= {20'd0, reg_window};
                    8'h07: bus_rdata <= {2'd0, reg_size, 2'd0, reg_base};
                    8'h08: bus_rdata <= {2'd0, shown_que[Q_CCOUNT +: 2], 1'b0, shown_que[Q_HLEN +: 11],
                                         10'd0, shown_que[Q_HEAD +: 2], 3'd0, shown_que[Q_STOPPED]};
                    8'h09: bus_rdata <= shown_pol[P_LEVEL +: 32];
                    8'h0A: bus_rdata <= {28'd0, shown_pol[P_LEVEL + 32 +: 4]};
                    8'h0B: bus_rdata <= shown_pol[P_FINISH +: 32];
                    8'h0C: bus_rdata <= {12'd0, shown_pol[P_FINISH + 32 +: 20]};
                    8'h0D: bus_rdata <= shown_que[Q_ELIG +: 32];
                    8'h0E: bus_rdata <= {8'd0, shown_que[Q_PENDING +: 8], shown_que[Q_FRAMES +: 16]};
                    8'h0F: bus_rdata <= {12'd0, shown_que[Q_USED +: 20]};
                    8'h10: bus_rdata <= {12'd0, shown_que[Q_WPTR +: 20]};
                    8'h11: bus_rdata <= {12'd0, shown_que[Q_RPTR +: 20]};
                    8'h12: bus_rdata <= shown_que[Q_C0TIME +: 32];
                    8'h13: bus_rdata <= {21'd0, shown_que[Q_C0LEN +: 11]};
                    8'h14: bus_rdata <= shown_que[Q_C1TIME +: 32];
                    8'h15: bus_rdata <= {21'd0, shown_que[Q_C1LEN +: 11]};
                    8'h20: bus_rdata <= {22'd0, rate_sum[0]};
                    8'h21: bus_rdata <= {22'd0, rate_sum[1]};
                    8'h22: bus_rdata <= {22'd0, rate_sum[2]};
                    8'h23: bus_rdata <= {22'd0, rate_sum[3]};
                    8'h24: bus_rdata <= {21'd0, line_rate};
                    default: ;
                endcase
            end
        end
    end

    assign port_rate = {rate_sum[3], rate_sum[2], rate_sum[1], rate_sum[0]};

endmodule
