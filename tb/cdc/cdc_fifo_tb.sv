// ===========================================================================
// cdc_fifo_tb.sv : order, flow control and joint reset of cdc_fifo
// ===========================================================================

`timescale 1ps/1ps

module cdc_fifo_tb;

    reg wr_clk = 0, rd_clk = 0;
    reg wr_rst_n = 0, rd_rst_n = 0;
    reg wr_valid = 0, rd_ready = 0;
    reg [15:0] wr_data = 0;
    wire wr_ready, rd_valid;
    wire [15:0] rd_data;

    cdc_fifo #(.WIDTH(16), .DEPTH_LOG2(4)) dut (
        .wr_clk(wr_clk), .wr_rst_n(wr_rst_n), .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_data(wr_data),
        .rd_clk(rd_clk), .rd_rst_n(rd_rst_n), .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_data(rd_data));

    always #4000 wr_clk = ~wr_clk;
    always #3751 rd_clk = ~rd_clk;

    integer errors = 0, received = 0, sent = 0;
    reg [15:0] expect_data = 0;
    reg in_reset = 0;

    // writer
    always @(posedge wr_clk) begin
        if (wr_valid && wr_ready) begin
            wr_data <= wr_data + 1;
            sent = sent + 1;
        end
        wr_valid <= ($urandom % 4) != 0;
    end

    // reader
    always @(posedge rd_clk) begin
        if (rd_valid && rd_ready) begin
            if (rd_data !== expect_data) begin
                errors = errors + 1;
                $display("mismatch: got %0d expected %0d", rd_data, expect_data);
            end
            expect_data = rd_data + 1;
            received = received + 1;
        end
        rd_ready <= ($urandom % 3) != 0;
    end

    // no transfer while a side is in reset, once the first edge has loaded the reset
    always @(posedge rd_clk) if ($time > 10000 && !rd_rst_n && rd_valid) begin errors = errors + 1; $display("rd_valid in reset at %0t", $time); end
    always @(posedge wr_clk) if ($time > 10000 && !wr_rst_n && wr_ready) begin errors = errors + 1; $display("wr_ready in reset at %0t", $time); end

    task automatic restart_after_reset;
        begin
            // after a reset both sides restart empty: resume the count from the writer's next word
            @(posedge rd_clk);
            expect_data = wr_data;
        end
    endtask

    initial begin
        #20500 wr_rst_n = 1; rd_rst_n = 1;
        #2000000;
        // writer reset alone in mid-traffic
        wr_rst_n = 0; #30000; restart_after_reset(); wr_rst_n = 1;
        #2000000;
        // reader reset alone in mid-traffic
        rd_rst_n = 0; #30000; restart_after_reset(); rd_rst_n = 1;
        #2000000;
        if (received < 100) begin errors = errors + 1; $display("too few words: %0d", received); end
        $display("cdc_fifo_tb: %0d words, %0d errors", received, errors);
        if (errors == 0) $display("1 passed, 0 failed"); else $display("0 passed, 1 failed");
        $finish;
    end

endmodule
