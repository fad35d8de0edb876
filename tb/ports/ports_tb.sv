// ===========================================================================
// ports_tb.sv : smoke bench of the port receive and transmit paths
// ===========================================================================

`timescale 1ps/100fs

module ports_tb;

    typedef bit [7:0] bytes_t[$];

    // ------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------
    localparam real CORE_HALF = 4000.0;

    // receive clock offsets in ppm, positive is faster than the core
    real rx_ppm [4] = '{100.0, -100.0, 50.0, 100.0};

    reg        core_clk = 1'b0;
    reg  [3:0] rx_clk   = 4'd0;
    reg        core_arst_n = 1'b0;
    reg  [3:0] rx_arst_n   = 4'd0;
    wire       core_rst_n;
    wire [3:0] rx_rst_n;

    always #(CORE_HALF) core_clk = ~core_clk;

    genvar gp;
    generate
        for (gp = 0; gp < 4; gp = gp + 1) begin : rx_clocks
            real half;
            initial begin
                half = CORE_HALF / (1.0 + rx_ppm[gp] * 1.0e-6);
                #(1000.0 * (gp + 1));
                forever #(half) rx_clk[gp] = ~rx_clk[gp];
            end
            reset_sync rx_reset (.clk(rx_clk[gp]), .arst_n(rx_arst_n[gp]), .rst_n(rx_rst_n[gp]));
        end
    endgenerate

    reset_sync core_reset (.clk(core_clk), .arst_n(core_arst_n), .rst_n(core_rst_n));

    longint cycle = 0;
    always @(posedge core_clk) cycle <= cycle + 1;

    // ------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------
    wire [15:0]  rgmii_rxd;
    wire [3:0]   rgmii_rx_ctl;
    wire [3:0]   rxq_valid;
    wire [3:0]   rxq_ready;
    wire [287:0] rxq_entry;
    wire [3:0]   rxq_flush;
    wire [3:0]   rxq_lost;

    generate
        for (gp = 0; gp < 4; gp = gp + 1) begin : port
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
                .rx_clk       (rx_clk[gp]),
                .rgmii_rxd    (rgmii_rxd[4*gp +: 4]),
                .rgmii_rx_ctl (rgmii_rx_ctl[gp]),
                .gmii_data    (gmii_data),
                .gmii_dv      (gmii_dv),
                .gmii_er      (gmii_er)
            );

            mac_rx mac (
                .clk           (rx_clk[gp]),
                .rst_n         (rx_rst_n[gp]),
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
                .wr_clk      (rx_clk[gp]),
                .wr_rst_n    (rx_rst_n[gp]),
                .wr_open     (fifo_open),
                .wr_can_open (fifo_can_open),
                .wr_valid    (fifo_valid),
                .wr_entry    (fifo_entry),
                .wr_room     (fifo_room),
                .wr_close    (fifo_close),
                .wr_drop     (fifo_drop),
                .wr_status   (fifo_status),
                .rd_clk      (core_clk),
                .rd_rst_n    (core_rst_n),
                .rxq_valid   (rxq_valid[gp]),
                .rxq_ready   (rxq_ready[gp]),
                .rxq_entry   (rxq_entry[72*gp +: 72]),
                .rxq_flush   (rxq_flush[gp]),
                .rxq_lost    (rxq_lost[gp])
            );
        end
    endgenerate

    reg         adm_ready = 1'b0;
    wire        adm_valid;
    wire [9:0]  adm_flow;
    wire [10:0] adm_length;
    wire [1:0]  adm_port;
    reg         adm_done = 1'b0;
    reg  [1:0]  adm_cause = 2'd0;
    reg  [19:0] adm_addr = 20'd0;
    reg  [19:0] adm_base = 20'd0;
    reg  [19:0] adm_last = 20'd0;
    reg  [31:0] adm_time = 32'd0;

    wire        qw_valid;
    reg         qw_ready = 1'b0;
    wire [63:0] qw_data;
    wire        qw_first;
    wire        qw_last;
    wire [9:0]  qw_flow;
    wire [10:0] qw_length;
    wire [31:0] qw_time;
    wire [19:0] qw_addr;
    wire [19:0] qw_base;
    wire [19:0] qw_end;

    reg  [7:0]  bus_addr  = 8'd0;
    reg  [31:0] bus_wdata = 32'd0;
    reg  [1:0]  bus_we    = 2'd0;
    reg  [1:0]  bus_re    = 2'd0;
    wire [31:0] bus_rdata;
    wire        bus_ack;
    wire        tables_clearing;

    ingress ing (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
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
        .bus_addr        (bus_addr),
        .bus_wdata       (bus_wdata),
        .bus_we          (bus_we),
        .bus_re          (bus_re),
        .bus_rdata       (bus_rdata),
        .bus_ack         (bus_ack),
        .tables_clearing (tables_clearing),
        .loss_event      (),
        .boundary_event  ()
    );

    reg  [3:0]  eg_valid = 4'd0;
    reg  [63:0] eg_data [4];
    reg  [3:0]  eg_first = 4'd0;
    reg  [3:0]  eg_last = 4'd0;
    reg  [10:0] eg_length [4];
    reg  [3:0]  eg_errored = 4'd0;
    reg  [3:0]  eg_abort = 4'd0;
    wire [12:0] eg_free [4];
    wire [3:0]  eg_overrun;
    wire [15:0] rgmii_txd;
    wire [3:0]  rgmii_tx_ctl;
    wire [3:0]  rgmii_txc;
    wire [31:0] tx_frames [4];
    wire [47:0] tx_bytes [4];
    wire [31:0] tx_errored [4];
    wire [12:0] high_water [4];

    generate
        for (gp = 0; gp < 4; gp = gp + 1) begin : egress
            wire [7:0] gmii_data;
            wire       gmii_en;

            egress_port eg (
                .clk              (core_clk),
                .rst_n            (core_rst_n),
                .eg_valid         (eg_valid[gp]),
                .eg_data          (eg_data[gp]),
                .eg_first         (eg_first[gp]),
                .eg_last          (eg_last[gp]),
                .eg_length        (eg_length[gp]),
                .eg_errored       (eg_errored[gp]),
                .eg_flow          (10'd0),
                .eg_hold          (1'b0),
                .eg_barrier       (1'b0),
                .eg_stamp_ok      (1'b1),
                .eg_playout       (18'd0),
                .eg_abort         (eg_abort[gp]),
                .eg_free          (eg_free[gp]),
                .eg_overrun       (eg_overrun[gp]),
                .sender_now       (18'd0),
                .line_ok          (1'b1),
                .gmii_data        (gmii_data),
                .gmii_en          (gmii_en),
                .tx_frames        (tx_frames[gp]),
                .tx_bytes         (tx_bytes[gp]),
                .tx_errored       (tx_errored[gp]),
                .held_frames      (),
                .held_late        (),
                .hold_queue_full  (),
                .high_water       (high_water[gp]),
                .high_water_write (1'b0),
                .high_water_data  (13'd0)
            );

            rgmii_tx_io tx_io (
                .clk          (core_clk),
                .rst_n        (core_rst_n),
                .gmii_data    (gmii_data),
                .gmii_en      (gmii_en),
                .gmii_er      (1'b0),
                .rgmii_txd    (rgmii_txd[4*gp +: 4]),
                .rgmii_tx_ctl (rgmii_tx_ctl[gp]),
                .rgmii_txc    (rgmii_txc[gp])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // Error accounting
    // ------------------------------------------------------------------
    int errors = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= 20)
            $display("ERROR %t: %s", $realtime, text);
    endfunction

    // ------------------------------------------------------------------
    // Frame construction
    // ------------------------------------------------------------------
    function automatic bit [31:0] crc32(bytes_t data);
        bit [31:0] crc = 32'hFFFFFFFF;
        foreach (data[i]) begin
            crc = crc ^ {24'd0, data[i]};
            for (int b = 0; b < 8; b++)
                crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
        end
        return ~crc;
    endfunction

    typedef struct {
        bytes_t   data;
        int       port;
        bit       vlan;
        bit [11:0] vid;
        int       ip;          // 0 none, 4 or 6
        bit [5:0] dscp;
        int       fault;       // 0 none, 1 FCS, 2 RX_ER
        bit       optional;    // may be lost to a reset or an overflow
    } frame_t;

    function automatic bytes_t build(int length, bit vlan, bit [11:0] vid, int ip,
                                     bit [5:0] dscp, bit bad_fcs);
        bytes_t f;
        bit [31:0] fcs;
        for (int i = 0; i < 6; i++) f.push_back(8'h02 + i);
        for (int i = 0; i < 6; i++) f.push_back(8'h40 + $urandom_range(0, 255));
        if (vlan) begin
            f.push_back(8'h81); f.push_back(8'h00);
            f.push_back({4'h5, vid[11:8]}); f.push_back(vid[7:0]);
        end
        if (ip == 4) begin
            f.push_back(8'h08); f.push_back(8'h00);
            f.push_back(8'h45); f.push_back({dscp, 2'b01});
        end else if (ip == 6) begin
            f.push_back(8'h86); f.push_back(8'hDD);
            f.push_back({4'h6, dscp[5:2]}); f.push_back({dscp[1:0], 2'b10, 4'h3});
        end else begin
            f.push_back(8'h88); f.push_back(8'hB5);
        end
        while (f.size() < length - 4)
            f.push_back($urandom_range(0, 255));
        while (f.size() > length - 4)
            void'(f.pop_back());
        fcs = crc32(f);
        if (bad_fcs)
            fcs = fcs ^ 32'h00010000;
        for (int i = 0; i < 4; i++) f.push_back(fcs[8*i +: 8]);
        return f;
    endfunction

    // ------------------------------------------------------------------
    // Bench copy of the classifier tables
    // ------------------------------------------------------------------
    bit [11:0] model_vlan [4][4096];
    bit [11:0] model_untagged [4];
    bit [10:0] model_map [1024];

    // flow or -1 when unclassified
    function automatic int classify(frame_t fr);
        bit [11:0] entry;
        bit [10:0] map_entry;
        bit [5:0]  dscp;
        entry = fr.vlan ? model_vlan[fr.port][fr.vid] : model_untagged[fr.port];
        if (!entry[11])
            return -1;
        if (!entry[10])
            return entry[9:0];
        dscp = fr.ip != 0 ? fr.dscp : 6'd0;
        map_entry = model_map[{entry[3:0], dscp}];
        return map_entry[10] ? int'(map_entry[9:0]) : -1;
    endfunction

    function automatic bit [1:0] cause_of(int flow);
        if (flow == 1023)     return 2'd3;
        if (flow % 8 == 7)    return 2'd1;
        if (flow % 16 == 14)  return 2'd2;
        return 2'd0;
    endfunction

    // ------------------------------------------------------------------
    // Expected results
    // ------------------------------------------------------------------
    typedef struct {
        int good, bytes, fcs, runt, oversize, rx_error, unclassified, refused;
    } tally_t;

    tally_t tally [4];
    frame_t expect_admit [4][$];     // classified good frames, per port
    frame_t expect_stream [4][$];    // accepted frames, per port
    int     optional_lost [4];
    int     flushed_frames [4];
    int     sent_frames [4];

    // ------------------------------------------------------------------
    // PHY receive models
    // ------------------------------------------------------------------
    typedef struct { bit [7:0] data; bit dv; bit er; } symbol_t;
    symbol_t line_queue [4][$];
    reg [3:0] rxd_drive [4];
    reg [3:0] ctl_drive = 4'd0;

    generate
        for (gp = 0; gp < 4; gp = gp + 1) begin : phy_rx
            symbol_t current = '{8'h00, 1'b0, 1'b0};
            assign rgmii_rxd[4*gp +: 4] = rxd_drive[gp];
            assign rgmii_rx_ctl[gp]     = ctl_drive[gp];

            // the low nibble is set up half a cycle before the rising edge
            always @(negedge rx_clk[gp]) begin
                if (line_queue[gp].size() != 0)
                    current = line_queue[gp].pop_front();
                else
                    current = '{8'h00, 1'b0, 1'b0};
                rxd_drive[gp] <= current.data[3:0];
                ctl_drive[gp] <= current.dv;
            end
            always @(posedge rx_clk[gp]) begin
                rxd_drive[gp] <= current.data[7:4];
                ctl_drive[gp] <= current.dv ^ current.er;
            end
        end
    endgenerate

    task automatic send_frame(frame_t fr, int gap);
        for (int i = 0; i < 7; i++) line_queue[fr.port].push_back('{8'h55, 1'b1, 1'b0});
        line_queue[fr.port].push_back('{8'hD5, 1'b1, 1'b0});
        foreach (fr.data[i])
            line_queue[fr.port].push_back('{fr.data[i], 1'b1,
                                            fr.fault == 2 && i == fr.data.size() / 2});
        for (int i = 0; i < gap; i++) line_queue[fr.port].push_back('{8'h00, 1'b0, 1'b0});
    endtask

    // queue a frame and its expected results
    task automatic offer(frame_t fr, int gap);
        int flow;
        int length = fr.data.size();
        bit bad = length < 64 || length > 1522 || fr.fault != 0;
        sent_frames[fr.port]++;
        if (!fr.optional) begin
            if (fr.fault == 2)          tally[fr.port].rx_error++;
            else if (length < 64)       tally[fr.port].runt++;
            else if (length > 1522)     tally[fr.port].oversize++;
            else if (fr.fault == 1)     tally[fr.port].fcs++;
            if (!bad) begin
                tally[fr.port].good++;
                tally[fr.port].bytes += length;
            end
        end
        if (!bad) begin
            flow = classify(fr);
            if (flow < 0) begin
                if (!fr.optional) tally[fr.port].unclassified++;
            end else begin
                expect_admit[fr.port].push_back(fr);
                if (cause_of(flow) == 2'd3 && !fr.optional)
                    tally[fr.port].refused++;
                if (cause_of(flow) == 2'd0)
                    expect_stream[fr.port].push_back(fr);
            end
        end
        send_frame(fr, gap);
    endtask

    // ------------------------------------------------------------------
    // Admission model: request taken at once or late, result 8 cycles on
    // ------------------------------------------------------------------
    typedef struct { int port; int flow; int length; bit [19:0] addr; bit [31:0] when; } admit_t;
    admit_t admit_pipe [$];
    admit_t accepted [$];
    int     admit_stall = 0;
    longint admit_count = 0;
    int     done_delay [$];
    bit [19:0] flow_addr [1024];

    always @(posedge core_clk) begin
        adm_done <= 1'b0;
        if (!core_rst_n) begin
            admit_pipe = {};
            done_delay = {};
            accepted   = {};
        end
        if (adm_valid && admit_pipe.size() != 0)
            fail("second admission raised before the first result");
        if (adm_valid && adm_ready) begin
            admit_t a;
            frame_t fr;
            a.port   = adm_port;
            a.flow   = adm_flow;
            a.length = adm_length;
            a.addr   = flow_addr[adm_flow];
            a.when   = cycle[31:0];
            flow_addr[adm_flow] = flow_addr[adm_flow] + 20'd1 + 20'((adm_length + 7) / 8);
            admit_count++;
            if (expect_admit[a.port].size() == 0) begin
                fail($sformatf("admission on port %0d with nothing expected", a.port));
            end else begin
                fr = expect_admit[a.port].pop_front();
                while (fr.optional && (classify(fr) != a.flow || fr.data.size() != a.length)
                       && expect_admit[a.port].size() != 0)
                    fr = expect_admit[a.port].pop_front();
                if (classify(fr) != a.flow || fr.data.size() != a.length)
                    fail($sformatf("admission port %0d flow %0d length %0d, expected flow %0d length %0d",
                                   a.port, a.flow, a.length, classify(fr), fr.data.size()));
            end
            admit_pipe.push_back(a);
            done_delay.push_back(8);
        end
        foreach (done_delay[i]) done_delay[i]--;
        if (done_delay.size() != 0 && done_delay[0] == 0) begin
            admit_t a;
            a = admit_pipe.pop_front();
            void'(done_delay.pop_front());
            adm_done  <= 1'b1;
            adm_cause <= cause_of(a.flow);
            adm_addr  <= a.addr;
            adm_base  <= 20'(a.flow * 1024);
            adm_last  <= 20'(a.flow * 1024 + 1023);
            adm_time  <= a.when;
            if (cause_of(a.flow) == 2'd0)
                accepted.push_back(a);
        end
        // one admission in flight: the next request waits for this result
        if (adm_valid && adm_ready)
            adm_ready <= 1'b0;
        else if (admit_pipe.size() == 0 && !adm_done)
            adm_ready <= admit_stall == 0 ? 1'b1 : ($urandom_range(0, admit_stall) == 0);
    end

    // a received frame that matches the expected one up to a point and is
    // zero from there on
    function automatic bit ends_in_zeros(bytes_t expected, bytes_t received);
        int k = 0;
        if (expected.size() != received.size())
            return 0;
        while (k < received.size() && received[k] == expected[k]) k++;
        for (int i = k; i < received.size(); i++)
            if (received[i] != 8'd0) return 0;
        return k < received.size();
    endfunction

    // ------------------------------------------------------------------
    // Queue manager model
    // ------------------------------------------------------------------
    int     qw_stall = 0;
    bit     qw_block = 0;
    bytes_t qm_words;
    admit_t qm_current;
    int     qm_frames = 0;
    frame_t egress_queue [4][$];
    bit     egress_errored [4][$];

    always @(posedge core_clk) begin
        if (qw_valid && qw_ready) begin
            if (qw_first) begin
                if (accepted.size() == 0) begin
                    fail("frame written with no accepted admission");
                end else begin
                    qm_current = accepted.pop_front();
                    if (qw_flow != qm_current.flow || qw_length != qm_current.length ||
                        qw_addr != qm_current.addr || qw_time != qm_current.when ||
                        qw_base != 20'(qm_current.flow * 1024) ||
                        qw_end != 20'(qm_current.flow * 1024 + 1023))
                        fail($sformatf("sideband flow %0d length %0d, expected flow %0d length %0d",
                                       qw_flow, qw_length, qm_current.flow, qm_current.length));
                end
                qm_words = {};
            end
            for (int b = 0; b < 8; b++) qm_words.push_back(qw_data[8*b +: 8]);
            if (qw_last) begin
                frame_t fr;
                int length;
                bit found;
                length = qm_current.length;
                found = 0;
                for (int b = length; b < qm_words.size(); b++)
                    if (qm_words[b] != 8'd0) begin
                        fail("last word not padded with zeros");
                        break;
                    end
                while (qm_words.size() > length) void'(qm_words.pop_back());
                while (expect_stream[qm_current.port].size() != 0 && !found) begin
                    fr = expect_stream[qm_current.port][0];
                    if (fr.data == qm_words) begin
                        found = 1;
                    end else if (fr.optional && fr.data.size() == length && ends_in_zeros(fr.data, qm_words)) begin
                        // finished with zero words after a reset of its FIFO
                        flushed_frames[qm_current.port]++;
                        break;
                    end else if (!fr.optional) begin
                        break;
                    end else begin
                        optional_lost[qm_current.port]++;
                    end
                    void'(expect_stream[qm_current.port].pop_front());
                end
                if (!found && flushed_frames[qm_current.port] != 0 &&
                    expect_stream[qm_current.port].size() != 0 &&
                    expect_stream[qm_current.port][0].optional &&
                    ends_in_zeros(expect_stream[qm_current.port][0].data, qm_words)) begin
                    void'(expect_stream[qm_current.port].pop_front());
                end else if (!found) begin
                    fail($sformatf("frame data mismatch on port %0d length %0d", qm_current.port, length));
                end
                qm_frames++;
                if (found) begin
                    egress_queue[qm_current.port].push_back(fr);
                    egress_errored[qm_current.port].push_back(qm_frames % 5 == 0);
                end
            end
        end
        qw_ready <= qw_block ? 1'b0 : qw_stall == 0 ? 1'b1 : ($urandom_range(0, qw_stall) == 0);
    end

    // ------------------------------------------------------------------
    // Demapper model and transmit checker per egress port
    // ------------------------------------------------------------------
    bytes_t expect_tx [4][$];
    int     egress_aborts [4];
    int     egress_full [4];
    int     tx_checked [4];
    int     egress_sent [4];

    generate
        for (gp = 0; gp < 4; gp = gp + 1) begin : egress_model
            bytes_t words;
            int     position = -1;
            int     word_count;
            bit     abort_this;

            always @(posedge core_clk) begin
                eg_valid[gp] <= 1'b0;
                eg_first[gp] <= 1'b0;
                eg_last[gp]  <= 1'b0;
                eg_abort[gp] <= 1'b0;
                if (!core_rst_n) begin
                    position = -1;
                    egress_queue[gp] = {};
                    egress_errored[gp] = {};
                    expect_tx[gp] = {};
                end
                if (position < 0 && egress_queue[gp].size() != 0) begin
                    frame_t fr;
                    bit     errored;
                    bytes_t sent;
                    fr = egress_queue[gp].pop_front();
                    errored = egress_errored[gp].pop_front();
                    sent = fr.data;
                    word_count = (fr.data.size() + 7) / 8;
                    egress_sent[gp]++;
                    abort_this = egress_sent[gp] % 7 == 3;
                    if (eg_free[gp] < word_count + 5) begin
                        egress_full[gp]++;
                    end else begin
                        words = fr.data;
                        while (words.size() % 8 != 0) words.push_back(8'd0);
                        position = 0;
                        eg_length[gp]  <= 11'(fr.data.size());
                        eg_errored[gp] <= errored;
                        if (errored)
                            for (int i = sent.size() - 4; i < sent.size(); i++) sent[i] = ~sent[i];
                        if (abort_this)
                            egress_aborts[gp]++;
                        else
                            expect_tx[gp].push_back(sent);
                    end
                end
                if (position >= 0) begin
                    if (abort_this && position == 3) begin
                        eg_abort[gp] <= 1'b1;
                        position = -1;
                    end else begin
                        eg_valid[gp] <= 1'b1;
                        eg_first[gp] <= position == 0;
                        eg_last[gp]  <= position == word_count - 1;
                        for (int b = 0; b < 8; b++) eg_data[gp][8*b +: 8] <= words[8*position + b];
                        position = position == word_count - 1 ? -1 : position + 1;
                    end
                end
            end

            // TXC is the core clock, so the bench samples each half at its middle
            bit [3:0] low_nibble;
            bit       low_ctl;
            bytes_t   seen;
            bit       in_frame = 0;
            int       idle = 100;

            always @(posedge core_clk) begin
                #(CORE_HALF / 2.0);
                low_nibble = rgmii_txd[4*gp +: 4];
                low_ctl    = rgmii_tx_ctl[gp];
            end
            always @(negedge core_clk) begin
                bit [7:0] value;
                #(CORE_HALF / 2.0);
                value = {rgmii_txd[4*gp +: 4], low_nibble};
                if (!core_rst_n) begin
                    in_frame = 0;
                    seen = {};
                    idle = 100;
                end
                if (low_ctl != rgmii_tx_ctl[gp])
                    fail($sformatf("TX_ER raised on port %0d", gp));
                if (low_ctl) begin
                    if (!in_frame && idle < 12)
                        fail($sformatf("gap of %0d bytes on port %0d", idle, gp));
                    in_frame = 1;
                    seen.push_back(value);
                end else if (in_frame) begin
                    bytes_t expected;
                    in_frame = 0;
                    idle = 1;
                    if (seen.size() < 8 || seen[7] != 8'hD5)
                        fail($sformatf("bad preamble on port %0d", gp));
                    for (int i = 0; i < 7 && i < seen.size(); i++)
                        if (seen[i] != 8'h55)
                            fail($sformatf("bad preamble on port %0d", gp));
                    seen = seen[8:$];
                    if (expect_tx[gp].size() == 0) begin
                        fail($sformatf("unexpected frame on transmit port %0d", gp));
                    end else begin
                        expected = expect_tx[gp].pop_front();
                        if (seen != expected)
                            fail($sformatf("transmit mismatch on port %0d, %0d bytes, expected %0d",
                                           gp, seen.size(), expected.size()));
                    end
                    tx_checked[gp]++;
                    seen = {};
                end else begin
                    idle++;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Register bus master
    // ------------------------------------------------------------------
    task automatic bus_access(input bit write, input int block, input bit [7:0] addr,
                              input bit [31:0] wdata, output bit [31:0] rdata, output bit acked);
        @(posedge core_clk);
        bus_addr  <= addr;
        bus_wdata <= wdata;
        if (write) bus_we <= block == 1 ? 2'b01 : 2'b10;
        else       bus_re <= block == 1 ? 2'b01 : 2'b10;
        @(posedge core_clk);
        bus_we <= 2'b00;
        bus_re <= 2'b00;
        acked = 0;
        rdata = 0;
        for (int i = 0; i < 64 && !acked; i++) begin
            @(negedge core_clk);
            if (bus_ack) begin
                acked = 1;
                rdata = bus_rdata;
            end
        end
    endtask

    task automatic write_reg(int block, bit [7:0] addr, bit [31:0] value);
        bit [31:0] unused;
        bit acked;
        bus_access(1, block, addr, value, unused, acked);
        if (!acked) fail($sformatf("write %0h:%0h not acknowledged", block, addr));
    endtask

    task automatic read_reg(int block, bit [7:0] addr, output bit [31:0] value);
        bit acked;
        bus_access(0, block, addr, 0, value, acked);
        if (!acked) fail($sformatf("read %0h:%0h not acknowledged", block, addr));
    endtask

    task automatic set_vlan(int port, int vid, bit [11:0] entry);
        write_reg(2, 8'h10, {18'd0, 2'(port), 12'(vid)});
        write_reg(2, 8'h11, {16'd0, entry[11:10], 4'd0, entry[9:0]});
        model_vlan[port][vid] = entry;
    endtask

    task automatic set_untagged(int port, bit [11:0] entry);
        write_reg(2, 8'(port), {16'd0, entry[11:10], 4'd0, entry[9:0]});
        model_untagged[port] = entry;
    endtask

    task automatic set_map(int map, int dscp, bit [10:0] entry);
        write_reg(2, 8'h12, {22'd0, 4'(map), 6'(dscp)});
        write_reg(2, 8'h13, {16'd0, entry[10], 5'd0, entry[9:0]});
        model_map[{4'(map), 6'(dscp)}] = entry;
    endtask

    task automatic configure_tables();
        set_untagged(0, {1'b1, 1'b0, 10'd16});
        set_untagged(1, {1'b1, 1'b1, 10'd3});
        set_untagged(2, 12'd0);
        set_untagged(3, {1'b1, 1'b0, 10'd19});
        set_vlan(0, 100, {1'b1, 1'b0, 10'd100});
        set_vlan(0, 101, {1'b1, 1'b1, 10'd5});
        set_vlan(0, 4095, {1'b1, 1'b0, 10'd1023});
        set_vlan(1, 200, {1'b1, 1'b0, 10'd201});
        set_vlan(1, 0, {1'b1, 1'b1, 10'd3});
        set_vlan(1, 7, {1'b0, 1'b0, 10'd77});
        set_vlan(2, 300, {1'b1, 1'b0, 10'd300});
        set_vlan(2, 301, {1'b1, 1'b0, 10'd303});
        set_vlan(2, 303, {1'b1, 1'b1, 10'd5});
        set_vlan(3, 5, {1'b1, 1'b0, 10'd407});
        set_vlan(3, 6, {1'b1, 1'b0, 10'd408});
        set_vlan(3, 8, {1'b1, 1'b1, 10'd3});
        for (int d = 0; d < 64; d++) begin
            set_map(3, d, d % 9 == 4 ? 11'd0 : {1'b1, 10'(500 + 4 * d)});
            set_map(5, d, d < 48 ? {1'b1, 10'(600 + 4 * d)} : 11'd0);
        end
    endtask

    // a core reset empties the tables and everything in flight
    task automatic forget_all();
        for (int p = 0; p < 4; p++) begin
            expect_admit[p]  = {};
            expect_stream[p] = {};
            model_untagged[p] = 12'd0;
            for (int v = 0; v < 4096; v++) model_vlan[p][v] = 12'd0;
            tally[p] = '{0, 0, 0, 0, 0, 0, 0, 0};
        end
        for (int m = 0; m < 1024; m++) model_map[m] = 11'd0;
    endtask

    // ------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------
    bit [11:0] port_vids [4][4] = '{'{100, 101, 102, 4095}, '{200, 201, 0, 7},
                                    '{300, 301, 302, 303}, '{5, 6, 7, 8}};

    // VIDs that lead to a DSCP map, and to an accepted flow on port 2
    bit [11:0] map_vids [4] = '{101, 0, 303, 8};

    // mode 0 random, 1 through a DSCP map to an accepted flow, 2 accepted on port 2
    function automatic frame_t random_frame(int port, int length, bit allow_faults, int mode);
        frame_t fr;
        int pick = $urandom_range(0, 99);
        fr.port = port;
        fr.vlan = $urandom_range(0, 2) != 0;
        fr.vid  = port_vids[port][$urandom_range(0, 3)];
        fr.ip   = pick < 40 ? 4 : pick < 80 ? 6 : 0;
        fr.dscp = $urandom_range(0, 63);
        if (mode == 1) begin
            fr.vlan = 1;
            fr.vid  = map_vids[port];
            fr.ip   = pick < 50 ? 4 : 6;
            do fr.dscp = $urandom_range(0, 47); while (fr.dscp % 9 == 4);
        end else if (mode == 2 && port == 2) begin
            fr.vlan = 1;
            fr.vid  = 300;
        end
        fr.fault = 0;
        fr.optional = 0;
        // length and content faults are drawn apart, so that frames with
        // two flags test the counting order
        if (allow_faults) begin
            pick = $urandom_range(0, 99);
            if (pick < 5)       fr.fault = 1;
            else if (pick < 10) fr.fault = 2;
            pick = $urandom_range(0, 99);
            if (pick < 5)       length = $urandom_range(20, 63);
            else if (pick < 9)  length = $urandom_range(1523, 1600);
        end
        fr.data = build(length, fr.vlan, fr.vid, fr.ip, fr.dscp, fr.fault == 1);
        return fr;
    endfunction

    int       traffic_left [4] = '{0, 0, 0, 0};
    int       traffic_min;
    int       traffic_max;
    bit       traffic_faults;
    int       traffic_mode = 0;
    bit [3:0] traffic_optional;

    generate
        for (gp = 0; gp < 4; gp = gp + 1) begin : source
            initial begin
                frame_t fr;
                forever begin
                    wait (traffic_left[gp] > 0);
                    fr = random_frame(gp, $urandom_range(traffic_min, traffic_max), traffic_faults, traffic_mode);
                    fr.optional = traffic_optional[gp];
                    wait (line_queue[gp].size() < 200);
                    offer(fr, 12);
                    traffic_left[gp]--;
                end
            end
        end
    endgenerate

    task automatic traffic(int frames, int min_length, int max_length, bit faults, bit [3:0] optional);
        traffic_min      = min_length;
        traffic_max      = max_length;
        traffic_faults   = faults;
        traffic_optional = optional;
        for (int p = 0; p < 4; p++) traffic_left[p] = frames;
        wait (traffic_left[0] == 0 && traffic_left[1] == 0 && traffic_left[2] == 0 && traffic_left[3] == 0);
    endtask

    task automatic drain();
        int quiet = 0;
        while (quiet < 3000) begin
            @(posedge core_clk);
            if (line_queue[0].size() + line_queue[1].size() + line_queue[2].size() +
                line_queue[3].size() != 0 || rxq_valid != 0 || qw_valid || adm_valid ||
                admit_pipe.size() != 0 ||
                egress_queue[0].size() + egress_queue[1].size() + egress_queue[2].size() +
                egress_queue[3].size() != 0 || ing.be_active || ing.hold_valid ||
                ing.fe_state != 0)
                quiet = 0;
            else
                quiet++;
        end
    endtask

    // every frame that had to arrive has arrived
    task automatic check_settled(string phase);
        for (int p = 0; p < 4; p++) begin
            int missing = 0;
            foreach (expect_admit[p][i])  if (!expect_admit[p][i].optional)  missing++;
            foreach (expect_stream[p][i]) if (!expect_stream[p][i].optional) missing++;
            missing += expect_tx[p].size();
            if (missing != 0)
                fail($sformatf("%s: %0d expected frames missing on port %0d", phase, missing, p));
            expect_admit[p]  = {};
            expect_stream[p] = {};
        end
    endtask

    // ------------------------------------------------------------------
    // Throughput monitor
    // ------------------------------------------------------------------
    bit     measure = 0;
    longint measure_cycles = 0;
    longint measure_frames = 0;
    longint front_busy = 0;
    longint back_busy = 0;
    int     fill_max [4];

    always @(posedge core_clk) begin
        if (measure) begin
            measure_cycles++;
            if (ing.fe_state == 4'd1)
                measure_frames++;
            if (ing.fe_state != 4'd0)
                front_busy++;
            if (ing.be_active)
                back_busy++;
        end
    end

    generate
        for (gp = 0; gp < 4; gp = gp + 1) begin : fill_monitor
            always @(posedge rx_clk[gp]) begin
                int used;
                used = int'(port[gp].fifo.wr_ptr - port[gp].fifo.rd_seen);
                if (measure && used > fill_max[gp])
                    fill_max[gp] = used;
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Counter check
    // ------------------------------------------------------------------
    bit [31:0] baseline [4][10];

    // later checks count from here
    task automatic rebaseline();
        for (int p = 0; p < 4; p++) begin
            for (int r = 0; r < 10; r++) read_reg(1, 8'(16 * p + r), baseline[p][r]);
            tally[p] = '{0, 0, 0, 0, 0, 0, 0, 0};
        end
    endtask

    task automatic check_counters(int port, bit exact);
        bit [31:0] value [10];
        bit [47:0] bytes;
        for (int r = 0; r < 10; r++) begin
            read_reg(1, 8'(16 * port + r), value[r]);
            if (r != 2)
                value[r] = value[r] - baseline[port][r];
        end
        bytes = {value[2][15:0], value[1] + baseline[port][1]} - {baseline[port][2][15:0], baseline[port][1]};
        $display("port %0d: good %0d bytes %0d fcs %0d runt %0d oversize %0d rx_error %0d overflow %0d unclassified %0d refused %0d",
                 port, value[0], bytes, value[3], value[4], value[5], value[6], value[7], value[8], value[9]);
        if (exact) begin
            if (value[0] != tally[port].good)         fail($sformatf("port %0d good %0d, expected %0d", port, value[0], tally[port].good));
            if (bytes != 48'(tally[port].bytes))      fail($sformatf("port %0d bytes %0d, expected %0d", port, bytes, tally[port].bytes));
            if (value[3] != tally[port].fcs)          fail($sformatf("port %0d fcs %0d, expected %0d", port, value[3], tally[port].fcs));
            if (value[4] != tally[port].runt)         fail($sformatf("port %0d runt %0d, expected %0d", port, value[4], tally[port].runt));
            if (value[5] != tally[port].oversize)     fail($sformatf("port %0d oversize %0d, expected %0d", port, value[5], tally[port].oversize));
            if (value[6] != tally[port].rx_error)     fail($sformatf("port %0d rx_error %0d, expected %0d", port, value[6], tally[port].rx_error));
            if (value[7] != 0)                        fail($sformatf("port %0d overflow %0d", port, value[7]));
            if (value[8] != tally[port].unclassified) fail($sformatf("port %0d unclassified %0d, expected %0d", port, value[8], tally[port].unclassified));
            if (value[9] != tally[port].refused)      fail($sformatf("port %0d refused %0d, expected %0d", port, value[9], tally[port].refused));
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------
    initial begin
        bit [31:0] value;
        bit acked;
        int start_count;
        bit [31:0] good_before [4];
        bit [31:0] overflow_before [4];
        bit [31:0] lost_before [4];

        $timeformat(-9, 0, " ns", 12);
        for (int p = 0; p < 4; p++) begin
            eg_data[p] = 0;
            eg_length[p] = 0;
        end

        #(50000);
        core_arst_n = 1'b1;
        rx_arst_n   = 4'hF;
        wait (core_rst_n);

        // first cycle after the core reset: a direct register answers, a
        // table read is refused while the tables are cleared
        bus_access(0, 2, 8'h00, 0, value, acked);
        if (!acked || value != 0) fail("UNTAGGED_0 after reset");
        bus_access(0, 2, 8'h11, 0, value, acked);
        if (acked) fail("VLAN_DATA answered while clearing");
        if (!tables_clearing) fail("tables not being cleared after reset");
        wait (!tables_clearing);

        configure_tables();

        // read back through the index auto-increment
        write_reg(2, 8'h10, {18'd0, 2'd2, 12'd300});
        read_reg(2, 8'h11, value);
        if (value != 32'h0000_812C) fail($sformatf("VLAN 2/300 read %h", value));
        read_reg(2, 8'h11, value);
        if (value != 32'h0000_812F) fail($sformatf("VLAN 2/301 read %h", value));
        read_reg(2, 8'h10, value);
        if (value != {18'd0, 2'd2, 12'd302}) fail($sformatf("VLAN_INDEX after reads %h", value));
        write_reg(2, 8'h12, {22'd0, 4'd5, 6'd47});
        read_reg(2, 8'h13, value);
        if (value != {16'h0000, 1'b1, 5'd0, 10'(600 + 4 * 47)}) fail($sformatf("DSCP 5/47 read %h", value));
        read_reg(2, 8'h13, value);
        if (value != 0) fail($sformatf("DSCP 5/48 read %h", value));

        // mixed traffic with faults and stalls
        $display("phase 1: mixed frames, faults, admission and write stalls");
        admit_stall = 3;
        qw_stall = 1;
        traffic(150, 64, 1522, 1, 4'b0000);
        drain();
        check_settled("phase 1");
        for (int p = 0; p < 4; p++)
            check_counters(p, 1);

        // the queue manager stops, so every receive FIFO fills and cuts frames
        $display("phase 1b: receive FIFO overflow");
        for (int p = 0; p < 4; p++) begin
            read_reg(1, 8'(16 * p + 0), value);
            good_before[p] = value;
            read_reg(1, 8'(16 * p + 7), value);
            overflow_before[p] = value;
            read_reg(1, 8'(16 * p + 10), value);
            lost_before[p] = value;
        end
        qw_block = 1;
        fork
            traffic(12, 1400, 1522, 0, 4'b1111);
            begin
                #(60.0e6);
                qw_block = 0;
            end
        join
        drain();
        for (int p = 0; p < 4; p++) begin
            read_reg(1, 8'(16 * p + 0), value);
            good_before[p] = value - good_before[p];
            read_reg(1, 8'(16 * p + 7), value);
            overflow_before[p] = value - overflow_before[p];
            read_reg(1, 8'(16 * p + 10), value);
            lost_before[p] = value - lost_before[p];
            $display("port %0d: %0d good, %0d cut, %0d lost of 12", p, good_before[p], overflow_before[p],
                     lost_before[p]);
            if (overflow_before[p] == 0 || good_before[p] + overflow_before[p] + lost_before[p] != 12)
                fail($sformatf("port %0d overflow accounting %0d + %0d + %0d", p, good_before[p],
                               overflow_before[p], lost_before[p]));
        end
        check_settled("phase 1b");
        rebaseline();

        // minimum frames back to back on all four ports
        $display("phase 2: minimum frames back to back on four ports");
        admit_stall = 0;
        qw_stall = 0;
        traffic_mode = 1;
        measure = 1;
        traffic(400, 64, 64, 0, 4'b0000);
        measure = 0;
        traffic_mode = 0;
        drain();
        check_settled("phase 2");

        // receive domain reset of port 2 in mid-traffic
        $display("phase 3: reset of rx_clk[2] in mid-traffic");
        traffic_mode = 2;
        fork
            traffic(40, 1000, 1522, 0, 4'b0100);
            begin
                // aim at a frame that the ingress is streaming
                fork
                    wait (ing.be_active && ing.be_port == 2 && ing.be_stream && ing.be_left > 100);
                    #(1.0e9);
                join_any
                disable fork;
                @(posedge rx_clk[2]);
                rx_arst_n[2] = 1'b0;
                repeat (50) @(posedge rx_clk[2]);
                rx_arst_n[2] = 1'b1;
            end
        join
        traffic_mode = 0;
        drain();
        check_settled("phase 3");
        if (flushed_frames[2] == 0)
            fail("no frame was finished with zeros after the port 2 reset");

        $display("phase 4: counters of phases 2 and 3");
        for (int p = 0; p < 4; p++)
            check_counters(p, p != 2);
        for (int p = 0; p < 4; p++)
            if (tx_frames[p] != tx_checked[p]) fail($sformatf("tx_frames %0d on port %0d", tx_frames[p], p));

        $display("phase 5: core reset in mid-traffic");
        start_count = sent_frames[0];
        fork
            traffic(30, 64, 1522, 1, 4'b1111);
            begin
                wait (sent_frames[0] > start_count + 10);
                @(posedge core_clk);
                core_arst_n = 1'b0;
                forget_all();
                repeat (20) @(posedge core_clk);
                core_arst_n = 1'b1;
                @(posedge core_clk);
                forget_all();
            end
        join
        drain();
        forget_all();
        for (int p = 0; p < 4; p++) tx_checked[p] = 0;
        if (!tables_clearing && cycle < 5000) fail("tables not cleared after the core reset");
        wait (!tables_clearing);
        configure_tables();
        rebaseline();
        for (int p = 0; p < 4; p++)
            if (tx_frames[p] != 0) fail($sformatf("tx_frames %0d on port %0d after reset", tx_frames[p], p));

        $display("phase 6: mixed frames after the core reset");
        admit_stall = 2;
        qw_stall = 1;
        traffic(80, 64, 1522, 1, 4'b0000);
        drain();
        check_settled("phase 6");
        for (int p = 0; p < 4; p++) begin
            check_counters(p, 1);
            if (tx_frames[p] != tx_checked[p]) fail($sformatf("tx_frames %0d on port %0d", tx_frames[p], p));
        end

        for (int p = 0; p < 4; p++) begin
            if (expect_stream[p].size() != 0 || expect_tx[p].size() != 0)
                fail($sformatf("port %0d: %0d frames not written, %0d not sent", p,
                               expect_stream[p].size(), expect_tx[p].size()));
            $display("egress %0d after the core reset: sent %0d, errored %0d, high water %0d; aborted %0d, full %0d in all",
                     p, tx_checked[p], tx_errored[p], high_water[p], egress_aborts[p], egress_full[p]);
        end
        $display("phase 2: %0d frames in %0d core cycles, %.2f cycles per frame arriving (21 at line rate)",
                 measure_frames, measure_cycles, real'(measure_cycles) / real'(measure_frames));
        $display("phase 2: front end busy %.2f, back end busy %.2f cycles per frame",
                 real'(front_busy) / real'(measure_frames), real'(back_busy) / real'(measure_frames));
        $display("phase 2: receive FIFO peak entries %0d %0d %0d %0d",
                 fill_max[0], fill_max[1], fill_max[2], fill_max[3]);
        if (real'(front_busy) / real'(measure_frames) >= 21.0 ||
            real'(back_busy) / real'(measure_frames) >= 21.0)
            fail("minimum frames not carried at line rate");
        for (int p = 0; p < 4; p++)
            if (fill_max[p] > 36)
                fail($sformatf("receive FIFO %0d backed up to %0d entries", p, fill_max[p]));
        $display("port 2 after its reset: %0d frames lost, %0d finished with zeros",
                 optional_lost[2], flushed_frames[2]);
        $display("frames admitted %0d, written %0d, errors %0d", admit_count, qm_frames, errors);
        if (errors == 0) $display("PASS");
        else             $display("FAIL");
        $finish;
    end

    initial begin
        #(10.0e9);
        fail("time-out");
        $display("FAIL");
        $finish;
    end

endmodule
