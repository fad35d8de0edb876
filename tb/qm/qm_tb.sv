// ===========================================================================
// qm_tb.sv : queue manager smoke bench with sram_ctrl and SRAM model
// ===========================================================================

`timescale 1ps/1ps

module qm_tb;

    // =======================================================================
    // Options
    // =======================================================================
    integer seed        = 1;
    integer frames      = 800;      // mixed traffic before the error phases
    integer load_cycles = 6000;     // each load phase, after a warm-up
    integer reset_phase = 1;

    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("frames=%d", frames)) ;
        if ($value$plusargs("load_cycles=%d", load_cycles)) ;
        if ($value$plusargs("reset_phase=%d", reset_phase)) ;
    end

    // =======================================================================
    // Clocks and resets
    // =======================================================================
    reg core_clk    = 0;
    reg sram_clk    = 0;
    reg sram_rd_clk = 0;
    reg core_rst_n  = 0;
    reg sram_rst_n  = 0;

    always #3750 sram_clk = ~sram_clk;
    always @(sram_clk) sram_rd_clk <= #7031 sram_clk;
    initial begin
        #1;
        forever #4000 core_clk = ~core_clk;
    end

    integer cycle = 0;
    always @(posedge core_clk) cycle <= cycle + 1;

    // =======================================================================
    // Device
    // =======================================================================
    reg         qw_valid = 0;
    wire        qw_ready;
    reg  [63:0] qw_data = 0;
    reg         qw_first = 0, qw_last = 0;
    reg  [9:0]  qw_flow = 0;
    reg  [10:0] qw_length = 0;
    reg  [31:0] qw_time = 0;
    reg  [19:0] qw_addr = 0, qw_base = 0, qw_end = 0;

    wire        cm_valid;
    reg         cm_ready = 0;
    wire [9:0]  cm_flow;
    wire [10:0] cm_length;
    wire [31:0] cm_time;

    reg         rr_valid = 0;
    reg  [9:0]  rr_flow = 0;
    reg  [10:0] rr_length = 0;
    reg  [19:0] rr_addr = 0, rr_base = 0, rr_end = 0, rr_fetch_addr = 0;
    reg         rr_fetch = 0;

    wire        df_valid;
    reg         df_ready = 0;
    wire [9:0]  df_flow;
    wire [10:0] df_length;
    wire [31:0] df_time;
    wire        df_bad;

    wire        fw_valid;
    reg         fw_ready = 0;
    wire [63:0] fw_data;
    wire        fw_first, fw_last;
    wire [9:0]  fw_flow;
    wire [10:0] fw_length;
    wire        fw_errored;

    wire        cmd_valid, cmd_ready, cmd_write;
    wire [19:0] cmd_addr;
    wire [71:0] cmd_data;
    wire        rd_valid;
    wire [71:0] rd_data;
    wire        wr_ack;
    wire        sram_ready, sram_idle;
    wire        stat_capture, stat_capture_done;
    wire [31:0] stat_cycles, stat_read_words, stat_write_words, stat_turnarounds;

    wire        st_valid;
    wire [9:0]  st_flow;
    wire [1:0]  st_kind;
    wire [10:0] st_length;
    reg         fse_st_valid = 0;
    reg  [1:0]  fse_st_kind = 0;
    reg  [10:0] fse_st_length = 0;

    reg  [7:0]  bus_addr = 0;
    reg  [31:0] bus_wdata = 0;
    reg         bus_we = 0, bus_re = 0;
    wire [31:0] bus_rdata;
    wire        bus_ack;
    wire        clearing, uncorrectable, corrected;

    queue_manager dut (
        .clk(core_clk), .rst_n(core_rst_n),
        .qw_valid(qw_valid), .qw_ready(qw_ready), .qw_data(qw_data), .qw_first(qw_first),
        .qw_last(qw_last), .qw_flow(qw_flow), .qw_length(qw_length), .qw_time(qw_time),
        .qw_addr(qw_addr), .qw_base(qw_base), .qw_end(qw_end),
        .cm_valid(cm_valid), .cm_ready(cm_ready), .cm_flow(cm_flow), .cm_length(cm_length),
        .cm_time(cm_time),
        .rr_valid(rr_valid), .rr_flow(rr_flow), .rr_length(rr_length), .rr_addr(rr_addr),
        .rr_base(rr_base), .rr_end(rr_end), .rr_fetch(rr_fetch), .rr_fetch_addr(rr_fetch_addr),
        .df_valid(df_valid), .df_ready(df_ready), .df_flow(df_flow), .df_length(df_length),
        .df_time(df_time), .df_bad(df_bad),
        .fw_valid(fw_valid), .fw_ready(fw_ready), .fw_data(fw_data), .fw_first(fw_first),
        .fw_last(fw_last), .fw_flow(fw_flow), .fw_length(fw_length), .fw_errored(fw_errored),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_write(cmd_write), .cmd_addr(cmd_addr),
        .cmd_data(cmd_data), .rd_valid(rd_valid), .rd_data(rd_data), .wr_ack(wr_ack),
        .sram_ready(sram_ready), .sram_idle(sram_idle),
        .stat_capture(stat_capture), .stat_capture_done(stat_capture_done),
        .stat_cycles(stat_cycles), .stat_read_words(stat_read_words),
        .stat_write_words(stat_write_words), .stat_turnarounds(stat_turnarounds),
        .st_valid(st_valid), .st_flow(st_flow), .st_kind(st_kind), .st_length(st_length),
        .fse_st_valid(fse_st_valid), .fse_st_kind(fse_st_kind), .fse_st_length(fse_st_length),
        .bus_addr(bus_addr), .bus_wdata(bus_wdata), .bus_we(bus_we), .bus_re(bus_re),
        .bus_rdata(bus_rdata), .bus_ack(bus_ack),
        .clearing(clearing), .uncorrectable(uncorrectable), .corrected(corrected));

    wire        pin_ck, pin_we_n;
    wire [19:0] pin_a;
    wire [71:0] sram_dq;

    sram_ctrl #(.PIO_PRIMITIVES(0)) ctrl (
        .core_clk(core_clk), .core_rst_n(core_rst_n),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_write(cmd_write),
        .cmd_addr(cmd_addr), .cmd_data(cmd_data),
        .rd_valid(rd_valid), .rd_data(rd_data), .wr_ack(wr_ack),
        .sram_ready(sram_ready), .sram_idle(sram_idle),
        .stat_capture(stat_capture), .stat_capture_done(stat_capture_done),
        .stat_cycles(stat_cycles), .stat_read_words(stat_read_words),
        .stat_write_words(stat_write_words), .stat_turnarounds(stat_turnarounds),
        .sram_clk(sram_clk), .sram_rd_clk(sram_rd_clk), .sram_rst_n(sram_rst_n),
        .sram_ck(pin_ck), .sram_a(pin_a), .sram_we_n(pin_we_n), .sram_dq(sram_dq));

    // =======================================================================
    // Board and SRAM
    // =======================================================================
    // nominal pad and trace delays of the SRAM timing budget
    localparam integer T_PAD    = 3250;
    localparam integer T_FLIGHT = 500;

    reg         ball_ck = 0;
    reg  [19:0] ball_a;
    reg         ball_we_n;
    reg  [71:0] ball_d;
    reg         ball_d_en = 0;
    wire [71:0] ball_q;
    wire        ball_q_en;
    reg  [71:0] pad_q;
    reg         pad_q_en = 0;
    reg         checking = 0;

    initial begin
        #1;
        ball_a    <= #(T_PAD + T_FLIGHT) pin_a;
        ball_we_n <= #(T_PAD + T_FLIGHT) pin_we_n;
    end

    always @(pin_ck)                   ball_ck   <= #(T_PAD + T_FLIGHT) pin_ck;
    always @(pin_a)                    ball_a    <= #(T_PAD + T_FLIGHT) pin_a;
    always @(pin_we_n)                 ball_we_n <= #(T_PAD + T_FLIGHT) pin_we_n;
    always @(ctrl.fabric.dq_q)         ball_d    <= #(T_PAD + T_FLIGHT) ctrl.fabric.dq_q;
    always @(ctrl.fabric.dq_oe_q)      ball_d_en <= #(T_PAD + T_FLIGHT) ctrl.fabric.dq_oe_q;
    always @(ball_q)                   pad_q     <= #(T_FLIGHT) ball_q;
    always @(ball_q_en)                pad_q_en  <= #(T_FLIGHT) ball_q_en;

    assign sram_dq = pad_q_en ? pad_q : 72'bz;

    zbt_sram_model model (
        .ck(ball_ck), .a(ball_a), .we_n(ball_we_n), .d(ball_d), .d_en(ball_d_en),
        .q(ball_q), .q_en(ball_q_en), .checking(checking));

    // =======================================================================
    // Checks
    // =======================================================================
    integer errors = 0;

    task automatic fail(input [8*72-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 30)
                $display("%0t ERROR %0s", $time, what);
        end
    endtask

    // control outputs are known from the first cycle after the core reset
    always @(posedge core_clk) begin
        if (core_rst_n && ^{qw_ready, cm_valid, df_valid, fw_valid, cmd_valid, bus_ack, stat_capture,
                            st_valid, clearing, uncorrectable, corrected} === 1'bx)
            fail("unknown control output");
    end

    always @(posedge core_clk) begin
        if (core_rst_n) begin
            if (dut.reads_out > 32)
                fail("more than 32 reads outstanding");
            if (rr_valid && dut.req_wr - dut.req_rd == 5'd16)
                fail("read request FIFO overflow");
            if (ctrl.read_push && !ctrl.read_room && ctrl.read_fifo.wr_side_rst_n)
                fail("sram_ctrl read FIFO overflow");
            if (st_valid)
                fail("statistics event from the queue manager");
        end
    end

    // =======================================================================
    // Frames
    // =======================================================================
    localparam integer FLOWS = 8;
    localparam integer MAXF  = 8192;

    localparam integer ADMITTED = 0, COMMITTED = 1, GRANTED = 2, DELIVERED = 3, DISCARDED = 4;

    integer    f_flow      [0:MAXF-1];
    integer    f_length    [0:MAXF-1];
    reg [31:0] f_time      [0:MAXF-1];
    integer    f_offset    [0:MAXF-1];
    integer    f_state     [0:MAXF-1];
    reg        f_bad_data  [0:MAXF-1];
    reg        f_bad_desc  [0:MAXF-1];
    reg        f_uncertain [0:MAXF-1];
    reg        f_filled    [0:MAXF-1];
    integer    frame_count = 0;

    function integer words_of(input integer length);
        words_of = (length + 7) / 8;
    endfunction

    function [63:0] payload(input integer id, input integer k);
        payload = {id[15:0], k[15:0], id[15:0] * 16'h9E37 ^ k[15:0] * 16'h85EB, 16'hC0DE ^ id[15:0]};
    endfunction

    function [63:0] descriptor(input integer id);
        reg [10:0] length;
        begin
            length     = f_length[id];
            descriptor = {length[8:6] ^ length[5:3] ^ length[2:0], f_time[id], length,
                          f_flow[id][9:0], 8'hA7};
        end
    endfunction

    // ring regions
    integer base    [0:FLOWS-1];
    integer size    [0:FLOWS-1];
    integer wptr    [0:FLOWS-1];
    integer used    [0:FLOWS-1];
    integer pending [0:FLOWS-1];
    reg     stopped [0:FLOWS-1];
    reg     hold    [0:FLOWS-1];

    function [19:0] ring_addr(input integer f, input integer offset);
        ring_addr = base[f] + offset % size[f];
    endfunction

    function [19:0] word_addr(input integer id, input integer k);
        word_addr = ring_addr(f_flow[id], f_offset[id] + 1 + k);
    endfunction

    // =======================================================================
    // Flow state engine stand-in
    // =======================================================================
    // Committed frames per flow in ring order. The first on_chip of them are
    // held on chip (head and two cache entries); the next one is fetched.
    integer cq       [0:FLOWS*1024-1];
    integer cq_head  [0:FLOWS-1];
    integer cq_count [0:FLOWS-1];
    integer on_chip  [0:FLOWS-1];
    reg     fetching [0:FLOWS-1];

    // frame write order, which is the commit order
    integer co [0:MAXF-1];
    integer co_head = 0, co_tail = 0;

    // frames queued for qw
    integer wq [0:MAXF-1];
    integer wq_due [0:MAXF-1];
    integer wq_head = 0, wq_tail = 0, wq_word = 0;
    integer backlog = 0, backlog_max = 0;

    // read requests, one issued every other cycle as the engine does, and
    // ten cycles after the grant or fill, its pipeline depth
    integer rq_data  [0:1023];
    integer rq_fetch [0:1023];
    integer rq_due   [0:1023];
    integer rq_head = 0, rq_tail = 0;

    // answers expected in request order
    integer fx [0:MAXF-1];
    integer fx_head = 0, fx_tail = 0;
    integer dx [0:MAXF-1];
    integer dx_head = 0, dx_tail = 0;

    integer granted_out = 0;
    integer dropped = 0, discarded = 0, delivered = 0, errored_frames = 0;
    integer bad_fills = 0, failed_frames = 0, cleared = 0;
    integer fw_words = 0, qw_words = 0;
    reg     in_reset_window = 0;

    integer k_word = 0;
    reg     k_mismatch = 0;

    integer i;

    initial begin
        for (i = 0; i < FLOWS; i = i + 1) begin
            base[i] = i * 16384;
            size[i] = 4096;
            wptr[i] = 0;
            used[i] = 0;
            pending[i] = 0;
            stopped[i] = 0;
            hold[i] = 0;
            cq_head[i] = 0;
            cq_count[i] = 0;
            on_chip[i] = 0;
            fetching[i] = 0;
        end
        // Flow 3 rings exactly two frames of 192 words, so the next admission
        // takes the space of the frame just granted, starting at its
        // descriptor, while that frame's reads are still queued.
        size[3] = 384;
        for (i = 4; i < FLOWS; i = i + 1)
            size[i] = 16384;
    end

    function integer admit(input integer f, input integer length);
        integer id, need;
        begin
            need = 1 + words_of(length);
            if (stopped[f] || used[f] + need > size[f] || frame_count >= MAXF) begin
                dropped = dropped + 1;
                admit = -1;
            end else begin
                id = frame_count;
                frame_count = frame_count + 1;
                f_flow[id] = f;
                f_length[id] = length;
                f_time[id] = $urandom;
                f_offset[id] = wptr[f];
                f_state[id] = ADMITTED;
                f_bad_data[id] = 0;
                f_bad_desc[id] = 0;
                f_uncertain[id] = 0;
                f_filled[id] = 0;
                wptr[f] = (wptr[f] + need) % size[f];
                used[f] = used[f] + need;
                pending[f] = pending[f] + 1;
                // Admission results leave the engine as late as read requests
                // do, so a frame starts after the request of any earlier grant.
                wq[wq_tail % MAXF] = id;
                wq_due[wq_tail % MAXF] = cycle + 12;
                wq_tail = wq_tail + 1;
                backlog = backlog + words_of(length);
                co[co_tail % MAXF] = id;
                co_tail = co_tail + 1;
                admit = id;
            end
        end
    endfunction

    task automatic push_request(input integer data_id, input integer fetch_id);
        begin
            rq_data[rq_tail % 1024]  = data_id;
            rq_fetch[rq_tail % 1024] = fetch_id;
            rq_due[rq_tail % 1024]   = cycle + 10;
            rq_tail = rq_tail + 1;
            if (data_id >= 0) begin
                fx[fx_tail % MAXF] = data_id;
                fx_tail = fx_tail + 1;
            end
            if (fetch_id >= 0) begin
                dx[dx_tail % MAXF] = fetch_id;
                dx_tail = dx_tail + 1;
            end
        end
    endtask

    // fetch the oldest frame not on chip, as a grant or a fill does
    function integer next_fetch(input integer f);
        begin
            if (!stopped[f] && !fetching[f] && cq_count[f] > on_chip[f] && on_chip[f] < 3) begin
                fetching[f] = 1;
                next_fetch = cq[f * 1024 + (cq_head[f] + on_chip[f]) % 1024];
            end else begin
                next_fetch = -1;
            end
        end
    endfunction

    task automatic stop_flow(input integer f);
        integer n, id;
        begin
            n = 0;
            while (cq_count[f] > 0) begin
                id = cq[f * 1024 + cq_head[f] % 1024];
                f_state[id] = DISCARDED;
                cq_head[f] = cq_head[f] + 1;
                cq_count[f] = cq_count[f] - 1;
                n = n + 1;
            end
            on_chip[f] = 0;
            fetching[f] = 0;
            stopped[f] = 1;
            discarded = discarded + n;
            if (n > 0) begin
                fse_st_valid  <= 1;
                fse_st_kind   <= 2'd3;
                fse_st_length <= n[10:0];
            end
        end
    endtask

    task automatic grant(input integer f);
        integer id, fetch_id;
        begin
            id = cq[f * 1024 + cq_head[f] % 1024];
            cq_head[f] = cq_head[f] + 1;
            cq_count[f] = cq_count[f] - 1;
            on_chip[f] = on_chip[f] - 1;
            used[f] = used[f] - 1 - words_of(f_length[id]);
            f_state[id] = GRANTED;
            granted_out = granted_out + 1;
            fetch_id = next_fetch(f);
            push_request(id, fetch_id);
        end
    endtask

    // -----------------------------------------------------------------------
    // Commits, fills and grants, one engine operation per cycle
    // -----------------------------------------------------------------------
    reg     engine_on = 0;
    integer grant_flow = 0;
    integer id_c, id_d, f_c, f_d, k, fetch_id, g;
    reg     content_ok;

    always @(posedge core_clk) begin
        fse_st_valid <= 0;

        // commit
        if (cm_valid && cm_ready) begin
            if (co_head == co_tail) begin
                fail("commit without a frame written");
            end else begin
                id_c = co[co_head % MAXF];
                co_head = co_head + 1;
                f_c = f_flow[id_c];
                if (cm_flow !== f_c[9:0] || cm_length !== f_length[id_c][10:0] || cm_time !== f_time[id_c])
                    fail("commit out of order or with wrong fields");
                pending[f_c] = pending[f_c] - 1;
                if (stopped[f_c]) begin
                    f_state[id_c] = DISCARDED;
                    discarded = discarded + 1;
                    fse_st_valid  <= 1;
                    fse_st_kind   <= 2'd3;
                    fse_st_length <= 11'd1;
                end else begin
                    // the whole frame is in the SRAM before its commit
                    content_ok = model.written[ring_addr(f_c, f_offset[id_c])] === 1'b1 &&
                                 model.mem[ring_addr(f_c, f_offset[id_c])][63:0] === descriptor(id_c);
                    for (k = 0; k < words_of(f_length[id_c]); k = k + 1)
                        if (model.written[word_addr(id_c, k)] !== 1'b1 ||
                            model.mem[word_addr(id_c, k)][63:0] !== payload(id_c, k))
                            content_ok = 0;
                    if (!content_ok)
                        fail("frame committed before all its words were in the SRAM");
                    f_state[id_c] = COMMITTED;
                    cq[f_c * 1024 + (cq_head[f_c] + cq_count[f_c]) % 1024] = id_c;
                    if (on_chip[f_c] == cq_count[f_c] && on_chip[f_c] < 3)
                        on_chip[f_c] = on_chip[f_c] + 1;
                    cq_count[f_c] = cq_count[f_c] + 1;
                end
            end
        end

        // descriptor fill
        if (df_valid && df_ready) begin
            f_d = df_flow;
            id_d = co_head != co_tail ? co[co_head % MAXF] : -1;
            if (in_reset_window && df_bad && id_d >= 0 && f_flow[id_d] == f_d &&
                f_length[id_d] == df_length && f_time[id_d] == df_time) begin
                // a frame whose write was lost stops its flow ahead of its commit
                failed_frames = failed_frames + 1;
                if (!stopped[f_d])
                    stop_flow(f_d);
            end else if (dx_head == dx_tail) begin
                fail("descriptor fill without a fetch");
            end else begin
                id_d = dx[dx_head % MAXF];
                dx_head = dx_head + 1;
                f_filled[id_d] = 1;
                if (df_flow !== f_flow[id_d][9:0])
                    fail("descriptor fill for the wrong flow");
                if (df_bad) begin
                    bad_fills = bad_fills + 1;
                    if (!f_bad_desc[id_d] && !f_uncertain[id_d])
                        fail("descriptor marked bad without an error");
                end else begin
                    if (f_bad_desc[id_d])
                        fail("uncorrectable descriptor not marked bad");
                    if (df_length !== f_length[id_d][10:0] || df_time !== f_time[id_d])
                        fail("descriptor fill contents differ");
                end
                // fills of a stopped or cleared flow are ignored
                if (f_state[id_d] == COMMITTED && fetching[f_d] && !stopped[f_d]) begin
                    fetching[f_d] = 0;
                    if (df_bad) begin
                        stop_flow(f_d);
                    end else begin
                        if (cq[f_d * 1024 + (cq_head[f_d] + on_chip[f_d]) % 1024] != id_d)
                            fail("descriptor fill out of ring order");
                        on_chip[f_d] = on_chip[f_d] + 1;
                        fetch_id = next_fetch(f_d);
                        if (fetch_id >= 0)
                            push_request(-1, fetch_id);
                    end
                end
            end
        end

        // grant, at most two frames ahead of the encapsulator
        if (engine_on && granted_out < 2 && ($urandom % 4) != 0) begin
            for (g = 0; g < FLOWS; g = g + 1) begin
                f_c = (grant_flow + g) % FLOWS;
                if (granted_out < 2 && on_chip[f_c] > 0 && !stopped[f_c] && !hold[f_c]) begin
                    grant(f_c);
                    grant_flow = f_c + 1;
                    g = FLOWS;
                end
            end
        end

        // the engine takes one operation per cycle
        cm_ready <= 0;
        df_ready <= 0;
        case ($urandom % 4)
            0, 1: cm_ready <= 1;
            2:    df_ready <= 1;
            default: ;
        endcase
    end

    // read requests leave in every other cycle
    integer id_r, fetch_r, f_r;

    always @(posedge core_clk) begin
        rr_valid <= 0;
        if (rq_head != rq_tail && !rr_valid && cycle % 2 == 1 && rq_due[rq_head % 1024] <= cycle) begin
            id_r    = rq_data[rq_head % 1024];
            fetch_r = rq_fetch[rq_head % 1024];
            f_r     = id_r >= 0 ? f_flow[id_r] : f_flow[fetch_r];
            rq_head = rq_head + 1;
            rr_valid      <= 1;
            rr_flow       <= f_r[9:0];
            rr_length     <= id_r >= 0 ? f_length[id_r][10:0] : 11'd0;
            rr_addr       <= id_r >= 0 ? word_addr(id_r, 0) : 20'd0;
            rr_base       <= base[f_r][19:0];
            rr_end        <= base[f_r] + size[f_r] - 1;
            rr_fetch      <= fetch_r >= 0;
            rr_fetch_addr <= fetch_r >= 0 ? ring_addr(f_r, f_offset[fetch_r]) : 20'd0;
        end
    end

    // -----------------------------------------------------------------------
    // Frame writer, in the manner of the ingress
    // -----------------------------------------------------------------------
    integer id_w;

    always @(posedge core_clk) begin
        if (qw_valid && qw_ready) begin
            wq_word = wq_word + 1;
            backlog = backlog - 1;
            qw_words = qw_words + 1;
            if (qw_last) begin
                wq_head = wq_head + 1;
                wq_word = 0;
            end
        end
        if (backlog > backlog_max)
            backlog_max = backlog;

        qw_valid <= 0;
        if (wq_head != wq_tail && wq_due[wq_head % MAXF] <= cycle) begin
            id_w = wq[wq_head % MAXF];
            qw_valid  <= 1;
            qw_data   <= payload(id_w, wq_word);
            qw_first  <= wq_word == 0;
            qw_last   <= wq_word == words_of(f_length[id_w]) - 1;
            qw_flow   <= f_flow[id_w][9:0];
            qw_length <= f_length[id_w][10:0];
            qw_time   <= f_time[id_w];
            qw_addr   <= ring_addr(f_flow[id_w], f_offset[id_w]);
            qw_base   <= base[f_flow[id_w]][19:0];
            qw_end    <= base[f_flow[id_w]] + size[f_flow[id_w]] - 1;
        end
    end

    // -----------------------------------------------------------------------
    // Encapsulator and line stand-in
    // -----------------------------------------------------------------------
    // A granted frame enters a 512-word frame FIFO and starts on the line
    // only when complete. The line takes 310 words in 1,000 cycles, a header
    // and the data words of each frame, and an idle word when nothing is
    // ready. A start ends the grant for the scheduler's count.
    integer enc_level = 0;
    integer enc_frames [0:63];
    integer enc_head = 0, enc_tail = 0;
    integer line_left = 0, line_credit = 0;
    integer line_words = 0, line_idle = 0, line_starved = 0;
    reg     stall_fw = 1;
    reg     block_fw = 0;
    integer id_f, id_l;

    always @(posedge core_clk) begin
        if (fw_valid && fw_ready) begin
            fw_words = fw_words + 1;
            enc_level = enc_level + 1;
            if (fx_head == fx_tail) begin
                fail("frame word without a grant");
            end else begin
                id_f = fx[fx_head % MAXF];
                if (fw_first !== (k_word == 0) || fw_last !== (k_word == words_of(f_length[id_f]) - 1))
                    fail("frame word bounds");
                if (fw_first && (fw_flow !== f_flow[id_f][9:0] || fw_length !== f_length[id_f][10:0]))
                    fail("frame flow or length");
                if (fw_data !== payload(id_f, k_word))
                    k_mismatch = 1;
                k_word = k_word + 1;
                if (fw_last) begin
                    if (fw_errored) begin
                        errored_frames = errored_frames + 1;
                        if (!f_bad_data[id_f] && !f_uncertain[id_f])
                            fail("frame errored without an uncorrectable word");
                    end else begin
                        if (f_bad_data[id_f])
                            fail("uncorrectable word not flagged");
                        if (k_mismatch)
                            fail("frame data differs");
                    end
                    f_state[id_f] = DELIVERED;
                    delivered = delivered + 1;
                    enc_frames[enc_tail % 64] = id_f;
                    enc_tail = enc_tail + 1;
                    fx_head = fx_head + 1;
                    k_word = 0;
                    k_mismatch = 0;
                end
            end
        end

        line_credit = line_credit + 310;
        if (line_credit >= 1000) begin
            line_credit = line_credit - 1000;
            if (line_left == 0 && enc_head != enc_tail) begin
                id_l = enc_frames[enc_head % 64];
                enc_head = enc_head + 1;
                line_left = 1 + words_of(f_length[id_l]);
                granted_out = granted_out - 1;
            end
            if (line_left > 0) begin
                if (line_left <= words_of(f_length[id_l]))
                    enc_level = enc_level - 1;
                line_left = line_left - 1;
                line_words = line_words + 1;
            end else begin
                line_idle = line_idle + 1;
                if (granted_out > 0)
                    line_starved = line_starved + 1;
            end
        end

        fw_ready <= !block_fw && enc_level < 510 && (!stall_fw || ($urandom % 8) != 0);
    end

    // =======================================================================
    // Register bus
    // =======================================================================
    task automatic bus_read(input [7:0] address, output [31:0] value);
        integer waited;
        begin
            @(posedge core_clk);
            bus_addr <= address;
            bus_re   <= 1;
            @(posedge core_clk);
            bus_re   <= 0;
            waited = 0;
            while (!bus_ack && waited < 64) begin
                @(posedge core_clk);
                waited = waited + 1;
            end
            if (!bus_ack)
                fail("register read not acknowledged within 64 cycles");
            value = bus_rdata;
        end
    endtask

    task automatic bus_write(input [7:0] address, input [31:0] value);
        integer waited;
        begin
            @(posedge core_clk);
            bus_addr  <= address;
            bus_wdata <= value;
            bus_we    <= 1;
            @(posedge core_clk);
            bus_we    <= 0;
            waited = 0;
            while (!bus_ack && waited < 64) begin
                @(posedge core_clk);
                waited = waited + 1;
            end
            if (!bus_ack)
                fail("register write not acknowledged within 64 cycles");
        end
    endtask

    reg [31:0] value;
    integer    expect_corrected = 0, expect_uncorrectable = 0, expect_descriptor = 0;

    task automatic check_register(input [7:0] address, input [31:0] expected, input [8*40-1:0] name);
        begin
            bus_read(address, value);
            if (value !== expected) begin
                fail("register value");
                $display("    %0s: read %h expected %h", name, value, expected);
            end
        end
    endtask

    task automatic check_counters;
        begin
            check_register(8'h00, expect_corrected, "CORRECTED_ERRORS");
            check_register(8'h01, expect_uncorrectable, "UNCORRECTABLE_ERRORS");
            check_register(8'h02, expect_descriptor, "DESCRIPTOR_ERRORS");
            check_register(8'h03, discarded, "DISCARDED_FRAMES");
        end
    endtask

    // =======================================================================
    // Traffic
    // =======================================================================
    localparam integer MIXED = 0, MINIMUM = 1, MAXIMUM = 2;

    reg     source_on = 0;
    integer source_kind = MIXED;
    integer port_next [0:3];
    integer n, f_g, length_g, p;

    function integer random_length();
        case ($urandom % 5)
            0:       random_length = 64;
            1:       random_length = 1522;
            2:       random_length = 65 + $urandom % 8;
            default: random_length = 64 + $urandom % 1459;
        endcase
    endfunction

    always @(posedge core_clk) begin
        if (source_on) begin
            if (source_kind == MIXED) begin
                // flows 0 to 2 at random, flow 3 whenever its ring has room
                if (($urandom % 24) == 0 && wq_tail - wq_head < 8) begin
                    f_g = $urandom % 3;
                    n = admit(f_g, random_length());
                end
                if (!stopped[3] && used[3] + 192 <= size[3] && wq_tail - wq_head < 8)
                    n = admit(3, 1521);
            end else begin
                // four ports at 1 Gb/s, each to its own flow
                for (p = 0; p < 4; p = p + 1) begin
                    if (cycle >= port_next[p]) begin
                        length_g = source_kind == MINIMUM ? 64 : 1521;
                        n = admit(4 + p, length_g);
                        port_next[p] = port_next[p] + length_g + 20;
                    end
                end
            end
        end
    end

    // =======================================================================
    // Sequence
    // =======================================================================
    task automatic cycles(input integer count);
        repeat (count) @(posedge core_clk);
    endtask

    // grant everything that is queued
    task automatic drain(input integer limit);
        integer waited, total, d;
        begin
            waited = 0;
            total = 1;
            while (total != 0 && waited < limit) begin
                total = wq_tail - wq_head + co_tail - co_head + fx_tail - fx_head + dx_tail - dx_head;
                for (d = 0; d < FLOWS; d = d + 1)
                    if (!stopped[d])
                        total = total + cq_count[d];
                @(posedge core_clk);
                waited = waited + 1;
            end
            if (waited >= limit)
                fail("queues did not drain");
        end
    endtask

    // Flow 3's ring is full. Two maximum frames of flow 1 are granted and
    // then flow 3's oldest frame, with the encapsulator held, so the reads
    // of that frame stop when the data buffer is full. A new flow 3 frame
    // takes the freed space at once. Three grants ahead is more than the
    // scheduler allows, but the queue manager must not rely on that.
    integer hazard_cycles = 0;

    always @(posedge core_clk)
        if (dut.checked && dut.hazard && qw_flow == 10'd3)
            hazard_cycles = hazard_cycles + 1;

    task automatic hazard_case;
        integer older, newer, held;
        begin
            hold[1] = 1;
            hold[3] = 1;
            while (cq_count[3] < 2 || cq_count[1] < 2 || on_chip[1] < 2 || on_chip[3] < 1) begin
                if (wq_tail - wq_head < 2 && used[3] + 192 <= size[3])
                    newer = admit(3, 1521);
                if (wq_tail - wq_head < 2 && cq_count[1] + pending[1] < 2)
                    newer = admit(1, 1522);
                @(posedge core_clk);
            end
            engine_on = 0;
            while (granted_out != 0) @(posedge core_clk);
            held = hazard_cycles;
            older = cq[3 * 1024 + cq_head[3] % 1024];
            block_fw = 1;
            grant(1);
            @(posedge core_clk);
            grant(1);
            @(posedge core_clk);
            grant(3);
            newer = admit(3, 1521);
            if (newer < 0 || f_offset[newer] != f_offset[older])
                fail("hazard case did not reuse the granted frame's space");
            cycles(1000);
            if (dut.data_room)
                fail("hazard case did not fill the data buffer");
            block_fw = 0;
            hold[1] = 0;
            hold[3] = 0;
            engine_on = 1;
            while (f_state[older] != DELIVERED || f_state[newer] < COMMITTED)
                @(posedge core_clk);
            if (hazard_cycles == held)
                fail("hazard case never held a descriptor");
            $display("hazard: new frame held %0d cycles behind the reads of the frame it overwrites",
                     hazard_cycles - held);
        end
    endtask

    // the host clears every stopped flow that holds no frame
    task automatic clear_stopped;
        integer c;
        begin
            for (c = 0; c < FLOWS; c = c + 1)
                if (stopped[c] && cq_count[c] == 0 && pending[c] == 0) begin
                    stopped[c] = 0;
                    wptr[c] = 0;
                    used[c] = 0;
                    cleared = cleared + 1;
                end
        end
    endtask

    // build a backlog on one flow, then corrupt a frame that is still in
    // the SRAM: its descriptor (word -1) or one of its data words
    integer target;

    task automatic inject(input integer f, input integer word, input [71:0] mask, input double);
        reg [19:0] address;
        begin
            hold[f] = 1;
            while (cq_count[f] < 6) begin
                if (wq_tail - wq_head < 4)
                    target = admit(f, word < 0 ? 200 : 520);
                @(posedge core_clk);
            end
            target = cq[f * 1024 + (cq_head[f] + 4) % 1024];
            address = word < 0 ? ring_addr(f, f_offset[target]) : word_addr(target, word);
            model.mem[address] = model.mem[address] ^ mask;
            if (double && word < 0)
                f_bad_desc[target] = 1;
            if (double && word >= 0)
                f_bad_data[target] = 1;
            hold[f] = 0;
            while (!(word < 0 ? f_filled[target] : f_state[target] == DELIVERED) &&
                   f_state[target] != DISCARDED)
                @(posedge core_clk);
            cycles(10);
        end
    endtask

    // A descriptor of another flow, with good check bits, is ill-formed
    // without any SECDED error.
    reg  [63:0] forged;
    wire [71:0] forged_code;

    secded72_enc forge (.data(forged), .code(forged_code));

    localparam integer WRONG_FLOW = 0, WRONG_MARK = 1, WRONG_CHECK = 2, LONG = 3;

    task automatic forge_descriptor(input integer f, input integer kind);
        reg [19:0] address;
        reg [10:0] length;
        begin
            hold[f] = 1;
            while (cq_count[f] < 6) begin
                if (wq_tail - wq_head < 4)
                    target = admit(f, 300);
                @(posedge core_clk);
            end
            target = cq[f * 1024 + (cq_head[f] + 4) % 1024];
            address = ring_addr(f, f_offset[target]);
            case (kind)
                WRONG_FLOW:  forged = descriptor(target) ^ 64'h100;
                WRONG_MARK:  forged = descriptor(target) ^ 64'h1;
                WRONG_CHECK: forged = descriptor(target) ^ (64'h1 << 61);
                default: begin
                    length = 11'd1523;
                    forged = {length[8:6] ^ length[5:3] ^ length[2:0], f_time[target], length,
                              f_flow[target][9:0], 8'hA7};
                end
            endcase
            #1;
            model.mem[address] = forged_code;
            f_bad_desc[target] = 1;
            hold[f] = 0;
            while (!f_filled[target] && f_state[target] != DISCARDED)
                @(posedge core_clk);
            cycles(10);
        end
    endtask

    task automatic check_last_error(input integer f, input [19:0] address, input [2:0] kind,
                                    input syndrome_zero);
        begin
            check_register(8'h04, {5'd0, kind, 4'd0, address}, "LAST_ERROR_ADDRESS");
            check_register(8'h05, f, "LAST_ERROR_FLOW");
            bus_read(8'h06, value);
            if (syndrome_zero ? value != 0 : value == 0 || value > 255)
                fail("LAST_ERROR_SYNDROME");
        end
    endtask

    reg  [31:0] cycles_a, words_a, cycles_b, words_b;
    real        efficiency;
    integer     start_cycle, start_qw, start_fw, start_line, start_starved, offered, phase_cycles;

    task automatic capture(output [31:0] sram_cycles, output [31:0] sram_words);
        reg [31:0] reads, writes;
        begin
            bus_write(8'h09, 32'd1);
            bus_read(8'h0A, sram_cycles);
            bus_read(8'h0B, reads);
            bus_read(8'h0C, writes);
            sram_words = reads + writes;
        end
    endtask

    task automatic load_phase(input integer kind, input [8*8-1:0] name);
        begin
            for (i = 0; i < 4; i = i + 1)
                port_next[i] = cycle + 16 + 5 * i;
            source_kind = kind;
            stall_fw = 0;
            source_on = 1;
            cycles(load_cycles / 4);
            backlog_max = 0;
            start_cycle = cycle;
            start_qw = qw_words;
            start_fw = fw_words;
            start_line = line_words;
            start_starved = line_starved;
            offered = frame_count;
            capture(cycles_a, words_a);
            cycles(load_cycles);
            capture(cycles_b, words_b);
            phase_cycles = cycle - start_cycle;
            source_on = 0;
            efficiency = (words_b - words_a) * 1.0 / (cycles_b - cycles_a);
            $display("%0s load: %0d frames in %0d cycles, words per cycle written %0.3f read %0.3f on the line %0.3f, line slots starved %0d, most words waiting %0d, SRAM words per cycle %0.3f",
                     name, frame_count - offered, phase_cycles,
                     (qw_words - start_qw) * 1.0 / phase_cycles,
                     (fw_words - start_fw) * 1.0 / phase_cycles,
                     (line_words - start_line) * 1.0 / phase_cycles,
                     line_starved - start_starved, backlog_max, efficiency);
            stall_fw = 1;
        end
    endtask

    integer spin, start_bad, start_errored;

    initial begin
        $display("options: seed %0d frames %0d load_cycles %0d reset_phase %0d",
                 seed, frames, load_cycles, reset_phase);
        spin = seed;
        void'($urandom(spin));
        #20000;
        sram_rst_n = 1;
        #3000;
        core_rst_n = 1;

        // first cycle after the core reset: direct registers at reset values
        @(negedge core_clk);
        bus_addr = 8'h00;
        bus_re   = 1;
        @(posedge core_clk);
        #1;
        bus_re   = 0;
        if (!bus_ack || bus_rdata !== 32'd0)
            fail("first register read after the core reset");

        while (!sram_ready) @(posedge core_clk);
        cycles(20);
        checking = 1;
        check_register(8'h08, 32'h3, "SRAM_STATUS");
        check_counters;

        // -------------------------------------------------------------------
        // Mixed traffic with backpressure on every port
        // -------------------------------------------------------------------
        engine_on = 1;
        source_kind = MIXED;
        source_on = 1;
        while (frame_count < frames) @(posedge core_clk);
        source_on = 0;
        drain(200000);
        $display("mixed: %0d frames admitted, %0d delivered, %0d refused for ring space", frame_count, delivered, dropped);

        hazard_case;
        drain(100000);

        // -------------------------------------------------------------------
        // Single and double errors in a descriptor and a data word
        // -------------------------------------------------------------------
        inject(0, -1, 72'h1 << 20, 0);
        expect_corrected = expect_corrected + 1;
        check_counters;
        check_last_error(0, ring_addr(0, f_offset[target]), 3'b001, 0);

        inject(1, 2, 72'h1 << 67, 0);
        expect_corrected = expect_corrected + 1;
        check_counters;
        check_last_error(1, word_addr(target, 2), 3'b001, 0);

        inject(1, 5, (72'h1 << 3) | (72'h1 << 40), 1);
        expect_uncorrectable = expect_uncorrectable + 1;
        check_counters;
        check_last_error(1, word_addr(target, 5), 3'b010, 0);

        inject(1, 64, (72'h1 << 12) | (72'h1 << 70), 1);
        expect_uncorrectable = expect_uncorrectable + 1;
        check_counters;
        check_last_error(1, word_addr(target, 64), 3'b010, 0);
        if (errored_frames != 2)
            fail("errored frame count after two double data errors");

        inject(2, -1, (72'h1 << 30) | (72'h1 << 66), 1);
        expect_descriptor = expect_descriptor + 1;
        if (!stopped[2])
            fail("double descriptor error did not stop its flow");
        check_counters;
        check_last_error(2, ring_addr(2, f_offset[target]), 3'b100, 0);

        for (i = 0; i < 4; i = i + 1) begin
            forge_descriptor(i == 0 ? 0 : 4 + i, i);
            expect_descriptor = expect_descriptor + 1;
            if (!stopped[i == 0 ? 0 : 4 + i])
                fail("ill-formed descriptor did not stop its flow");
            check_counters;
            check_last_error(i == 0 ? 0 : 4 + i, ring_addr(i == 0 ? 0 : 4 + i, f_offset[target]),
                             3'b100, 1);
        end
        drain(100000);
        clear_stopped;
        $display("errors: %0d corrected, %0d uncorrectable, %0d bad or ill-formed descriptors, %0d frames discarded",
                 expect_corrected, expect_uncorrectable, expect_descriptor, discarded);

        // -------------------------------------------------------------------
        // Full add-direction load
        // -------------------------------------------------------------------
        load_phase(MINIMUM, "minimum");
        if (backlog_max > 64)
            fail("writes fell behind four ports of minimum frames");
        if ((line_words - start_line) * 1.0 / phase_cycles < 0.305)
            fail("line payload rate not reached with minimum frames");
        drain(400000);

        load_phase(MAXIMUM, "maximum");
        if (backlog_max > 4 * 2 * 191)
            fail("writes fell behind four ports of maximum frames");
        if ((line_words - start_line) * 1.0 / phase_cycles < 0.305)
            fail("line payload rate not reached with maximum frames");
        drain(400000);
        check_counters;

        // -------------------------------------------------------------------
        // SRAM domain reset in mid-traffic
        // -------------------------------------------------------------------
        if (reset_phase) begin
            clear_stopped;
            cleared = 0;
            source_kind = MIXED;
            in_reset_window = 1;
            source_on = 1;
            cycles(3000);
            spin = 0;
            while (!(dut.reads_out > 4 && dut.w_busy) && spin < 20000) begin
                @(posedge core_clk);
                spin = spin + 1;
            end
            if (spin >= 20000)
                fail("no reads and writes in flight to reset under");
            // frames being read may come back errored
            for (i = 0; i < frame_count; i = i + 1)
                if (f_state[i] == GRANTED || (f_state[i] == COMMITTED && fetching[f_flow[i]]))
                    f_uncertain[i] = 1;
            $display("%0t SRAM domain reset with %0d reads outstanding", $time, dut.reads_out);
            start_bad = bad_fills;
            start_errored = errored_frames;
            sram_rst_n = 0;
            cycles(30);
            sram_rst_n = 1;
            while (!sram_ready) @(posedge core_clk);
            if (!dut.recover && dut.reads_out != 0)
                fail("outstanding reads left after the SRAM domain returned");
            cycles(2000);
            source_on = 0;
            drain(200000);
            // the host clears the stopped flows and traffic resumes on them
            clear_stopped;
            in_reset_window = 0;
            source_on = 1;
            cycles(3000);
            source_on = 0;
            drain(200000);
            $display("SRAM reset: %0d frames failed, %0d bad fills, %0d errored frames, %0d flows stopped and cleared",
                     failed_frames, bad_fills - start_bad, errored_frames - start_errored, cleared);
            if (failed_frames == 0)
                fail("the SRAM reset failed no frame, though one was being written");
            if (bad_fills == start_bad && errored_frames == start_errored)
                fail("no outstanding read was answered as uncorrectable");
            bus_read(8'h02, value);
            if (value < expect_descriptor)
                fail("descriptor error count fell");
        end

        // -------------------------------------------------------------------
        // End
        // -------------------------------------------------------------------
        for (i = 0; i < frame_count; i = i + 1)
            if (f_state[i] != DELIVERED && f_state[i] != DISCARDED) begin
                fail("frame neither delivered nor discarded");
                $display("    frame %0d flow %0d state %0d", i, f_flow[i], f_state[i]);
                i = frame_count;
            end
        bus_read(8'h03, value);
        if (value !== discarded)
            fail("DISCARDED_FRAMES differs from the discard events");
        errors = errors + model.errors;

        $display("frames %0d: delivered %0d, discarded %0d, refused %0d, errored %0d, model errors %0d",
                 frame_count, delivered, discarded, dropped, errored_frames, model.errors);
        if (errors == 0)
            $display("PASS qm_tb");
        else
            $display("FAIL qm_tb: %0d errors", errors);
        $finish;
    end

    // hard limit on the run
    initial begin
        #4000000000;
        fail("time limit");
        $display("FAIL qm_tb: time limit");
        $finish;
    end

endmodule
