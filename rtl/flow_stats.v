// ===========================================================================
// flow_stats.v : per-flow counters and their snapshot registers
// ===========================================================================

module flow_stats (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         fse_valid,
    input  wire [9:0]   fse_flow,
    input  wire [1:0]   fse_kind,
    input  wire [10:0]  fse_length,

    input  wire         qm_valid,
    input  wire [9:0]   qm_flow,
    input  wire [1:0]   qm_kind,
    input  wire [10:0]  qm_length,

    input  wire [7:0]   bus_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  bus_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         bus_we,
    input  wire         bus_re,
    output reg  [31:0]  bus_rdata,
    output reg          bus_ack,

    output wire         clearing,
    output reg          command_done
);

    // =======================================================================
    // Counter word
    // =======================================================================
    // Kinds 0 and 1 count a frame and its L + 20 layer 1 bytes, kind 2 a
    // frame, and kind 3 adds its length field, which carries a frame count.
    localparam W_CFRAMES = 0,   W_CBYTES = 32,  W_PFRAMES = 80, W_PBYTES = 112,
               W_BFRAMES = 160, W_DFRAMES = 192, WORD_W = 224;

    localparam [1:0] K_CONFORM = 2'd0, K_POLICED = 2'd1, K_BUFFER = 2'd2, K_DISCARD = 2'd3;

    // =======================================================================
    // Reset sweep
    // =======================================================================
    reg       sweep_active;
    reg [9:0] sweep_flow;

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

    reg        s0_valid, s1_valid, s2_valid, s3_valid, s4_valid;
    reg [9:0]  s0_flow,  s1_flow,  s2_flow,  s3_flow,  s4_flow;

    // =======================================================================
    // Event FIFOs
    // =======================================================================
    // 32 entries each and an output register. An engine stop can emit up to
    // 32 events in a burst, and the two FIFOs are served alternately.
    reg  [22:0] fse_fifo [0:31];
    reg  [22:0] qm_fifo  [0:31];
    reg  [5:0]  fse_wr, fse_rd, qm_wr, qm_rd;
    reg         fse_out_valid, qm_out_valid;
    reg  [22:0] fse_out, qm_out;
    reg         prefer_qm;

    wire        read_wait;
    wire        take_read;
    wire        fse_ok   = fse_out_valid & ~(s0_valid & fse_out[22:13] == s0_flow);
    wire        qm_ok    = qm_out_valid & ~(s0_valid & qm_out[22:13] == s0_flow);
    wire        take_fse = ~sweep_active & ~read_wait & fse_ok & (~qm_ok | ~prefer_qm);
    wire        take_qm  = ~sweep_active & ~read_wait & qm_ok & (~fse_ok | prefer_qm);

    wire        fse_load = fse_wr != fse_rd & (~fse_out_valid | take_fse);
    wire        qm_load  = qm_wr != qm_rd & (~qm_out_valid | take_qm);

    always @(posedge clk) begin
        if (fse_valid)
            fse_fifo[fse_wr[4:0]] <= {fse_flow, fse_kind, fse_length};
        if (qm_valid)
            qm_fifo[qm_wr[4:0]] <= {qm_flow, qm_kind, qm_length};
        if (fse_load)
            fse_out <= fse_fifo[fse_rd[4:0]];
        if (qm_load)
            qm_out <= qm_fifo[qm_rd[4:0]];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fse_wr        <= 6'd0;
            fse_rd        <= 6'd0;
            qm_wr         <= 6'd0;
            qm_rd         <= 6'd0;
            fse_out_valid <= 1'b0;
            qm_out_valid  <= 1'b0;
            prefer_qm     <= 1'b0;
        end else begin
            if (fse_valid)
                fse_wr <= fse_wr + 6'd1;
            if (qm_valid)
                qm_wr <= qm_wr + 6'd1;
            if (fse_load)
                fse_rd <= fse_rd + 6'd1;
            if (qm_load)
                qm_rd <= qm_rd + 6'd1;
            fse_out_valid <= fse_load | (fse_out_valid & ~take_fse);
            qm_out_valid  <= qm_load | (qm_out_valid & ~take_qm);
            if (take_fse)
                prefer_qm <= 1'b1;
            if (take_qm)
                prefer_qm <= 1'b0;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if ((fse_valid && fse_wr - fse_rd == 6'd32) || (qm_valid && qm_wr - qm_rd == 6'd32))
            $display("%t flow_stats: event FIFO overflow", $time);
`endif

    wire [22:0] event_word = take_qm ? qm_out : fse_out;

    // =======================================================================
    // Update stages
    // =======================================================================
    // The chosen event is registered in stage 0 and reads the table there,
    // computes in stage 2 and writes in stage 3. An event of the flow taken
    // in the previous cycle waits one cycle, so an update takes its operand
    // from the two updates before that or from the table. A snapshot command
    // runs through the same stages, so it sees every update taken before it.
    reg        s0_read,  s1_read,  s2_read;
    reg [1:0]  s0_kind,  s1_kind,  s2_kind;
    reg [10:0] s0_length, s1_length, s2_length;
    reg [9:0]  read_flow;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s0_valid <= 1'b0;
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
        end else begin
            s0_valid <= take_fse | take_qm | take_read;
            s1_valid <= s0_valid;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
        end
    end

    always @(posedge clk) begin
        s0_read   <= take_read;
        s0_flow   <= take_read ? read_flow : event_word[22:13];
        s0_kind   <= event_word[12:11];
        s0_length <= event_word[10:0];
        s1_read   <= s0_read;
        s1_flow   <= s0_flow;
        s1_kind   <= s0_kind;
        s1_length <= s0_length;
        s2_read   <= s1_read;
        s2_flow   <= s1_flow;
        s2_kind   <= s1_kind;
        s2_length <= s1_length;
        s3_flow   <= s2_flow;
        s4_flow   <= s3_flow;
    end

    // counter table
    (* no_rw_check *)
    reg  [WORD_W-1:0] table_mem [0:1023];
    reg  [WORD_W-1:0] table_mem_q;
    reg  [WORD_W-1:0] table_q;
    reg  [WORD_W-1:0] word_3, word_4;

    always @(posedge clk) begin
        if (sweep_active || s3_valid)
            table_mem[sweep_active ? sweep_flow : s3_flow] <= sweep_active ? {WORD_W{1'b0}} : word_3;
        table_mem_q <= table_mem[s0_flow];
        table_q     <= table_mem_q;
    end

    // The data read in the cycle of a write to the same flow is never used,
    // because the oldest bypass source replaces it.
    // The updates two and three cycles older are merged one stage ahead.
    reg               match_older;
    reg  [WORD_W-1:0] older;

    wire hit_4 = s3_valid & s3_flow == s1_flow;

    always @(posedge clk) begin
        match_older <= hit_4 | (s4_valid & s4_flow == s1_flow);
        older       <= hit_4 ? word_3 : word_4;
    end

    wire [WORD_W-1:0] operand = match_older ? older : table_q;

    // stage 2
    wire [11:0] layer1 = {1'b0, s2_length} + 12'd20;
    wire        add_c  = ~s2_read & s2_kind == K_CONFORM;
    wire        add_p  = ~s2_read & s2_kind == K_POLICED;
    wire        add_b  = ~s2_read & s2_kind == K_BUFFER;
    wire        add_d  = ~s2_read & s2_kind == K_DISCARD;

    reg [WORD_W-1:0] word_next;

    always @* begin
        word_next = operand;
        if (add_c) begin
            word_next[W_CFRAMES +: 32] = operand[W_CFRAMES +: 32] + 32'd1;
            word_next[W_CBYTES  +: 48] = operand[W_CBYTES  +: 48] + {36'd0, layer1};
        end
        if (add_p) begin
            word_next[W_PFRAMES +: 32] = operand[W_PFRAMES +: 32] + 32'd1;
            word_next[W_PBYTES  +: 48] = operand[W_PBYTES  +: 48] + {36'd0, layer1};
        end
        if (add_b)
            word_next[W_BFRAMES +: 32] = operand[W_BFRAMES +: 32] + 32'd1;
        if (add_d)
            word_next[W_DFRAMES +: 32] = operand[W_DFRAMES +: 32] + {21'd0, s2_length};
    end

    always @(posedge clk) begin
        word_3 <= word_next;
        word_4 <= word_3;
    end

    // =======================================================================
    // Host registers
    // =======================================================================
    reg               read_pending;
    reg               status_busy, status_done, status_refused;
    reg  [WORD_W-1:0] snapshot;
    reg  [15:0]       hold_conform, hold_policed;

    assign read_wait = read_pending & ~sweep_active;
    assign take_read = read_wait & ~(s0_valid & read_flow == s0_flow);

    wire command_write = bus_we & bus_addr == 8'h01 & bus_wdata[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_flow      <= 10'd0;
            read_pending   <= 1'b0;
            status_busy    <= 1'b0;
            status_done    <= 1'b0;
            status_refused <= 1'b0;
            command_done   <= 1'b0;
        end else begin
            command_done <= 1'b0;

            if (bus_we && bus_addr == 8'h00 && !status_busy)
                read_flow <= bus_wdata[9:0];

            if (command_write) begin
                if (status_busy || sweep_active) begin
                    status_refused <= 1'b1;
                    command_done   <= 1'b1;
                end else begin
                    read_pending   <= 1'b1;
                    status_busy    <= 1'b1;
                    status_done    <= 1'b0;
                    status_refused <= 1'b0;
                end
            end

            if (take_read)
                read_pending <= 1'b0;

            if (s2_valid && s2_read) begin
                status_busy  <= 1'b0;
                status_done  <= 1'b1;
                command_done <= 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            snapshot <= {WORD_W{1'b0}};
        else if (s2_valid && s2_read)
            snapshot <= operand;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_ack      <= 1'b0;
            bus_rdata    <= 32'd0;
            hold_conform <= 16'd0;
            hold_policed <= 16'd0;
        end else begin
            bus_ack   <= bus_we | bus_re;
            bus_rdata <= 32'd0;
            if (bus_re) begin
                case (bus_addr)
                    8'h00: bus_rdata <= {22'd0, read_flow};
                    8'h02: bus_rdata <= {29'd0, status_refused, status_done, status_busy};
                    8'h04: bus_rdata <= snapshot[W_CFRAMES +: 32];
                    8'h05: begin
                        bus_rdata    <= snapshot[W_CBYTES +: 32];
                        hold_conform <= snapshot[W_CBYTES + 32 +: 16];
                    end
                    8'h06: bus_rdata <= {16'd0, hold_conform};
                    8'h07: bus_rdata <= snapshot[W_PFRAMES +: 32];
                    8'h08: begin
                        bus_rdata    <= snapshot[W_PBYTES +: 32];
                        hold_policed <= snapshot[W_PBYTES + 32 +: 16];
                    end
                    8'h09: bus_rdata <= {16'd0, hold_policed};
                    8'h0A: bus_rdata <= snapshot[W_BFRAMES +: 32];
                    8'h0B: bus_rdata <= snapshot[W_DFRAMES +: 32];
                    default: ;
                endcase
            end
        end
    end


endmodule
