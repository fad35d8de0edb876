// ===========================================================================
// queue_manager.v : SRAM frame rings, SECDED, commits and reads
// ===========================================================================

module queue_manager (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         qw_valid,
    output wire         qw_ready,
    input  wire [63:0]  qw_data,
    input  wire         qw_first,
    input  wire         qw_last,
    input  wire [9:0]   qw_flow,
    input  wire [10:0]  qw_length,
    input  wire [31:0]  qw_time,
    input  wire [19:0]  qw_addr,
    input  wire [19:0]  qw_base,
    input  wire [19:0]  qw_end,

    output reg          cm_valid,
    input  wire         cm_ready,
    output reg  [9:0]   cm_flow,
    output reg  [10:0]  cm_length,
    output reg  [31:0]  cm_time,

    input  wire         rr_valid,
    input  wire [9:0]   rr_flow,
    input  wire [10:0]  rr_length,
    input  wire [19:0]  rr_addr,
    input  wire [19:0]  rr_base,
    input  wire [19:0]  rr_end,
    input  wire         rr_fetch,
    input  wire [19:0]  rr_fetch_addr,

    output wire         df_valid,
    input  wire         df_ready,
    output wire [9:0]   df_flow,
    output wire [10:0]  df_length,
    output wire [31:0]  df_time,
    output wire         df_bad,

    output wire         fw_valid,
    input  wire         fw_ready,
    output wire [63:0]  fw_data,
    output wire         fw_first,
    output wire         fw_last,
    output wire [9:0]   fw_flow,
    output wire [10:0]  fw_length,
    output wire         fw_errored,

    output wire         cmd_valid,
    input  wire         cmd_ready,
    output wire         cmd_write,
    output wire [19:0]  cmd_addr,
    output wire [71:0]  cmd_data,
    input  wire         rd_valid,
    input  wire [71:0]  rd_data,
    input  wire         wr_ack,

    input  wire         sram_ready,
    input  wire         sram_idle,
    output reg          stat_capture,
    input  wire         stat_capture_done,
    input  wire [31:0]  stat_cycles,
    input  wire [31:0]  stat_read_words,
    input  wire [31:0]  stat_write_words,
    input  wire [31:0]  stat_turnarounds,

    output wire         st_valid,
    output wire [9:0]   st_flow,
    output wire [1:0]   st_kind,
    output wire [10:0]  st_length,

    input  wire         fse_st_valid,
    input  wire [1:0]   fse_st_kind,
    input  wire [10:0]  fse_st_length,

    input  wire [7:0]   bus_addr,
    input  wire [31:0]  bus_wdata,
    input  wire         bus_we,
    input  wire         bus_re,
    output reg  [31:0]  bus_rdata,
    output reg          bus_ack,

    output wire         clearing,
    output reg          uncorrectable,
    output reg          corrected
);

    // =======================================================================
    // Sizes
    // =======================================================================
    localparam [3:0]  PIPE_LIMIT   = 4'd8;    // commands between issue and cmd
    localparam [5:0]  READ_LIMIT   = 6'd32;   // reads outstanding in sram_ctrl
    localparam [9:0]  DATA_LIMIT   = 10'd512; // data words reserved in the buffer
    localparam [4:0]  FILL_LIMIT   = 5'd16;   // descriptors reserved for fills
    localparam [7:0]  MARK         = 8'hA7;

    // tag of a read: where its answer goes
    localparam T_ADDR = 0, T_LENGTH = 20, T_FLOW = 31, T_LAST = 41, T_FIRST = 42,
               T_DESC = 43, TAG_W = 44;

    // read request entry
    localparam Q_FLOW = 0, Q_LENGTH = 10, Q_ADDR = 21, Q_BASE = 41, Q_END = 61,
               Q_FETCH = 81, Q_FETCH_ADDR = 82, REQ_W = 102;

    function [19:0] next_word;
        input [19:0] addr;
        input [19:0] first;
        input [19:0] last;
        begin
            next_word = addr == last ? first : addr + 20'd1;
        end
    endfunction

    // =======================================================================
    // SRAM domain loss and recovery
    // =======================================================================
    // Every command and acknowledge in sram_ctrl is lost when the SRAM domain
    // is reset. The queue manager then answers its outstanding reads itself,
    // fails every frame not yet fully acknowledged, and issues nothing until
    // both are done.
    reg  sram_up;
    reg  recover;
    wire sram_lost    = sram_up & ~sram_ready;
    wire halt         = recover | ~sram_ready;
    wire recovered;
    wire recover_next = sram_lost | (recover & ~recovered);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_up <= 1'b0;
            recover <= 1'b0;
        end else begin
            sram_up <= sram_ready;
            recover <= recover_next;
        end
    end

    // =======================================================================
    // Read requests
    // =======================================================================
    wire [REQ_W-1:0] rq_entry    = {rr_fetch_addr, rr_fetch, rr_end, rr_base, rr_addr,
                                    rr_length, rr_flow};
    wire [7:0]       rq_words    = rr_length[10:3] + {7'd0, |rr_length[2:0]};
    wire             rq_has_data = rr_length != 11'd0;

    // The flows of queued requests that still read frame data are kept in
    // flip-flops, so a frame write can be held behind them (write hazard).
    reg  [REQ_W+8:0] req_mem [0:15];
    reg  [9:0]       req_flow [0:15];
    reg  [15:0]      req_data;
    reg  [4:0]       req_wr;
    reg  [4:0]       req_rd;

    // Requests come at most every other cycle and never more than eight
    // wait, so sixteen entries need no full flag.
    wire req_any  = req_wr != req_rd;
    wire req_push = rr_valid;
    wire req_take;

    always @(posedge clk) begin
        if (req_push) begin
            req_mem[req_wr[3:0]]  <= {rq_words == 8'd1, rq_words, rq_entry};
            req_flow[req_wr[3:0]] <= rr_flow;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_wr   <= 5'd0;
            req_rd   <= 5'd0;
            req_data <= 16'd0;
        end else begin
            if (req_push) begin
                req_wr <= req_wr + 5'd1;
                req_data[req_wr[3:0]] <= rq_has_data;
            end
            if (req_take) begin
                req_rd <= req_rd + 5'd1;
                req_data[req_rd[3:0]] <= 1'b0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Request being read
    // -----------------------------------------------------------------------
    reg         cur_more;
    reg         cur_one;
    reg  [7:0]  cur_left;
    reg         cur_first;
    reg         cur_fetch;
    reg  [9:0]  cur_flow;
    reg  [10:0] cur_length;
    reg  [19:0] cur_addr;
    reg  [19:0] cur_base;
    reg  [19:0] cur_end;
    reg  [19:0] cur_fetch_addr;

    // reserved room, with flags registered from the next counts
    reg  [3:0]  pipe_used;
    reg  [5:0]  reads_out;
    reg  [9:0]  data_used;
    reg  [4:0]  fill_used;
    reg         pipe_room;
    reg         read_room;
    reg         data_room;
    reg         fill_room;
    reg         wslot;

    wire read_want = ((cur_more & data_room) | (~cur_more & cur_fetch & fill_room))
                   & read_room & pipe_room & ~halt;

    wire issue_read      = read_want & ~wslot;
    wire issue_data_read = issue_read & cur_more;
    wire issue_desc_read = issue_read & ~cur_more;

    // The next request is taken in the cycle after the last word of the
    // current one, which keeps the issue decision off the request memory.
    assign req_take = req_any & ~cur_more & ~cur_fetch;

    wire [REQ_W+8:0] req_head   = req_mem[req_rd[3:0]];
    wire [10:0]      req_length = req_head[Q_LENGTH +: 11];
    wire [7:0]       req_words  = req_head[REQ_W +: 8];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_more  <= 1'b0;
            cur_one   <= 1'b0;
            cur_fetch <= 1'b0;
        end else if (req_take) begin
            cur_more  <= req_words != 8'd0;
            cur_one   <= req_head[REQ_W+8];
            cur_fetch <= req_head[Q_FETCH];
        end else if (issue_data_read) begin
            cur_more  <= ~cur_one;
            cur_one   <= cur_left == 8'd2;
        end else if (issue_desc_read) begin
            cur_fetch <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (req_take) begin
            cur_left       <= req_words;
            cur_first      <= 1'b1;
            cur_flow       <= req_head[Q_FLOW +: 10];
            cur_length     <= req_length;
            cur_addr       <= req_head[Q_ADDR +: 20];
            cur_base       <= req_head[Q_BASE +: 20];
            cur_end        <= req_head[Q_END +: 20];
            cur_fetch_addr <= req_head[Q_FETCH_ADDR +: 20];
        end else if (issue_data_read) begin
            cur_left  <= cur_left - 8'd1;
            cur_first <= 1'b0;
            cur_addr  <= next_word(cur_addr, cur_base, cur_end);
        end
    end

    wire [19:0]      read_addr = cur_more ? cur_addr : cur_fetch_addr;
    wire [TAG_W-1:0] read_tag  = {~cur_more, cur_first & cur_more, cur_one & cur_more,
                                  cur_flow, cur_length, read_addr};

    // =======================================================================
    // Frame writes
    // =======================================================================
    reg         w_busy;
    reg         w_sink;
    reg  [19:0] w_addr;
    reg  [19:0] w_base;
    reg  [19:0] w_end;
    reg         checked;
    reg         hazard;

    wire        commit_room;

    // descriptor word
    wire [2:0]  check      = qw_length[8:6] ^ qw_length[5:3] ^ qw_length[2:0];
    wire [63:0] descriptor = {check, qw_time, qw_length, qw_flow, MARK};
    wire [7:0]  qw_words   = qw_length[10:3] + {7'd0, |qw_length[2:0]} + 8'd1;

    // The write slot is never offered while recovering, so only sram_ready
    // is tested here.
    wire issue_desc  = wslot & sram_ready & checked & ~hazard;
    wire issue_data  = wslot & sram_ready & w_busy & ~w_sink & qw_valid;
    wire issue_write = issue_desc | issue_data;

    assign qw_ready = w_busy & (w_sink | (wslot & sram_ready));

    wire qw_take = qw_valid & qw_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_busy <= 1'b0;
            w_sink <= 1'b0;
        end else begin
            if (issue_desc)
                w_busy <= 1'b1;
            else if (qw_take & qw_last)
                w_busy <= 1'b0;

            // the rest of a frame cut by a lost SRAM domain is dropped
            if (qw_take & qw_last)
                w_sink <= 1'b0;
            else if (sram_lost & w_busy)
                w_sink <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (issue_desc) begin
            w_addr <= next_word(qw_addr, qw_base, qw_end);
            w_base <= qw_base;
            w_end  <= qw_end;
        end else if (issue_data) begin
            w_addr <= next_word(w_addr, w_base, w_end);
        end
    end

    // -----------------------------------------------------------------------
    // Write hazard
    // -----------------------------------------------------------------------
    // A grant frees its ring space at once, so a later admission can reuse
    // words whose read is still queued here. A frame's descriptor therefore
    // waits until no queued request of its flow has data words left to issue.
    // The check takes one cycle, and the first word cannot change meanwhile
    // because it is not taken before the descriptor goes. Room in the commit
    // queue is tested with it, since only a descriptor takes that room.
    wire [15:0] req_match;
    genvar s;
    generate
        for (s = 0; s < 16; s = s + 1) begin : g_match
            assign req_match[s] = req_data[s] & req_flow[s] == qw_flow;
        end
    endgenerate

    wire flow_pending = |req_match
                      | (rr_valid & rq_has_data & rr_flow == qw_flow)
                      | (cur_more & cur_flow == qw_flow);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checked <= 1'b0;
            hazard  <= 1'b0;
        end else begin
            checked <= ~w_busy & qw_valid & qw_first & ~issue_desc & commit_room;
            hazard  <= flow_pending;
        end
    end

    // =======================================================================
    // Command pipeline
    // =======================================================================
    // One command is issued per cycle, and the slot owner is decided a cycle
    // ahead, so qw_ready comes from registers alone and neither side waits
    // for the other's decision. A read request keeps the slot from the cycle
    // it is taken until its last word, because a grant has only two frames
    // of line time to be read in, and the SRAM controller turns the bus only
    // for a group of reads. Writes have the receive FIFOs behind them.
    reg         s1_valid;
    reg         s1_write;
    reg  [19:0] s1_addr;
    reg  [63:0] s1_word;
    reg         s2_valid;
    reg         s2_write;
    reg  [19:0] s2_addr;
    reg  [71:0] s2_code;
    wire [71:0] s1_code;

    wire        issue     = issue_write | issue_read;
    wire        read_ends = issue_read & (~cur_more | (cur_one & ~cur_fetch));
    wire        cmd_take  = cmd_valid & cmd_ready;
    wire [3:0]  pipe_kept = pipe_used - {3'd0, cmd_take};
    wire        pipe_open = issue ? pipe_kept < PIPE_LIMIT - 4'd1 : pipe_kept < PIPE_LIMIT;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid  <= 1'b0;
            s2_valid  <= 1'b0;
            pipe_used <= 4'd0;
            pipe_room <= 1'b1;
            wslot     <= 1'b0;
        end else if (recover) begin
            s1_valid  <= 1'b0;
            s2_valid  <= 1'b0;
            pipe_used <= 4'd0;
            pipe_room <= 1'b1;
            wslot     <= ~recover_next;
        end else begin
            s1_valid  <= issue;
            s2_valid  <= s1_valid;
            pipe_used <= issue ? pipe_kept + 4'd1 : pipe_kept;
            pipe_room <= pipe_open;
            wslot     <= pipe_open & ~(read_want & ~read_ends) & ~req_take & ~sram_lost;
        end
    end

    always @(posedge clk) begin
        s1_write <= issue_write;
        s1_addr  <= issue_desc ? qw_addr : issue_data ? w_addr : read_addr;
        s1_word  <= issue_desc ? descriptor : qw_data;
        s2_write <= s1_write;
        s2_addr  <= s1_addr;
        s2_code  <= s1_code;
    end

    secded72_enc encoder (.data(s1_word), .code(s1_code));

    // Commands leave only from the queue's output register, so cmd_valid
    // never depends on cmd_ready. The gate on commands is a register, one
    // cycle behind sram_ready. That is safe because sram_ctrl drops cmd_ready
    // as its domain enters reset, two cycles before sram_ready falls.
    wire        out_valid;
    wire [92:0] out_command;
    reg         cmd_open;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            cmd_open <= 1'b0;
        else
            cmd_open <= ~recover_next & sram_ready;

    qm_fifo #(.WIDTH(93), .DEPTH_LOG2(3)) command_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .flush     (recover),
        .in_valid  (s2_valid),
        .in_ready  (),
        .in_data   ({s2_write, s2_addr, s2_code}),
        .out_valid (out_valid),
        .out_ready (cmd_ready & cmd_open),
        .out_data  (out_command),
        .level     (),
        .empty     ()
    );

    assign cmd_valid = cmd_open & out_valid;
    assign cmd_write = out_command[92];
    assign cmd_addr  = out_command[91:72];
    assign cmd_data  = out_command[71:0];

    // =======================================================================
    // Read answers
    // =======================================================================
    wire             tag_valid;
    wire [TAG_W-1:0] tag;
    wire             synthetic = recover & tag_valid & ~rd_valid;
    wire             answer    = rd_valid | synthetic;

    qm_fifo #(.WIDTH(TAG_W), .DEPTH_LOG2(5)) tag_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .in_valid  (issue_read),
        .in_ready  (),
        .in_data   (read_tag),
        .out_valid (tag_valid),
        .out_ready (answer),
        .out_data  (tag),
        .level     (),
        .empty     ()
    );

    // -----------------------------------------------------------------------
    // Decode, in two stages
    // -----------------------------------------------------------------------
    // A lost read is answered with the all-zero word, which the inverted
    // check bits make uncorrectable.
    wire [71:0]      answer_code = rd_data & {72{rd_valid}};
    reg              r2_valid;
    reg  [63:0]      r2_word;
    reg  [7:0]       r2_syndrome;
    reg  [TAG_W-1:0] r2_tag;
    reg              r3_valid;
    reg  [63:0]      r3_word;
    reg  [7:0]       r3_syndrome;
    reg              r3_corrected;
    reg              r3_uncorrectable;
    reg  [TAG_W-1:0] r3_tag;

    wire [7:0]       syndrome;
    wire [63:0]      fixed;
    wire             fixed_single;
    wire             fixed_double;

    secded72_syndrome syndrome_check (.code(answer_code), .syndrome(syndrome));
    secded72_correct correction (.code_data(r2_word), .syndrome(r2_syndrome), .data(fixed),
                                 .corrected(fixed_single), .uncorrectable(fixed_double));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r2_valid <= 1'b0;
            r3_valid <= 1'b0;
        end else begin
            r2_valid <= answer;
            r3_valid <= r2_valid;
        end
    end

    always @(posedge clk) begin
        r2_word          <= answer_code[63:0];
        r2_syndrome      <= syndrome;
        r2_tag           <= tag;
        r3_word          <= fixed;
        r3_syndrome      <= r2_syndrome;
        r3_corrected     <= fixed_single;
        r3_uncorrectable <= fixed_double;
        r3_tag           <= r2_tag;
    end

    wire r3_desc = r3_tag[T_DESC];

    // -----------------------------------------------------------------------
    // Descriptor checks
    // -----------------------------------------------------------------------
    wire [10:0] d_length = r3_word[28:18];
    wire        d_mark   = r3_word[7:0] == MARK;
    wire        d_flow   = r3_word[17:8] == r3_tag[T_FLOW +: 10];
    wire        d_check  = r3_word[63:61] == (d_length[8:6] ^ d_length[5:3] ^ d_length[2:0]);
    wire        d_range  = d_length >= 11'd64 & d_length <= 11'd1522;

    reg         r4_valid;
    reg         r4_bad;
    reg  [9:0]  r4_flow;
    reg  [10:0] r4_length;
    reg  [31:0] r4_time;
    reg  [19:0] r4_addr;
    reg  [7:0]  r4_syndrome;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            r4_valid <= 1'b0;
        else
            r4_valid <= r3_valid & r3_desc;

    always @(posedge clk) begin
        r4_bad      <= r3_uncorrectable | ~d_mark | ~d_flow | ~d_check | ~d_range;
        r4_flow     <= r3_tag[T_FLOW +: 10];
        r4_length   <= d_length;
        r4_time     <= r3_word[60:29];
        r4_addr     <= r3_tag[T_ADDR +: 20];
        r4_syndrome <= r3_syndrome;
    end

    // =======================================================================
    // Frame words to the encapsulator
    // =======================================================================
    // The errored flag is gathered before the buffer, so the last word of a
    // frame carries it for the whole frame and leaves the block RAM without
    // further logic. A frame's data words answer back to back.
    reg         frame_errored;

    wire        data_answer  = r3_valid & ~r3_desc;
    wire        errored_here = frame_errored | r3_uncorrectable;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            frame_errored <= 1'b0;
        else if (data_answer)
            frame_errored <= ~r3_tag[T_LAST] & errored_here;

    wire        buffer_valid;
    wire [87:0] buffer_word;
    reg         pipe_valid;
    reg  [87:0] pipe_word;
    reg         skid_valid;
    reg  [87:0] skid_word;
    reg         frame_valid;
    reg  [87:0] frame_word;

    qm_fifo #(.WIDTH(88), .DEPTH_LOG2(9)) data_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .in_valid  (data_answer),
        .in_ready  (),
        .in_data   ({r3_tag[T_FLOW +: 10], r3_tag[T_LENGTH +: 11], errored_here,
                     r3_tag[T_LAST], r3_tag[T_FIRST], r3_word}),
        .out_valid (buffer_valid),
        .out_ready (~skid_valid),
        .out_data  (buffer_word),
        .level     (),
        .empty     ()
    );

    // -----------------------------------------------------------------------
    // Output stage
    // -----------------------------------------------------------------------
    // The block RAM output goes into the pipe register without any logic,
    // because its clock to output (4.1 to 4.3 ns) leaves no room for a
    // multiplexer and a second route at 167 MHz. The pipe and the buffer
    // advance together while the skid register is empty.
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            pipe_valid <= 1'b0;
        else if (!skid_valid)
            pipe_valid <= buffer_valid;

    always @(posedge clk)
        if (!skid_valid)
            pipe_word <= buffer_word;

    // fw_* leave from registers and fw_ready ends in register enables. The
    // skid register takes the word that arrives while the output is held, so
    // the pipe is stopped by a register alone and a word can still leave in
    // every cycle.
    wire pipe_take  = pipe_valid & ~skid_valid;
    wire frame_free = ~frame_valid | fw_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_valid <= 1'b0;
            skid_valid  <= 1'b0;
        end else if (frame_free) begin
            frame_valid <= skid_valid | pipe_take;
            skid_valid  <= 1'b0;
        end else if (pipe_take) begin
            skid_valid  <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (frame_free)
            frame_word <= skid_valid ? skid_word : pipe_word;
        if (!skid_valid)
            skid_word <= pipe_word;
    end

    assign fw_valid   = frame_valid;
    assign fw_data    = frame_word[63:0];
    assign fw_first   = frame_word[64];
    assign fw_last    = frame_word[65];
    assign fw_errored = frame_word[66];
    assign fw_length  = frame_word[77:67];
    assign fw_flow    = frame_word[87:78];

    wire fw_take = fw_valid & fw_ready;

    // =======================================================================
    // Commits
    // =======================================================================
    wire        head_valid;
    wire [60:0] head;
    wire [5:0]  commits_held;
    reg  [12:0] acked;
    reg  [5:0]  marked;
    reg         fail_fill;
    reg         fail_ready;

    wire [9:0]  head_flow   = head[9:0];
    wire [10:0] head_length = head[20:10];
    wire [31:0] head_time   = head[52:21];
    wire [7:0]  head_words  = head[60:53];

    // The acknowledge test is registered and void in the cycle after a pop,
    // which allows one commit in two cycles, as many as the engine takes.
    // A commit is popped only once the one before has been taken, so
    // cm_ready from the engine ends in the cm_valid register. The refill
    // owns every other cycle of the engine, so the wait costs no rate.
    reg  head_checked;
    reg  head_acked;

    wire cm_free     = ~cm_valid;
    wire commit_done = head_acked & cm_free & ~fail_fill & ~fail_ready;
    wire commit_fail = head_valid & cm_free & fail_ready;
    wire commit_pop  = commit_done | commit_fail;

    qm_fifo #(.WIDTH(61), .DEPTH_LOG2(5)) commit_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .in_valid  (issue_desc),
        .in_ready  (commit_room),
        .in_data   ({qw_words, qw_time, qw_length, qw_flow}),
        .out_valid (head_valid),
        .out_ready (commit_pop),
        .out_data  (head),
        .level     (commits_held),
        .empty     ()
    );

    // A frame failed by a lost SRAM domain first stops its flow with a bad
    // fill and only then is committed, so the stopped flow discards it.
    wire fail_start = head_checked & ~head_acked & marked != 6'd0 & ~w_sink & ~cm_valid
                    & ~fail_fill & ~fail_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cm_valid     <= 1'b0;
            head_checked <= 1'b0;
            head_acked   <= 1'b0;
            acked        <= 13'd0;
            marked       <= 6'd0;
            fail_fill    <= 1'b0;
            fail_ready   <= 1'b0;
        end else begin
            if (commit_pop)
                cm_valid <= 1'b1;
            else if (cm_ready)
                cm_valid <= 1'b0;

            head_checked <= head_valid & ~commit_pop;
            head_acked   <= head_valid & ~commit_pop & acked >= {5'd0, head_words};

            if (commit_fail)
                acked <= 13'd0;
            else
                acked <= acked + {12'd0, wr_ack} - (commit_done ? {5'd0, head_words} : 13'd0);

            if (sram_lost)
                marked <= commits_held - {5'd0, commit_pop};
            else if (commit_pop & marked != 6'd0)
                marked <= marked - 6'd1;

            if (fail_start)
                fail_fill <= 1'b1;
            else if (df_ready)
                fail_fill <= 1'b0;

            if (fail_fill & df_ready)
                fail_ready <= 1'b1;
            else if (commit_fail)
                fail_ready <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (commit_pop) begin
            cm_flow   <= head_flow;
            cm_length <= head_length;
            cm_time   <= head_time;
        end
    end

    // =======================================================================
    // Descriptor fills
    // =======================================================================
    wire        fill_valid;
    wire [53:0] fill;
    wire        fill_take = fill_valid & df_ready & ~fail_fill;

    qm_fifo #(.WIDTH(54), .DEPTH_LOG2(4)) fill_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .in_valid  (r4_valid),
        .in_ready  (),
        .in_data   ({r4_bad, r4_time, r4_length, r4_flow}),
        .out_valid (fill_valid),
        .out_ready (df_ready & ~fail_fill),
        .out_data  (fill),
        .level     (),
        .empty     ()
    );

    assign df_valid  = fail_fill | fill_valid;
    assign df_flow   = fail_fill ? head_flow   : fill[9:0];
    assign df_length = fail_fill ? head_length : fill[20:10];
    assign df_time   = fail_fill ? head_time   : fill[52:21];
    assign df_bad    = fail_fill | fill[53];

    // =======================================================================
    // Reserved room
    // =======================================================================
    // Each count is formed without this cycle's issue, and the issue only
    // selects between two results, since it arrives late in the cycle. A
    // frame word taken by the encapsulator frees its room a cycle later,
    // because fw_ready comes from across the die.
    reg        fw_taken;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            fw_taken <= 1'b0;
        else
            fw_taken <= fw_take;

    wire [5:0] reads_kept = reads_out - {5'd0, answer};
    wire [9:0] data_kept  = data_used - {9'd0, fw_taken};
    wire [4:0] fill_kept  = fill_used - {4'd0, fill_take};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reads_out <= 6'd0;
            data_used <= 10'd0;
            fill_used <= 5'd0;
            read_room <= 1'b1;
            data_room <= 1'b1;
            fill_room <= 1'b1;
        end else begin
            reads_out <= issue_read      ? reads_kept + 6'd1  : reads_kept;
            data_used <= issue_data_read ? data_kept  + 10'd1 : data_kept;
            fill_used <= issue_desc_read ? fill_kept  + 5'd1  : fill_kept;
            read_room <= issue_read      ? reads_kept < READ_LIMIT - 6'd1 : reads_kept < READ_LIMIT;
            data_room <= issue_data_read ? data_kept  < DATA_LIMIT - 10'd1 : data_kept < DATA_LIMIT;
            fill_room <= issue_desc_read ? fill_kept  < FILL_LIMIT - 5'd1 : fill_kept < FILL_LIMIT;
        end
    end

    assign recovered = sram_ready & reads_out == 6'd0 & marked == 6'd0 & ~w_sink
                     & ~fail_fill & ~fail_ready;

    // =======================================================================
    // Error counters
    // =======================================================================
    reg  [31:0] corrected_count;
    reg  [31:0] uncorrectable_count;
    reg  [31:0] descriptor_count;
    reg  [31:0] discarded_count;
    reg  [19:0] last_addr;
    reg  [2:0]  last_kind;
    reg  [9:0]  last_flow;
    reg  [7:0]  last_syndrome;

    wire data_error = data_answer & r3_uncorrectable;
    wire fixed_word = r3_valid & r3_corrected;
    wire desc_error = r4_valid & r4_bad;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corrected_count     <= 32'd0;
            uncorrectable_count <= 32'd0;
            descriptor_count    <= 32'd0;
            discarded_count     <= 32'd0;
            last_addr           <= 20'd0;
            last_kind           <= 3'd0;
            last_flow           <= 10'd0;
            last_syndrome       <= 8'd0;
            corrected           <= 1'b0;
            uncorrectable       <= 1'b0;
        end else begin
            corrected     <= fixed_word;
            uncorrectable <= data_error;

            if (fixed_word)
                corrected_count <= corrected_count + 32'd1;
            if (data_error)
                uncorrectable_count <= uncorrectable_count + 32'd1;
            if (desc_error)
                descriptor_count <= descriptor_count + 32'd1;
            if (fse_st_valid & fse_st_kind == 2'd3)
                discarded_count <= discarded_count + {21'd0, fse_st_length};

            // the word in stage 3 is younger than the descriptor in stage 4
            if (fixed_word | data_error) begin
                last_addr     <= r3_tag[T_ADDR +: 20];
                last_kind     <= {1'b0, data_error, fixed_word};
                last_flow     <= r3_tag[T_FLOW +: 10];
                last_syndrome <= r3_syndrome;
            end else if (desc_error) begin
                last_addr     <= r4_addr;
                last_kind     <= 3'b100;
                last_flow     <= r4_flow;
                last_syndrome <= r4_syndrome;
            end
        end
    end

    // =======================================================================
    // Register bus
    // =======================================================================
    reg capture_wait;

    wire queue_idle = sram_idle & pipe_used == 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_ack      <= 1'b0;
            bus_rdata    <= 32'd0;
            stat_capture <= 1'b0;
            capture_wait <= 1'b0;
        end else begin
            bus_ack      <= 1'b0;
            bus_rdata    <= 32'd0;
            stat_capture <= 1'b0;

            if (bus_re) begin
                bus_ack <= 1'b1;
                case (bus_addr)
                    8'h00:   bus_rdata <= corrected_count;
                    8'h01:   bus_rdata <= uncorrectable_count;
                    8'h02:   bus_rdata <= descriptor_count;
                    8'h03:   bus_rdata <= discarded_count;
                    8'h04:   bus_rdata <= {5'd0, last_kind, 4'd0, last_addr};
                    8'h05:   bus_rdata <= {22'd0, last_flow};
                    8'h06:   bus_rdata <= {24'd0, last_syndrome};
                    8'h08:   bus_rdata <= {30'd0, queue_idle, sram_ready};
                    8'h0A:   bus_rdata <= stat_cycles;
                    8'h0B:   bus_rdata <= stat_read_words;
                    8'h0C:   bus_rdata <= stat_write_words;
                    8'h0D:   bus_rdata <= stat_turnarounds;
                    default: bus_rdata <= 32'd0;
                endcase
            end else if (bus_we) begin
                if (bus_addr == 8'h09) begin
                    stat_capture <= 1'b1;
                    capture_wait <= 1'b1;
                end else begin
                    bus_ack <= 1'b1;
                end
            end

            // a capture is acknowledged once the copies are taken
            if (capture_wait & stat_capture_done) begin
                capture_wait <= 1'b0;
                bus_ack      <= 1'b1;
            end
        end
    end

    // =======================================================================
    // Unused outputs
    // =======================================================================
    // Every per-flow event of this unit is counted by the flow state engine,
    // so the statistics port is idle, and there is no table to clear.
    assign st_valid  = 1'b0;
    assign st_flow   = 10'd0;
    assign st_kind   = 2'd0;
    assign st_length = 11'd0;
    assign clearing  = 1'b0;

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, bus_wdata};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
