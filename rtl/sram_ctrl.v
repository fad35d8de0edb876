// ===========================================================================
// sram_ctrl.v : 1M x 72 pipelined SRAM controller with burst grouping
// ===========================================================================

module sram_ctrl #(
    parameter        CMD_DEPTH_LOG2   = 4,
    parameter        READ_DEPTH_LOG2  = 5,
    parameter        QUEUE_DEPTH_LOG2 = 4,
    parameter        MIN_BURST        = 8,
    parameter        AGE_LIMIT        = 32,
    parameter        RD_PHASE_STEPS   = 45,
    parameter        READ_CYCLES      = 4,
    parameter [19:0] DUMMY_ADDR       = 20'hFFFFF,
    parameter        PIO_PRIMITIVES   = 1
) (
    // core side
    input  wire        core_clk,
    input  wire        core_rst_n,

    input  wire        cmd_valid,
    output wire        cmd_ready,
    input  wire        cmd_write,
    input  wire [19:0] cmd_addr,
    input  wire [71:0] cmd_data,

    output wire        rd_valid,
    output wire [71:0] rd_data,
    output wire        wr_ack,

    output wire        sram_ready,
    output wire        sram_idle,
    input  wire        stat_capture,
    output reg         stat_capture_done,
    output wire [31:0] stat_cycles,
    output wire [31:0] stat_read_words,
    output wire [31:0] stat_write_words,
    output wire [31:0] stat_turnarounds,

    // SRAM side
    input  wire        sram_clk,
    input  wire        sram_rd_clk,
    input  wire        sram_rst_n,

    output wire        sram_ck,
    output wire [19:0] sram_a,
    output wire        sram_we_n,
    inout  wire [71:0] sram_dq
);

    localparam DEPTH      = 1 << QUEUE_DEPTH_LOG2;
    localparam L          = QUEUE_DEPTH_LOG2;
    localparam BURST_BITS = $clog2(MIN_BURST + 1);

    // =======================================================================
    // Resets
    // =======================================================================

    // Both sides of the controller are held while either domain is in
    // reset, released in their own clocks like the crossing FIFOs. Every
    // reset here is synchronous, assertion included, so no register that
    // feeds a pin can see a reset edge inside its setup window.
    //
    // The queues are flushed while either domain is in reset. The pins and
    // the turnaround state follow the SRAM domain alone, three edges behind
    // the flush, so the last write before a reset still gets its turnaround
    // cycle before WE_N is held high.
    /* verilator lint_off SYNCASYNCNET */
    wire both_rst_n = core_rst_n & sram_rst_n;
    /* verilator lint_on SYNCASYNCNET */
    wire core_ready;
    wire queue_sync_n;
    wire bus_sync_n;

    sync_bits #(.WIDTH(1)) core_reset_sync (.clk(core_clk), .d(both_rst_n), .q(core_ready));
    sync_bits #(.WIDTH(2)) sram_reset_sync (.clk(sram_clk), .d({both_rst_n, sram_rst_n}),
                                            .q({queue_sync_n, bus_sync_n}));

    /* verilator lint_off PROCASSINIT */
    reg [2:0] bus_delay = 3'd0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge sram_clk)
        bus_delay <= {bus_delay[1:0], bus_sync_n};

    wire bus_rst_n   = bus_delay[2];
    wire queue_rst_n = queue_sync_n & bus_rst_n;

    assign sram_ready = core_ready;

    // =======================================================================
    // Crossing FIFOs
    // =======================================================================

    wire        fifo_valid;
    wire        fifo_ready;
    wire [92:0] fifo_data;

    cdc_fifo #(.WIDTH(93), .DEPTH_LOG2(CMD_DEPTH_LOG2)) cmd_fifo (
        .wr_clk   (core_clk),
        .wr_rst_n (core_rst_n),
        .wr_valid (cmd_valid),
        .wr_ready (cmd_ready),
        .wr_data  ({cmd_write, cmd_addr, cmd_data}),
        .rd_clk   (sram_clk),
        .rd_rst_n (sram_rst_n),
        .rd_valid (fifo_valid),
        .rd_ready (fifo_ready),
        .rd_data  (fifo_data)
    );

    wire        read_push;
    wire [71:0] read_word;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        read_room;
    /* verilator lint_on UNUSEDSIGNAL */

    // The queue manager holds no more reads outstanding than this FIFO
    // has entries, so the SRAM side never waits on read_room.
    cdc_fifo #(.WIDTH(72), .DEPTH_LOG2(READ_DEPTH_LOG2)) read_fifo (
        .wr_clk   (sram_clk),
        .wr_rst_n (sram_rst_n),
        .wr_valid (read_push),
        .wr_ready (read_room),
        .wr_data  (read_word),
        .rd_clk   (core_clk),
        .rd_rst_n (core_rst_n),
        .rd_valid (rd_valid),
        .rd_ready (1'b1),
        .rd_data  (rd_data)
    );

    // =======================================================================
    // Dispatch into the read and write queues
    // =======================================================================

    // Two-entry buffer after the command FIFO. Its ready is a register, so
    // the FIFO's read pointer logic sees no dispatch logic in front of it,
    // and it stays low while the queues are held in reset.
    // The head entry loads whenever it is taken or empty, which keeps its
    // wide load enable at one gate from registers.
    reg  [92:0] skid_data [0:1];
    reg  [1:0]  skid_count;
    reg         skid_full;
    reg         skid_empty;
    wire        fifo_take;

    wire        skid_push = fifo_valid & ~skid_full;
    wire        skid_pop  = fifo_take & ~skid_empty;
    wire [1:0]  skid_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

    assign fifo_ready = ~skid_full;

    always @(posedge sram_clk) begin
        if (!queue_rst_n) begin
            skid_count <= 2'd0;
            skid_full  <= 1'b1;
            skid_empty <= 1'b1;
        end else begin
            skid_count <= skid_next;
            skid_full  <= skid_next == 2'd2;
            skid_empty <= skid_next == 2'd0;
        end
    end

    always @(posedge sram_clk) begin
        if (fifo_take | skid_empty)
            skid_data[0] <= skid_full ? skid_data[1] : fifo_data;
        if (skid_push & (skid_count == 2'd1) & ~fifo_take)
            skid_data[1] <= fifo_data;
    end

    wire        cmd_waiting = ~skid_empty;
    wire [92:0] fifo_cmd    = skid_data[0];
    wire        fifo_write  = fifo_cmd[92];
    wire [19:0] fifo_addr   = fifo_cmd[91:72];

    reg         disp_valid;
    reg         disp_write;
    reg  [19:0] disp_addr;
    reg  [71:0] disp_data;

    reg  [19:0]  rq_addr    [0:DEPTH-1];
    reg  [L:0]   rq_barrier [0:DEPTH-1];
    reg  [DEPTH-1:0] rq_valid;
    reg  [DEPTH-1:0] rq_blocked;
    reg  [L:0]   r_enq;
    reg  [L:0]   r_iss;
    reg  [L:0]   r_count;
    reg          r_room;
    reg  [DEPTH-1:0] r_head;

    reg  [19:0]  wq_addr    [0:DEPTH-1];
    reg  [L:0]   wq_barrier [0:DEPTH-1];
    reg  [71:0]  wq_data    [0:DEPTH-1];
    reg  [DEPTH-1:0] wq_valid;
    reg  [DEPTH-1:0] wq_blocked;
    reg  [L:0]   w_enq;
    reg  [L:0]   w_iss;
    reg  [L:0]   w_count;
    reg          w_room;
    reg  [DEPTH-1:0] w_head;

    wire enq_read  = disp_valid & ~disp_write & r_room;
    wire enq_write = disp_valid &  disp_write & w_room;
    wire disp_go   = enq_read | enq_write;

    assign fifo_take = ~disp_valid | (disp_write ? w_room : r_room);

    // Address match against both queues, registered with the command. The
    // command in the dispatch register is compared as well, because it
    // enters its queue in the same cycle. Entries issued while a command
    // waits here only make the match more cautious.
    reg [DEPTH-1:0] disp_hit_read;
    reg [DEPTH-1:0] disp_hit_write;
    reg             disp_previous;
    wire [DEPTH-1:0] hit_read;
    wire [DEPTH-1:0] hit_write;

    // The two-bit slices are kept so the comparison maps as a tree rather
    // than a chain.
    genvar h;
    generate
        for (h = 0; h < DEPTH; h = h + 1) begin : match
            (* keep *) wire [9:0] read_slice;
            (* keep *) wire [9:0] write_slice;
            genvar b;
            for (b = 0; b < 10; b = b + 1) begin : slice
                assign read_slice[b]  = rq_addr[h][2*b +: 2] == fifo_addr[2*b +: 2];
                assign write_slice[b] = wq_addr[h][2*b +: 2] == fifo_addr[2*b +: 2];
            end
            assign hit_read[h]  = rq_valid[h] & (&read_slice);
            assign hit_write[h] = wq_valid[h] & (&write_slice);
        end
    endgenerate

    always @(posedge sram_clk) begin
        if (!queue_rst_n) begin
            disp_valid     <= 1'b0;
            disp_hit_read  <= {DEPTH{1'b0}};
            disp_hit_write <= {DEPTH{1'b0}};
            disp_previous  <= 1'b0;
        end else if (fifo_take) begin
            disp_valid     <= cmd_waiting;
            disp_hit_read  <= hit_read;
            disp_hit_write <= hit_write;
            disp_previous  <= disp_go & (disp_write != fifo_write) & (disp_addr == fifo_addr);
        end
    end

    always @(posedge sram_clk) begin
        if (fifo_take) begin
            disp_write <= fifo_write;
            disp_addr  <= fifo_addr;
            disp_data  <= fifo_cmd[71:0];
        end
    end

    // The match is registered as the command enters its queue. The entry is
    // queued as blocked and corrected in the next cycle, in which it can only
    // be ready if its barrier has already been reached.
    reg             read_entered;
    reg             write_entered;
    reg [DEPTH-1:0] read_entry;
    reg [DEPTH-1:0] write_entry;
    reg             read_match;
    reg             write_match;

    // An entry is ready when queued and not waiting for its barrier. The
    // flag is a register of its own, taken from the next-state values.
    reg [DEPTH-1:0] rq_release;
    reg [DEPTH-1:0] wq_release;
    reg [DEPTH-1:0] r_next;
    reg [DEPTH-1:0] w_next;
    reg [DEPTH-1:0] r_tail;
    reg [DEPTH-1:0] w_tail;

    reg  [DEPTH-1:0] r_ready;
    reg  [DEPTH-1:0] w_ready;

    // =======================================================================
    // Issue decision
    // =======================================================================

    // The SRAM drives every slot that is not a write, because its enables
    // and OE are tied. A change between a read or idle slot and a write
    // slot therefore gets one dummy write to DUMMY_ADDR with the drivers
    // off, which leaves that slot undriven by both sides.
    //
    // The bus turns to a direction only when that direction has MIN_BURST
    // commands queued, its head has waited AGE_LIMIT cycles, or the other
    // direction's head waits for it at a barrier. The direction
    // holding the bus keeps it until it has issued MIN_BURST words and the
    // other direction qualifies, or until it has nothing to issue.
    /* verilator lint_off PROCASSINIT */
    reg                  kind_read  = 1'b0;
    reg                  kind_write = 1'b0;
    reg                  kind_dummy = 1'b0;
    /* verilator lint_on PROCASSINIT */
    reg                  dir_write;
    reg                  last_read;
    reg                  last_write;

    // Decision inputs are registered from next-state values, so the
    // decision is two LUT levels deep.
    reg r_go;
    reg w_go;
    reg r_keep;
    reg w_keep;

    wire want_read  = dir_write ? r_go & ~w_keep : r_keep;
    wire want_write = dir_write ? w_keep : w_go & ~r_keep;

    (* keep *) wire issue_write = want_write & ~last_read;
    (* keep *) wire issue_read  = want_read & ~last_write;
    wire issue_dummy = want_write ? last_read : last_write;
    wire issue_idle  = ~want_write & ~want_read & ~last_write;

    always @(posedge sram_clk) begin
        if (!bus_rst_n) begin
            dir_write  <= 1'b0;
            last_read  <= 1'b1;
            last_write <= 1'b0;
        end else begin
            last_read  <= issue_read | issue_idle;
            last_write <= issue_write;
            if (issue_dummy | issue_read | issue_write)
                dir_write <= want_write;
        end
    end

    // -----------------------------------------------------------------------
    // Burst count
    // -----------------------------------------------------------------------

    // Words are counted from the registered issue, so a burst can run one
    // word past MIN_BURST.
    reg [BURST_BITS-1:0] burst;
    reg                  burst_write;
    reg                  burst_done;

    wire                  burst_word = kind_read | kind_write;
    wire                  same_run   = kind_write == burst_write && burst != 0;
    wire [BURST_BITS-1:0] burst_next = kind_dummy  ? {BURST_BITS{1'b0}} :
                                       !burst_word ? burst :
                                       !same_run   ? 1 :
                                       burst_done  ? burst : burst + 1'b1;
    wire                  burst_done_next = burst_next >= MIN_BURST;

    always @(posedge sram_clk) begin
        if (!bus_rst_n) begin
            burst       <= {BURST_BITS{1'b0}};
            burst_write <= 1'b0;
            burst_done  <= 1'b0;
        end else begin
            burst      <= burst_next;
            burst_done <= burst_done_next;
            if (burst_word)
                burst_write <= kind_write;
        end
    end

    // -----------------------------------------------------------------------
    // Turn qualification and decision inputs
    // -----------------------------------------------------------------------

    localparam AGE_BITS = $clog2(AGE_LIMIT + 1);

    reg [AGE_BITS-1:0] r_wait;
    reg [AGE_BITS-1:0] w_wait;

    // The kept nets hold everything that does not depend on this cycle's
    // issue, so synthesis places the issue select last.
    (* keep *) wire r_ok_stay  = |(r_ready & r_head);
    (* keep *) wire r_ok_move  = |(r_ready & r_next);
    (* keep *) wire w_ok_stay  = |(w_ready & w_head);
    (* keep *) wire w_ok_move  = |(w_ready & w_next);
    // A head that waits for a barrier lets the other direction turn. The
    // flag is a cycle late, which only delays that turn.
    reg r_head_waits;
    reg w_head_waits;
    (* keep *) wire r_turn_next  = r_count >= MIN_BURST || r_wait == AGE_LIMIT || w_head_waits;
    (* keep *) wire w_turn_next  = w_count >= MIN_BURST || w_wait == AGE_LIMIT || r_head_waits;
    (* keep *) wire r_yield    = burst_done_next & w_turn_next;
    (* keep *) wire w_yield    = burst_done_next & r_turn_next;

    wire r_ok_next = issue_read  ? r_ok_move : r_ok_stay;
    wire w_ok_next = issue_write ? w_ok_move : w_ok_stay;

    always @(posedge sram_clk) begin
        if (!queue_rst_n) begin
            r_wait <= {AGE_BITS{1'b0}};
            w_wait <= {AGE_BITS{1'b0}};
            r_head_waits <= 1'b0;
            w_head_waits <= 1'b0;
            r_go   <= 1'b0;
            w_go   <= 1'b0;
            r_keep <= 1'b0;
            w_keep <= 1'b0;
        end else begin
            if (r_count == 0 || kind_read)
                r_wait <= {AGE_BITS{1'b0}};
            else if (r_wait != AGE_LIMIT)
                r_wait <= r_wait + 1'b1;
            if (w_count == 0 || kind_write)
                w_wait <= {AGE_BITS{1'b0}};
            else if (w_wait != AGE_LIMIT)
                w_wait <= w_wait + 1'b1;

            r_head_waits <= |(rq_valid & ~r_ready & r_head);
            w_head_waits <= |(wq_valid & ~w_ready & w_head);

            r_go   <= r_ok_next & r_turn_next;
            w_go   <= w_ok_next & w_turn_next;
            r_keep <= r_ok_next & ~(w_ok_next & r_yield);
            w_keep <= w_ok_next & ~(r_ok_next & w_yield);
        end
    end

    // =======================================================================
    // Queue state
    // =======================================================================

    // Barrier rule: a command whose address matches a queued command of the
    // other direction waits until every command of that direction queued
    // before it has been issued. Barrier values are issue counts. The
    // comparison is registered, so an entry is released one cycle after the
    // other issue count reaches its barrier.
    reg [DEPTH-1:0] rq_valid_next;
    reg [DEPTH-1:0] rq_blocked_next;
    reg [DEPTH-1:0] rq_release_next;
    reg [DEPTH-1:0] wq_valid_next;
    reg [DEPTH-1:0] wq_blocked_next;
    reg [DEPTH-1:0] wq_release_next;
    integer e;

    always @(*) begin
        for (e = 0; e < DEPTH; e = e + 1) begin
            if (enq_read & r_tail[e]) begin
                rq_valid_next[e]   = 1'b1;
                rq_blocked_next[e] = 1'b1;
                rq_release_next[e] = 1'b0;
            end else begin
                rq_valid_next[e]   = rq_valid[e] & ~(issue_read & r_head[e]);
                rq_blocked_next[e] = (read_entered & read_entry[e] ? read_match : rq_blocked[e])
                                     & ~rq_release[e];
                rq_release_next[e] = rq_barrier[e] == w_iss;
            end
            if (enq_write & w_tail[e]) begin
                wq_valid_next[e]   = 1'b1;
                wq_blocked_next[e] = 1'b1;
                wq_release_next[e] = 1'b0;
            end else begin
                wq_valid_next[e]   = wq_valid[e] & ~(issue_write & w_head[e]);
                wq_blocked_next[e] = (write_entered & write_entry[e] ? write_match : wq_blocked[e])
                                     & ~wq_release[e];
                wq_release_next[e] = wq_barrier[e] == r_iss;
            end
        end
    end

    integer entry;

    always @(posedge sram_clk) begin
        if (!queue_rst_n) begin
            rq_valid   <= {DEPTH{1'b0}};
            rq_blocked <= {DEPTH{1'b0}};
            rq_release <= {DEPTH{1'b0}};
            r_ready    <= {DEPTH{1'b0}};
            wq_valid   <= {DEPTH{1'b0}};
            wq_blocked <= {DEPTH{1'b0}};
            wq_release <= {DEPTH{1'b0}};
            w_ready    <= {DEPTH{1'b0}};
            r_enq      <= {(L+1){1'b0}};
            r_iss      <= {(L+1){1'b0}};
            r_count    <= {(L+1){1'b0}};
            r_room     <= 1'b1;
            r_head     <= {{(DEPTH-1){1'b0}}, 1'b1};
            r_next     <= {{(DEPTH-2){1'b0}}, 2'b10};
            r_tail     <= {{(DEPTH-1){1'b0}}, 1'b1};
            w_enq      <= {(L+1){1'b0}};
            w_iss      <= {(L+1){1'b0}};
            w_count    <= {(L+1){1'b0}};
            w_room     <= 1'b1;
            w_head     <= {{(DEPTH-1){1'b0}}, 1'b1};
            w_next     <= {{(DEPTH-2){1'b0}}, 2'b10};
            w_tail     <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_entered  <= 1'b0;
            write_entered <= 1'b0;
            for (entry = 0; entry < DEPTH; entry = entry + 1) begin
                rq_addr[entry] <= 20'd0;
                wq_addr[entry] <= 20'd0;
            end
        end else begin
            rq_valid   <= rq_valid_next;
            rq_blocked <= rq_blocked_next;
            rq_release <= rq_release_next;
            r_ready    <= rq_valid_next & (~rq_blocked_next | rq_release_next);
            wq_valid   <= wq_valid_next;
            wq_blocked <= wq_blocked_next;
            wq_release <= wq_release_next;
            w_ready    <= wq_valid_next & (~wq_blocked_next | wq_release_next);

            // issue
            if (issue_read) begin
                r_iss  <= r_iss + 1'b1;
                r_head <= r_next;
                r_next <= {r_next[DEPTH-2:0], r_next[DEPTH-1]};
            end
            if (issue_write) begin
                w_iss  <= w_iss + 1'b1;
                w_head <= w_next;
                w_next <= {w_next[DEPTH-2:0], w_next[DEPTH-1]};
            end

            // enqueue
            for (entry = 0; entry < DEPTH; entry = entry + 1) begin
                if (enq_read & r_tail[entry])
                    rq_addr[entry] <= disp_addr;
                if (enq_write & w_tail[entry])
                    wq_addr[entry] <= disp_addr;
            end
            read_entered  <= enq_read;
            write_entered <= enq_write;
            read_entry    <= r_tail;
            write_entry   <= w_tail;
            read_match    <= disp_previous | |disp_hit_write;
            write_match   <= disp_previous | |disp_hit_read;
            if (enq_read) begin
                r_enq  <= r_enq + 1'b1;
                r_tail <= {r_tail[DEPTH-2:0], r_tail[DEPTH-1]};
            end
            if (enq_write) begin
                w_enq  <= w_enq + 1'b1;
                w_tail <= {w_tail[DEPTH-2:0], w_tail[DEPTH-1]};
            end

            // The counts take an issue one cycle late and room ignores the
            // current issue, so both can be one entry high for a cycle. That
            // keeps the count adders off the issue path.
            r_count <= r_count + {{L{1'b0}}, enq_read} - {{L{1'b0}}, kind_read};
            w_count <= w_count + {{L{1'b0}}, enq_write} - {{L{1'b0}}, kind_write};
            r_room  <= (r_count + {{L{1'b0}}, enq_read}) < DEPTH;
            w_room  <= (w_count + {{L{1'b0}}, enq_write}) < DEPTH;
        end
    end

    always @(posedge sram_clk) begin
        if (enq_read)
            rq_barrier[r_enq[L-1:0]] <= w_enq;
        if (enq_write) begin
            wq_barrier[w_enq[L-1:0]] <= r_enq;
            wq_data[w_enq[L-1:0]]    <= disp_data;
        end
    end

    // =======================================================================
    // Issue stage
    // =======================================================================

    // The decision is registered with copies of both head entries, and the
    // pin registers load one cycle later from these registers alone.
    reg  [19:0] head_read_addr;
    reg  [19:0] head_write_addr;
    reg  [71:0] head_write_data;

    always @(posedge sram_clk) begin
        if (!bus_rst_n) begin
            kind_read  <= 1'b0;
            kind_write <= 1'b0;
            kind_dummy <= 1'b0;
        end else begin
            kind_read  <= issue_read;
            kind_write <= issue_write;
            kind_dummy <= issue_dummy;
        end
    end

    always @(posedge sram_clk) begin
        head_read_addr  <= rq_addr[r_iss[L-1:0]];
        head_write_addr <= wq_addr[w_iss[L-1:0]];
        head_write_data <= wq_data[w_iss[L-1:0]];
    end

    // idle reads keep the address of the read queue head
    wire [19:0] pin_a_next    = kind_write ? head_write_addr :
                                kind_dummy ? DUMMY_ADDR : head_read_addr;
    wire        pin_we_n_next = ~(kind_write | kind_dummy);

    // =======================================================================
    // Data phase pipelines
    // =======================================================================

    // The pin registers load at sram_clk edge n. The SRAM takes the command
    // half a period later and the write data at its second edge after that.
    // Read data comes back in sram_clk at edge n + READ_CYCLES.
    //
    // Power-up values hold the bus released and WE_N high until the first
    // clock edges apply the synchronous reset.
    /* verilator lint_off PROCASSINIT */
    reg         write_0 = 1'b0;
    reg         drive_1 = 1'b0;
    reg  [1:0]  written = 2'd0;
    /* verilator lint_on PROCASSINIT */
    reg  [71:0] write_data_0;
    reg  [71:0] drive_data_1;
    reg  [READ_CYCLES:0] reading;

    // No reset after write_0, so a write whose command is out completes its
    // data phase while the domain is in reset.
    always @(posedge sram_clk) begin
        if (!bus_rst_n)
            write_0 <= 1'b0;
        else
            write_0 <= kind_write;
        write_data_0 <= head_write_data;
        drive_1      <= write_0;
        drive_data_1 <= write_data_0;
        if (!queue_rst_n)
            written <= 2'd0;
        else
            written <= {written[0], drive_1};
    end

    always @(posedge sram_clk) begin
        if (!queue_rst_n)
            reading <= {(READ_CYCLES+1){1'b0}};
        else
            reading <= {reading[READ_CYCLES-1:0], kind_read};
    end

    // -----------------------------------------------------------------------
    // sram_rd_clk crossings
    // -----------------------------------------------------------------------

    // Both directions cross between sram_clk and sram_rd_clk through a
    // falling-edge register where the phase would leave less than half a
    // period. A late phase (at least 180 degrees) sends write data straight
    // from sram_clk and read data through the falling edge, an early phase
    // the other way round.
    localparam LATE_PHASE = RD_PHASE_STEPS >= 24;

    wire [71:0] launch_data;
    wire        launch_drive;
    wire [71:0] capture;
    wire [71:0] capture_retimed;

    generate
        if (LATE_PHASE) begin : late
            reg [71:0] read_fall;

            assign launch_data  = drive_data_1;
            assign launch_drive = drive_1;

            always @(negedge sram_clk)
                read_fall <= capture;

            assign capture_retimed = read_fall;
        end else begin : early
            reg [71:0] write_fall;
            /* verilator lint_off PROCASSINIT */
            reg        drive_fall = 1'b0;
            /* verilator lint_on PROCASSINIT */

            always @(negedge sram_clk) begin
                write_fall <= drive_data_1;
                drive_fall <= drive_1;
            end

            assign launch_data     = write_fall;
            assign launch_drive    = drive_fall;
            assign capture_retimed = capture;
        end
    endgenerate

    reg [71:0] read_rise;

    always @(posedge sram_clk)
        read_rise <= capture_retimed;

    assign read_push = reading[READ_CYCLES];
    assign read_word = read_rise;

    // =======================================================================
    // Pins
    // =======================================================================

    generate
        if (PIO_PRIMITIVES) begin : pio
            // Every pin register sits in its I/O cell. An ECP5 I/O cell has a
            // single clock for its input, output and tristate registers, so
            // the DQ cells run on sram_rd_clk throughout.
            wire [71:0] dq_out;
            wire [71:0] dq_t;
            wire [71:0] dq_in;
            genvar g;

            // output buffers are inserted on the top-level ports
            for (g = 0; g < 20; g = g + 1) begin : a_pin
                OFS1P3IX a_reg (.CD(~bus_rst_n), .D(pin_a_next[g]), .SP(1'b1),
                                .SCLK(sram_clk), .Q(sram_a[g]));
            end

            OFS1P3JX we_reg (.PD(~bus_rst_n), .D(pin_we_n_next), .SP(1'b1),
                             .SCLK(sram_clk), .Q(sram_we_n));

            // SRAM clock inverted, so the SRAM samples mid-cycle
            ODDRX1F ck_reg (.SCLK(sram_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_ck));

            // keep one tristate register per cell
            for (g = 0; g < 72; g = g + 1) begin : dq_pin
                (* keep *) OFS1P3DX out_reg (.CD(1'b0), .D(launch_data[g]), .SP(1'b1),
                                              .SCLK(sram_rd_clk), .Q(dq_out[g]));
                (* keep *) OFS1P3DX t_reg (.CD(1'b0), .D(~launch_drive), .SP(1'b1),
                                            .SCLK(sram_rd_clk), .Q(dq_t[g]));
                (* keep *) IFS1P3DX in_reg (.CD(1'b0), .D(dq_in[g]), .SP(1'b1),
                                             .SCLK(sram_rd_clk), .Q(capture[g]));
                BB dq_buf (.I(dq_out[g]), .T(dq_t[g]), .O(dq_in[g]), .B(sram_dq[g]));
            end
        end else begin : fabric
            /* verilator lint_off PROCASSINIT */
            reg  [19:0] a_q     = 20'd0;
            reg         we_n_q  = 1'b1;
            reg         dq_oe_q = 1'b0;
            /* verilator lint_on PROCASSINIT */
            reg  [71:0] dq_q;
            reg  [71:0] in_q;

            always @(posedge sram_clk) begin
                if (!bus_rst_n) begin
                    a_q    <= 20'd0;
                    we_n_q <= 1'b1;
                end else begin
                    a_q    <= pin_a_next;
                    we_n_q <= pin_we_n_next;
                end
            end

            always @(posedge sram_rd_clk) begin
                dq_q    <= launch_data;
                dq_oe_q <= launch_drive;
                in_q    <= sram_dq;
            end

            assign sram_a    = a_q;
            assign sram_we_n = we_n_q;
            assign sram_ck   = ~sram_clk;
            assign sram_dq   = dq_oe_q ? dq_q : 72'bz;
            assign capture   = in_q;
        end
    endgenerate

    // =======================================================================
    // Write acknowledge crossing
    // =======================================================================

    reg  [7:0] ack_count;
    reg  [7:0] ack_gray;

    always @(posedge sram_clk) begin
        if (!queue_rst_n) begin
            ack_count <= 8'd0;
            ack_gray  <= 8'd0;
        end else begin
            ack_count <= ack_count + {7'd0, written[1]};
            ack_gray  <= (ack_count >> 1) ^ ack_count;
        end
    end

    wire [7:0] ack_gray_core;
    reg  [7:0] ack_done;
    reg  [7:0] ack_seen;

    sync_bits #(.WIDTH(8)) ack_sync (.clk(core_clk), .d(ack_gray), .q(ack_gray_core));

    integer b;
    reg [7:0] ack_binary;
    always @(*) begin
        ack_binary[7] = ack_gray_core[7];
        for (b = 6; b >= 0; b = b - 1)
            ack_binary[b] = ack_binary[b + 1] ^ ack_gray_core[b];
    end

    reg ack_pulse;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ack_done  <= 8'd0;
            ack_seen  <= 8'd0;
            ack_pulse <= 1'b0;
        end else if (!core_ready) begin
            ack_done  <= 8'd0;
            ack_seen  <= 8'd0;
            ack_pulse <= 1'b0;
        end else begin
            ack_done  <= ack_binary;
            ack_pulse <= ack_done != ack_seen;
            ack_seen  <= ack_seen + {7'd0, ack_done != ack_seen};
        end
    end

    // no acknowledge once the core side has seen a reset
    assign wr_ack = ack_pulse & core_ready;

    // =======================================================================
    // Core side status
    // =======================================================================

    // Every command ends in exactly one rd_valid or one wr_ack.
    reg [7:0] outstanding;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            outstanding <= 8'd0;
        else if (!core_ready)
            outstanding <= 8'd0;
        else
            outstanding <= outstanding + {7'd0, cmd_valid & cmd_ready}
                                       - {7'd0, rd_valid} - {7'd0, wr_ack};
    end

    assign sram_idle = outstanding == 8'd0;

    // =======================================================================
    // Efficiency counters
    // =======================================================================

    reg [31:0] count_cycles;
    reg [31:0] count_reads;
    reg [31:0] count_writes;
    reg [31:0] count_turns;
    reg [31:0] copy_cycles;
    reg [31:0] copy_reads;
    reg [31:0] copy_writes;
    reg [31:0] copy_turns;

    reg  capture_request;
    reg  capture_answer;
    wire capture_request_sram;
    wire capture_answer_core;

    sync_bits #(.WIDTH(1)) request_sync (.clk(sram_clk), .d(capture_request), .q(capture_request_sram));
    sync_bits #(.WIDTH(1)) answer_sync  (.clk(core_clk), .d(capture_answer),  .q(capture_answer_core));

    always @(posedge sram_clk or negedge sram_rst_n) begin
        if (!sram_rst_n) begin
            count_cycles   <= 32'd0;
            count_reads    <= 32'd0;
            count_writes   <= 32'd0;
            count_turns    <= 32'd0;
            copy_cycles    <= 32'd0;
            copy_reads     <= 32'd0;
            copy_writes    <= 32'd0;
            copy_turns     <= 32'd0;
            capture_answer <= 1'b0;
        end else begin
            count_cycles <= count_cycles + 1'b1;
            count_reads  <= count_reads  + {31'd0, kind_read};
            count_writes <= count_writes + {31'd0, kind_write};
            count_turns  <= count_turns  + {31'd0, kind_dummy};
            if (capture_request_sram & ~capture_answer) begin
                copy_cycles    <= count_cycles;
                copy_reads     <= count_reads;
                copy_writes    <= count_writes;
                copy_turns     <= count_turns;
                capture_answer <= 1'b1;
            end else if (~capture_request_sram & capture_answer) begin
                capture_answer <= 1'b0;
            end
        end
    end

    // The copies change only while a request is up and are read in the core
    // domain after the answer has crossed back, so they are stable by then.
    assign stat_cycles      = copy_cycles;
    assign stat_read_words  = copy_reads;
    assign stat_write_words = copy_writes;
    assign stat_turnarounds = copy_turns;

    // four-phase handshake, a request waits for the previous answer to fall
    reg capture_pending;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            capture_request   <= 1'b0;
            capture_pending   <= 1'b0;
            stat_capture_done <= 1'b0;
        end else begin
            stat_capture_done <= 1'b0;
            if (stat_capture & ~capture_pending) begin
                capture_pending <= 1'b1;
            end else if (capture_pending & ~core_ready) begin
                capture_request   <= 1'b0;
                capture_pending   <= 1'b0;
                stat_capture_done <= 1'b1;
            end else if (capture_pending & ~capture_request & ~capture_answer_core) begin
                capture_request <= 1'b1;
            end else if (capture_pending & capture_request & capture_answer_core) begin
                capture_request   <= 1'b0;
                capture_pending   <= 1'b0;
                stat_capture_done <= 1'b1;
            end
        end
    end

endmodule
