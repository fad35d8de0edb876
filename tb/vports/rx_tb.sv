// ===========================================================================
// rx_tb.sv : RGMII receive, MAC and receive FIFO bench
// ===========================================================================
`timescale 1ns/1fs

module rx_tb;
    import vports_pkg::*;
    `include "cases.svh"

    // =======================================================================
    // Clocks, resets and the units under test
    // =======================================================================
    // The receive clock runs at +100 ppm, the core clock at the slow end of
    // the assumed reference.
    logic core_clk   = 1'b0;
    logic rst_rx_n   = 1'b0;
    logic rst_core_n = 1'b0;
    real  core_half  = 4.0 / (1.0 - 4.6e-6);
    bit   running;

    always begin
        wait (running);
        forever #(core_half) core_clk = ~core_clk;
    end

    clock_if clock (.clk(core_clk));
    ticker   tick;

    wire        rx_clk;
    wire [3:0]  rxd;
    wire        rx_ctl;

    rgmii_phy phy (.rxc(rx_clk), .rxd(rxd), .rx_ctl(rx_ctl));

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
    wire        rxq_valid;
    logic       rxq_ready = 1'b0;
    wire [71:0] rxq_entry;
    wire        rxq_flush;
    wire        rxq_lost;

    rgmii_rx_io rx_io (
        .rx_clk       (rx_clk),
        .rgmii_rxd    (rxd),
        .rgmii_rx_ctl (rx_ctl),
        .gmii_data    (gmii_data),
        .gmii_dv      (gmii_dv),
        .gmii_er      (gmii_er)
    );

    mac_rx mac (
        .clk           (rx_clk),
        .rst_n         (rst_rx_n),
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
        .wr_clk      (rx_clk),
        .wr_rst_n    (rst_rx_n),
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
        .rxq_valid   (rxq_valid),
        .rxq_ready   (rxq_ready),
        .rxq_entry   (rxq_entry),
        .rxq_flush   (rxq_flush),
        .rxq_lost    (rxq_lost)
    );

    // CRC unit on its own
    logic [31:0] crc_in;
    logic [7:0]  crc_data;
    wire  [31:0] crc_out;

    crc32 crc_unit (.crc_in(crc_in), .data(crc_data), .crc_out(crc_out));

    // =======================================================================
    // Reader and GMII recorder
    // =======================================================================
    int        ready_mode = 1;     // 0 stalled, 1 always, 2 random
    bit [71:0] entries[$];
    real       entry_time[$];
    int        reset_transfers;
    bit [9:0]  gmii_seen[$];

    always @(posedge core_clk) begin
        if (rxq_valid && rxq_ready) begin
            entries.push_back(rxq_entry);
            entry_time.push_back($realtime);
            if (!rst_core_n || !rst_rx_n)
                reset_transfers++;
        end
        case (ready_mode)
            0:       rxq_ready <= 1'b0;
            1:       rxq_ready <= 1'b1;
            default: rxq_ready <= 1'($urandom);
        endcase
    end

    always @(posedge rx_clk)
        if (phy.record)
            gmii_seen.push_back({gmii_er, gmii_dv, gmii_data});

    // frames refused at their SFD, as the MAC and the reader see them
    int lost_pulses;
    int refused_opens;

    always @(posedge core_clk)
        if (rxq_lost)
            lost_pulses++;

    always @(posedge rx_clk)
        if (fifo_open && !fifo_can_open && rst_rx_n && rst_core_n)
            refused_opens++;

    // =======================================================================
    // Reset monitors
    // =======================================================================
    // Each side sees its own reset at once and the other side's reset
    // through a synchronizer, so three cycles of its own clock are allowed.
    int rx_reset_seen_core;
    int core_reset_seen_rx;
    int reset_violations;

    always @(posedge core_clk) begin
        rx_reset_seen_core <= rst_rx_n ? 0 : rx_reset_seen_core + 1;
        if (rxq_valid && (!rst_core_n || rx_reset_seen_core >= 3))
            reset_violations++;
    end

    always @(posedge rx_clk) begin
        core_reset_seen_rx <= rst_core_n ? 0 : core_reset_seen_rx + 1;
        if ((fifo_can_open || fifo_room) && (!rst_rx_n || core_reset_seen_rx >= 3))
            reset_violations++;
    end

    // =======================================================================
    // Helpers
    // =======================================================================
    entry_checker inspector = new(log);

    // Waits for the PHY to finish and the reader to go quiet.
    task automatic drain();
        int seen;
        while (!phy.source.idle())
            tick.cycles(16);
        tick.cycles(40);
        do begin
            seen = entries.size();
            tick.cycles(400);
        end while (entries.size() != seen || (ready_mode != 0 && rxq_valid));
    endtask

    task automatic check_all(input frame expected[$], input bit overflow[$] = {});
        inspector.check_all(expected, overflow, entries);
        entries.delete();
        entry_time.delete();
    endtask

    task automatic send_and_check(input frame list[$]);
        foreach (list[i])
            phy.source.push_frame(list[i]);
        drain();
        check_all(list);
    endtask

    // The writer may refuse a frame for three cycles of the slower clock
    // after a release, and no longer.
    real released;
    real open_delay;

    always @(posedge rx_clk)
        if (released > 0.0 && fifo_can_open) begin
            open_delay = $realtime - released;
            released   = 0.0;
        end

    task automatic release_rx();
        @(posedge rx_clk);
        #0.5 rst_rx_n = 1'b1;
        released = $realtime;
    endtask

    task automatic release_core();
        @(posedge core_clk);
        #0.5 rst_core_n = 1'b1;
        released = $realtime;
    endtask

    task automatic check_open_delay();
        repeat (6) @(posedge rx_clk);
        expect_that(released == 0.0 && open_delay <= 3 * 2.0 * core_half,
                    released != 0.0 ? "FIFO refuses frames 6 cycles after the release"
                                    : $sformatf("FIFO accepts a frame %0.2f ns after the release",
                                                open_delay));
    endtask

    function automatic void check_resets();
        expect_that(reset_violations == 0,
                    $sformatf("%0d cycles with a transfer offered in reset", reset_violations));
        expect_that(reset_transfers == 0, "entry taken in reset");
        expect_that(lost_pulses == 0, $sformatf("%0d frames counted lost around a reset", lost_pulses));
        reset_violations = 0;
        reset_transfers  = 0;
        lost_pulses      = 0;
    endfunction

    // =======================================================================
    // Cases
    // =======================================================================
    task automatic case_crc();
        bit [31:0] crc;
        octets_t   text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
        frame      f;
        begin_case("crc32: check value, bit-serial reference, FCS residue");
        crc = 32'hFFFFFFFF;
        foreach (text[i]) begin
            crc_in   = crc;
            crc_data = text[i];
            #1 crc = crc_out;
        end
        expect_that(~crc == 32'hCBF43926, $sformatf("check value %08h", ~crc));
        for (int i = 0; i < 4000; i++) begin
            crc_in   = $urandom;
            crc_data = $urandom;
            #1;
            expect_that(crc_out == ethernet::crc32_byte(crc_in, crc_data),
                        $sformatf("crc %08h byte %02h gives %08h", crc_in, crc_data, crc_out));
        end
        f   = make_frame(300);
        crc = 32'hFFFFFFFF;
        foreach (f.bytes[i]) begin
            crc_in   = crc;
            crc_data = f.bytes[i];
            #1 crc = crc_out;
        end
        expect_that(crc == 32'hDEBB20E3, $sformatf("residue %08h", crc));
        end_case();
    endtask

    // Random nibbles and control on both edges, DV and ER in every
    // combination, against the GMII byte stream at one fixed latency.
    task automatic case_rx_io();
        bit [31:0] list[$];
        int        latency;
        bit        found;
        begin_case("rgmii_rx_io: nibbles on both RXC edges, RX_CTL as DV and DV xor ER");
        while (!phy.source.idle())
            tick.cycles(1);
        repeat (600)
            list.push_back({22'd0, 2'($urandom), 8'($urandom)});
        gmii_seen.delete();
        phy.history.delete();
        phy.record = 1'b1;
        phy.source.push_symbols(list);
        while (!phy.source.idle())
            tick.cycles(1);
        repeat (10) @(posedge rx_clk);
        phy.record = 1'b0;
        for (latency = 0; latency < 6 && !found; latency++) begin
            found = 1'b1;
            for (int i = 0; i < phy.history.size() - 8; i++)
                if (gmii_seen[i + latency] != phy.history[i][9:0])
                    found = 1'b0;
        end
        expect_that(found, "GMII never matches the pins at a fixed latency");
        $display("      rgmii_rx_io latency %0d cycles", latency - 1);
        end_case();

        // the random symbols leave the MAC waiting for idle
        phy.source.push_idle(20);
        drain();
        entries.delete();
    endtask

    task automatic case_good();
        frame list[$];
        begin_case("pins: 64-byte frame, status word then 8 data words");
        list.push_back(make_frame(64, 0, 0, 16'h0800, 6'd12));
        send_and_check(list);
        end_case();

        begin_case("pins: 64 to 72 bytes, every last-word byte count");
        list.delete();
        for (int length = 64; length <= 72; length++)
            list.push_back(make_frame(length, length % 2, 12'(length), 16'h86DD, 6'(length)));
        send_and_check(list);
        end_case();

        begin_case("pins: 1,522-byte frames, untagged and tagged");
        list.delete();
        list.push_back(make_frame(1522, 0, 0, 16'h0800, 6'd5));
        list.push_back(make_frame(1522, 1, 12'd77, 16'h0800, 6'd6));
        list.push_back(make_frame(1518, 0, 0, 16'h0806));
        send_and_check(list);
        end_case();
    endtask

    task automatic case_preamble();
        frame      list[$];
        int        lengths[4] = '{7, 5, 3, 1};
        bit [31:0] symbols[$];
        begin_case("pins: preamble of 7, 5, 3 and 1 bytes, SFD stripped");
        foreach (lengths[i]) begin
            frame f = make_frame(80 + i, 0, 0, 16'h0800, 6'd3);
            f.preamble = lengths[i];
            list.push_back(f);
        end
        send_and_check(list);
        end_case();

        // bytes with bit 3 set are never the SFD
        begin_case("pins: carrier without SFD gives no entry");
        list.delete();
        repeat (20)
            symbols.push_back({24'd1, 8'h55});
        repeat (12)
            symbols.push_back(32'd0);
        repeat (30)
            symbols.push_back({24'd1, 8'($urandom) | 8'h08});
        repeat (12)
            symbols.push_back(32'd0);
        phy.source.push_symbols(symbols);
        list.push_back(make_frame(64));
        send_and_check(list);
        end_case();
    endtask

    task automatic case_errors();
        frame list[$];
        frame f;
        begin_case("FCS errors: one status entry with fcs_error");
        list.push_back(make_frame(64, 0, 0, 16'h0800, 6'd1, 1));
        list.push_back(make_frame(65, 0, 0, 16'h0800, 6'd1));
        list.push_back(make_frame(500, 1, 12'd9, 16'h86DD, 6'd40, 1));
        list.push_back(make_frame(1522, 0, 0, 16'h0800, 6'd1, 1));
        list.push_back(make_frame(64));
        send_and_check(list);
        end_case();

        begin_case("runts: 63, 40 and 18 bytes, good and bad FCS");
        list.delete();
        list.push_back(make_frame(63));
        list.push_back(make_frame(63, 0, 0, 16'h0800, 6'd0, 1));
        list.push_back(make_frame(40, 1, 12'd5));
        list.push_back(make_frame(18));
        list.push_back(make_frame(64));
        send_and_check(list);
        end_case();

        begin_case("oversize: 1,523 bytes tagged and untagged, length saturates at 2,047");
        list.delete();
        list.push_back(make_frame(1523));
        list.push_back(make_frame(1523, 1, 12'd300, 16'h0800, 6'd9));
        list.push_back(make_frame(1522, 1, 12'd301, 16'h0800, 6'd9));
        list.push_back(make_frame(1600, 1, 12'd302, 16'h0800, 6'd9, 1));
        list.push_back(make_frame(2100));
        list.push_back(make_frame(64));
        send_and_check(list);
        end_case();

        begin_case("RX_ER inside a frame: first, middle and FCS byte, runt");
        list.delete();
        f = make_frame(64);  f.error_at = 0;   list.push_back(f);
        f = make_frame(300); f.error_at = 100; list.push_back(f);
        f = make_frame(1522, 1, 12'd8); f.error_at = 1521; list.push_back(f);
        f = make_frame(50);  f.error_at = 20;  list.push_back(f);
        list.push_back(make_frame(64));
        send_and_check(list);
        end_case();

        begin_case("RX_ER with RX_DV low between frames leaves the next frame clean");
        list.delete();
        list.push_back(make_frame(64));
        list.push_back(make_frame(100));
        phy.source.push_idle(20, 1'b1);
        phy.source.push_frame(list[0]);
        phy.source.push_idle(4, 1'b1);
        phy.source.push_frame(list[1]);
        drain();
        check_all(list);
        end_case();
    endtask

    task automatic case_parser();
        frame list[$];
        begin_case("VLAN ID and DSCP: IPv4, IPv6, tagged, untagged, non-IP");
        list.push_back(make_frame(64, 0, 0, 16'h0800, 6'd46));
        list.push_back(make_frame(64, 0, 0, 16'h86DD, 6'h2B));
        list.push_back(make_frame(90, 0, 0, 16'h86DD, 6'd63));
        list.push_back(make_frame(64, 1, 12'd100, 16'h0800, 6'd10));
        list.push_back(make_frame(70, 1, 12'd4095, 16'h86DD, 6'd1));
        list.push_back(make_frame(64, 1, 12'd0, 16'h0806));
        list.push_back(make_frame(64, 0, 0, 16'h0806));
        list.push_back(make_frame(64, 1, 12'hABC, 16'h8100));
        list.push_back(make_frame(64, 1, 12'h123, 16'h0800, 6'd33, 0, 16'h88A8));
        list.push_back(make_frame(64, 1, 12'h5A5, 16'h86DD, 6'd0));
        send_and_check(list);
        end_case();
    endtask

    task automatic case_visible_complete();
        frame list[$];
        frame f;
        begin_case("status word first, frame visible only after its last byte");
        ready_mode = 1;
        f = make_frame(1522);
        list.push_back(f);
        phy.source.push_frame(f);
        drain();
        expect_that(entries.size() > 0 && phy.source.sent(f.id), "nothing read");
        if (entries.size() > 0 && phy.source.sent(f.id))
            expect_that(entry_time[0] > phy.source.end_time[f.id],
                        $sformatf("status read at %0t, last byte at the pins at %0t",
                                  entry_time[0], phy.source.end_time[f.id]));
        check_all(list);
        end_case();
    endtask

    task automatic case_random();
        frame list[$];
        begin_case("300 random frames at the minimum gap, reader stalls at random");
        ready_mode = 2;
        for (int i = 0; i < 300; i++) begin
            frame f = random_frame(64, 700);
            case ($urandom % 10)
                0:       f = make_frame(64, 0, 0, 16'h0800, 6'd0, 1);
                1:       f = make_frame(20 + $urandom % 44);
                2:       f.error_at = $urandom % f.length();
                default: ;
            endcase
            list.push_back(f);
        end
        send_and_check(list);
        ready_mode = 1;
        end_case();
    endtask

    // 192 + 192 + 126 entries use all but the two held back.
    task automatic case_full();
        frame list[$];
        begin_case("FIFO full: 510 entries stored, then a cut frame as one overflow status");
        ready_mode = 0;
        tick.cycles(4);
        list.push_back(make_frame(1522));
        list.push_back(make_frame(1522, 1, 12'd44));
        list.push_back(make_frame(1000));
        list.push_back(make_frame(1522, 0, 0, 16'h0800, 6'd7));
        foreach (list[i])
            phy.source.push_frame(list[i]);
        drain();
        expect_that(entries.size() == 0, "entries read while the reader was stalled");
        ready_mode = 1;
        drain();
        check_all(list, '{0, 0, 0, 1});
        end_case();

        // 501 errored frames of one entry each and a good frame of 9
        begin_case("FIFO full of errored frames: one entry each, 510 entries stored");
        list.delete();
        ready_mode = 0;
        for (int i = 0; i < 501; i++)
            list.push_back(make_frame(64, 0, 0, 16'h0800, 6'd0, 1));
        list.push_back(make_frame(64));
        foreach (list[i])
            phy.source.push_frame(list[i]);
        drain();
        ready_mode = 1;
        drain();
        check_all(list);
        end_case();

        begin_case("after an overflow the next frames are whole");
        list.delete();
        list.push_back(make_frame(64));
        list.push_back(make_frame(1522));
        send_and_check(list);
        end_case();
    endtask

    // Against a stalled reader the FIFO stores whole frames, then cuts
    // frames while an entry is left for their status word, and refuses the
    // rest at their SFD. Each refused frame gives exactly one lost pulse.
    task automatic case_sustained();
        frame list[$];
        bit   overflow[$];
        int   sent = 140;
        int   stored;
        int   whole;
        int   k;
        begin_case($sformatf("sustained overflow: %0d frames against a stalled reader, each stored, cut or counted lost once",
                             sent));
        ready_mode = 0;
        lost_pulses = 0;
        refused_opens = 0;
        tick.cycles(4);
        for (int i = 0; i < sent; i++)
            list.push_back(make_frame(64, 0, 0, 16'h0800, 6'(i)));
        foreach (list[i])
            phy.source.push_frame(list[i]);
        drain();
        expect_that(entries.size() == 0, "entries read while the reader was stalled");
        ready_mode = 1;
        drain();

        // whole frames first, then cut frames, each a status entry alone
        k = 0;
        while (k < entries.size() && entries[k][71:70] == 2'b10) begin
            bit cut = entries[k][15];
            stored++;
            if (!cut)
                whole++;
            overflow.push_back(cut);
            k += cut ? 1 : 1 + (entries[k][10:0] + 7) / 8;
        end
        foreach (overflow[i])
            if (i > 0 && overflow[i - 1])
                expect_that(overflow[i], $sformatf("frame %0d stored whole after a cut frame", i));
        $display("      %0d whole, %0d cut, %0d lost, %0d lost pulses", whole, stored - whole,
                 sent - stored, lost_pulses);
        expect_that(sent - stored >= 59, $sformatf("only %0d frames lost", sent - stored));
        expect_that(stored > whole, "no frame was cut");
        expect_that(lost_pulses == sent - stored,
                    $sformatf("%0d lost pulses for %0d frames without a status entry", lost_pulses,
                              sent - stored));
        expect_that(refused_opens == lost_pulses,
                    $sformatf("%0d opens refused, %0d lost pulses", refused_opens, lost_pulses));
        list = list[0:stored - 1];
        check_all(list, overflow);
        end_case();

        begin_case("after a sustained overflow the next frames are whole and nothing is counted lost");
        list.delete();
        lost_pulses = 0;
        list.push_back(make_frame(64));
        list.push_back(make_frame(1522));
        list.push_back(make_frame(300, 1, 12'd5));
        send_and_check(list);
        expect_that(lost_pulses == 0, $sformatf("%0d lost pulses", lost_pulses));
        end_case();
    endtask

    task automatic case_rx_reset();
        frame list[$];
        frame held;
        frame cut;
        begin_case("receive reset alone in mid-frame: held and partial frames lost");
        ready_mode = 0;
        check_resets();
        held = make_frame(200);
        cut  = make_frame(1500);
        phy.source.push_frame(held);
        phy.source.push_frame(cut);
        while (!phy.source.sent(held.id))
            @(posedge rx_clk);
        repeat (400) @(posedge rx_clk);
        #1 rst_rx_n = 1'b0;
        repeat (50) @(posedge rx_clk);
        ready_mode = 1;
        tick.cycles(50);

        // the rest of the cut frame arrives after the release
        release_rx();
        check_open_delay();
        list.push_back(make_frame(64));
        list.push_back(make_frame(150, 1, 12'd19, 16'h0800, 6'd21));
        send_and_check(list);
        check_resets();
        end_case();

        begin_case("receive reset alone: frame in the first RXC cycle after release");
        list.delete();
        repeat (20) @(posedge rx_clk);
        #1 rst_rx_n = 1'b0;
        repeat (20) @(posedge rx_clk);
        release_rx();
        list.push_back(make_frame(64, 0, 0, 16'h0800, 6'd14));
        list.push_back(make_frame(70));
        send_and_check(list);
        check_open_delay();
        check_resets();
        end_case();
    endtask

    task automatic case_core_reset();
        frame list[$];
        frame held;
        frame cut;
        begin_case("core reset alone in mid-frame: held and partial frames lost");
        ready_mode = 0;
        held = make_frame(300);
        cut  = make_frame(1500);
        phy.source.push_frame(held);
        phy.source.push_frame(cut);
        while (!phy.source.sent(held.id))
            @(posedge rx_clk);
        repeat (300) @(posedge rx_clk);
        @(posedge core_clk);
        #1 rst_core_n = 1'b0;
        ready_mode = 1;
        tick.cycles(60);

        // the reader strobes from the first cycle after the release
        release_core();
        check_open_delay();
        while (!phy.source.idle())
            tick.cycles(1);
        list.push_back(make_frame(64));
        send_and_check(list);
        check_resets();
        end_case();

        begin_case("core reset alone: frame in the first cycle after release");
        list.delete();
        tick.cycles(10);
        #1 rst_core_n = 1'b0;
        tick.cycles(30);
        release_core();
        list.push_back(make_frame(64, 1, 12'd1, 16'h86DD, 6'd50));
        send_and_check(list);
        check_open_delay();
        check_resets();
        end_case();
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================
    initial if ($test$plusargs("rx")) begin
        fork
            watchdog(6ms);
        join_none

        tick        = new(clock);
        running     = 1'b1;
        phy.ppm     = 100.0;
        phy.running = 1'b1;
        tick.cycles(8);
        release_core();
        repeat (4) @(posedge rx_clk);
        release_rx();
        tick.cycles(20);

        case_crc();
        case_rx_io();
        case_good();
        case_preamble();
        case_errors();
        case_parser();
        case_visible_complete();
        case_random();
        case_full();
        case_sustained();
        case_rx_reset();
        case_core_reset();

        finish_bench();
    end

endmodule
