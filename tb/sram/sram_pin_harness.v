// ===========================================================================
// sram_pin_harness.v : sram_ctrl on its SRAM balls for I/O packing
// ===========================================================================

module sram_pin_harness (
    input  wire        core_clk,
    input  wire        sram_bus_clk,
    input  wire        sram_rd_clk,
    input  wire        reset_n,
    output reg         status,

    output wire        sram_clk,
    output wire [19:0] sram_a,
    output wire        sram_we_n,
    inout  wire [71:0] sram_dq
);

    wire core_rst_n;
    wire sram_rst_n;

    reset_sync core_reset (.clk(core_clk), .arst_n(reset_n), .rst_n(core_rst_n));
    reset_sync sram_reset (.clk(sram_bus_clk), .arst_n(reset_n), .rst_n(sram_rst_n));

    // command source
    reg  [31:0] lfsr;
    wire        cmd_ready;
    wire        rd_valid;
    wire [71:0] rd_data;
    wire        wr_ack;
    wire        sram_ready;
    wire        sram_idle;
    wire        capture_done;
    wire [31:0] cycles, reads, writes, turns;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            lfsr <= 32'h1;
        else if (cmd_ready | ~lfsr[0])
            lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    end

    sram_ctrl dut (
        .core_clk(core_clk), .core_rst_n(core_rst_n),
        .cmd_valid(lfsr[0]), .cmd_ready(cmd_ready), .cmd_write(lfsr[1]),
        .cmd_addr(lfsr[22:3]), .cmd_data({lfsr[7:0], lfsr, lfsr}),
        .rd_valid(rd_valid), .rd_data(rd_data), .wr_ack(wr_ack),
        .sram_ready(sram_ready), .sram_idle(sram_idle),
        .stat_capture(lfsr[31] & lfsr[30]), .stat_capture_done(capture_done),
        .stat_cycles(cycles), .stat_read_words(reads),
        .stat_write_words(writes), .stat_turnarounds(turns),
        .sram_clk(sram_bus_clk), .sram_rd_clk(sram_rd_clk), .sram_rst_n(sram_rst_n),
        .sram_ck(sram_clk), .sram_a(sram_a), .sram_we_n(sram_we_n), .sram_dq(sram_dq));

    // every output reaches the pin so nothing is trimmed
    always @(posedge core_clk)
        status <= ^rd_data ^ rd_valid ^ wr_ack ^ sram_ready ^ sram_idle ^ capture_done ^
                  ^cycles ^ ^reads ^ ^writes ^ ^turns;

endmodule
