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
    output reg          command_done,
    output reg          unexpected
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
    // Request registers
    // =======================================================================
    // Each request is taken into a register of its own, from which it is
    // chosen. Ready is formed from that register and the registered choice
    // only, so a register emptied by its issue is refilled in the same
    // cycle, and a request taken in one cycle is a candidate from the next.
    reg         adm_full, cm_full, df_full, gr_full;
    reg  [9:0]  adm_e_flow, cm_e_flow, df_e_flow, gr_e_flow;
    reg  [10:0] adm_e_length, cm_e_length, df_e_length;
    reg  [31:0] cm_e_time, df_e_time;
    reg         df_e_bad;
    reg         take_head, take_host, take_fill, take_commit, take_grant, take_admit;

    reg         accepting;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            accepting <= 1'b0;
        else
            accepting <= ~sweep_active | sweep_flow == 10'd1023;

    assign adm_ready = accepting & (~adm_full | take_admit);
    assign cm_ready  = accepting & (~cm_full  | take_commit);
    assign df_ready  = accepting & (~df_full  | take_fill);
    assign gr_ready  = accepting & (~gr_full  | take_grant);

    wire adm_load = adm_valid & adm_ready;
    wire cm_load  = cm_valid & cm_ready;
    wire df_load  = df_valid & df_ready;
    wire gr_load  = gr_valid & gr_ready;

    // =======================================================================
    // Issue
    // =======================================================================
    // Refills own the even cycles, flow f at now mod 2,048 = 2f, and every
    // other operation the odd cycles. The operation of an odd cycle is chosen
    // in the even cycle before it from flags registered in the odd cycle
    // before that, and it may not be on a flow refilled next to it, so two
    // operations on one flow never issue in adjacent cycles.
    wire        seq_any;
    wire        seq_near;
    wire        seq_head_retime;
    wire [9:0]  seq_head_flow;
    wire [3:0]  seq_kind_0;
    wire [9:0]  seq_flow_0;
    wire [10:0] seq_length_0;
    wire [31:0] seq_time_0;

    wire        host_request;
    wire        host_trigger;
    wire [3:0]  host_kind;
    wire [9:0]  host_flow;
    wire        host_block;
    wire        host_enabling;
    wire        drain_busy;
    reg         credit_ok;

    wire choose_slot = ~sweep_active & ~now[0];
    wire take_refill = choose_slot;

    // flows refilled next to the coming odd cycle, the same in the odd cycle
    // before the choice and in the even cycle that chooses
    reg  [9:0] near_flow_0, near_flow_1;

    always @(posedge clk) begin
        near_flow_0 <= now[10:1] + 10'd1;
        near_flow_1 <= now[10:1] + 10'd2;
    end

    function near;
        input [9:0] flow;
        begin
            near = flow == near_flow_0 | flow == near_flow_1;
        end
    endfunction

    // candidate flags, registered a cycle ahead of the choice
    reg adm_near, cm_near, df_near, gr_near, host_near, adm_of_host;

    always @(posedge clk) begin
        adm_near    <= adm_load ? near(adm_flow) : near(adm_e_flow);
        cm_near     <= cm_load  ? near(cm_flow)  : near(cm_e_flow);
        df_near     <= df_load  ? near(df_flow)  : near(df_e_flow);
        gr_near     <= gr_load  ? near(gr_flow)  : near(gr_e_flow);
        host_near   <= near(host_flow);
        adm_of_host <= adm_load ? adm_flow == host_flow : adm_e_flow == host_flow;
    end

    // priority: head update, host, fill, commit, grant, admission
    wire head_ok   = seq_any & ~seq_near;
    wire host_ok   = host_request & ~host_near & (credit_ok | ~host_trigger);
    wire fill_ok   = df_full & ~drain_busy & credit_ok & ~df_near;
    wire commit_ok = cm_full & credit_ok & ~cm_near;
    wire grant_ok  = gr_full & credit_ok & ~gr_near;
    wire admit_ok  = adm_full & ~(host_block & adm_of_host) & ~adm_near;

    wire pick_head   = choose_slot & head_ok;
    wire pick_host   = choose_slot & ~head_ok & host_ok;
    wire pick_fill   = choose_slot & ~head_ok & ~host_ok & fill_ok;
    wire pick_commit = choose_slot & ~head_ok & ~host_ok & ~fill_ok & commit_ok;
    wire pick_grant  = choose_slot & ~head_ok & ~host_ok & ~fill_ok & ~commit_ok & grant_ok;
    wire pick_admit  = choose_slot & ~head_ok & ~host_ok & ~fill_ok & ~commit_ok & ~grant_ok
                     & admit_ok;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_head   <= 1'b0;
            take_host   <= 1'b0;
            take_fill   <= 1'b0;
            take_commit <= 1'b0;
            take_grant  <= 1'b0;
            take_admit  <= 1'b0;
        end else begin
            take_head   <= pick_head;
            take_host   <= pick_host;
            take_fill   <= pick_fill;
            take_commit <= pick_commit;
            take_grant  <= pick_grant;
            take_admit  <= pick_admit;
        end
    end

    // request registers, emptied in the cycle of their issue
    wire adm_full_next = adm_load | (adm_full & ~take_admit);
    wire cm_full_next  = cm_load  | (cm_full  & ~take_commit);
    wire df_full_next  = df_load  | (df_full  & ~take_fill);
    wire gr_full_next  = gr_load  | (gr_full  & ~take_grant);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adm_full    <= 1'b0;
            cm_full     <= 1'b0;
            df_full     <= 1'b0;
            gr_full     <= 1'b0;
        end else begin
            adm_full    <= adm_full_next;
            cm_full     <= cm_full_next;
            df_full     <= df_full_next;
            gr_full     <= gr_full_next;
        end
    end

    always @(posedge clk) begin
        if (adm_load) begin
            adm_e_flow   <= adm_flow;
            adm_e_length <= adm_length;
        end
        if (cm_load) begin
            cm_e_flow    <= cm_flow;
            cm_e_length  <= cm_length;
            cm_e_time    <= cm_time;
        end
        if (df_load) begin
            df_e_flow    <= df_flow;
            df_e_length  <= df_length;
            df_e_time    <= df_time;
            df_e_bad     <= df_bad;
        end
        if (gr_load)
            gr_e_flow    <= gr_flow;
    end

    wire [3:0]  issue_kind =
          {4{take_refill}} & OP_REFILL
        | {4{take_head}}   & seq_kind_0
        | {4{take_host}}   & host_kind
        | {4{take_fill}}   & OP_FILL
        | {4{take_commit}} & OP_COMMIT
        | {4{take_grant}}  & OP_GRANT
        | {4{take_admit}}  & OP_ADMIT;
    wire [9:0]  issue_flow =
          {10{take_refill}} & now[10:1]
        | {10{take_head}}   & seq_flow_0
        | {10{take_host}}   & host_flow
        | {10{take_fill}}   & df_e_flow
        | {10{take_commit}} & cm_e_flow
        | {10{take_grant}}  & gr_e_flow
        | {10{take_admit}}  & adm_e_flow;
    wire [10:0] issue_length =
          {11{take_head}}   & seq_length_0
        | {11{take_fill}}   & df_e_length
        | {11{take_commit}} & cm_e_length
        | {11{take_admit}}  & adm_e_length;
    wire [31:0] issue_time =
          {32{take_head}}   & seq_time_0
        | {32{take_fill}}   & df_e_time
        | {32{take_commit}} & cm_e_time;
    wire        issue_bad = take_fill & df_e_bad | take_host & host_enabling;

    // =======================================================================
    // Operation stages
    // =======================================================================
    // An operation is registered in age 0, when it reads the configuration
    // table, and behaves as if applied whole in the cycle before, its issue
    // cycle, in issue order. Kind and flow are held to age 9, length and
    // time to age 7, bad to age 6.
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

    // Taking a grant from the scheduler voids the re-timed heads of its flow
    // issued before the grant that have not yet left, because the scheduler
    // voids only those it has already received. These are the ones in the
    // pipeline when the grant is taken and the ones issued while the grant
    // waits in its request register.
    wire       void_birth = pick_head & seq_head_retime
                          & (gr_full & gr_e_flow == seq_head_flow | gr_load & gr_flow == seq_head_flow);
    wire [8:0] void_now;
    reg        take_void;
    reg        arb_void;

    assign void_now[0] = gr_load & arb_kind == OP_RETIME & arb_flow == gr_flow;
    genvar a;
    generate
        for (a = 1; a <= 8; a = a + 1) begin : g_void
            assign void_now[a] = gr_load & op_kind[a] == OP_RETIME & op_flow[a] == gr_flow;
        end
    endgenerate

    wire take_void_now = gr_load & take_head & seq_kind_0 == OP_RETIME & seq_flow_0 == gr_flow;

    integer i, j;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arb_kind  <= OP_NONE;
            fill_busy <= 1'b0;
            take_void <= 1'b0;
            for (i = 1; i <= 9; i = i + 1)
                op_kind[i] <= OP_NONE;
            for (i = 1; i <= 8; i = i + 1)
                op_void[i] <= 1'b0;
        end else begin
            arb_kind   <= issue_kind;
            take_void  <= void_birth;
            fill_busy  <= take_fill | arb_kind == OP_FILL | op_kind[1] == OP_FILL
                        | op_kind[2] == OP_FILL | op_kind[3] == OP_FILL | op_kind[4] == OP_FILL
                        | op_kind[5] == OP_FILL | op_kind[6] == OP_FILL | op_kind[7] == OP_FILL;
            op_kind[1] <= arb_kind;
            op_void[1] <= arb_void | void_now[0];
            for (i = 2; i <= 9; i = i + 1)
                op_kind[i] <= op_kind[i-1];
            for (i = 2; i <= 8; i = i + 1)
                op_void[i] <= op_void[i-1] | void_now[i-1];
        end
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            arb_void <= 1'b0;
        else
            arb_void <= take_head & (take_void | take_void_now);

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
    reg  [10:0]      layer1_3, layer1_4, layer1_5, layer1_6;
    reg  [7:0]       words_3,  words_4,  words_5,  words_6,  words_7;
    reg  [19:0]      region_3, region_4, region_5;
    reg  [20:0]      limit_4,  limit_5,  limit_6;
    reg  [19:0]      last_4,   last_5,   last_6,   last_7;
    reg  [35:0]      cap_5,    cap_6,    cap_7;
    reg  [35:0]      capi_5,   capi_6;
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
        layer1_6 <= layer1_5;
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
        capi_6   <= capi_5;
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

    // The four parts are registered in age 5 and added in age 6, two
    // carry-save steps ahead of a single carry chain.
    reg  [31:0] part0_6, part1_6, part2_6;
    reg  [30:0] part3_6;

    always @(posedge clk) begin
        part0_6 <= part0;
        part1_6 <= part1;
        part2_6 <= part2;
        part3_6 <= part3[30:0];
    end

    wire [39:0] add_0 = {8'd0, part0_6};
    wire [39:0] add_1 = {5'd0, part1_6, 3'd0};
    wire [39:0] add_2 = {2'd0, part2_6, 6'd0};
    wire [39:0] add_3 = {part3_6, 9'd0};
    wire [39:0] save_s1 = add_0 ^ add_1 ^ add_2;
    wire [39:0] save_c1 = {add_0[38:0] & add_1[38:0] | add_0[38:0] & add_2[38:0]
                           | add_1[38:0] & add_2[38:0], 1'b0};
    wire [39:0] save_s2 = save_s1 ^ save_c1 ^ add_3;
    wire [39:0] save_c2 = {save_s1[38:0] & save_c1[38:0] | save_s1[38:0] & add_3[38:0]
                           | save_c1[38:0] & add_3[38:0], 1'b0};

    always @(posedge clk)
        product_7 <= save_s2 + save_c2;

    // =======================================================================
    // Record tables and bypass, ages 3 to 6
    // =======================================================================
    // The record is kept in two tables, read in age 3 and written in age 8.
    // The table output is registered once more in age 4, because the EBR
    // has no output register here. The policer part (level and F) is written
    // by every operation, the queue part by every operation but a refill. No
    // operation is issued on the flow of the operation one cycle older, so
    // each one takes its record from the operations two to five cycles
    // older. The policer part of the three oldest is merged with the table
    // data in age 5 and that of the newest in age 6. The operations three and
    // five cycles older than one that uses the queue part are refills, so
    // the queue part comes from two and four only, both merged in age 5, the
    // newest straight from the end of its age 7. Data read in the cycle of a
    // write to the same flow is never used, because a bypass source replaces
    // it.
    (* no_rw_check *)
    reg  [POL_W-1:0] pol_mem [0:1023];
    reg  [POL_W-1:0] pol_mem_q, pol_q;
    (* no_rw_check *)
    reg  [QUE_W-1:0] que_mem [0:1023];
    reg  [QUE_W-1:0] que_mem_q, que_q;

    reg  [POL_W-1:0] pol_8, pol_9, pol_10, pol_pre;
    reg  [QUE_W-1:0] que_8, que_9, que_pre;
    (* keep *) reg [6:0] match_newest;
    reg  [QUE_W-1:0] que_next;
    reg              match_3, match_4, match_5, match_q2, match_q4;

    wire pol_write = sweep_active | op_kind[8] != OP_NONE;
    wire que_write = sweep_active | (op_kind[8] != OP_NONE & op_kind[8] != OP_REFILL);
    wire [9:0] rec_waddr = sweep_active ? sweep_flow : op_flow[8];

    always @(posedge clk) begin
        if (pol_write)
            pol_mem[rec_waddr] <= sweep_active ? {POL_W{1'b0}} : pol_8;
        if (que_write)
            que_mem[rec_waddr] <= sweep_active ? {QUE_W{1'b0}} : que_8;
        pol_mem_q <= pol_mem[op_flow[3]];
        que_mem_q <= que_mem[op_flow[3]];
        pol_q     <= pol_mem_q;
        que_q     <= que_mem_q;
    end

    // source matches, formed one cycle ahead of their use
    wire same_3 = op_kind[7] != OP_NONE & op_flow[7] == op_flow[4];
    wire same_4 = op_kind[8] != OP_NONE & op_flow[8] == op_flow[4];
    wire same_5 = op_kind[9] != OP_NONE & op_flow[9] == op_flow[4];
    wire same_2 = op_kind[7] != OP_NONE & op_flow[7] == op_flow[5];
    wire same_q = op_kind[6] != OP_NONE & op_kind[6] != OP_REFILL & op_flow[6] == op_flow[4];

    always @(posedge clk) begin
        match_3      <= same_3;
        match_4      <= same_4;
        match_5      <= same_5;
        match_q4     <= same_4 & op_kind[8] != OP_REFILL;
        match_q2     <= same_q;
        match_newest <= {7{same_2}};
    end

    // age 5
    // A flag that frames is below four travels with the queue part, formed
    // ahead for the newest source, to shorten the commit decisions of age 6.
    wire few_next;
    reg  few_pre;

    always @(posedge clk) begin
        pol_pre <= match_3 ? pol_8 : match_4 ? pol_9 : match_5 ? pol_10 : pol_q;
        que_pre <= match_q2 ? que_next : match_q4 ? que_9 : que_q;
        few_pre <= match_q2 ? few_next
                 : match_q4 ? que_9[Q_FRAMES + 2 +: 14] == 14'd0 : que_q[Q_FRAMES + 2 +: 14] == 14'd0;
    end

    // age 6
    // The newest policer source is selected by copies of one match bit, each
    // driving a part of a field, to keep the fan-out of the loop low.
    wire [QUE_W-1:0] que_op = que_pre;
    wire [POL_W-1:0] pol_op = {
        match_newest[6] ? pol_8[P_FINISH + 39 +: 13] : pol_pre[P_FINISH + 39 +: 13],
        match_newest[5] ? pol_8[P_FINISH + 26 +: 13] : pol_pre[P_FINISH + 26 +: 13],
        match_newest[4] ? pol_8[P_FINISH + 13 +: 13] : pol_pre[P_FINISH + 13 +: 13],
        match_newest[3] ? pol_8[P_FINISH      +: 13] : pol_pre[P_FINISH      +: 13],
        match_newest[2] ? pol_8[P_LEVEL  + 24 +: 12] : pol_pre[P_LEVEL  + 24 +: 12],
        match_newest[1] ? pol_8[P_LEVEL  + 12 +: 12] : pol_pre[P_LEVEL  + 12 +: 12],
        match_newest[0] ? pol_8[P_LEVEL       +: 12] : pol_pre[P_LEVEL       +: 12]};

    // =======================================================================
    // Queue conditions and candidates, age 6
    // =======================================================================
    wire        q_stopped = que_op[Q_STOPPED];
    wire [1:0]  q_head    = que_op[Q_HEAD    +: 2];
    wire [10:0] q_hlen    = que_op[Q_HLEN    +: 11];
    wire [15:0] q_frames  = que_op[Q_FRAMES  +: 16];
    wire [7:0]  q_pending = que_op[Q_PENDING +: 8];
    wire        q_fetch   = que_op[Q_FETCH];
    wire [1:0]  q_ccount  = que_op[Q_CCOUNT  +: 2];
    wire [10:0] q_c0len   = que_op[Q_C0LEN   +: 11];
    wire [7:0]  q_hwords  = que_op[Q_HWORDS  +: 8];
    wire [19:0] q_used    = que_op[Q_USED    +: 20];
    wire [19:0] q_wptr    = que_op[Q_WPTR    +: 20];
    wire [19:0] q_rptr    = que_op[Q_RPTR    +: 20];
    wire [19:0] q_fptr    = que_op[Q_FPTR    +: 20];

    wire [3:0]  b_kind   = op_kind[6];
    wire [10:0] b_length = op_length[6];
    wire        b_bad    = op_bad[6];

    reg  [31:0] now_6, back_6;
    reg  [20:0] neg_region_6;

    always @(posedge clk) begin
        now_6        <= now - 32'd6;
        back_6       <= now - 32'h4000_0006;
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
    wire        q_few      = few_pre;
    wire        no_frames  = q_few & q_frames[1:0] == 2'd0;
    wire        all_chip   = q_few & q_frames[1:0] == on_chip;
    wire        gt_cache   = ~q_few | {1'b0, q_frames[1:0]} > {1'b0, q_ccount} + 3'd1;
    wire        gt_chip    = ~q_few | {1'b0, q_frames[1:0]} > {1'b0, on_chip} + 3'd1;
    wire        hlen_match = q_hlen == b_length;
    wire        live       = ~no_frames | q_pending != 8'd0 | q_has;

    wire        room_ring  = ~limit_6[20] & q_used <= limit_6[19:0] & q_pending != 8'hFF;
    wire        enable_6   = cfg6[C_ENABLE];
    wire        rate0_6    = cfg6[C_K +: 9] == 9'd0;

    // kinds decoded in age 5
    reg  is_commit_6, is_grant_6, is_fill_6, is_admit_6, is_clear_6;

    always @(posedge clk) begin
        is_commit_6 <= op_kind[5] == OP_COMMIT;
        is_grant_6  <= op_kind[5] == OP_GRANT;
        is_fill_6   <= op_kind[5] == OP_FILL;
        is_admit_6  <= op_kind[5] == OP_ADMIT;
        is_clear_6  <= op_kind[5] == OP_CLEAR;
    end

    wire cl_ok    = is_clear_6 & no_frames & q_pending == 8'd0;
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
    reg              d_fl_ok, d_fl_stop, d_fl_chain, d_fl_bad;
    reg              d_hu_ok, d_rt_ok, d_rate, d_rw_sched, d_ring_zero;
    reg              d_place, d_place_head, d_place_c0, d_place_c1;
    reg              d_pending_dec, d_q_sched, d_q_wait;
    reg              d_adm_pre, d_finish_keep, d_level_keep;
    reg              d_cfg_fill, d_cfg_cap;
    reg  [15:0]      n_frames_inc, n_frames_dec;
    reg              few_inc_7, few_dec_7, few_keep_7;
    reg  [7:0]       n_pending_inc, n_pending_dec;
    reg  [19:0]      n_used_add, n_used_sub;
    reg  [19:0]      n_wptr, n_rptr, n_fptr, n_rptr_data;
    reg  [7:0]       n_c0words;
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
        d_fl_bad      <= b_bad;
        d_fl_stop     <= fl_stop;
        d_fl_chain    <= fl_place & on_chip != 2'd2 & gt_chip;
        d_hu_ok       <= b_kind == OP_HEAD & q_wait & hlen_match;
        d_rt_ok       <= b_kind == OP_RETIME & q_sched & hlen_match;
        d_rate        <= b_kind == OP_RATE;
        d_rw_sched    <= b_kind == OP_RATE & q_sched;
        d_ring_zero   <= (b_kind == OP_CONFIG & ~live) | cl_ok;
        d_place       <= place;
        d_place_head  <= place & ~q_has;
        d_place_c0    <= place & q_has & q_ccount == 2'd0;
        d_place_c1    <= place & q_has & q_ccount != 2'd0;
        d_pending_dec <= is_commit_6 & q_pending != 8'd0;
        d_adm_pre     <= is_admit_6 & enable_6 & ~q_stopped & ~rate0_6 & room_ring;
        d_finish_keep <= ~(b_kind == OP_REFILL | (b_kind == OP_HEAD & q_wait & hlen_match)
                           | (b_kind == OP_RETIME & q_sched & hlen_match) | b_kind == OP_RATE);
        d_level_keep  <= (b_kind != OP_REFILL & b_kind != OP_ADMIT & b_kind != OP_CONFIG)
                       | (is_admit_6 & ~(enable_6 & ~q_stopped & ~rate0_6 & room_ring));
        d_cfg_fill    <= b_kind == OP_CONFIG & b_bad;
        d_cfg_cap     <= b_kind == OP_CONFIG & ~b_bad;
        d_q_sched     <= q_sched;
        d_q_wait      <= q_wait;

        few_inc_7     <= q_few & q_frames[1:0] != 2'd3;
        few_dec_7     <= q_few | q_frames[15:2] == 14'd1 & q_frames[1:0] == 2'd0;
        few_keep_7    <= q_few;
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
        back_7 <= back_6;
    end

    // =======================================================================
    // Policer part, ages 6 and 7
    // =======================================================================
    // Every compare and sum on the record is formed in age 6 and registered,
    // and age 7 selects, so the loop through the newest bypass source takes
    // two cycles. The sums are kept apart so that synthesis does not share
    // one adder between them, which would put the select ahead of the carry
    // chain.
    wire [35:0] level  = pol_op[P_LEVEL  +: 36];
    wire [51:0] finish = pol_op[P_FINISH +: 52];

    reg  [35:0] level_7, level_sum_7;
    reg  [51:0] finish_7;
    reg  [19:0] charged_7;
    reg  [1:0]  conform_7;
    reg         level_top_7, over_cap_7, stale_7, a_later_7;

    always @(posedge clk) begin
        level_7     <= level;
        finish_7    <= finish;
        level_sum_7 <= level + {8'd0, refill_6};
        charged_7   <= level[35:16] - {9'd0, layer1_6};
        conform_7   <= {2{level[35:16] >= {9'd0, layer1_6}}};
        level_top_7 <= level >= capi_6;
        over_cap_7  <= level > cap_6;
        stale_7     <= $signed(finish[51:20] - back_6) < 0;
        a_later_7   <= $signed(finish[51:20] - op_time[6]) < 0;
    end

    (* keep *) wire [51:0] d_from_a = {c_time, 20'd0} + {12'd0, product_7};
    (* keep *) wire [51:0] d_from_f = finish_7 + {12'd0, product_7};

    // each term is one LUT of an early select and a late compare
    wire [35:0] level_t1 = {36{k_refill}} & (level_top_7 ? cap_7 : level_sum_7);
    wire [35:0] level_t2 = {36{d_adm_pre}} & (conform_7[0] ? {charged_7, level_7[15:0]} : level_7);
    wire [35:0] level_t3 = {36{d_cfg_fill}} & cap_7 | {36{d_cfg_cap}} & (over_cap_7 ? cap_7 : level_7);
    wire [35:0] level_t4 = {36{d_level_keep}} & level_7;

    wire [51:0] fin_t1 = {52{k_refill}} & (stale_7 ? {back_7, 20'd0} : finish_7);
    wire [51:0] fin_t2 = {52{d_hu_ok}} & (a_later_7 ? d_from_a : d_from_f) | {52{d_rt_ok}} & d_from_f;
    wire [51:0] fin_t3 = {52{d_rate}} & {now_7, 20'd0};
    wire [51:0] fin_t4 = {52{d_finish_keep}} & finish_7;

    wire [35:0] level_next  = level_t1 | level_t2 | level_t3 | level_t4;
    wire [51:0] finish_next = fin_t1 | fin_t2 | fin_t3 | fin_t4;
    wire [31:0] head_elig   = a_later_7 ? c_time : finish_7[51:20];
    wire [31:0] head_from   = finish_7[51:20];

    // queue fields that follow the policer test
    wire        conform_q    = conform_7[1];
    wire        admitted     = d_adm_pre & conform_q;
    wire [7:0]  pending_next = {8{admitted}} & n_pending_inc
                             | {8{d_pending_dec}} & n_pending_dec
                             | {8{~admitted & ~d_pending_dec}} & que_7[Q_PENDING +: 8];
    wire [19:0] used_next    = {20{admitted}} & n_used_add
                             | {20{d_gr_ok}} & n_used_sub
                             | {20{~admitted & ~d_gr_ok & ~d_ring_zero}} & que_7[Q_USED +: 20];
    wire [19:0] wptr_next    = {20{admitted}} & n_wptr
                             | {20{~admitted & ~d_ring_zero}} & o_wptr;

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

        que_next[Q_PENDING +: 8]  = pending_next;
        que_next[Q_USED    +: 20] = used_next;
        que_next[Q_WPTR    +: 20] = wptr_next;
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

    assign few_next = d_cm_keep ? few_inc_7 : d_gr_ok ? few_dec_7 : (d_fl_stop | k_clear) | few_keep_7;

    always @*
        pol_next = {finish_next, level_next};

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
    wire [15:0] ev_stat_count   = d_fl_stop ? n_stop_count : k_admit ? {5'd0, c_length} : 16'd1;
    wire        ev_stop         = d_fl_stop;
    wire        ev_trig         = d_place_head | d_gr_move | d_rw_sched;
    wire [3:0]  ev_trig_kind    = d_rw_sched ? OP_RETIME : OP_HEAD;
    wire [10:0] ev_trig_length  = d_place_head ? c_length : d_gr_move ? o_c0len : o_hlen;
    wire [31:0] ev_trig_time    = d_place_head ? c_time : o_c0time;
    wire [19:0] rptr_data       = n_rptr_data;

    // =======================================================================
    // Head update sequencer
    // =======================================================================
    // Triggers wait in a FIFO of four, because a head update may not issue
    // next to the refill of its flow. An operation that can trigger one
    // (commit, fill, grant, rate write) holds a credit from its issue until
    // its age 7 finds no trigger, or else until the head update issues, and
    // none is chosen without a free credit, so the FIFO cannot overflow. The
    // FIFO shifts towards entry 0, which is the next head update.
    localparam [2:0] CREDITS = 3'd4;

    reg  [56:0] seq_entry [0:3];
    reg  [2:0]  seq_count;
    reg  [2:0]  credits;
    reg         seq_any_q, seq_near_q, seq_retime_q;
    reg  [9:0]  seq_flow_q;
    reg         seq_push, seq_pop;
    reg  [3:0]  seq_load;
    reg  [56:0] seq_push_entry;

    // Triggers and head update issues fall in odd cycles only, so the FIFO
    // takes them a cycle later, from registers, and holds its next head
    // again by the next issue. The choice in between uses flags formed from
    // the FIFO as it will be.
    wire [56:0] seq_new = {ev_trig_kind, op_flow[7], ev_trig_length, ev_trig_time};
    wire [2:0]  seq_count_now = seq_count + {2'd0, seq_push} - {2'd0, seq_pop};
    wire [2:0]  seq_count_next = seq_count_now + {2'd0, ev_trig} - {2'd0, take_head};
    wire [1:0]  seq_head_pick  = take_head ? (seq_count_now == 3'd1 ? 2'd2 : 2'd1)
                               : (seq_count_now == 3'd0 ? 2'd2 : 2'd0);
    wire [13:0] seq_head_next  = seq_head_pick == 2'd2 ? seq_new[56:43]
                               : seq_head_pick == 2'd1 ? seq_entry[1][56:43] : seq_entry[0][56:43];
    wire [2:0]  seq_near_each  = {near(seq_new[52:43]), near(seq_entry[1][52:43]), near(seq_entry[0][52:43])};

    wire credit_taken = take_fill | take_commit | take_grant | (take_host & host_trigger);
    wire credit_free  = (kind_7 == OP_COMMIT | kind_7 == OP_FILL | kind_7 == OP_GRANT
                       | kind_7 == OP_RATE) & ~ev_trig;
    wire [2:0] credits_next = credits + {2'd0, credit_taken} - {2'd0, credit_free}
                            - {2'd0, take_head};

    // The entry that takes the new trigger is decided a cycle ahead, from
    // the same terms as seq_push, seq_pop and seq_count, so that each entry
    // bit is one select away from its register.
    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_seq
            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    seq_load[q] <= 1'b0;
                else
                    seq_load[q] <= ev_trig & seq_count_now == (take_head ? q + 1 : q);

            always @(posedge clk)
                if (seq_load[q])
                    seq_entry[q] <= seq_push_entry;
                else if (seq_pop)
                    seq_entry[q] <= seq_entry[(q + 1) % 4];
        end
    endgenerate

    always @(posedge clk) begin
        seq_push_entry <= seq_new;
        seq_near_q     <= seq_near_each[seq_head_pick];
        seq_retime_q   <= seq_head_next[13:10] == OP_RETIME;
        seq_flow_q     <= seq_head_next[9:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_push  <= 1'b0;
            seq_pop   <= 1'b0;
            seq_count <= 3'd0;
            seq_any_q <= 1'b0;
            credits   <= 3'd0;
            credit_ok <= 1'b0;
        end else begin
            seq_push  <= ev_trig;
            seq_pop   <= take_head;
            seq_count <= seq_count_now;
            seq_any_q <= seq_count_next != 3'd0;
            credits   <= credits_next;
            credit_ok <= credits_next < CREDITS;
        end
    end

    assign seq_any         = seq_any_q;
    assign seq_head_retime = seq_retime_q;
    assign seq_head_flow   = seq_flow_q;
    assign seq_near     = seq_near_q;
    assign seq_kind_0   = seq_entry[0][56:53];
    assign seq_flow_0   = seq_entry[0][52:43];
    assign seq_length_0 = seq_entry[0][42:32];
    assign seq_time_0   = seq_entry[0][31:0];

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
    reg  [31:0] out_late;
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

    // E + W of a new or re-timed head, for its release time below
    wire [31:0] late_from_a = c_time + {12'd0, cfg7[C_WINDOW +: 12], 8'd0};
    wire [31:0] late_from_f = finish_7[51:20] + {12'd0, cfg7[C_WINDOW +: 12], 8'd0};

    always @(posedge clk) begin
        pol_8            <= pol_next;
        pol_9            <= pol_8;
        pol_10           <= pol_9;
        que_8            <= que_next;
        que_9            <= que_8;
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
        out_late         <= d_hu_ok & a_later_7 ? late_from_a : late_from_f;
        out_now          <= now_7;
    end

    // admission cause, and release time R = max(E, D - W) of the new head,
    // compared as E + W against D with E + W formed in age 7
    wire [1:0]  out_cause = out_cause_flags[2]                  ? 2'd3
                          : (out_cause_flags[1] | ~out_conform) ? 2'd1
                          : ~out_cause_flags[0]                 ? 2'd2 : 2'd0;
    wire [1:0]  out_stat_kind = out_stat_admit ? out_cause : ST_DISCARD;
    wire [31:0] out_eligible  = que_8[Q_ELIG +: 32];
    wire [31:0] out_deadline  = pol_8[P_FINISH + 20 +: 32];
    wire [31:0] early         = out_deadline - {12'd0, out_window, 8'd0};
    wire [31:0] release_time  = $signed(out_late - out_deadline) < 0 ? early : out_eligible;

    // Large discard counts leave in several events, in the cycles that no
    // other event takes. Only a fill can stop a flow, so one fill at a time
    // is let into the pipeline (fill_busy covers its issue to age 8) and
    // none while a count is draining.
    reg         drain_valid;
    reg  [9:0]  drain_flow;
    reg  [15:0] drain_count;

    wire        stat_big   = out_stat_count[15:11] != 5'd0;
    wire        drain_big  = drain_count[15:11] != 5'd0;
    wire [10:0] stat_first = stat_big ? 11'd2047 : out_stat_count[10:0];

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
                if (stat_big)
                    drain_valid <= 1'b1;
            end else if (drain_valid) begin
                st_valid <= 1'b1;
                if (!drain_big)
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

        if (out_stat & out_stop) begin
            drain_flow  <= op_flow[8];
            drain_count <= stat_big ? out_stat_count - 16'd2047 : 16'd0;
        end

        if (out_stat) begin
            st_flow     <= op_flow[8];
            st_kind     <= out_stat_kind;
            st_length   <= stat_first;
        end else if (drain_valid) begin
            st_flow     <= drain_flow;
            st_kind     <= ST_DISCARD;
            st_length   <= drain_big ? 11'd2047 : drain_count[10:0];
            drain_count <= drain_big ? drain_count - 16'd2047 : 16'd0;
        end
    end

    assign hd_remove = 1'b0;

    // =======================================================================
    // Unexpected grants and fills
    // =======================================================================
    // A grant to a flow whose head is not in the scheduler, and a fill that
    // is neither marked bad nor answers a fetch, change nothing. They are
    // counted from the age 7 decisions, outside the record loop.
    reg         stray_grant;
    reg         stray_fill;
    reg  [31:0] unexpected_grants;
    reg  [31:0] unexpected_fills;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stray_grant       <= 1'b0;
            stray_fill        <= 1'b0;
            unexpected        <= 1'b0;
            unexpected_grants <= 32'd0;
            unexpected_fills  <= 32'd0;
        end else begin
            stray_grant <= kind_7 == OP_GRANT & ~d_gr_ok;
            stray_fill  <= kind_7 == OP_FILL & ~d_fl_ok & ~d_fl_bad;
            unexpected  <= stray_grant | stray_fill;
            if (stray_grant)
                unexpected_grants <= unexpected_grants + 32'd1;
            if (stray_fill)
                unexpected_fills <= unexpected_fills + 32'd1;
        end
    end

    // =======================================================================
    // Host commands
    // =======================================================================
    // A write command first reads the record, and the rate table at the new
    // k, decides, and only then issues the write, so the configuration table
    // is written only by writes that are accepted. Admissions of the flow
    // wait meanwhile, which keeps the flow's liveness fixed.
    localparam [3:0] H_IDLE = 4'd0, H_PROBE = 4'd1, H_PROBE_WAIT = 4'd2, H_SELECT = 4'd3,
                     H_SUM = 4'd4, H_CHECK = 4'd5, H_DECIDE = 4'd6, H_WRITE = 4'd7,
                     H_WRITE_WAIT = 4'd8;

    localparam [2:0] CMD_READ = 3'd1, CMD_CONFIG = 3'd2, CMD_RATE = 3'd3,
                     CMD_CLEAR = 3'd4;

    reg  [3:0]       h_state;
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
    reg  [1:0]       sum_select;
    reg  [9:0]       port_sum;
    reg              port_same;
    reg  [10:0]      sum_port;
    reg  [11:0]      sum_line;
    reg  [12:0]      burst_min;
    reg              burst_low;
    reg  [19:0]      burst_value;
    reg  [9:0]       new_sum_old;
    reg  [10:0]      port_total;
    reg  [11:0]      line_total;
    reg              check_moved;
    reg  [19:0]      check_burst;
    reg  [CFG_W-1:0] write_config;
    reg  [3:0]       write_kind;
    reg              write_enabling;
    reg  [9:0]       rate_sum [0:3];
    reg              sums_armed;
    reg  [3:0]       sum_old_port, sum_new_port;

    assign host_request  = h_state == H_PROBE | h_state == H_WRITE;
    assign host_trigger  = h_state == H_WRITE & write_kind == OP_RATE;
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
        read_pol    <= {finish_7, level_7};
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

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            line_rate <= 11'd0;
        else
            line_rate <= {1'b0, rate_sum[0]} + {1'b0, rate_sum[1]}
                       + {1'b0, rate_sum[2]} + {1'b0, rate_sum[3]};

    // the write being decided
    wire        w_rate   = h_command == CMD_RATE;
    wire [1:0]  w_port   = w_rate ? p_port : reg_port;
    wire [10:0] w_port_base = {1'b0, port_sum} - (port_same ? {2'd0, p_k} : 11'd0);
    wire [11:0] w_line_base = {1'b0, line_rate} - {3'd0, p_k};
    wire [12:0] w_bmin   = 13'd3084 + {1'b0, probe_refill[27:16]} + {12'd0, |probe_refill[15:0]};
    wire [19:0] w_burst  = burst_value;
    wire        w_moved  = reg_port != p_port | reg_k != p_k
                         | reg_base != probe_config[C_BASE +: 14]
                         | reg_size != probe_config[C_SIZE +: 14];

    // port sum of the write, read in H_SUM a cycle after its port is known
    always @(posedge clk) begin
        port_sum     <= rate_sum[sum_select];
        port_same    <= sum_select == p_port;
        sum_old_port <= 4'd1 << p_port;
        sum_new_port <= 4'd1 << w_port;
    end

    // The port sums change with the write at its issue. The new port is
    // written last, as it may equal the old one.
    integer n;
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            for (n = 0; n < 4; n = n + 1)
                rate_sum[n] <= 10'd0;
        end else if (take_host & sums_armed) begin
            for (n = 0; n < 4; n = n + 1)
                if (sum_new_port[n])
                    rate_sum[n] <= port_total[9:0];
                else if (sum_old_port[n])
                    rate_sum[n] <= new_sum_old;
        end

    wire        command_write = bus_we & bus_addr == 8'h01;
    wire [2:0]  command_code  = bus_wdata[2:0];
    // registered a cycle after CONFIG0, which is never written in the cycle
    // before a command
    reg         reg_k_over;

    always @(posedge clk)
        reg_k_over <= reg_k > 9'd500;

    wire        command_bad   = command_code == 3'd0 || command_code > CMD_CLEAR ||
                                ((command_code == CMD_CONFIG || command_code == CMD_RATE) && reg_k_over);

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
            flow_time      <= 32'd0;
            sums_armed     <= 1'b0;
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
                        sum_select   <= h_command == CMD_RATE ? read_config[C_PORT +: 2] : reg_port;
                        burst_value  <= h_command == CMD_RATE ? read_config[C_BURST +: 20] : reg_burst;
                        probe_refill <= read_refill;
                        probe_live   <= read_que[Q_FRAMES +: 16] != 16'd0
                                      | read_que[Q_PENDING +: 8] != 8'd0
                                      | read_que[Q_HEAD +: 2] != HEAD_NONE;
                        h_state      <= H_SELECT;
                    end
                end

                H_SELECT: begin
                    burst_min <= w_bmin;
                    h_state   <= H_SUM;
                end

                H_SUM: begin
                    sum_port    <= w_port_base;
                    sum_line    <= w_line_base;
                    burst_low   <= w_burst < {7'd0, burst_min};
                    check_moved <= w_moved;
                    h_state     <= H_CHECK;
                end

                H_CHECK: begin
                    port_total  <= sum_port + {2'd0, reg_k};
                    line_total  <= sum_line + {3'd0, reg_k};
                    new_sum_old <= rate_sum[p_port] - {1'b0, p_k};
                    check_burst <= burst_low ? {7'd0, burst_min} : w_burst;
                    h_state     <= H_DECIDE;
                end

                // the write is prepared whether or not it is refused
                H_DECIDE: begin
                    write_kind     <= h_command == CMD_CONFIG ? OP_CONFIG : OP_RATE;
                    write_enabling <= h_command == CMD_CONFIG & reg_enable & ~probe_config[C_ENABLE];
                    write_config   <= h_command == CMD_CONFIG ?
                        {reg_size, reg_base, reg_window, check_burst, reg_enable, reg_port, reg_k} :
                        {probe_config[CFG_W-1:C_BURST+20], check_burst,
                         probe_config[C_BURST-1:C_K+9], reg_k};
                    if (h_command == CMD_READ)
                        finish_command(1'b0, 3'd0);
                    else if (h_command == CMD_CONFIG && probe_live && check_moved)
                        finish_command(1'b1, 3'd3);
                    else if (port_total > 11'd500 || line_total > 12'd1240)
                        finish_command(1'b1, 3'd4);
                    else begin
                        sums_armed <= 1'b1;
                        h_state    <= H_WRITE;
                    end
                end

                H_WRITE: begin
                    if (take_host) begin
                        flow_time <= now;
                        h_wait    <= 4'd0;
                        h_state   <= H_WRITE_WAIT;
                        sums_armed <= 1'b0;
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

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            shown_pol <= {POL_W{1'b0}};
            shown_que <= {QUE_W{1'b0}};
        end else if (h_state == H_PROBE_WAIT && read_done && h_command == CMD_READ) begin
            shown_pol <= read_pol;
            shown_que <= read_que;
        end

    // register read
    // The word is chosen within its group of eight in one cycle and the
    // group in the next, so reads are acknowledged a cycle after writes.
    reg  [31:0] read_group_word [0:3];
    reg  [1:0]  read_group;
    reg         read_step;

    always @(posedge clk) begin
        case (bus_addr[2:0])
            3'd0:    read_group_word[0] <= {22'd0, flow_number};
            3'd2:    read_group_word[0] <= {25'd0, status_cause, 1'b0, status_refused, status_done, status_busy};
            3'd3:    read_group_word[0] <= flow_time;
            3'd4:    read_group_word[0] <= {reg_enable, 13'd0, reg_port, 7'd0, reg_k};
            3'd5:    read_group_word[0] <= {12'd0, reg_burst};
            3'd6:    read_group_word[0] <= {20'd0, reg_window};
            3'd7:    read_group_word[0] <= {2'd0, reg_size, 2'd0, reg_base};
            default: read_group_word[0] <= 32'd0;
        endcase
        case (bus_addr[2:0])
            3'd0:    read_group_word[1] <= {2'd0, shown_que[Q_CCOUNT +: 2], 1'b0, shown_que[Q_HLEN +: 11],
                                            10'd0, shown_que[Q_HEAD +: 2], 3'd0, shown_que[Q_STOPPED]};
            3'd1:    read_group_word[1] <= shown_pol[P_LEVEL +: 32];
            3'd2:    read_group_word[1] <= {28'd0, shown_pol[P_LEVEL + 32 +: 4]};
            3'd3:    read_group_word[1] <= shown_pol[P_FINISH +: 32];
            3'd4:    read_group_word[1] <= {12'd0, shown_pol[P_FINISH + 32 +: 20]};
            3'd5:    read_group_word[1] <= shown_que[Q_ELIG +: 32];
            3'd6:    read_group_word[1] <= {8'd0, shown_que[Q_PENDING +: 8], shown_que[Q_FRAMES +: 16]};
            default: read_group_word[1] <= {12'd0, shown_que[Q_USED +: 20]};
        endcase
        case (bus_addr[2:0])
            3'd0:    read_group_word[2] <= {12'd0, shown_que[Q_WPTR +: 20]};
            3'd1:    read_group_word[2] <= {12'd0, shown_que[Q_RPTR +: 20]};
            3'd2:    read_group_word[2] <= shown_que[Q_C0TIME +: 32];
            3'd3:    read_group_word[2] <= {21'd0, shown_que[Q_C0LEN +: 11]};
            3'd4:    read_group_word[2] <= shown_que[Q_C1TIME +: 32];
            3'd5:    read_group_word[2] <= {21'd0, shown_que[Q_C1LEN +: 11]};
            default: read_group_word[2] <= 32'd0;
        endcase
        case (bus_addr[2:0])
            3'd0:    read_group_word[3] <= {22'd0, rate_sum[0]};
            3'd1:    read_group_word[3] <= {22'd0, rate_sum[1]};
            3'd2:    read_group_word[3] <= {22'd0, rate_sum[2]};
            3'd3:    read_group_word[3] <= {22'd0, rate_sum[3]};
            3'd4:    read_group_word[3] <= {21'd0, line_rate};
            3'd5:    read_group_word[3] <= unexpected_grants;
            3'd6:    read_group_word[3] <= unexpected_fills;
            default: read_group_word[3] <= 32'd0;
        endcase
        read_group <= (bus_addr[7:3] == 5'd4) ? 2'd3 : bus_addr[4:3];
    end

    wire read_mapped = (bus_addr[7:5] == 3'd0 && bus_addr[4:3] != 2'd3) || bus_addr[7:3] == 5'd4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_step <= 1'b0;
            bus_ack   <= 1'b0;
            bus_rdata <= 32'd0;
        end else begin
            read_step <= bus_re & read_mapped;
            bus_ack   <= bus_we | (bus_re & ~read_mapped) | read_step;
            bus_rdata <= read_step ? read_group_word[read_group] : 32'd0;
        end
    end

    assign port_rate = {rate_sum[3], rate_sum[2], rate_sum[1], rate_sum[0]};

endmodule
