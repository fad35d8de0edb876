// ===========================================================================
// ingress.v : receive FIFO arbiter, classifier and admission
// ===========================================================================

module ingress (
    input  wire         clk,
    input  wire         rst_n,

    // receive FIFOs, port p at entry bits [72p+71:72p]
    input  wire [3:0]   rxq_valid,
    output wire [3:0]   rxq_ready,
    input  wire [287:0] rxq_entry,
    input  wire [3:0]   rxq_flush,
    input  wire [3:0]   rxq_lost,

    // admission
    output reg          adm_valid,
    input  wire         adm_ready,
    output reg  [9:0]   adm_flow,
    output reg  [10:0]  adm_length,
    output reg  [1:0]   adm_port,
    input  wire         adm_done,
    input  wire [1:0]   adm_cause,
    input  wire [19:0]  adm_addr,
    input  wire [19:0]  adm_base,
    input  wire [19:0]  adm_last,
    input  wire [31:0]  adm_time,

    // frame write to the queue manager
    output reg          qw_valid,
    input  wire         qw_ready,
    output reg  [63:0]  qw_data,
    output reg          qw_first,
    output reg          qw_last,
    output reg  [9:0]   qw_flow,
    output reg  [10:0]  qw_length,
    output reg  [31:0]  qw_time,
    output reg  [19:0]  qw_addr,
    output reg  [19:0]  qw_base,
    output reg  [19:0]  qw_end,

    // register bus, strobe bit 0 for block 8'h01, bit 1 for block 8'h02
    input  wire [7:0]   bus_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  bus_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [1:0]   bus_we,
    input  wire [1:0]   bus_re,
    output reg  [31:0]  bus_rdata,
    output reg          bus_ack,

    output reg          tables_clearing,
    output reg          loss_event,
    output reg          boundary_event
);

    // ------------------------------------------------------------------
    // Port selects
    // ------------------------------------------------------------------
    /* verilator lint_off UNUSEDSIGNAL */
    function [63:0] port_data;
        input [287:0] entries;
        input [1:0]   port;
        case (port)
            2'd0:    port_data = entries[63:0];
            2'd1:    port_data = entries[135:72];
            2'd2:    port_data = entries[207:144];
            default: port_data = entries[279:216];
        endcase
    endfunction

    function [1:0] port_type;
        input [287:0] entries;
        input [1:0]   port;
        case (port)
            2'd0:    port_type = entries[71:70];
            2'd1:    port_type = entries[143:142];
            2'd2:    port_type = entries[215:214];
            default: port_type = entries[287:286];
        endcase
    endfunction

    function [35:0] port_status;
        input [287:0] entries;
        input [1:0]   port;
        case (port)
            2'd0:    port_status = entries[35:0];
            2'd1:    port_status = entries[107:72];
            2'd2:    port_status = entries[179:144];
            default: port_status = entries[251:216];
        endcase
    endfunction

    function [11:0] port_table;
        input [47:0] entries;
        input [1:0]  port;
        case (port)
            2'd0:    port_table = entries[11:0];
            2'd1:    port_table = entries[23:12];
            2'd2:    port_table = entries[35:24];
            default: port_table = entries[47:36];
        endcase
    endfunction

    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------
    // Classifier tables
    // ------------------------------------------------------------------
    // VLAN and untagged entry {enable, use_map, flow or map}, DSCP map
    // entry {enable, flow}. A core reset clears every entry by a sweep.
    reg  [11:0]  clear_addr;

    reg  [3:0]   vlan_we;
    reg  [1:0]   vlan_wport;
    reg  [11:0]  vlan_waddr;
    reg  [11:0]  vlan_wdata;
    reg  [3:0]   vlan_re;
    reg  [3:0]   vlan_zero;
    wire [11:0]  vlan_raddr;
    wire [47:0]  vlan_q;

    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : vlan_table
            // lookups and host writes never meet on one cycle
            (* no_rw_check *) reg [11:0] entries [0:4095];
            reg [11:0] read_data;

            // A read of one table zeroes the outputs of the others, so the
            // entry read is the OR of the four.
            always @(posedge clk) begin
                if (vlan_we[t] | tables_clearing)
                    entries[tables_clearing ? clear_addr : vlan_waddr] <=
                        tables_clearing ? 12'd0 : vlan_wdata;
                if (vlan_zero[t])
                    read_data <= 12'd0;
                else if (vlan_re[t])
                    read_data <= entries[vlan_raddr];
            end

            assign vlan_q[12*t +: 12] = read_data;
        end
    endgenerate

    // Table outputs are registered again in the fabric, because the block
    // RAM output alone takes most of the cycle.
    reg  [47:0]  vlan_hold;
    reg  [10:0]  map_hold;
    wire [11:0]  vlan_read = vlan_hold[11:0] | vlan_hold[23:12] | vlan_hold[35:24] | vlan_hold[47:36];

    wire         map_we;
    reg  [9:0]   map_waddr;
    reg  [10:0]  map_wdata;
    wire         map_re;
    wire [9:0]   map_raddr;
    reg  [10:0]  map_q;
    (* no_rw_check *) reg [10:0] map_entries [0:1023];

    always @(posedge clk) begin
        if (map_we | tables_clearing)
            map_entries[tables_clearing ? clear_addr[9:0] : map_waddr] <=
                tables_clearing ? 11'd0 : map_wdata;
        if (map_re)
            map_q <= map_entries[map_raddr];
        vlan_hold <= vlan_q;
        map_hold  <= map_q;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tables_clearing <= 1'b1;
            clear_addr      <= 12'd0;
        end else if (tables_clearing) begin
            clear_addr <= clear_addr + 12'd1;
            if (clear_addr == 12'hFFF)
                tables_clearing <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Front end: status, lookup and admission, one frame at a time
    // ------------------------------------------------------------------
    localparam [3:0] FE_PICK      = 4'd0,
                     FE_STATUS    = 4'd1,
                     FE_DECODE    = 4'd2,
                     FE_VLAN_WAIT = 4'd3,
                     FE_VLAN      = 4'd4,
                     FE_MAP_WAIT  = 4'd5,
                     FE_MAP       = 4'd6,
                     FE_ADMIT     = 4'd7,
                     FE_WAIT      = 4'd8,
                     FE_HAND      = 4'd9;

    reg  [3:0]   fe_state;
    reg  [1:0]   fe_port;
    reg  [3:0]   fe_pop_bit;
    reg  [3:0]   be_pop_bit;
    reg  [1:0]   rr_last;
    reg  [35:0]  fe_status;
    reg          fe_blank;
    reg          fe_flushed;
    reg          fe_stream;
    reg  [9:0]   fe_flow;
    reg  [19:0]  fe_addr;
    reg  [19:0]  fe_base;
    reg  [19:0]  fe_last;
    reg  [31:0]  fe_time;
    reg  [47:0]  untagged;

    wire [10:0]  st_length     = fe_status[10:0];
    wire         st_fcs_error  = fe_status[11];
    wire         st_runt       = fe_status[12];
    wire         st_oversize   = fe_status[13];
    wire         st_rx_error   = fe_status[14];
    wire         st_overflow   = fe_status[15];
    wire         st_tagged     = fe_status[16];
    wire [11:0]  st_vid        = fe_status[28:17];
    wire [5:0]   st_dscp       = fe_status[29] ? fe_status[35:30] : 6'd0;
    wire         st_bad        = |fe_status[15:11];
    wire [7:0]   st_words      = st_length[10:3] + {7'd0, |st_length[2:0]};

    // entry taken by the front end
    wire         fe_take       = fe_state == FE_STATUS && rxq_valid[fe_port];
    wire         fe_is_status  = port_type(rxq_entry, fe_port) == 2'b10;

    // Back end and hold register, seen by the arbiter
    reg          be_active;
    reg  [1:0]   be_port;
    reg          hold_valid;
    reg  [1:0]   hold_port;

    // Ports whose frames are held by the front end, the hold register or
    // the back end. The mask is registered. A port stays in it through
    // every hand-over, so the one-cycle delay only frees ports late.
    reg  [3:0]   busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            busy <= 4'b0000;
        else
            busy <= (be_active  ? (4'b0001 << be_port)   : 4'b0000) |
                    (hold_valid ? (4'b0001 << hold_port) : 4'b0000) |
                    (fe_state != FE_PICK ? (4'b0001 << fe_port) : 4'b0000);
    end

    wire [3:0]   eligible   = rxq_valid & ~busy;
    wire         pick_found = |eligible;
    reg  [1:0]   pick_port;

    // round robin, starting after the last port picked
    always @* begin
        case (rr_last)
            2'd0:    casez (eligible)
                         4'b??1?: pick_port = 2'd1;
                         4'b?10?: pick_port = 2'd2;
                         4'b100?: pick_port = 2'd3;
                         default: pick_port = 2'd0;
                     endcase
            2'd1:    casez (eligible)
                         4'b?1??: pick_port = 2'd2;
                         4'b10??: pick_port = 2'd3;
                         4'b00?1: pick_port = 2'd0;
                         default: pick_port = 2'd1;
                     endcase
            2'd2:    casez (eligible)
                         4'b1???: pick_port = 2'd3;
                         4'b0??1: pick_port = 2'd0;
                         4'b0?10: pick_port = 2'd1;
                         default: pick_port = 2'd2;
                     endcase
            default: casez (eligible)
                         4'b???1: pick_port = 2'd0;
                         4'b??10: pick_port = 2'd1;
                         4'b?100: pick_port = 2'd2;
                         default: pick_port = 2'd3;
                     endcase
        endcase
    end

    reg  [11:0]  untagged_entry;
    wire [11:0]  vlan_entry = !st_tagged ? untagged_entry :
                              fe_blank   ? 12'd0 : vlan_read;
    wire [10:0]  map_entry  = fe_blank ? 11'd0 : map_hold;

    // The tables are read in every FE_DECODE and FE_VLAN cycle, needed or
    // not, so that the host can be kept off those cycles by state alone.
    wire         fe_vlan_read = fe_state == FE_DECODE;
    wire         fe_map_read  = fe_state == FE_VLAN;
    wire         adm_result   = adm_done && (fe_state == FE_WAIT ||
                                             (fe_state == FE_ADMIT && adm_ready));

    // counter events
    wire         ev_decode       = fe_state == FE_DECODE;
    wire         ev_good         = ev_decode & ~st_bad;
    wire         ev_overflow     = ev_decode & st_overflow;
    wire         ev_rx_error     = ev_decode & ~st_overflow & st_rx_error;
    wire         ev_runt         = ev_decode & ~st_overflow & ~st_rx_error & st_runt;
    wire         ev_oversize     = ev_decode & ~st_overflow & ~st_rx_error & ~st_runt &
                                   st_oversize;
    wire         ev_fcs_error    = ev_decode & ~st_overflow & ~st_rx_error & ~st_runt &
                                   ~st_oversize & st_fcs_error;
    wire         ev_unclassified = (fe_state == FE_VLAN && !vlan_entry[11]) ||
                                   (fe_state == FE_MAP  && !map_entry[10]);
    wire         ev_refused      = adm_result && adm_cause == 2'd3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fe_state   <= FE_PICK;
            fe_port    <= 2'd0;
            rr_last    <= 2'd3;
            fe_status  <= 36'd0;
            fe_blank   <= 1'b0;
            untagged_entry <= 12'd0;
            fe_flushed <= 1'b0;
            fe_stream  <= 1'b0;
            fe_flow    <= 10'd0;
            fe_addr    <= 20'd0;
            fe_base    <= 20'd0;
            fe_last    <= 20'd0;
            fe_time    <= 32'd0;
            adm_valid  <= 1'b0;
            adm_flow   <= 10'd0;
            adm_length <= 11'd0;
            adm_port   <= 2'd0;
            fe_pop_bit <= 4'd0;
        end else begin
            fe_pop_bit <= 4'd0;
            case (fe_state)
                FE_PICK: begin
                    fe_flushed <= 1'b0;
                    if (pick_found) begin
                        fe_port    <= pick_port;
                        fe_pop_bit <= 4'b0001 << pick_port;
                        rr_last    <= pick_port;
                        fe_state   <= FE_STATUS;
                    end
                end
                // A reset of the port's FIFO can take the status word away.
                // Any other entry at a frame boundary is discarded, one per
                // cycle, until a status word comes.
                FE_STATUS: begin
                    fe_status <= port_status(rxq_entry, fe_port);
                    if (!rxq_valid[fe_port])
                        fe_state <= FE_PICK;
                    else if (fe_is_status)
                        fe_state <= FE_DECODE;
                    else
                        fe_pop_bit <= 4'b0001 << fe_port;
                end
                FE_DECODE: begin
                    fe_blank   <= tables_clearing;
                    untagged_entry <= port_table(untagged, fe_port);
                    adm_length <= st_length;
                    adm_port   <= fe_port;
                    fe_state   <= st_bad     ? FE_PICK :
                                  st_tagged  ? FE_VLAN_WAIT : FE_VLAN;
                end
                FE_VLAN_WAIT: fe_state <= FE_VLAN;
                FE_MAP_WAIT:  fe_state <= FE_MAP;
                // the flow is loaded whatever the entry says, and only the
                // state and adm_valid follow the decision
                FE_VLAN: begin
                    fe_blank  <= tables_clearing;
                    fe_stream <= 1'b0;
                    fe_flow   <= vlan_entry[9:0];
                    adm_flow  <= vlan_entry[9:0];
                    if (!vlan_entry[11]) begin
                        fe_state <= FE_HAND;
                    end else if (vlan_entry[10]) begin
                        fe_state <= FE_MAP_WAIT;
                    end else begin
                        fe_state  <= FE_ADMIT;
                        adm_valid <= 1'b1;
                    end
                end
                FE_MAP: begin
                    fe_flow  <= map_entry[9:0];
                    adm_flow <= map_entry[9:0];
                    if (!map_entry[10]) begin
                        fe_state <= FE_HAND;
                    end else begin
                        fe_state  <= FE_ADMIT;
                        adm_valid <= 1'b1;
                    end
                end
                FE_ADMIT: begin
                    if (adm_ready) begin
                        adm_valid <= 1'b0;
                        fe_state  <= FE_WAIT;
                    end
                end
                FE_WAIT: ;
                default: begin
                    // hand over and pick the next frame in the same cycle
                    if (!hold_valid) begin
                        fe_state <= pick_found ? FE_STATUS : FE_PICK;
                        if (pick_found) begin
                            fe_port    <= pick_port;
                            fe_pop_bit <= 4'b0001 << pick_port;
                            rr_last    <= pick_port;
                        end
                    end
                end
            endcase

            if (rxq_flush[fe_port] && fe_state != FE_PICK && fe_state != FE_STATUS)
                fe_flushed <= 1'b1;
            if (fe_state == FE_HAND && !hold_valid)
                fe_flushed <= 1'b0;

            if (adm_result) begin
                fe_stream <= adm_cause == 2'd0;
                fe_addr   <= adm_addr;
                fe_base   <= adm_base;
                fe_last   <= adm_last;
                fe_time   <= adm_time;
                fe_state  <= FE_HAND;
            end
        end
    end

    // ------------------------------------------------------------------
    // Hold register
    // ------------------------------------------------------------------
    reg  [7:0]   hold_words;
    reg          hold_flushed;
    reg          hold_stream;
    reg  [9:0]   hold_flow;
    reg  [10:0]  hold_length;
    reg  [31:0]  hold_time;
    reg  [19:0]  hold_addr;
    reg  [19:0]  hold_base;
    reg  [19:0]  hold_last;

    // ------------------------------------------------------------------
    // Back end: stream or discard the data words in order
    // ------------------------------------------------------------------
    reg  [7:0]   be_left;
    reg          be_flushed;
    reg          be_stream;
    reg          be_first;
    reg  [9:0]   be_flow;
    reg  [10:0]  be_length;
    reg  [31:0]  be_time;
    reg  [19:0]  be_addr;
    reg  [19:0]  be_base;
    reg  [19:0]  be_last;
    reg          skid_valid;

    // A frame whose FIFO was reset under it is finished with zero words,
    // because the queue manager has no abort. Its FCS then fails.
    // The back end takes the next frame a cycle after the last word of the
    // previous one, which keeps the word handshake off the load enables.
    // The first word of a frame enters only an empty output stage, so the
    // output sideband can follow the back end whenever the stage is empty.
    reg          be_final;
    reg  [3:0]   be_port_bit;
    wire         out_empty   = ~qw_valid & ~skid_valid;
    wire         stream_room = be_first ? out_empty : ~skid_valid;
    wire         be_want     = be_active & (~be_stream | stream_room);
    wire         be_pop      = be_want & (be_flushed | |(rxq_valid & be_port_bit));
    wire         be_take     = be_pop & ~be_flushed;
    wire [1:0]   be_type     = port_type(rxq_entry, be_port);
    wire         be_mismatch = be_take & (be_type != {1'b0, be_final});
    wire         be_end      = be_pop & be_final;
    wire         be_load     = hold_valid & ~be_active;

    // rxq_ready is made of registered per-port enables, because it steers
    // the output registers of the receive FIFOs.
    assign rxq_ready = fe_pop_bit | (be_pop_bit & {4{~be_stream | stream_room}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid  <= 1'b0;
            hold_port   <= 2'd0;
            hold_words  <= 8'd0;
            hold_flushed <= 1'b0;
            hold_stream <= 1'b0;
            hold_flow   <= 10'd0;
            hold_length <= 11'd0;
            hold_time   <= 32'd0;
            hold_addr   <= 20'd0;
            hold_base   <= 20'd0;
            hold_last   <= 20'd0;
            be_active   <= 1'b0;
            be_port     <= 2'd0;
            be_port_bit <= 4'd0;
            be_left     <= 8'd0;
            be_pop_bit  <= 4'd0;
            be_final    <= 1'b0;
            be_flushed  <= 1'b0;
            be_stream   <= 1'b0;
            be_first    <= 1'b0;
            be_flow     <= 10'd0;
            be_length   <= 11'd0;
            be_time     <= 32'd0;
            be_addr     <= 20'd0;
            be_base     <= 20'd0;
            be_last     <= 20'd0;
        end else begin
            if (fe_state == FE_HAND && !hold_valid) begin
                hold_valid  <= 1'b1;
                hold_port   <= fe_port;
                hold_words  <= st_words;
                hold_flushed <= fe_flushed | rxq_flush[fe_port];
                hold_stream <= fe_stream;
                hold_flow   <= fe_flow;
                hold_length <= st_length;
                hold_time   <= fe_time;
                hold_addr   <= fe_addr;
                hold_base   <= fe_base;
                hold_last   <= fe_last;
            end else if (be_load) begin
                hold_valid <= 1'b0;
            end else if (hold_valid && rxq_flush[hold_port]) begin
                hold_flushed <= 1'b1;
            end

            if (be_load) begin
                be_active <= 1'b1;
                be_port   <= hold_port;
                be_port_bit <= 4'b0001 << hold_port;
                be_left   <= hold_words;
                be_pop_bit <= hold_flushed | rxq_flush[hold_port] ? 4'd0 : 4'b0001 << hold_port;
                be_final  <= hold_words == 8'd1;
                be_flushed <= hold_flushed | rxq_flush[hold_port];
                be_stream <= hold_stream;
                be_first  <= 1'b1;
                be_flow   <= hold_flow;
                be_length <= hold_length;
                be_time   <= hold_time;
                be_addr   <= hold_addr;
                be_base   <= hold_base;
                be_last   <= hold_last;
            end else if (be_pop) begin
                be_left  <= be_left - 8'd1;
                be_final <= be_left == 8'd2;
                be_first <= 1'b0;
                if (be_end) begin
                    be_active  <= 1'b0;
                    be_pop_bit <= 4'd0;
                end
            end

            if (be_active && rxq_flush[be_port] && !be_load) begin
                be_flushed <= 1'b1;
                be_pop_bit <= 4'd0;
            end

            // A word of the wrong type before the last one ends the reads
            // of the frame, which is then finished with zero words. The
            // front end finds the next status word.
            if (be_mismatch && !be_final) begin
                be_flushed <= 1'b1;
                be_pop_bit <= 4'd0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Output register with skid entry
    // ------------------------------------------------------------------
    reg  [63:0]  skid_data;
    reg          skid_first;
    reg          skid_last;

    // a status word met inside a frame goes out as a zero word
    wire         in_valid = be_pop & be_stream;
    wire         in_zero  = be_flushed | be_type[1];
    wire [63:0]  in_data  = in_zero ? 64'd0 : port_data(rxq_entry, be_port);
    wire         out_free = ~qw_valid | qw_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            qw_valid   <= 1'b0;
            qw_data    <= 64'd0;
            qw_first   <= 1'b0;
            qw_last    <= 1'b0;
            qw_flow    <= 10'd0;
            qw_length  <= 11'd0;
            qw_time    <= 32'd0;
            qw_addr    <= 20'd0;
            qw_base    <= 20'd0;
            qw_end     <= 20'd0;
            skid_valid <= 1'b0;
            skid_data  <= 64'd0;
            skid_first <= 1'b0;
            skid_last  <= 1'b0;
        end else begin
            if (!out_free) begin
                if (!skid_valid) begin
                    skid_valid <= in_valid;
                    skid_data  <= in_data;
                    skid_first <= be_first;
                    skid_last  <= be_final;
                end
            end else if (skid_valid) begin
                qw_valid   <= 1'b1;
                qw_data    <= skid_data;
                qw_first   <= skid_first;
                qw_last    <= skid_last;
                skid_valid <= 1'b0;
            end else begin
                qw_valid <= in_valid;
                qw_data  <= in_data;
                qw_first <= be_first;
                qw_last  <= be_final;
            end

            if (out_empty) begin
                qw_flow   <= be_flow;
                qw_length <= be_length;
                qw_time   <= be_time;
                qw_addr   <= be_addr;
                qw_base   <= be_base;
                qw_end    <= be_last;
            end
        end
    end

    // ------------------------------------------------------------------
    // Port counters
    // ------------------------------------------------------------------
    reg  [127:0] count_good;
    reg  [191:0] count_bytes;
    reg  [127:0] count_fcs_error;
    reg  [127:0] count_runt;
    reg  [127:0] count_oversize;
    reg  [127:0] count_rx_error;
    reg  [127:0] count_overflow;
    reg  [127:0] count_unclassified;
    reg  [127:0] count_refused;
    reg  [127:0] count_lost;
    reg  [127:0] count_boundary;
    integer      p;

    // Events are registered as one-hot port enables before the counters,
    // which adds a cycle and keeps the decode off the counter enables.
    reg  [3:0]   inc_good;
    reg  [3:0]   inc_fcs_error;
    reg  [3:0]   inc_runt;
    reg  [3:0]   inc_oversize;
    reg  [3:0]   inc_rx_error;
    reg  [3:0]   inc_overflow;
    reg  [3:0]   inc_unclassified;
    reg  [3:0]   inc_refused;
    reg  [3:0]   inc_lost;
    reg  [3:0]   inc_boundary;
    reg  [10:0]  inc_length;

    wire [3:0]   fe_port_bit = 4'b0001 << fe_port;

    // A port whose boundary was lost is counted once, however many entries
    // are discarded before its next status word.
    reg  [3:0]   searching;
    wire [3:0]   stray_bit    = fe_take & ~fe_is_status ? fe_port_bit : 4'd0;
    wire [3:0]   found_bit    = fe_take &  fe_is_status ? fe_port_bit : 4'd0;
    wire [3:0]   mismatch_bit = be_mismatch ? be_port_bit : 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inc_good         <= 4'd0;
            inc_fcs_error    <= 4'd0;
            inc_runt         <= 4'd0;
            inc_oversize     <= 4'd0;
            inc_rx_error     <= 4'd0;
            inc_overflow     <= 4'd0;
            inc_unclassified <= 4'd0;
            inc_refused      <= 4'd0;
            inc_lost         <= 4'd0;
            inc_boundary     <= 4'd0;
            inc_length       <= 11'd0;
            searching        <= 4'd0;
            loss_event       <= 1'b0;
            boundary_event   <= 1'b0;
        end else begin
            inc_good         <= ev_good         ? fe_port_bit : 4'd0;
            inc_fcs_error    <= ev_fcs_error    ? fe_port_bit : 4'd0;
            inc_runt         <= ev_runt         ? fe_port_bit : 4'd0;
            inc_oversize     <= ev_oversize     ? fe_port_bit : 4'd0;
            inc_rx_error     <= ev_rx_error     ? fe_port_bit : 4'd0;
            inc_overflow     <= ev_overflow     ? fe_port_bit : 4'd0;
            inc_unclassified <= ev_unclassified ? fe_port_bit : 4'd0;
            inc_refused      <= ev_refused      ? fe_port_bit : 4'd0;
            inc_lost         <= rxq_lost;
            inc_boundary     <= (stray_bit & ~searching) | mismatch_bit;
            inc_length       <= st_length;
            searching        <= (searching & ~found_bit) | stray_bit | mismatch_bit;
            loss_event       <= |(inc_overflow | inc_lost);
            boundary_event   <= |inc_boundary;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_good         <= 128'd0;
            count_bytes        <= 192'd0;
            count_fcs_error    <= 128'd0;
            count_runt         <= 128'd0;
            count_oversize     <= 128'd0;
            count_rx_error     <= 128'd0;
            count_overflow     <= 128'd0;
            count_unclassified <= 128'd0;
            count_refused      <= 128'd0;
            count_lost         <= 128'd0;
            count_boundary     <= 128'd0;
        end else begin
            for (p = 0; p < 4; p = p + 1) begin
                if (inc_good[p]) begin
                    count_good[32*p +: 32]  <= count_good[32*p +: 32] + 32'd1;
                    count_bytes[48*p +: 48] <= count_bytes[48*p +: 48] + {37'd0, inc_length};
                end
                if (inc_fcs_error[p])
                    count_fcs_error[32*p +: 32] <= count_fcs_error[32*p +: 32] + 32'd1;
                if (inc_runt[p])
                    count_runt[32*p +: 32] <= count_runt[32*p +: 32] + 32'd1;
                if (inc_oversize[p])
                    count_oversize[32*p +: 32] <= count_oversize[32*p +: 32] + 32'd1;
                if (inc_rx_error[p])
                    count_rx_error[32*p +: 32] <= count_rx_error[32*p +: 32] + 32'd1;
                if (inc_overflow[p])
                    count_overflow[32*p +: 32] <= count_overflow[32*p +: 32] + 32'd1;
                if (inc_unclassified[p])
                    count_unclassified[32*p +: 32] <= count_unclassified[32*p +: 32] + 32'd1;
                if (inc_refused[p])
                    count_refused[32*p +: 32] <= count_refused[32*p +: 32] + 32'd1;
                if (inc_lost[p])
                    count_lost[32*p +: 32] <= count_lost[32*p +: 32] + 32'd1;
                if (inc_boundary[p])
                    count_boundary[32*p +: 32] <= count_boundary[32*p +: 32] + 32'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Register bus
    // ------------------------------------------------------------------
    // Strobes are registered first, so a counter is sampled one cycle
    // after its read strobe.
    reg  [7:0]   access_addr;
    reg  [3:0]   access_port;
    reg  [15:0]  access_wdata;
    reg  [1:0]   access_we;
    reg  [1:0]   access_re;
    reg          hit_untagged;
    reg          hit_vlan_index;
    reg          hit_vlan_data;
    reg          hit_dscp_index;
    reg          hit_dscp_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_addr  <= 8'd0;
            access_port  <= 4'd0;
            access_wdata <= 16'd0;
            access_we    <= 2'd0;
            access_re    <= 2'd0;
            hit_untagged   <= 1'b0;
            hit_vlan_index <= 1'b0;
            hit_vlan_data  <= 1'b0;
            hit_dscp_index <= 1'b0;
            hit_dscp_data  <= 1'b0;
        end else begin
            access_addr  <= bus_addr;
            access_port  <= 4'b0001 << bus_addr[5:4];
            access_wdata <= bus_wdata[15:0];
            access_we    <= bus_we;
            access_re    <= bus_re;
            hit_untagged   <= bus_addr[7:2] == 6'd0;
            hit_vlan_index <= bus_addr == 8'h10;
            hit_vlan_data  <= bus_addr == 8'h11;
            hit_dscp_index <= bus_addr == 8'h12;
            hit_dscp_data  <= bus_addr == 8'h13;
        end
    end

    reg  [13:0]  vlan_index;
    reg  [9:0]   dscp_index;
    reg  [63:0]  bytes_high;
    reg          vlan_read_wait;
    reg          vlan_write_wait;
    reg  [1:0]   vlan_read_stage;
    reg          map_read_wait;
    reg          map_write_wait;
    reg  [1:0]   map_read_stage;

    wire         port_block  = access_addr[7:6] == 2'b00;

    // VLAN table enables are registered, decided in the cycle before from
    // the FE_STATUS state that always precedes a lookup.
    wire         fe_vlan_next    = fe_take && fe_is_status;
    wire         vlan_read_next  = vlan_read_wait  & ~fe_vlan_next;
    wire         vlan_write_next = vlan_write_wait & ~fe_vlan_next;
    wire [3:0]   vlan_read_bits  = fe_vlan_next   ? (4'b0001 << fe_port) :
                                   vlan_read_next ? (4'b0001 << vlan_index[13:12]) : 4'b0000;
    reg          host_vlan_read;
    reg          host_vlan_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_vlan_read  <= 1'b0;
            host_vlan_write <= 1'b0;
            vlan_re         <= 4'd0;
            vlan_zero       <= 4'd0;
            vlan_we         <= 4'd0;
        end else begin
            host_vlan_read  <= vlan_read_next;
            host_vlan_write <= vlan_write_next;
            vlan_re         <= vlan_read_bits;
            vlan_zero       <= |vlan_read_bits ? ~vlan_read_bits : 4'b0000;
            vlan_we         <= vlan_write_next ? (4'b0001 << vlan_wport) : 4'b0000;
        end
    end

    wire         host_map_read   = map_read_wait   & ~fe_map_read;
    wire         host_map_write  = map_write_wait  & ~fe_map_read;

    assign map_we  = host_map_write;

    assign vlan_raddr = fe_vlan_read ? st_vid : vlan_index[11:0];
    assign map_re     = fe_map_read | host_map_read;
    assign map_raddr  = fe_map_read ? {vlan_entry[3:0], st_dscp} : dscp_index;

    // Counter reads take three stages: the port, the register within the
    // port, then the read data.
    reg  [383:0] counter_stage;
    reg          counter_pending;
    reg  [31:0]  counter_result;
    reg          counter_ready;
    reg  [3:0]   counter_select;
    reg  [383:0] counter_pick;
    reg  [31:0]  counter_word;

    // The port is picked by a one-hot select registered with the address,
    // which keeps the 384-bit pick to an AND-OR of registers.
    reg  [383:0] port_words [0:3];
    integer      q;
    integer      r;

    always @* begin
        for (q = 0; q < 4; q = q + 1)
            port_words[q] = {count_boundary[32*q +: 32], count_lost[32*q +: 32],
                             count_refused[32*q +: 32], count_unclassified[32*q +: 32],
                             count_overflow[32*q +: 32], count_rx_error[32*q +: 32],
                             count_oversize[32*q +: 32], count_runt[32*q +: 32],
                             count_fcs_error[32*q +: 32], 16'd0, bytes_high[16*q +: 16],
                             count_bytes[48*q +: 32], count_good[32*q +: 32]};
        counter_pick = {384{1'b0}};
        for (q = 0; q < 4; q = q + 1)
            counter_pick = counter_pick | ({384{access_port[q]}} & port_words[q]);
    end

    always @* begin
        if (counter_select < 4'd12)
            counter_word = counter_stage[32*counter_select +: 32];
        else
            counter_word = 32'd0;
    end

    function [31:0] entry_word;
        input [11:0] entry;
        entry_word = {16'd0, entry[11:10], 4'd0, entry[9:0]};
    endfunction

    // classifier registers read directly
    reg  [31:0]  direct_word;

    always @* begin
        casez (access_addr)
            8'b0000_00??: direct_word = entry_word(port_table(untagged, access_addr[1:0]));
            8'h10:        direct_word = {18'd0, vlan_index};
            8'h12:        direct_word = {22'd0, dscp_index};
            default:      direct_word = 32'd0;
        endcase
    end

    wire         table_access = hit_vlan_data | hit_dscp_data;
    wire [11:0]  entry_in     = {access_wdata[15:14], access_wdata[9:0]};

    // Every response has its own qualified register, so the read data is
    // an OR of sources that are never valid together.
    reg  [31:0]  direct_stage;
    reg          direct_pending;
    reg          write_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_ack         <= 1'b0;
            bus_rdata       <= 32'd0;
            counter_stage   <= 384'd0;
            counter_pending <= 1'b0;
            counter_result  <= 32'd0;
            counter_ready   <= 1'b0;
            counter_select  <= 4'd0;
            direct_stage    <= 32'd0;
            direct_pending  <= 1'b0;
            write_pending   <= 1'b0;
            bytes_high      <= 64'd0;
        end else begin
            counter_pending <= access_re[0];
            counter_ready   <= counter_pending;
            counter_result  <= counter_word;
            if (access_re[0]) begin
                counter_stage  <= counter_pick;
                counter_select <= port_block ? access_addr[3:0] : 4'hF;
                for (r = 0; r < 4; r = r + 1)
                    if (port_block && access_addr[3:0] == 4'h1 && access_port[r])
                        bytes_high[16*r +: 16] <= count_bytes[48*r + 32 +: 16];
            end

            direct_pending <= access_re[1] & ~table_access;
            direct_stage   <= direct_word;
            write_pending  <= access_we[0] | (access_we[1] & ~table_access);

            bus_ack   <= counter_ready | direct_pending | write_pending |
                         vlan_read_stage[1] | map_read_stage[1] |
                         host_vlan_write | host_map_write;
            bus_rdata <= ({32{counter_ready}}      & counter_result) |
                         ({32{direct_pending}}     & direct_stage) |
                         ({32{vlan_read_stage[1]}} & entry_word(vlan_read)) |
                         ({32{map_read_stage[1]}}  & {16'd0, map_hold[10], 5'd0, map_hold[9:0]});
        end
    end

    // index registers and table requests; table data is refused while
    // the tables are cleared
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            untagged        <= 48'd0;
            vlan_index      <= 14'd0;
            dscp_index      <= 10'd0;
            vlan_read_wait  <= 1'b0;
            vlan_read_stage <= 2'd0;
            vlan_write_wait <= 1'b0;
            map_read_wait   <= 1'b0;
            map_read_stage  <= 2'd0;
            map_write_wait  <= 1'b0;
            vlan_wport      <= 2'd0;
            vlan_waddr      <= 12'd0;
            vlan_wdata      <= 12'd0;
            map_waddr       <= 10'd0;
            map_wdata       <= 11'd0;
        end else begin
            vlan_read_stage <= {vlan_read_stage[0], host_vlan_read};
            map_read_stage  <= {map_read_stage[0], host_map_read};

            if (access_re[1] && hit_vlan_data)
                vlan_read_wait <= ~tables_clearing;
            if (access_re[1] && hit_dscp_data)
                map_read_wait <= ~tables_clearing;

            if (access_we[1] && hit_untagged) begin
                case (access_addr[1:0])
                    2'd0:    untagged[11:0]  <= entry_in;
                    2'd1:    untagged[23:12] <= entry_in;
                    2'd2:    untagged[35:24] <= entry_in;
                    default: untagged[47:36] <= entry_in;
                endcase
            end
            if (access_we[1] && hit_vlan_index)
                vlan_index <= access_wdata[13:0];
            if (access_we[1] && hit_vlan_data && !tables_clearing) begin
                vlan_write_wait <= 1'b1;
                vlan_wport      <= vlan_index[13:12];
                vlan_waddr      <= vlan_index[11:0];
                vlan_wdata      <= entry_in;
                vlan_index      <= vlan_index + 14'd1;
            end
            if (access_we[1] && hit_dscp_index)
                dscp_index <= access_wdata[9:0];
            if (access_we[1] && hit_dscp_data && !tables_clearing) begin
                map_write_wait <= 1'b1;
                map_waddr      <= dscp_index;
                map_wdata      <= {access_wdata[15], access_wdata[9:0]};
                dscp_index     <= dscp_index + 10'd1;
            end

            // a table access waits for a cycle without a lookup
            if (vlan_write_next)
                vlan_write_wait <= 1'b0;
            if (host_map_write)
                map_write_wait <= 1'b0;
            if (vlan_read_next)
                vlan_read_wait <= 1'b0;
            if (host_map_read)
                map_read_wait <= 1'b0;
            if (vlan_read_stage[1])
                vlan_index <= vlan_index + 14'd1;
            if (map_read_stage[1])
                dscp_index <= dscp_index + 10'd1;
        end
    end

endmodule
