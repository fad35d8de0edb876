// ===========================================================================
// rgmii_tx_io.v : GMII bytes onto RGMII transmit pins
// ===========================================================================

module rgmii_tx_io (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] gmii_data,
    input  wire       gmii_en,
    input  wire       gmii_er,
    output wire [3:0] rgmii_txd,
    output wire       rgmii_tx_ctl,
    output wire       rgmii_txc
);

    reg [7:0] data_out;
    reg       ctl_rise;
    reg       ctl_fall;

    // ------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_out <= 8'd0;
            ctl_rise <= 1'b0;
            ctl_fall <= 1'b0;
        end else begin
            data_out <= gmii_data;
            ctl_rise <= gmii_en;
            ctl_fall <= gmii_en ^ gmii_er;
        end
    end

    // ------------------------------------------------------------------
    // DDR outputs
    // ------------------------------------------------------------------
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : txd_drive
            ODDRX1F data_ddr (
                .SCLK (clk),
                .RST  (1'b0),
                .D0   (data_out[lane]),
                .D1   (data_out[lane + 4]),
                .Q    (rgmii_txd[lane])
            );
        end
    endgenerate

    ODDRX1F ctl_ddr (
        .SCLK (clk),
        .RST  (1'b0),
        .D0   (ctl_rise),
        .D1   (ctl_fall),
        .Q    (rgmii_tx_ctl)
    );

    // TXC leaves edge-aligned with the data because the PHY adds the delay.
    ODDRX1F clock_ddr (
        .SCLK (clk),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (rgmii_txc)
    );

endmodule
