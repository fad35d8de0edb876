// ===========================================================================
// encapsulator_stress_tb.sv : payload stream under random pw_ready
// ===========================================================================

`timescale 1ns / 1ps

module encapsulator_stress_tb;

    localparam FRAMES      = 400;
    localparam EDGES       = 14;
    localparam ALL         = FRAMES + EDGES;
    localparam FRAME_WORDS = 192;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4 clk = ~clk;

    reg         fw_valid = 1'b0;
    wire        fw_ready;
    reg  [63:0] fw_data = 64'd0;
    reg         fw_first = 1'b0;
    reg         fw_last = 1'b0;
    reg  [9:0]  fw_flow = 10'd0;
    reg  [10:0] fw_length = 11'd0;
    reg         fw_errored = 1'b0;
    wire        enc_start;
    reg         gr_take = 1'b0;
    reg  [23:0] gr_deadline = 24'd0;
    reg  [23:0] now = 24'd0;
    reg         pw_ready = 1'b0;

    always @(posedge clk)
        now <= now + 24'd1;
    wire [63:0] pw_word;
    wire        pw_boundary;
    wire        clearing;

    encapsulator dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .fw_valid    (fw_valid),
        .fw_ready    (fw_ready),
        .fw_data     (fw_data),
        .fw_first    (fw_first),
        .fw_last     (fw_last),
        .fw_flow     (fw_flow),
        .fw_length   (fw_length),
        .fw_errored  (fw_errored),
        .gr_take     (gr_take),
        .gr_deadline (gr_deadline),
        .enc_start   (enc_start),
        .now         (now),
        .pw_ready    (pw_ready),
        .pw_word     (pw_word),
        .pw_boundary (pw_boundary),
        .clearing    (clearing)
    );

    // =======================================================================
    // Frames
    // =======================================================================
    reg  [63:0] frame_data    [0:ALL*FRAME_WORDS-1];
    reg  [9:0]  frame_flow    [0:ALL-1];
    reg  [10:0] frame_length  [0:ALL-1];
    reg         frame_errored [0:ALL-1];
    reg  [23:0] frame_deadline[0:ALL-1];
    reg  [11:0] next_sequence [0:1023];
    integer     seed = 11;
    integer     errors = 0;
    integer     index;
    integer     w;

    // Serial CRC written apart from the design, per the header definition
    function automatic [15:0] header_crc(input [47:0] fields);
        integer n;
        reg [15:0] c;
        c = 16'hFFFF;
        for (n = 47; n >= 0; n = n - 1)
            c = {c[14:0], 1'b0} ^ ((c[15] ^ fields[n]) ? 16'h1021 : 16'h0000);
        header_crc = c;
    endfunction

    initial begin
        for (index = 0; index < FRAMES; index = index + 1) begin
            frame_flow[index]    = $unsigned($random(seed)) % 4;
            frame_length[index]  = (index % 5 == 0) ? 11'd64 :
                                   (index % 7 == 0) ? 11'd1522 :
                                   64 + $unsigned($random(seed)) % 1459;
            frame_errored[index] = ($unsigned($random(seed)) % 4) == 0;
            for (w = 0; w < FRAME_WORDS; w = w + 1)
                frame_data[index*FRAME_WORDS + w] = {$random(seed), $random(seed)};
        end
        for (index = 0; index < 1024; index = index + 1)
            next_sequence[index] = 12'd0;
    end

    // =======================================================================
    // Source with random gaps, two frames granted ahead at most
    // =======================================================================
    integer sent = 0;
    integer started = 0;

    always @(posedge clk)
        if (enc_start)
            started <= started + 1;

    initial begin : source
        integer words;
        integer f;
        integer word_index;
        wait (rst_n);
        for (f = 0; f < FRAMES; f = f + 1) begin
            while (f - started >= 2)
                @(posedge clk);

            // The grant's deadline, near the stamp's range limits in one
            // frame of four
            @(posedge clk);
            case ($unsigned($random(seed)) % 4)
                0:       frame_deadline[f] = now + 24'd32000 + $unsigned($random(seed)) % 1600;
                1:       frame_deadline[f] = now - 24'd33500 + $unsigned($random(seed)) % 1600;
                2:       frame_deadline[f] = now + $unsigned($random(seed));
                default: frame_deadline[f] = now - 24'd20000 + $unsigned($random(seed)) % 40000;
            endcase
            gr_take     <= 1'b1;
            gr_deadline <= frame_deadline[f];
            @(posedge clk);
            gr_take     <= 1'b0;
            words = (frame_length[f] + 7) / 8;
            word_index = 0;
            while (word_index < words) begin
                @(posedge clk);
                if (fw_valid && fw_ready)
                    word_index = word_index + 1;
                if (word_index < words && ($unsigned($random(seed)) % 3) != 0) begin
                    fw_valid   <= 1'b1;
                    fw_data    <= frame_data[f*FRAME_WORDS + word_index];
                    fw_first   <= word_index == 0;
                    fw_last    <= word_index == words - 1;
                    fw_flow    <= frame_flow[f];
                    fw_length  <= frame_length[f];
                    fw_errored <= frame_errored[f];
                end else
                    fw_valid <= 1'b0;
            end
            fw_valid <= 1'b0;
            sent = f + 1;
        end
    end

    // =======================================================================
    // Sink with random pw_ready, back-to-back takes included
    // =======================================================================
    integer received = 0;
    integer data_left = 0;
    integer current = 0;
    integer data_index = 0;
    integer ready_mode = 0;
    reg [63:0] expect_word;
    reg [47:0] fields;
    reg [23:0] stamp_diff;
    reg [13:0] stamp;
    integer    edge_stamps = 0;
    reg [23:0] edge_seen;
    integer    range_stamps = 0;

    reg edge_ready = 1'b0;

    always @(posedge clk) begin
        case (ready_mode)
            0:       pw_ready <= $unsigned($random(seed)) % 2;
            1:       pw_ready <= 1'b1;
            2:       pw_ready <= ($unsigned($random(seed)) % 4) == 0;
            default: pw_ready <= edge_ready;
        endcase
    end

    always @(posedge clk) begin
        if (rst_n && pw_ready) begin
            if (data_left == 0) begin
                if (!pw_boundary) begin
                    $display("ERROR: data word where a boundary was due");
                    errors = errors + 1;
                end
                if (pw_word != 64'd0) begin
                    // stamp from the deadline and Ts, the cycle after this take
                    stamp_diff = frame_deadline[current] - (now + 24'd1);
                    if ($signed(stamp_diff) >= -32764 && $signed(stamp_diff) <= 32764)
                        stamp = stamp_diff[15:2];
                    else
                        stamp = 14'h2000;
                    if (($signed(stamp_diff) >= 32700 && $signed(stamp_diff) <= 32830) ||
                        ($signed(stamp_diff) <= -32700 && $signed(stamp_diff) >= -32830))
                        edge_stamps = edge_stamps + 1;
                    if (ready_mode == 3)
                        edge_seen = stamp_diff;
                    if (stamp == 14'h2000)
                        range_stamps = range_stamps + 1;
                    fields = {stamp, frame_errored[current], next_sequence[frame_flow[current]],
                              frame_length[current], frame_flow[current]};
                    expect_word = {fields, header_crc(fields)};
                    if (pw_word !== expect_word) begin
                        $display("ERROR: frame %0d header %h, expected %h", current, pw_word, expect_word);
                        errors = errors + 1;
                    end
                    next_sequence[frame_flow[current]] = next_sequence[frame_flow[current]] + 1;
                    data_left  = (frame_length[current] + 7) / 8;
                    data_index = 0;
                end
            end else begin
                expect_word = frame_data[current*FRAME_WORDS + data_index];
                if (data_left == 1 && frame_length[current] % 8 != 0)
                    expect_word = expect_word & ((64'd1 << (8 * (frame_length[current] % 8))) - 1);
                if (pw_boundary || pw_word !== expect_word) begin
                    $display("ERROR: frame %0d word %0d is %h, expected %h", current, data_index,
                             pw_word, expect_word);
                    errors = errors + 1;
                end
                data_index = data_index + 1;
                data_left  = data_left - 1;
                if (data_left == 0) begin
                    current  = current + 1;
                    received = received + 1;
                end
            end
        end
    end

    // A word leaves the prefetch only when one is there
    always @(posedge clk) begin
        if (rst_n && dut.head_pop && dut.head_count == 3'd0) begin
            $display("ERROR: prefetch popped while empty at %0t", $time);
            errors = errors + 1;
        end
    end

    // =======================================================================
    // Range limits
    // =======================================================================
    // Each frame's header is taken in a chosen cycle, so D - Ts takes the
    // exact values on either side of every limit
    integer edge_delta [0:EDGES-1];
    integer f_edge;

    initial begin
        edge_delta[0]  = 32764;  edge_delta[1]  = 32765;  edge_delta[2]  = 32767;
        edge_delta[3]  = 32768;  edge_delta[4]  = -32764; edge_delta[5]  = -32765;
        edge_delta[6]  = -32768; edge_delta[7]  = 0;      edge_delta[8]  = -1;
        edge_delta[9]  = 3;      edge_delta[10] = -4;     edge_delta[11] = -5;
        edge_delta[12] = 8388607; edge_delta[13] = -8388608;
    end

    task automatic edge_phase;
        integer e;
        integer w;
        reg [23:0] take_at;
        for (e = 0; e < EDGES; e = e + 1) begin
            f_edge = FRAMES + e;
            @(posedge clk);
            ready_mode = 3;
            edge_ready = 1'b0;
            take_at = now + 24'd600;
            frame_flow[f_edge]     = 10'd5;
            frame_length[f_edge]   = 11'd64;
            frame_errored[f_edge]  = 1'b0;
            frame_deadline[f_edge] = take_at + 24'd1 + edge_delta[e];
            for (w = 0; w < 8; w = w + 1)
                frame_data[f_edge*FRAME_WORDS + w] = {$random(seed), $random(seed)};
            gr_take     <= 1'b1;
            gr_deadline <= frame_deadline[f_edge];
            @(posedge clk);
            gr_take <= 1'b0;
            for (w = 0; w < 8; w = w + 1) begin
                fw_valid   <= 1'b1;
                fw_data    <= frame_data[f_edge*FRAME_WORDS + w];
                fw_first   <= w == 0;
                fw_last    <= w == 7;
                fw_flow    <= 10'd5;
                fw_length  <= 11'd64;
                fw_errored <= 1'b0;
                @(posedge clk);
                while (!fw_ready)
                    @(posedge clk);
            end
            fw_valid <= 1'b0;
            // edge_ready is sampled into pw_ready, so it is raised two
            // edges ahead of the take
            while (now != take_at - 24'd2)
                @(posedge clk);
            edge_ready <= 1'b1;
            @(posedge clk);
            edge_ready <= 1'b0;
            @(posedge clk);
            @(posedge clk);
            if (edge_seen !== frame_deadline[f_edge] - take_at - 24'd1) begin
                $display("ERROR: edge %0d header taken with D - Ts = %0d", edge_delta[e],
                         $signed(edge_seen));
                errors = errors + 1;
            end
            for (w = 0; w < 30; w = w + 1) begin
                edge_ready <= (w % 3) == 0;
                @(posedge clk);
            end
            edge_ready <= 1'b0;
        end
        repeat (10) @(posedge clk);
        $display("%0d headers taken at D - Ts = 32764, 32765, 32767, 32768, -32764, -32765, -32768, 0, -1, 3, -4, -5 and the 24-bit extremes",
                 EDGES);
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================
    initial begin
        #100 rst_n = 1'b1;
        #200000 ready_mode = 1;
        #200000 ready_mode = 2;
        wait (received == FRAMES);
        edge_phase;
        if (received != FRAMES + EDGES) begin
            $display("ERROR: %0d of %0d frames received", received, FRAMES + EDGES);
            errors = errors + 1;
        end
        if (started != FRAMES + EDGES) begin
            $display("ERROR: %0d enc_start pulses for %0d frames", started, FRAMES + EDGES);
            errors = errors + 1;
        end
        $display("%0d stamps within 64 cycles of the range limits, %0d out of range", edge_stamps,
                 range_stamps);
        if (edge_stamps < 5 || range_stamps < 5) begin
            $display("ERROR: range limits not reached");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("STRESS PASS, %0d frames", received);
        else
            $display("STRESS FAIL, %0d errors", errors);
        $finish;
    end

    initial begin
        #3000000;
        $display("ERROR: time-out with %0d of %0d frames received", received, FRAMES);
        $display("STRESS FAIL");
        $finish;
    end

endmodule
