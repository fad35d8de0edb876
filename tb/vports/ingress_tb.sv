// ===========================================================================
// ingress_tb.sv : four receive ports, classifier and admission bench
// ===========================================================================
`timescale 1ns/1fs

module ingress_tb;
    import vports_pkg::*;
    `include "cases.svh"

    // =======================================================================
    // Clocks and resets
    // =======================================================================
    // The core clock is the slow end of the assumed reference, and the
    // receive clocks run at +100 ppm on ports 0 and 1 and -100 ppm on 2 and 3.
    logic       core_clk   = 1'b0;
    logic       rst_core_n = 1'b0;
    logic [3:0] rst_rx_n   = 4'b0000;
    real        core_half  = 4.0 / (1.0 - 4.6e-6);
    longint     cycle;
    bit         running;

    always begin
        wait (running);
        forever #(core_half) core_clk = ~core_clk;
    end

    always @(posedge core_clk)
        cycle <= cycle + 1;

    // =======================================================================
    // Receive ports
    // =======================================================================
    wire [3:0]   rxc;
    wire [3:0]   rxq_valid;
    wire [3:0]   rxq_ready;
    wire [287:0] rxq_entry;
    wire [3:0]   rxq_flush;
    wire [3:0]   rxq_lost;

    // A port with inject set is read from a scripted entry queue in place
    // of its FIFO, which then sees no reads.
    logic [3:0]  inject = 4'b0000;
    bit   [71:0] script[4][$];
    logic [3:0]  script_valid = 4'b0000;
    logic [71:0] script_entry[4];

    // The queue acts as a FIFO output register with random empty cycles.
    always @(posedge core_clk)
        for (int i = 0; i < 4; i++) begin
            bit next_valid;
            next_valid = script_valid[i] && !(inject[i] && rxq_ready[i]);
            if (!next_valid && script[i].size() != 0 && $urandom % 4 != 0) begin
                script_entry[i] <= script[i].pop_front();
                next_valid = 1'b1;
            end
            script_valid[i] <= next_valid;
        end

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : port
            wire [3:0]  rxd;
            wire        rx_ctl;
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
            wire        head_valid;
            wire [71:0] head_entry;
            wire        head_flush;
            wire        head_lost;

            assign rxq_valid[p]         = inject[p] ? script_valid[p] : head_valid;
            assign rxq_entry[72*p +: 72] = inject[p] ? script_entry[p] : head_entry;
            assign rxq_flush[p]         = ~inject[p] & head_flush;
            assign rxq_lost[p]          = ~inject[p] & head_lost;

            rgmii_phy phy (.rxc(rxc[p]), .rxd(rxd), .rx_ctl(rx_ctl));

            rgmii_rx_io rx_io (
                .rx_clk       (rxc[p]),
                .rgmii_rxd    (rxd),
                .rgmii_rx_ctl (rx_ctl),
                .gmii_data    (gmii_data),
                .gmii_dv      (gmii_dv),
                .gmii_er      (gmii_er)
            );

            mac_rx mac (
                .clk           (rxc[p]),
                .rst_n         (rst_rx_n[p]),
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
                .wr_clk      (rxc[p]),
                .wr_rst_n    (rst_rx_n[p]),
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
                .rxq_valid   (head_valid),
                .rxq_ready   (rxq_ready[p] & ~inject[p]),
                .rxq_entry   (head_entry),
                .rxq_flush   (head_flush),
                .rxq_lost    (head_lost)
            );
        end
    endgenerate

    // =======================================================================
    // Unit under test
    // =======================================================================
    wire        adm_valid;
    logic       adm_ready;
    wire [9:0]  adm_flow;
    wire [10:0] adm_length;
    wire [1:0]  adm_port;
    logic       adm_done;
    logic [1:0] adm_cause;
    logic [19:0] adm_addr;
    logic [19:0] adm_base;
    logic [19:0] adm_last;
    logic [31:0] adm_time;

    wire        qw_valid;
    logic       qw_ready;
    wire [63:0] qw_data;
    wire        qw_first;
    wire        qw_last;
    wire [9:0]  qw_flow;
    wire [10:0] qw_length;
    wire [31:0] qw_time;
    wire [19:0] qw_addr;
    wire [19:0] qw_base;
    wire [19:0] qw_end;

    bus_if       bus (.clk(core_clk));
    clock_if     clock (.clk(core_clk));
    wire         tables_clearing;
    wire         loss_event;
    wire         boundary_event;

    ingress dut (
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
        .bus_addr        (bus.addr),
        .bus_wdata       (bus.wdata),
        .bus_we          (bus.we),
        .bus_re          (bus.re),
        .bus_rdata       (bus.rdata),
        .bus_ack         (bus.ack),
        .tables_clearing (tables_clearing),
        .loss_event      (loss_event),
        .boundary_event  (boundary_event)
    );

    // interrupt events of the unit
    int loss_events;
    int boundary_events;

    always @(posedge core_clk) begin
        if (loss_event)
            loss_events++;
        if (boundary_event)
            boundary_events++;
    end

    // =======================================================================
    // Classifier, counter and expected frame model
    // =======================================================================
    port_model model = new(log);

    task automatic send(input int index, input frame f, input int gap = 12);
        model.send(index, f, gap);
    endtask

    // =======================================================================
    // Flow state engine model, admission side
    // =======================================================================
    int  adm_ready_mode;        // 0 never, 1 always, 2 random, 3 odd cycles
    int  latency_min = 1;
    int  latency_max = 12;
    int  cause_mode  = 0;       // 0 to 3 fixed, 4 random
    bit  waiting;
    int  countdown;
    bit  held_valid;
    bit [22:0] held_request;
    admission  in_flight;
    admission  accepted_q[$];
    longint    admissions;
    real       lag_max[4];
    bit        record_ports;
    int        port_order[$];
    bit        measure_lag;

    function automatic bit [1:0] pick_cause();
        int roll;
        if (cause_mode != 4)
            return 2'(cause_mode);
        roll = $urandom % 8;
        return roll < 5 ? 2'd0 : 2'(roll - 4);
    endfunction

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            adm_ready  <= 1'b0;
            adm_done   <= 1'b0;
            waiting    = 1'b0;
            held_valid = 1'b0;
            in_flight  = null;
        end else begin
            // a request held without ready must stay as it was
            if (held_valid)
                expect_that(adm_valid && {adm_flow, adm_length, adm_port} == held_request,
                            "admission request changed or withdrawn before ready");
            held_valid   = adm_valid && !adm_ready;
            held_request = {adm_flow, adm_length, adm_port};

            // one admission at a time, the next only after the result
            if (waiting && adm_valid)
                expect_that(1'b0, "admission offered before the previous result");
            if (adm_done)
                waiting = 1'b0;

            if (adm_valid && adm_ready && !waiting) begin
                frame f;
                f = model.match_request(adm_port, adm_length);
                in_flight = new();
                in_flight.f          = f;
                in_flight.port       = adm_port;
                in_flight.flow       = adm_flow;
                in_flight.cause      = pick_cause();
                in_flight.time_value = $urandom;
                in_flight.addr       = $urandom;
                in_flight.base       = $urandom;
                in_flight.last       = $urandom;
                admissions++;
                if (record_ports)
                    port_order.push_back(adm_port);
                if (f == null) begin
                    expect_that(1'b0, $sformatf("unexpected admission: port %0d flow %03h L=%0d",
                                                adm_port, adm_flow, adm_length));
                end else begin
                    expect_that(adm_flow == f.flow && adm_length == f.length(),
                                $sformatf("port %0d frame %0d: admission flow %03h L=%0d, expected %03h L=%0d",
                                          adm_port, f.id, adm_flow, adm_length, f.flow, f.length()));
                    if (measure_lag && $realtime - model.phys[adm_port].end_time[f.id] > lag_max[adm_port])
                        lag_max[adm_port] = $realtime - model.phys[adm_port].end_time[f.id];
                end
                waiting   = 1'b1;
                countdown = latency_min + $urandom % (latency_max - latency_min + 1);
            end

            // result, one cycle, with noise on the fields in other cycles
            adm_done  <= 1'b0;
            adm_cause <= $urandom;
            adm_addr  <= $urandom;
            adm_base  <= $urandom;
            adm_last  <= $urandom;
            adm_time  <= $urandom;
            if (waiting && countdown > 0) begin
                countdown--;
                if (countdown == 0) begin
                    adm_done  <= 1'b1;
                    adm_cause <= in_flight.cause;
                    adm_addr  <= in_flight.addr;
                    adm_base  <= in_flight.base;
                    adm_last  <= in_flight.last;
                    adm_time  <= in_flight.time_value;
                    if (in_flight.f != null && in_flight.cause == 2'd0)
                        accepted_q.push_back(in_flight);
                    if (in_flight.cause == 2'd3)
                        model.counts[in_flight.port][REFUSED]++;
                end
            end

            case (adm_ready_mode)
                0:       adm_ready <= 1'b0;
                1:       adm_ready <= 1'b1;
                2:       adm_ready <= ($urandom % 3) != 0;
                default: adm_ready <= cycle[0];
            endcase
        end
    end

    // =======================================================================
    // Queue manager model, frame write side
    // =======================================================================
    int        qw_ready_mode;   // 0 stalled, 1 always, 2 random
    admission  writing;
    int        word_index;
    bit        zeros_begun;
    bit        qw_held;
    bit [65:0] qw_held_word;
    longint    frames_written;

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            qw_ready <= 1'b0;
            writing  = null;
            qw_held  = 1'b0;
        end else begin
            if (qw_held)
                expect_that(qw_valid && {qw_data, qw_first, qw_last} == qw_held_word,
                            "frame word changed or withdrawn before ready");
            qw_held      = qw_valid && !qw_ready;
            qw_held_word = {qw_data, qw_first, qw_last};

            if (qw_valid && qw_ready) begin
                if (writing == null) begin
                    expect_that(qw_first, "frame begins without qw_first");
                    if (accepted_q.size() == 0) begin
                        expect_that(1'b0, $sformatf("frame written without an accepted admission (flow %03h)",
                                                    qw_flow));
                    end else begin
                        writing     = accepted_q.pop_front();
                        word_index  = 0;
                        zeros_begun = 1'b0;
                    end
                end else begin
                    expect_that(!qw_first, "qw_first inside a frame");
                end

                if (writing != null) begin
                    frame  f;
                    int    valid;
                    bit    match;
                    bit    zero;
                    string tag;
                    f     = writing.f;
                    valid = word_index == f.words() - 1 ? (f.length() - 1) % 8 + 1 : 8;
                    match = 1'b1;
                    zero  = 1'b1;
                    tag   = $sformatf("port %0d frame %0d word %0d", writing.port, f.id, word_index);

                    expect_that(qw_flow == writing.flow && qw_length == f.length() &&
                                qw_time == writing.time_value && qw_addr == writing.addr &&
                                qw_base == writing.base && qw_end == writing.last,
                                $sformatf("%s: sideband flow %03h L=%0d time %08h addr %05h base %05h end %05h",
                                          tag, qw_flow, qw_length, qw_time, qw_addr, qw_base, qw_end));
                    for (int b = 0; b < valid; b++) begin
                        if (word_index < f.words() && qw_data[8*b +: 8] != f.bytes[8*word_index + b])
                            match = 1'b0;
                        if (qw_data[8*b +: 8] != 8'd0)
                            zero = 1'b0;
                    end
                    // after a receive reset the rest of the frame is zero words
                    if (f.zero_tail && zero && !match)
                        zeros_begun = 1'b1;
                    if (zeros_begun)
                        expect_that(zero, {tag, ": data after the zero words began"});
                    else
                        expect_that(match, $sformatf("%s: data %016h", tag, qw_data));
                    expect_that(word_index < f.words(), {tag, ": more words than the frame has"});
                    expect_that(qw_last == (word_index == f.words() - 1),
                                $sformatf("%s: qw_last %b of %0d words", tag, qw_last, f.words()));
                    word_index++;
                    if (qw_last) begin
                        writing = null;
                        frames_written++;
                    end
                end
            end

            case (qw_ready_mode)
                0:       qw_ready <= 1'b0;
                1:       qw_ready <= 1'b1;
                default: qw_ready <= ($urandom % 4) != 0;
            endcase
        end
    end

    // =======================================================================
    // Reset monitors
    // =======================================================================
    // Nothing moves while the logic behind a port is in reset. A receive
    // reset reaches the core side through a synchronizer, three cycles.
    int rx_reset_age[4];

    always @(posedge core_clk) begin
        for (int i = 0; i < 4; i++) begin
            rx_reset_age[i] <= rst_rx_n[i] ? 0 : rx_reset_age[i] + 1;
            if (rxq_valid[i] && rxq_ready[i] && (!rst_core_n || rx_reset_age[i] >= 3))
                expect_that(1'b0, $sformatf("port %0d: entry taken while in reset", i));
        end
        if (!rst_core_n)
            expect_that(!adm_valid && !qw_valid && !bus.ack && rxq_ready == 4'd0,
                        "ingress output active in core reset");
    end

    // =======================================================================
    // Register bus
    // =======================================================================
    bus_host host;

    task automatic bus_access(input int block, input bit [7:0] address, input bit write,
                              input bit [31:0] data, output bit [31:0] read_data,
                              output bit acked, input bit immediate = 1'b0);
        host.access(block, address, write, data, read_data, acked, immediate);
    endtask

    task automatic reg_write(input int block, input bit [7:0] address, input bit [31:0] data);
        host.write(block, address, data);
    endtask

    task automatic reg_read(input int block, input bit [7:0] address, output bit [31:0] data);
        host.read(block, address, data);
    endtask

    task automatic expect_read(input int block, input bit [7:0] address, input bit [31:0] value);
        host.expect_read(block, address, value);
    endtask

    // -----------------------------------------------------------------------
    // Classifier programming
    // -----------------------------------------------------------------------
    task automatic set_untagged(input int index, input bit [15:0] entry);
        reg_write(2, 8'(index), {16'd0, entry});
        model.untagged[index] = entry;
    endtask

    task automatic set_vlan(input int index, input int vid, input bit [15:0] entries[$]);
        bit [13:0] at = {2'(index), 12'(vid)};
        reg_write(2, 8'h10, {18'd0, at});
        foreach (entries[i]) begin
            reg_write(2, 8'h11, {16'd0, entries[i]});
            model.vlan[at[13:12]][at[11:0]] = entries[i];
            at++;
        end
    endtask

    task automatic set_dscp(input int map, input int dscp, input bit [15:0] entries[$]);
        bit [9:0] at = {4'(map), 6'(dscp)};
        reg_write(2, 8'h12, {22'd0, at});
        foreach (entries[i]) begin
            reg_write(2, 8'h13, {16'd0, entries[i]});
            model.dscp_map[at[9:6]][at[5:0]] = {entries[i][15], 5'd0, entries[i][9:0]};
            at++;
        end
    endtask

    task automatic check_counters();
        model.check_counters(host);
    endtask

    // -----------------------------------------------------------------------
    // Settling
    // -----------------------------------------------------------------------
    ticker tick;

    task automatic core_cycles(input int count);
        tick.cycles(count);
    endtask

    // Waits for the PHYs to finish and the ingress to go quiet.
    // Frames still moving after 120,000 cycles of quiet PHYs fail the case.
    task automatic settle();
        longint seen_admissions;
        longint seen_frames;
        int     rounds;
        while (!model.phys_idle())
            tick.cycles(16);
        do begin
            seen_admissions = admissions;
            seen_frames     = frames_written;
            core_cycles(600);
            rounds++;
        end while ((admissions != seen_admissions || frames_written != seen_frames ||
                    waiting || writing != null || accepted_q.size() != 0) && rounds < 200);
        expect_that(rounds < 200, "traffic still moving or stuck after 120,000 cycles");
    endtask

    task automatic check_drained();
        model.drained(accepted_q.size(), writing != null);
    endtask

    task automatic release_rx(input int index);
        case (index)
            0:       @(posedge rxc[0]);
            1:       @(posedge rxc[1]);
            2:       @(posedge rxc[2]);
            default: @(posedge rxc[3]);
        endcase
        #0.5 rst_rx_n[index] = 1'b1;
    endtask

    task automatic assert_rx(input int index);
        case (index)
            0:       @(posedge rxc[0]);
            1:       @(posedge rxc[1]);
            2:       @(posedge rxc[2]);
            default: @(posedge rxc[3]);
        endcase
        #0.5 rst_rx_n[index] = 1'b0;
    endtask

    task automatic release_core();
        tick.cycles(1);
        #0.5 rst_core_n = 1'b1;
    endtask

    task automatic reset_expectations();
        model.clear_counts();
        model.clear_tables();
        foreach (model.expected[i])
            model.expected[i].delete();
        accepted_q.delete();
    endtask

    task automatic wait_tables_clear(input longint released, output longint took);
        while (tables_clearing)
            tick.cycles(1);
        took = cycle - released;
    endtask

    // =======================================================================
    // Cases
    // =======================================================================
    task automatic case_reset_registers();
        bit [31:0] data;
        bit        acked;
        longint    released;
        longint    took;
        bit [7:0]  unused_ports[4]  = '{8'h40, 8'h7F, 8'hC3, 8'hFF};
        bit [7:0]  unused_tables[5] = '{8'h04, 8'h0F, 8'h14, 8'h80, 8'hFF};
        begin_case("core reset: registers answer in the first cycle, tables refused while cleared");
        released = cycle;
        bus_access(1, 8'h00, 1'b0, 32'd0, data, acked, 1'b1);
        expect_that(acked && data == 32'd0, "GOOD_FRAMES in the first cycle after reset");
        bus_access(2, 8'h01, 1'b0, 32'd0, data, acked);
        expect_that(acked && data == 32'd0, "UNTAGGED_1 in the first cycles after reset");
        expect_that(tables_clearing, "tables not being cleared after reset");
        expect_read(2, 8'h10, 32'd0);
        expect_read(2, 8'h12, 32'd0);

        // refused: no effect, not even on the index, and a read returns zero
        // whether acknowledged or not
        reg_write(2, 8'h10, 32'h0000_0005);
        bus_access(2, 8'h11, 1'b1, 32'h0000_8123, data, acked);
        expect_read(2, 8'h10, 32'h0000_0005);
        reg_write(2, 8'h12, 32'h0000_0007);
        bus_access(2, 8'h13, 1'b1, 32'h0000_8321, data, acked);
        expect_read(2, 8'h12, 32'h0000_0007);
        bus_access(2, 8'h11, 1'b0, 32'd0, data, acked);
        expect_that(data == 32'd0, "VLAN_DATA read during the sweep is not zero");
        expect_read(2, 8'h10, 32'h0000_0005);
        wait_tables_clear(released, took);
        expect_that(took <= 4096 + 2, $sformatf("table sweep took %0d cycles", took));
        reg_write(2, 8'h10, 32'h0000_0005);
        expect_read(2, 8'h11, 32'd0);
        reg_write(2, 8'h12, 32'h0000_0007);
        expect_read(2, 8'h13, 32'd0);
        reg_write(2, 8'h10, 32'd0);
        reg_write(2, 8'h12, 32'd0);
        end_case();

        begin_case("block 8'h01 and 8'h02: reset values, unused addresses, writes to read-only and unused");
        for (int i = 0; i < 4; i++)
            for (int r = 0; r < 16; r++)
                expect_read(1, 8'(16 * i + r), 32'd0);
        foreach (unused_ports[i])
            expect_read(1, unused_ports[i], 32'd0);
        reg_write(1, 8'h00, 32'h0000_1234);
        reg_write(1, 8'h13, 32'h0000_0001);
        reg_write(1, 8'h0C, 32'h0000_00FF);
        reg_write(2, 8'h04, 32'h0000_8001);
        reg_write(2, 8'h14, 32'h0000_0003);
        expect_read(1, 8'h00, 32'd0);
        expect_read(1, 8'h13, 32'd0);
        expect_read(1, 8'h0C, 32'd0);
        expect_read(2, 8'h04, 32'd0);
        expect_read(2, 8'h14, 32'd0);
        for (int a = 0; a < 4; a++)
            expect_read(2, 8'(a), 32'd0);
        expect_read(2, 8'h10, 32'd0);
        expect_read(2, 8'h12, 32'd0);
        foreach (unused_tables[i])
            expect_read(2, unused_tables[i], 32'd0);
        end_case();
    endtask

    task automatic case_table_registers();
        bit [31:0] data;
        bit [15:0] entries[$];
        begin_case("classifier registers: entry formats, index advance, carry and wrap");
        set_untagged(0, 16'h8011);
        set_untagged(1, 16'hC005);
        set_untagged(2, 16'h03FF);
        set_untagged(3, 16'h83FF);
        expect_read(2, 8'h00, 32'h0000_8011);
        expect_read(2, 8'h01, 32'h0000_C005);
        expect_read(2, 8'h02, 32'h0000_03FF);
        expect_read(2, 8'h03, 32'h0000_83FF);

        // VID carries into the port, and the index wraps at the top
        set_vlan(0, 4094, '{16'h8101, 16'h8102, 16'h8103});
        expect_read(2, 8'h10, {18'd0, 2'd1, 12'd1});
        set_vlan(3, 4095, '{16'hC00F});
        expect_read(2, 8'h10, 32'd0);
        reg_write(2, 8'h10, {18'd0, 2'd0, 12'd4094});
        expect_read(2, 8'h11, 32'h0000_8101);
        expect_read(2, 8'h11, 32'h0000_8102);
        expect_read(2, 8'h11, 32'h0000_8103);
        expect_read(2, 8'h10, {18'd0, 2'd1, 12'd1});
        reg_write(2, 8'h10, {18'd0, 2'd3, 12'd4095});
        expect_read(2, 8'h11, 32'h0000_C00F);
        expect_read(2, 8'h10, 32'd0);

        // all 16 maps in one pass from index zero
        for (int m = 0; m < 16; m++)
            for (int d = 0; d < 64; d++) begin
                bit [9:0] flow = 10'((m * 64 + d) * 37 + 11);
                entries.push_back({((m * 64 + d) % 5) != 0, 5'd0, flow});
            end
        set_dscp(0, 0, entries);
        expect_read(2, 8'h12, 32'd0);
        reg_write(2, 8'h12, {22'd0, 4'd3, 6'd62});
        expect_read(2, 8'h13, {16'd0, model.dscp_map[3][62]});
        expect_read(2, 8'h13, {16'd0, model.dscp_map[3][63]});
        expect_read(2, 8'h13, {16'd0, model.dscp_map[4][0]});
        expect_read(2, 8'h12, {22'd0, 4'd4, 6'd1});
        reg_write(2, 8'h12, {22'd0, 4'd15, 6'd63});
        expect_read(2, 8'h13, {16'd0, model.dscp_map[15][63]});
        expect_read(2, 8'h12, 32'd0);
        end_case();
    endtask

    task automatic case_untagged();
        begin_case("classify untagged frames: flow entry, map entry, disabled entry");
        adm_ready_mode = 1;
        cause_mode     = 0;
        qw_ready_mode  = 1;
        for (int i = 0; i < 4; i++) begin
            send(i, make_frame(64 + i, 0, 0, 16'h0800, 6'd46));
            send(i, make_frame(100, 0, 0, 16'h86DD, 6'd63));
            send(i, make_frame(64, 0, 0, 16'h86DD, 6'd0));
            send(i, make_frame(200, 0, 0, 16'h0806));
            send(i, make_frame(1522, 0, 0, 16'h0800, 6'd7));
        end
        settle();
        check_drained();
        check_counters();
        end_case();
    endtask

    task automatic case_vlan();
        begin_case("classify tagged frames: VID 0 and 4,095, flow and map entries, disabled entries");
        for (int i = 0; i < 4; i++) begin
            set_vlan(i, 0, '{16'h8000 | 16'(100 * i + 1)});
            set_vlan(i, 4095, '{16'h8000 | 16'(100 * i + 2)});
            set_vlan(i, 10, '{16'h0005, 16'h4003, 16'hC000 | 16'(4 * i + 1), 16'h0000});
        end
        for (int i = 0; i < 4; i++) begin
            send(i, make_frame(64, 1, 12'd0, 16'h0800, 6'd1));
            send(i, make_frame(90, 1, 12'd4095, 16'h86DD, 6'd2));
            send(i, make_frame(64, 1, 12'd10, 16'h0800, 6'd3));
            send(i, make_frame(64, 1, 12'd11, 16'h0800, 6'd4));
            send(i, make_frame(64, 1, 12'd12, 16'h0800, 6'($urandom)));
            send(i, make_frame(70, 1, 12'd12, 16'h86DD, 6'($urandom)));
            send(i, make_frame(80, 1, 12'd12, 16'h0806));
            send(i, make_frame(64, 1, 12'd13, 16'h0800, 6'd5));
            send(i, make_frame(64, 1, 12'd14, 16'h0800, 6'd5));
            send(i, make_frame(64, 1, 12'd4094, 16'h8100));
        end
        settle();
        check_drained();
        check_counters();
        end_case();
    endtask

    task automatic case_maps();
        begin_case("classify through all 16 DSCP maps, disabled map entries, non-IP uses DSCP 0");
        for (int m = 0; m < 16; m++)
            set_vlan(m % 4, 200 + m, '{16'hC000 | 16'(m)});
        for (int m = 0; m < 16; m++) begin
            send(m % 4, make_frame(64, 1, 12'(200 + m), 16'h0806));
            for (int k = 0; k < 5; k++)
                send(m % 4, make_frame(64 + k, 1, 12'(200 + m), k % 2 ? 16'h86DD : 16'h0800,
                                       6'($urandom)));
        end
        settle();
        check_drained();
        check_counters();
        end_case();
    endtask

    task automatic case_errored();
        frame f;
        begin_case("errored frames on every port: counted once by precedence, discarded");
        for (int i = 0; i < 4; i++) begin
            send(i, make_frame(64, 0, 0, 16'h0800, 6'd0, 1));
            send(i, make_frame(63));
            send(i, make_frame(40, 0, 0, 16'h0800, 6'd0, 1));
            send(i, make_frame(1523));
            send(i, make_frame(1600, 1, 12'd0, 16'h0800, 6'd0, 1));
            f = make_frame(300, 1, 12'd0);
            f.error_at = 200;
            send(i, f);
            f = make_frame(50, 0, 0, 16'h0800, 6'd0, 1);
            f.error_at = 3;
            send(i, f);
            f = make_frame(1530, 0, 0, 16'h0800, 6'd0, 1);
            f.error_at = 1529;
            send(i, f);
            send(i, make_frame(64));
        end
        settle();
        check_drained();
        check_counters();
        end_case();
    endtask

    task automatic case_handshake();
        bit [15:0] entries[$];
        begin_case("admission with random latency and causes, queue manager stalls, 4 ports");
        for (int v = 0; v < 32; v++)
            entries.push_back(v % 7 == 6 ? 16'h0000 : (v % 2 ? 16'hC000 | 16'(v % 16) : 16'h8000 | 16'(v * 29)));
        for (int i = 0; i < 4; i++)
            set_vlan(i, 32, entries);
        adm_ready_mode = 2;
        cause_mode     = 4;
        qw_ready_mode  = 2;
        latency_min    = 1;
        latency_max    = 12;
        for (int n = 0; n < 60; n++)
            for (int i = 0; i < 4; i++) begin
                frame f = random_frame(64, 1522);
                if (f.has_tag)
                    f = make_frame(f.length(), 1, 12'(32 + $urandom % 32), f.ethertype, f.dscp);
                if ($urandom % 12 == 0)
                    f = make_frame(64 + $urandom % 100, 0, 0, 16'h0800, 6'd0, 1);
                send(i, f, 12 + $urandom % 3 * 40);
            end
        settle();
        check_drained();
        check_counters();
        end_case();

        begin_case("refused flows counted in FLOW_REFUSED on every port");
        cause_mode = 3;
        for (int i = 0; i < 4; i++)
            send(i, make_frame(64 + i, 0, 0, 16'h0800, 6'd9));
        settle();
        check_drained();
        check_counters();
        cause_mode = 0;
        end_case();
    endtask

    // While all four ports hold frames, no port is served twice before each
    // of the others has been served once.
    function automatic void check_round_robin();
        int last_seen[4] = '{-1, -1, -1, -1};
        int count = port_order.size() < 160 ? port_order.size() : 160;
        expect_that(count == 160, $sformatf("only %0d admissions after the stall", count));
        for (int i = 0; i < count; i++) begin
            int p = port_order[i];
            if (last_seen[p] >= 0)
                for (int q = 0; q < 4; q++)
                    expect_that(q == p || last_seen[q] > last_seen[p],
                                $sformatf("admission %0d: port %0d served again before port %0d", i, p, q));
            last_seen[p] = i;
        end
    endfunction

    // A stalled admission backs up all four receive FIFOs. Each frame takes
    // 10 entries, so 53 frames overrun the 510 usable entries by one or two
    // frames, whose status entries the two held-back entries cover.
    task automatic case_overflow();
        begin_case("receive FIFO overflow on every port: cut frames counted, rest whole, round robin");
        adm_ready_mode = 0;
        qw_ready_mode  = 1;
        cause_mode     = 0;
        latency_min    = 2;
        latency_max    = 6;
        model.overflow_mode  = 1'b1;
        for (int i = 0; i < 4; i++)
            set_untagged(i, 16'h8000 | 16'(40 + i));
        for (int n = 0; n < 53; n++)
            for (int i = 0; i < 4; i++)
                send(i, make_frame(65 + n % 8, 0, 0, 16'h0800, 6'd1));
        while (!model.phys_idle())
            tick.cycles(16);
        core_cycles(200);
        port_order.delete();
        record_ports   = 1'b1;
        adm_ready_mode = 1;
        settle();
        record_ports   = 1'b0;
        check_drained();
        model.overflow_mode = 1'b0;
        check_round_robin();
        check_counters();
        for (int i = 0; i < 4; i++)
            expect_that(model.counts[i][OVERFLOWS] > 0,
                        $sformatf("port %0d: no frame was cut, so the FIFO never filled", i));
        end_case();
    endtask

    // A stalled admission holds every receive FIFO far beyond its size.
    // Each port stores whole frames, cuts a few and refuses the rest at
    // their SFD, and every frame not admitted is counted once, in
    // FIFO_OVERFLOWS or FIFO_LOST.
    task automatic case_sustained();
        int     frames = 140;
        longint cut_before[4];
        longint lost_before[4];
        begin_case($sformatf("sustained overflow, %0d frames per port against a stalled admission: each admitted or counted once",
                             frames));
        adm_ready_mode = 0;
        qw_ready_mode  = 1;
        cause_mode     = 0;
        latency_min    = 2;
        latency_max    = 6;
        loss_events    = 0;
        model.overflow_mode = 1'b1;
        model.split_losses  = 1'b1;
        for (int i = 0; i < 4; i++) begin
            set_untagged(i, 16'h8000 | 16'(80 + i));
            cut_before[i]  = model.counts[i][OVERFLOWS];
            lost_before[i] = model.counts[i][LOST];
        end
        for (int n = 0; n < frames; n++)
            for (int i = 0; i < 4; i++)
                send(i, make_frame(64 + n % 8, 0, 0, 16'h0800, 6'd1));
        while (!model.phys_idle())
            tick.cycles(16);
        core_cycles(200);
        adm_ready_mode = 1;
        settle();
        check_drained();
        model.overflow_mode = 1'b0;
        check_counters();
        model.split_losses = 1'b0;
        for (int i = 0; i < 4; i++) begin
            longint cut  = model.counts[i][OVERFLOWS] - cut_before[i];
            longint lost = model.counts[i][LOST] - lost_before[i];
            $display("      port %0d: %0d admitted, %0d cut, %0d lost", i, frames - cut - lost, cut, lost);
            expect_that(cut > 0 && lost >= 59,
                        $sformatf("port %0d: %0d cut and %0d lost", i, cut, lost));
        end
        expect_that(loss_events > 0, "no loss event for the interrupt");
        end_case();

        begin_case("after a sustained overflow every port finds its next frame, nothing more lost");
        loss_events = 0;
        qw_ready_mode = 2;
        for (int i = 0; i < 4; i++)
            set_vlan(i, 0, '{16'h8000 | 16'(80 + i)});
        for (int n = 0; n < 10; n++)
            for (int i = 0; i < 4; i++)
                send(i, make_frame(64 + 97 * n, n % 2, 12'd0, 16'h0800, 6'd1));
        settle();
        check_drained();
        check_counters();
        expect_that(loss_events == 0, $sformatf("%0d loss events", loss_events));
        end_case();
    endtask

    // -----------------------------------------------------------------------
    // Scripted FIFO contents
    // -----------------------------------------------------------------------
    // Entries of frame f as a FIFO holds them: a status word stating the
    // given length, then the given number of data words, of which the one
    // at last_at is marked last.
    task automatic script_frame(input int index, input frame f, input int stated, input int words,
                                input int last_at);
        bit [63:0] status = {28'd0, 6'(f.ip ? f.dscp : 6'd0), f.ip, f.vid, f.has_tag, 5'd0,
                             11'(stated)};
        script[index].push_back({2'b10, 6'd0, status});
        for (int w = 0; w < words; w++) begin
            bit [63:0] data = 64'd0;
            int        valid = w == words - 1 ? (f.length() - 1) % 8 + 1 : 8;
            for (int b = 0; b < 8; b++)
                if (8 * w + b < f.length())
                    data[8*b +: 8] = f.bytes[8*w + b];
            script[index].push_back({w == last_at ? 2'b01 : 2'b00, 3'd0, 3'(valid - 1), data});
        end
    endtask

    function automatic frame first_bytes(input frame f, input int length);
        frame copy = new();
        copy.bytes   = f.bytes[0:length - 1];
        copy.id      = f.id;
        copy.has_tag = f.has_tag;
        copy.vid     = f.vid;
        copy.ip      = f.ip;
        copy.dscp    = f.dscp;
        return copy;
    endfunction

    task automatic expect_admitted(input int index, input frame f);
        model.classify(index, f);
        model.expected[index].push_back(f);
    endtask

    // Every port is read from a script with its boundary lost in four
    // ways: data words where a status word belongs, a frame with more
    // data words than its status states, one with fewer whose last word is
    // marked, and one with fewer whose next status word is taken as data.
    task automatic case_boundary();
        begin_case("lost boundaries: next status word found without a reset, each loss counted once");
        adm_ready_mode  = 1;
        qw_ready_mode   = 2;
        cause_mode      = 0;
        latency_min     = 1;
        latency_max     = 6;
        boundary_events = 0;
        for (int i = 0; i < 4; i++)
            set_untagged(i, 16'h8000 | 16'(60 + i));
        inject = 4'b1111;
        for (int i = 0; i < 4; i++) begin
            frame stray  = make_frame(80, 0, 0, 16'h0806);
            frame first  = make_frame(64, 0, 0, 16'h0806);
            frame longer = make_frame(128, 0, 0, 16'h0806);
            frame after  = make_frame(100, 0, 0, 16'h0806);
            frame marked = make_frame(200, 0, 0, 16'h0806);
            frame big    = make_frame(1522, 0, 0, 16'h0806);
            frame short  = make_frame(300, 0, 0, 16'h0806);
            frame eaten  = make_frame(64, 0, 0, 16'h0806);
            frame last   = make_frame(64 + i, 0, 0, 16'h0806);
            frame stated;

            // three data words of no frame, then a whole frame
            for (int w = 8; w < 11; w++)
                script[i].push_back({w == 10 ? 2'b01 : 2'b00, 3'd0, 3'd7, 64'(w) * 64'h0101_0101_0101_0101});
            script_frame(i, first, 64, 8, 7);
            expect_admitted(i, first);

            // status states 100 bytes, 16 data words follow
            script_frame(i, longer, 100, 16, 15);
            expect_admitted(i, first_bytes(longer, 100));
            script_frame(i, after, 100, 13, 12);
            expect_admitted(i, after);

            // status states 200 bytes, the fifth data word is marked last
            script_frame(i, marked, 200, 5, 4);
            marked.zero_tail = 1'b1;
            expect_admitted(i, marked);
            script_frame(i, big, 1522, 191, 190);
            expect_admitted(i, big);

            // status states 300 bytes, six unmarked words, then the next
            // frame, whose status word is read as data and which is lost
            script_frame(i, short, 300, 6, -1);
            short.zero_tail = 1'b1;
            expect_admitted(i, short);
            script_frame(i, eaten, 64, 8, 7);
            script_frame(i, last, 64 + i, last.words(), last.words() - 1);
            expect_admitted(i, last);
            model.counts[i][BOUNDARY] += 4;
        end
        while (script[0].size() + script[1].size() + script[2].size() + script[3].size() != 0)
            tick.cycles(16);
        settle();
        check_drained();
        check_counters();
        expect_that(boundary_events > 0, "no boundary event for the interrupt");
        inject = 4'b0000;
        end_case();

        begin_case("after the lost boundaries the receive FIFOs are read as before");
        boundary_events = 0;
        for (int i = 0; i < 4; i++)
            for (int n = 0; n < 5; n++)
                send(i, make_frame(64 + 300 * n, 0, 0, 16'h0800, 6'd3));
        settle();
        check_drained();
        check_counters();
        expect_that(boundary_events == 0, $sformatf("%0d boundary events", boundary_events));
        end_case();
    endtask

    task automatic case_line_rate();
        int frames = 1000;
        begin_case($sformatf("4 ports x %0d 64-byte frames back to back at +/-100 ppm, no loss",
                             frames));
        adm_ready_mode = 3;
        latency_min    = 5;
        latency_max    = 5;
        cause_mode     = 0;
        qw_ready_mode  = 1;
        measure_lag    = 1'b1;
        loss_events     = 0;
        boundary_events = 0;
        foreach (lag_max[i])
            lag_max[i] = 0.0;
        for (int i = 0; i < 4; i++)
            set_untagged(i, 16'h8000 | 16'(500 + i));
        for (int n = 0; n < frames; n++)
            for (int i = 0; i < 4; i++)
                send(i, make_frame(64, 0, 0, 16'h0800, 6'd0));
        settle();
        check_drained();
        check_counters();
        measure_lag = 1'b0;
        for (int i = 0; i < 4; i++) begin
            $display("      port %0d: largest delay from last byte to admission %0.1f ns", i,
                     lag_max[i]);
            expect_that(lag_max[i] < 4 * 84 * 8.0,
                        $sformatf("port %0d: admission delay reached %0.1f ns", i, lag_max[i]));
        end
        expect_that(loss_events == 0 && boundary_events == 0,
                    $sformatf("%0d loss and %0d boundary events at line rate", loss_events,
                              boundary_events));
        end_case();
    endtask

    task automatic case_rx_reset();
        frame streamed;
        frame held;
        begin_case("receive reset of port 1 in mid-stream: frame finished with zero words");
        adm_ready_mode = 1;
        cause_mode     = 0;
        latency_min    = 2;
        latency_max    = 4;
        qw_ready_mode  = 0;
        streamed = make_frame(1500, 0, 0, 16'h0800, 6'd2);
        held     = make_frame(200, 0, 0, 16'h0800, 6'd2);
        send(1, streamed);
        send(1, held);
        while (!model.phys[1].sent(held.id))
            tick.cycles(1);
        core_cycles(30);

        // other ports keep sending through the reset
        for (int n = 0; n < 6; n++)
            for (int i = 0; i < 4; i++)
                if (i != 1)
                    send(i, make_frame(64 + 100 * n, 0, 0, 16'h0800, 6'd3));
        qw_ready_mode = 2;
        while (writing == null || writing.f != streamed || word_index < 10)
            tick.cycles(1);

        // the held frame is lost and not counted
        assert_rx(1);
        streamed.zero_tail = 1'b1;
        model.count_lost(held);
        repeat (100) @(posedge rxc[1]);
        release_rx(1);
        send(1, make_frame(64, 0, 0, 16'h0800, 6'd4));
        settle();
        check_drained();
        check_counters();
        end_case();

        begin_case("receive reset of port 2 while its admission is pending");
        adm_ready_mode = 0;
        streamed = make_frame(800, 0, 0, 16'h86DD, 6'd5);
        send(2, streamed);
        while (!model.phys[2].sent(streamed.id))
            tick.cycles(1);
        core_cycles(300);
        expect_that(adm_valid && adm_port == 2'd2, "port 2 frame not offered for admission");
        assert_rx(2);
        streamed.zero_tail = 1'b1;
        repeat (50) @(posedge rxc[2]);
        release_rx(2);
        adm_ready_mode = 1;
        send(2, make_frame(64, 0, 0, 16'h0800, 6'd4));
        settle();
        check_drained();
        check_counters();
        end_case();
    endtask

    task automatic case_core_reset();
        bit [31:0] data;
        bit        acked;
        longint    released;
        longint    took;
        frame      first;
        frame      tagged_frame;
        begin_case("core reset in mid-traffic: nothing moves in reset, counters and tables cleared");
        adm_ready_mode = 2;
        cause_mode     = 4;
        latency_min    = 1;
        latency_max    = 10;
        qw_ready_mode  = 2;
        set_vlan(1, 7, '{16'h8077});
        for (int n = 0; n < 3; n++)
            for (int i = 0; i < 4; i++)
                send(i, make_frame(300 + 400 * n + 50 * i, 0, 0, 16'h0800, 6'd2));
        while (frames_written < 2)
            tick.cycles(1);
        tick.cycles(1);
        #1 rst_core_n = 1'b0;
        reset_expectations();
        while (!model.phys_idle())
            tick.cycles(16);
        core_cycles(100);

        // register access and a frame at the pins in the first cycle after release
        release_core();
        released = cycle;
        first = make_frame(64, 0, 0, 16'h0800, 6'd4);
        tagged_frame = make_frame(64, 1, 12'd7, 16'h0800, 6'd4);
        model.phys[0].push_frame(first);
        model.phys[1].push_frame(tagged_frame);
        bus_access(1, 8'h00, 1'b0, 32'd0, data, acked, 1'b1);
        expect_that(acked && data == 32'd0, "GOOD_FRAMES in the first cycle after reset");
        set_untagged(0, 16'h8055);
        model.classify(0, first);
        model.classify(1, tagged_frame);
        model.expected[0].push_back(first);
        model.expected[1].push_back(tagged_frame);
        expect_that(tables_clearing, "tables not being cleared after reset");
        wait_tables_clear(released, took);
        expect_that(took <= 4096 + 2, $sformatf("table sweep took %0d cycles", took));
        settle();
        check_drained();
        check_counters();
        reg_write(2, 8'h10, {18'd0, 2'd1, 12'd7});
        expect_read(2, 8'h11, 32'd0);
        reg_write(2, 8'h12, {22'd0, 4'd3, 6'd62});
        expect_read(2, 8'h13, 32'd0);
        end_case();

        begin_case("after the core reset: tables programmed again, tagged frames admitted");
        set_vlan(0, 7, '{16'h8070, 16'h8071});
        set_vlan(2, 7, '{16'h8072});
        set_vlan(3, 7, '{16'h8073});
        set_vlan(1, 7, '{16'h8077});
        cause_mode = 0;
        for (int i = 0; i < 4; i++)
            send(i, make_frame(64, 1, 12'd7, 16'h0800, 6'd4));
        settle();
        check_drained();
        check_counters();
        end_case();
    endtask

    task automatic case_counter_coverage();
        string names[REGISTERS] = '{"GOOD_FRAMES", "GOOD_BYTES_LO", "GOOD_BYTES_HI", "FCS_ERRORS",
                                    "RUNTS", "OVERSIZE", "RX_ERRORS", "FIFO_OVERFLOWS",
                                    "UNCLASSIFIED", "FLOW_REFUSED", "FIFO_LOST", "BOUNDARY_ERRORS"};
        begin_case("every counter of block 8'h01 counted on every port");
        for (int i = 0; i < 4; i++)
            for (int r = 0; r < REGISTERS; r++)
                if (r != 2)
                    expect_that(model.seen[i][r],
                                $sformatf("port %0d %s never seen above zero", i, names[r]));
        end_case();
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================
    initial if ($test$plusargs("ingress")) begin
        fork
            watchdog(10ms);
        join_none

        running = 1'b1;
        tick = new(clock);
        host = new(bus, log);
        model.clear_tables();
        model.phys[0] = port[0].phy.source;
        model.phys[1] = port[1].phy.source;
        model.phys[2] = port[2].phy.source;
        model.phys[3] = port[3].phy.source;
        port[0].phy.ppm = 100.0;
        port[1].phy.ppm = 100.0;
        port[2].phy.ppm = -100.0;
        port[3].phy.ppm = -100.0;
        port[0].phy.running = 1'b1;
        port[1].phy.running = 1'b1;
        port[2].phy.running = 1'b1;
        port[3].phy.running = 1'b1;
        core_cycles(10);
        for (int i = 0; i < 4; i++)
            release_rx(i);
        release_core();

        case_reset_registers();
        case_table_registers();
        case_untagged();
        case_vlan();
        case_maps();
        case_errored();
        case_handshake();
        case_overflow();
        case_sustained();
        case_boundary();
        case_line_rate();
        case_rx_reset();
        case_counter_coverage();
        case_core_reset();

        finish_bench();
    end

endmodule
