// ===========================================================================
// vports_pkg.sv : frames, models and checkers of the port benches
// ===========================================================================
`timescale 1ns/1fs

// Bench helpers are class methods because Verilator inlines every module
// task at each call, and benches built from inlined waits and checks take
// minutes to compile.
package vports_pkg;

    typedef bit [7:0]  octets_t[$];
    typedef bit [31:0] symbols_t[$];

    localparam int MIN_FRAME = 64;
    localparam int MAX_FRAME = 1522;

    // =======================================================================
    // Case bookkeeping
    // =======================================================================
    class case_log;
        int    passed;
        int    failed;
        int    errors;
        string title;
        string first_error;
        int    stray_errors;
        string stray_error;

        function void begin_case(string name);
            title       = name;
            errors      = 0;
            first_error = "";
        endfunction

        // A check that fails outside any case still fails the bench.
        function void check(bit condition, string message);
            if (condition)
                return;
            if (title == "") begin
                if (stray_errors == 0)
                    stray_error = message;
                stray_errors++;
            end else begin
                if (errors == 0)
                    first_error = message;
                errors++;
            end
        endfunction

        function void end_case();
            if (errors == 0) begin
                passed++;
                $display("pass  %s", title);
            end else begin
                failed++;
                $display("FAIL  %s: %s (%0d errors)", title, first_error, errors);
            end
            title = "";
            $fflush;
        endfunction

        // The summary is the last line printed, and any failure gives a
        // non-zero exit status.
        function void finish();
            if (stray_errors != 0) begin
                failed++;
                $display("FAIL  checks between cases: %s (%0d errors)", stray_error, stray_errors);
            end
            $display("%0d passed, %0d failed", passed, failed);
            $fflush;
            if (failed != 0 || passed == 0)
                $fatal(1);
            $finish;
        endfunction
    endclass

    // =======================================================================
    // Frames
    // =======================================================================
    class frame;
        octets_t   bytes;          // destination address to FCS
        int        id;
        int        port;
        bit        has_tag;
        bit [11:0] vid;
        bit [15:0] ethertype;
        bit        ip;
        bit [5:0]  dscp;
        bit        bad_fcs;
        int        error_at = -1;  // byte index sent with RX_ER
        int        preamble = 7;
        bit        errored_tx;     // egress: FCS to be inverted

        // ingress expectations
        int        outcome;        // 0 admit, 1 unclassified, 2 errored, 3 lost
        bit [9:0]  flow;
        bit        zero_tail;      // words after a receive reset may be zero

        function int length();
            return bytes.size();
        endfunction

        function int words();
            return (length() + 7) / 8;
        endfunction

        function bit runt();
            return length() < MIN_FRAME;
        endfunction

        function bit oversize();
            return length() > MAX_FRAME;
        endfunction

        function bit rx_error();
            return error_at >= 0;
        endfunction

        function bit any_error();
            return bad_fcs || runt() || oversize() || rx_error();
        endfunction
    endclass

    class ethernet;
        static int next_id = 1;

        // bit-serial reference, independent of the RTL byte update
        static function bit [31:0] crc32_byte(bit [31:0] crc, bit [7:0] data);
            for (int i = 0; i < 8; i++)
                crc = (crc[0] ^ data[i]) ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
            return crc;
        endfunction

        static function bit [31:0] fcs_of(octets_t bytes);
            bit [31:0] crc = 32'hFFFFFFFF;
            foreach (bytes[i])
                crc = crc32_byte(crc, bytes[i]);
            return ~crc;
        endfunction

        // A frame of the given length with its FCS. The IP header bytes
        // follow the optional tag, and the body is cut to length after the
        // header is laid out, so a short frame keeps a valid FCS.
        static function frame make(int length, bit has_tag, bit [11:0] vid,
                                   bit [15:0] ethertype, bit [5:0] dscp, bit bad_fcs,
                                   bit [15:0] tpid);
            frame      f = new();
            octets_t   body;
            bit [31:0] fcs;
            bit [7:0]  traffic_class;

            f.id        = next_id++;
            f.has_tag   = has_tag && tpid == 16'h8100;
            f.vid       = vid;
            f.ethertype = ethertype;
            f.ip        = (ethertype == 16'h0800 || ethertype == 16'h86DD) &&
                          (!has_tag || tpid == 16'h8100);
            f.dscp      = dscp;
            f.bad_fcs   = bad_fcs;

            // addresses, the frame id in the source address
            body = '{8'h02, 8'h00, 8'h5E, 8'h10, 8'h20, 8'h30, 8'h02, 8'hAA,
                     f.id[31:24], f.id[23:16], f.id[15:8], f.id[7:0]};
            if (has_tag) begin
                body.push_back(tpid[15:8]);
                body.push_back(tpid[7:0]);
                body.push_back({3'($urandom), 1'b0, vid[11:8]});
                body.push_back(vid[7:0]);
            end
            body.push_back(ethertype[15:8]);
            body.push_back(ethertype[7:0]);

            // first bytes of the network header
            traffic_class = {dscp, 2'($urandom)};
            if (ethertype == 16'h0800) begin
                body.push_back(8'h45);
                body.push_back(traffic_class);
            end else if (ethertype == 16'h86DD) begin
                body.push_back({4'h6, traffic_class[7:4]});
                body.push_back({traffic_class[3:0], 4'($urandom)});
            end

            while (body.size() < length - 4)
                body.push_back(8'($urandom));
            while (body.size() > length - 4 && body.size() > 0)
                void'(body.pop_back());

            fcs = fcs_of(body);
            if (bad_fcs)
                fcs = fcs ^ (32'h1 << ($urandom % 32));
            f.bytes = body;
            for (int i = 0; i < 4; i++)
                f.bytes.push_back(fcs[8*i +: 8]);
            return f;
        endfunction

        // A good frame of random length, tag and network protocol
        static function frame random(int min_length, int max_length);
            bit [15:0] types[4] = '{16'h0800, 16'h86DD, 16'h0806, 16'h0800};
            return make(min_length + $urandom % (max_length - min_length + 1), 1'($urandom),
                        12'($urandom), types[$urandom % 4], 6'($urandom), 1'b0, 16'h8100);
        endfunction
    endclass

    function automatic frame make_frame(int length, bit has_tag = 0, bit [11:0] vid = 0,
                                        bit [15:0] ethertype = 16'h0800, bit [5:0] dscp = 0,
                                        bit bad_fcs = 0, bit [15:0] tpid = 16'h8100);
        return ethernet::make(length, has_tag, vid, ethertype, dscp, bad_fcs, tpid);
    endfunction

    function automatic frame random_frame(int min_length = 64, int max_length = 1522);
        return ethernet::random(min_length, max_length);
    endfunction

    // =======================================================================
    // PHY transmit queue
    // =======================================================================
    // A burst is a frame with its gap, or raw symbols when f is null. A
    // symbol is {frame id[15:0], 5'b0, last byte, RX_ER, RX_DV, byte}.
    class burst;
        frame      f;
        int        gap;
        bit [31:0] symbols[$];
    endclass

    class burst_queue;
        burst   items[$];
        bit     active;           // the PHY is still sending symbols
        real    end_time[int];    // last byte of each frame at the pins

        function void push_frame(frame f, int gap = 12);
            burst b = new();
            b.f   = f;
            b.gap = gap;
            items.push_back(b);
        endfunction

        function void push_idle(int count, bit error = 1'b0);
            burst b = new();
            repeat (count)
                b.symbols.push_back({22'd0, error, 1'b0, 8'h00});
            items.push_back(b);
        endfunction

        function void push_symbols(bit [31:0] list[$]);
            burst b = new();
            b.symbols = list;
            items.push_back(b);
        endfunction

        function bit idle();
            return items.size() == 0 && !active;
        endfunction

        function bit sent(int id);
            return end_time.exists(id);
        endfunction

        // symbols of the next burst
        function symbols_t expand();
            burst     b = items.pop_front();
            frame     f = b.f;
            symbols_t symbols;
            if (f == null)
                return b.symbols;
            repeat (f.preamble)
                symbols.push_back({24'd1, 8'h55});
            symbols.push_back({24'd1, 8'hD5});
            foreach (f.bytes[i])
                symbols.push_back({f.id[15:0], 5'd0, i == f.bytes.size() - 1,
                                   i == f.error_at, 1'b1, f.bytes[i]});
            repeat (b.gap)
                symbols.push_back(32'd0);
            return symbols;
        endfunction
    endclass

    // =======================================================================
    // Clock and register bus
    // =======================================================================
    class ticker;
        virtual clock_if vif;

        function new(virtual clock_if vif);
            this.vif = vif;
        endfunction

        task cycles(int count);
            repeat (count) @(posedge vif.clk);
        endtask
    endclass

    // Strobes are driven just after a rising edge and held for one cycle.
    // The acknowledge is sampled on falling edges, 64 cycles at most.
    class bus_host;
        virtual bus_if vif;
        case_log       log;

        function new(virtual bus_if vif, case_log log);
            this.vif  = vif;
            this.log  = log;
            vif.addr  = 8'd0;
            vif.wdata = 32'd0;
            vif.we    = 2'b00;
            vif.re    = 2'b00;
        endfunction

        // Block 1 is 8'h01 and block 2 is 8'h02. An immediate access
        // strobes in the current cycle.
        task access(int block, bit [7:0] address, bit write, bit [31:0] data,
                    output bit [31:0] read_data, output bit acked, input bit immediate = 1'b0);
            if (!immediate) begin
                @(posedge vif.clk);
                #0.2;
            end
            vif.addr  = address;
            vif.wdata = data;
            vif.we    = write  ? 2'(1 << (block - 1)) : 2'b00;
            vif.re    = !write ? 2'(1 << (block - 1)) : 2'b00;
            @(posedge vif.clk);
            #0.2;
            vif.we    = 2'b00;
            vif.re    = 2'b00;
            acked     = 1'b0;
            read_data = 32'd0;
            for (int i = 0; i < 64 && !acked; i++) begin
                @(negedge vif.clk);
                if (vif.ack) begin
                    acked     = 1'b1;
                    read_data = vif.rdata;
                end
            end
        endtask

        task write(int block, bit [7:0] address, bit [31:0] data);
            bit [31:0] unused;
            bit        acked;
            access(block, address, 1'b1, data, unused, acked);
            log.check(acked, $sformatf("write %02h%02h not acknowledged in 64 cycles", block, address));
        endtask

        task read(int block, bit [7:0] address, output bit [31:0] data);
            bit acked;
            access(block, address, 1'b0, 32'd0, data, acked);
            log.check(acked, $sformatf("read %02h%02h not acknowledged in 64 cycles", block, address));
        endtask

        task expect_read(int block, bit [7:0] address, bit [31:0] value);
            bit [31:0] data;
            read(block, address, data);
            log.check(data == value, $sformatf("register %02h%02h reads %08h, expected %08h",
                                               block, address, data, value));
        endtask
    endclass

    // =======================================================================
    // Receive FIFO entries
    // =======================================================================
    // The entry index is passed by value and returned, because Verilator
    // 5.046 reads a stale member after a nested method call changed it.
    class entry_checker;
        case_log   log;
        bit [71:0] entries[$];

        function new(case_log log);
            this.log = log;
        endfunction

        // Checks the entries of one frame from entries[k] on, bit by bit,
        // and returns the index after them.
        function int check_frame(frame f, bit overflow, int k);
            bit [71:0] entry;
            bit [63:0] status;
            int        length = f.length();
            string     tag    = $sformatf("frame %0d (L=%0d)", f.id, length);

            if (k >= entries.size()) begin
                log.check(1'b0, {tag, ": no status entry"});
                return k;
            end
            entry  = entries[k++];
            status = entry[63:0];

            log.check(entry[71:70] == 2'b10, $sformatf("%s: first entry type %b, entry %018h",
                                                       tag, entry[71:70], entry));
            log.check(entry[69:67] == 3'd0, {tag, ": reserved entry bits set"});
            log.check(status[10:0] == (length > 2047 ? 11'd2047 : 11'(length)),
                      $sformatf("%s: length field %0d", tag, status[10:0]));
            log.check(status[11] == f.bad_fcs, $sformatf("%s: fcs_error %b", tag, status[11]));
            log.check(status[12] == f.runt(), $sformatf("%s: runt %b", tag, status[12]));
            log.check(status[13] == f.oversize(), $sformatf("%s: oversize %b", tag, status[13]));
            log.check(status[14] == f.rx_error(), $sformatf("%s: rx_error %b", tag, status[14]));
            log.check(status[15] == overflow, $sformatf("%s: overflow %b", tag, status[15]));
            if (length >= 14)
                log.check(status[16] == f.has_tag, $sformatf("%s: vlan_present %b", tag, status[16]));
            if (length >= 16 && f.has_tag)
                log.check(status[28:17] == f.vid,
                          $sformatf("%s: vid %03h, sent %03h", tag, status[28:17], f.vid));
            if (length >= MIN_FRAME) begin
                log.check(status[29] == f.ip, $sformatf("%s: dscp_valid %b", tag, status[29]));
                if (f.ip)
                    log.check(status[35:30] == f.dscp,
                              $sformatf("%s: dscp %0d, sent %0d", tag, status[35:30], f.dscp));
            end
            log.check(status[63:36] == 28'd0, {tag, ": reserved status bits set"});

            // an errored frame is its status entry alone
            if (f.any_error() || overflow)
                return k;

            for (int w = 0; w < f.words(); w++) begin
                bit last  = w == f.words() - 1;
                int valid = last ? (length - 1) % 8 + 1 : 8;
                if (k >= entries.size()) begin
                    log.check(1'b0, $sformatf("%s: %0d of %0d data entries", tag, w, f.words()));
                    return k;
                end
                entry = entries[k++];
                log.check(entry[71:70] == (last ? 2'b01 : 2'b00),
                          $sformatf("%s: word %0d type %b", tag, w, entry[71:70]));
                log.check(entry[69:67] == 3'd0, $sformatf("%s: word %0d reserved bits", tag, w));
                log.check(entry[66:64] == 3'(valid - 1),
                          $sformatf("%s: word %0d byte count %0d", tag, w, entry[66:64]));
                for (int b = 0; b < valid; b++)
                    if (entry[8*b +: 8] != f.bytes[8*w + b]) begin
                        log.check(1'b0, $sformatf("%s: word %0d byte %0d is %02h, sent %02h",
                                                  tag, w, b, entry[8*b +: 8], f.bytes[8*w + b]));
                        break;
                    end
            end
            return k;
        endfunction

        // The entries hold exactly the listed frames, in order.
        function void check_all(frame expected[$], bit overflow[$], bit [71:0] read[$]);
            int k = 0;
            entries = read;
            foreach (expected[i])
                k = check_frame(expected[i], i < overflow.size() ? overflow[i] : 1'b0, k);
            log.check(k == entries.size(), $sformatf("%0d entries left over after %0d frames",
                                                     entries.size() - k, expected.size()));
        endfunction
    endclass

    // =======================================================================
    // Ingress model: classifier, counters and expected frames
    // =======================================================================
    // counts[port][register] in the register order of block 8'h01
    localparam int GOOD = 0, BYTES = 1, FCS = 3, RUNTS = 4, OVERSIZE = 5,
                   RX_ERRORS = 6, OVERFLOWS = 7, UNCLASSIFIED = 8, REFUSED = 9,
                   LOST = 10, BOUNDARY = 11, REGISTERS = 12;

    // One admission as the flow state engine answered it
    class admission;
        frame      f;
        int        port;
        bit [9:0]  flow;
        bit [1:0]  cause;
        bit [31:0] time_value;
        bit [19:0] addr;
        bit [19:0] base;
        bit [19:0] last;
    endclass

    class port_model;
        bit [15:0]  untagged[4];
        bit [15:0]  vlan[4][4096];
        bit [15:0]  dscp_map[16][64];
        longint     counts[4][REGISTERS];
        bit         seen[4][REGISTERS];
        frame       expected[4][$];
        bit         overflow_mode;
        // frames passed over are counted in counts[OVERFLOWS], and the
        // registers may split them between FIFO_OVERFLOWS and FIFO_LOST
        bit         split_losses;
        burst_queue phys[4];
        case_log    log;

        function new(case_log log);
            this.log = log;
        endfunction

        function void clear_tables();
            foreach (untagged[i])
                untagged[i] = 16'd0;
            foreach (vlan[i, j])
                vlan[i][j] = 16'd0;
            foreach (dscp_map[i, j])
                dscp_map[i][j] = 16'd0;
        endfunction

        function void clear_counts();
            foreach (counts[i, r])
                counts[i][r] = 0;
        endfunction

        // The outcome of a frame, counted as its status word and the
        // tables would count it.
        function void classify(int index, frame f);
            bit [15:0] entry;
            bit [15:0] map_entry;
            f.port = index;
            if (f.any_error()) begin
                f.outcome = 2;
                if (f.rx_error())      counts[index][RX_ERRORS]++;
                else if (f.runt())     counts[index][RUNTS]++;
                else if (f.oversize()) counts[index][OVERSIZE]++;
                else                   counts[index][FCS]++;
                return;
            end
            counts[index][GOOD]++;
            counts[index][BYTES] += f.length();
            entry = f.has_tag ? vlan[index][f.vid] : untagged[index];
            if (!entry[15]) begin
                f.outcome = 1;
            end else if (entry[14]) begin
                map_entry = dscp_map[entry[3:0]][f.ip ? f.dscp : 6'd0];
                f.outcome = map_entry[15] ? 0 : 1;
                f.flow    = map_entry[9:0];
            end else begin
                f.outcome = 0;
                f.flow    = entry[9:0];
            end
            if (f.outcome == 1)
                counts[index][UNCLASSIFIED]++;
        endfunction

        function void send(int index, frame f, int gap = 12);
            classify(index, f);
            expected[index].push_back(f);
            phys[index].push_frame(f, gap);
        endfunction

        function bit phys_idle();
            foreach (phys[i])
                if (!phys[i].idle())
                    return 1'b0;
            return 1'b1;
        endfunction

        // A frame expected whole was cut by a full receive FIFO.
        function void count_overflow(frame f);
            counts[f.port][GOOD]--;
            counts[f.port][BYTES] -= f.length();
            counts[f.port][OVERFLOWS]++;
        endfunction

        // A frame lost to a receive reset leaves no status word.
        function void count_lost(frame f);
            counts[f.port][GOOD]--;
            counts[f.port][BYTES] -= f.length();
            f.outcome = 3;
        endfunction

        // The next frame the port should offer for admission. Frames that
        // are counted and discarded are passed over.
        function frame match_request(int index, int length);
            frame f;
            while (expected[index].size() != 0) begin
                f = expected[index].pop_front();
                if (f.outcome == 0 && (!overflow_mode || f.length() == length))
                    return f;
                if (f.outcome == 0 && overflow_mode)
                    count_overflow(f);
                else if (f.outcome == 0)
                    log.check(1'b0, $sformatf("port %0d frame %0d (L=%0d) was never offered",
                                              index, f.id, f.length()));
            end
            return null;
        endfunction

        // Every frame expected at the queue manager got there.
        function void drained(int accepted_left, bit write_open);
            foreach (expected[i, j]) begin
                frame f = expected[i][j];
                if (f.outcome == 0 && overflow_mode)
                    count_overflow(f);
                else if (f.outcome == 0)
                    log.check(1'b0, $sformatf("port %0d frame %0d (L=%0d) never admitted",
                                              i, f.id, f.length()));
            end
            foreach (expected[i])
                expected[i].delete();
            log.check(accepted_left == 0, $sformatf("%0d accepted frames not written", accepted_left));
            log.check(!write_open, "frame write left open");
        endfunction

        // Reads every counter of block 8'h01, _LO before _HI.
        task check_counters(bus_host host);
            string     names[REGISTERS] = '{"GOOD_FRAMES", "GOOD_BYTES_LO", "GOOD_BYTES_HI",
                                            "FCS_ERRORS", "RUNTS", "OVERSIZE", "RX_ERRORS",
                                            "FIFO_OVERFLOWS", "UNCLASSIFIED", "FLOW_REFUSED",
                                            "FIFO_LOST", "BOUNDARY_ERRORS"};
            bit [31:0] value;
            bit [31:0] high;
            bit [31:0] cut;
            for (int i = 0; i < 4; i++)
                for (int r = 0; r < REGISTERS; r++) begin
                    if (r == 2)
                        continue;
                    host.read(1, 8'(16 * i + r), value);
                    if (r == OVERFLOWS)
                        cut = value;
                    if (split_losses && r == OVERFLOWS) begin
                        if (value != 0)
                            seen[i][r] = 1'b1;
                        continue;
                    end
                    if (split_losses && r == LOST) begin
                        log.check(64'(cut) + 64'(value) == 64'(counts[i][OVERFLOWS] + counts[i][LOST]),
                                  $sformatf("port %0d FIFO_OVERFLOWS %0d and FIFO_LOST %0d, expected %0d in all",
                                            i, cut, value, counts[i][OVERFLOWS] + counts[i][LOST]));
                        counts[i][OVERFLOWS] = cut;
                        counts[i][LOST]      = value;
                        if (value != 0)
                            seen[i][r] = 1'b1;
                        continue;
                    end
                    if (r == BYTES) begin
                        host.read(1, 8'(16 * i + 2), high);
                        log.check({high, value} == 64'(counts[i][r]),
                                  $sformatf("port %0d GOOD_BYTES %0d, expected %0d", i,
                                            {high, value}, counts[i][r]));
                    end else begin
                        log.check(value == 32'(counts[i][r]),
                                  $sformatf("port %0d %s %0d, expected %0d", i, names[r], value,
                                            counts[i][r]));
                    end
                    if (value != 0)
                        seen[i][r] = 1'b1;
                end
        endtask
    endclass

    // =======================================================================
    // Egress writes
    // =======================================================================
    class egress_job;
        frame f;
        int   abort_after = -1;   // words written before eg_abort
        int   pace_min;           // idle cycles between words
        int   pace_max;
        bit   abort_idle;         // eg_abort with no frame being written
        real  complete_time;
    endclass

endpackage
