// ===========================================================================
// secded72_tb.sv : single and double error sweep of the SECDED code
// ===========================================================================

`timescale 1ns/1ps

module secded72_tb;

    integer words       = 200;
    integer pair_words  = 40;
    integer random_runs = 200000;
    integer seed        = 1;

    reg  [63:0] data;
    wire [71:0] code;
    reg  [71:0] flipped;
    wire [63:0] decoded;
    wire [7:0]  syndrome;
    wire        corrected;
    wire        uncorrectable;

    secded72_enc encoder (.data(data), .code(code));
    secded72_dec decoder (.code(flipped), .data(decoded), .syndrome(syndrome),
                          .corrected(corrected), .uncorrectable(uncorrectable));

    integer errors = 0;
    integer singles = 0, doubles = 0, cleans = 0;
    integer w, i, j, n;
    reg [7:0] seen [0:71];
    reg [71:0] error_mask;

    task automatic fail(input [8*48-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR %0s: data %h mask %h syndrome %h", what, data, error_mask, syndrome);
        end
    endtask

    task automatic apply(input [71:0] mask);
        begin
            error_mask = mask;
            flipped    = code ^ mask;
            #1;
        end
    endtask

    function [63:0] random_data();
        random_data = {$urandom, $urandom};
    endfunction

    initial begin
        if ($value$plusargs("words=%d", words)) ;
        if ($value$plusargs("pair_words=%d", pair_words)) ;
        if ($value$plusargs("random_runs=%d", random_runs)) ;
        if ($value$plusargs("seed=%d", seed)) ;
        void'($urandom(seed));

        // all-zero and all-one words are not codewords
        data = 64'd0;
        #1;
        flipped = 72'd0;
        error_mask = 72'd0;
        #1;
        if (!uncorrectable) fail("all-zero word accepted");
        flipped = {72{1'b1}};
        error_mask = {72{1'b1}};
        #1;
        if (!uncorrectable) fail("all-one word accepted");

        // every single error on random and corner words
        for (w = 0; w < words; w = w + 1) begin
            data = w == 0 ? 64'd0 : w == 1 ? {64{1'b1}} : random_data();
            #1;
            apply(72'd0);
            if (decoded !== data || corrected || uncorrectable || syndrome !== 8'd0)
                fail("clean word changed");
            cleans = cleans + 1;
            for (i = 0; i < 72; i = i + 1) begin
                apply(72'd1 << i);
                if (decoded !== data || !corrected || uncorrectable)
                    fail("single error not corrected");
                if (w == 0) seen[i] = syndrome;
                else if (seen[i] !== syndrome) fail("syndrome depends on the data");
                singles = singles + 1;
            end
        end

        // distinct odd-weight syndromes for the 72 positions
        for (i = 0; i < 72; i = i + 1) begin
            if (^seen[i] !== 1'b1) fail("even-weight column");
            for (j = i + 1; j < 72; j = j + 1)
                if (seen[i] === seen[j]) fail("two positions share a syndrome");
        end

        // every double error on some words
        for (w = 0; w < pair_words; w = w + 1) begin
            data = w == 0 ? 64'd0 : random_data();
            #1;
            for (i = 0; i < 72; i = i + 1)
                for (j = i + 1; j < 72; j = j + 1) begin
                    apply((72'd1 << i) | (72'd1 << j));
                    if (!uncorrectable || corrected) fail("double error not flagged");
                    doubles = doubles + 1;
                end
        end

        // random double errors
        for (n = 0; n < random_runs; n = n + 1) begin
            data = random_data();
            i = $urandom % 72;
            j = (i + 1 + $urandom % 71) % 72;
            #1;
            apply((72'd1 << i) | (72'd1 << j));
            if (!uncorrectable || corrected) fail("random double error not flagged");
            doubles = doubles + 1;
        end

        $display("clean %0d, single errors %0d, double errors %0d", cleans, singles, doubles);
        if (errors == 0)
            $display("PASS secded72_tb");
        else
            $display("FAIL secded72_tb: %0d errors", errors);
        $finish;
    end

endmodule
