// ===========================================================================
// encapsulator_stress_tb.sv : payload stream under random pw_ready
// ===========================================================================

`timescale 1ns / 1ps

module encapsulator_stress_tb;

    localparam FRAMES      = 400;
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
    reg         pw_ready = 1'b0;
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
        .enc_start   (enc_start),
        .pw_ready    (pw_ready),
        .pw_word     (pw_word),
        .pw_boundary (pw_boundary),
        .clearing    (clearing)
    );

    // =======================================================================
    // Frames
    // =======================================================================
    reg  [63:0] frame_data    [0:FRAMES*FRAME_WORDS-1];
    reg  [9:0]  frame_flow    [0:FRAMES-1];
    reg  [10:0] frame_length  [0:FRAMES-1];
    reg         frame_errored [0:FRAMES-1];
    reg  [15:0] next_sequence [0:1023];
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
            next_sequence[index] = 16'd0;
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

    always @(posedge clk) begin
        case (ready_mode)
            0:       pw_ready <= $unsigned($random(seed)) % 2;
            1:       pw_ready <= 1'b1;
            default: pw_ready <= ($unsigned($random(seed)) % 4) == 0;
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
                    fields = {10'd0, frame_errored[current], next_sequence[frame_flow[current]],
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
    // Sequence
    // =======================================================================
    initial begin
        #100 rst_n = 1'b1;
        #200000 ready_mode = 1;
        #200000 ready_mode = 2;
        wait (received == FRAMES);
        if (received != FRAMES) begin
            $display("ERROR: %0d of %0d frames received", received, FRAMES);
            errors = errors + 1;
        end
        if (started != FRAMES) begin
            $display("ERROR: %0d enc_start pulses for %0d frames", started, FRAMES);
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
