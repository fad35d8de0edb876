// ===========================================================================
// rgmii_rx_io.v : RGMII receive capture into GMII bytes
// ===========================================================================

module rgmii_rx_io (
    input  wire       rx_clk,
    input  wire [3:0] rgmii_rxd,
    input  wire       rgmii_rx_ctl,
    output reg  [7:0] gmii_data,
    output reg        gmii_dv,
    output reg        gmii_er
);

    wire [3:0] rise_data;
    wire [3:0] fall_data;
    wire       rise_ctl;
    wire       fall_ctl;

    // ------------------------------------------------------------------
    // DDR capture
    // ------------------------------------------------------------------
    // RXC is used without a delay element because the PHY delays it.
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : rxd_capture
            IDDRX1F data_ddr (
                .D    (rgmii_rxd[lane]),
                .SCLK (rx_clk),
                .RST  (1'b0),
                .Q0   (rise_data[lane]),
                .Q1   (fall_data[lane])
            );
        end
    endgenerate

    IDDRX1F ctl_ddr (
        .D    (rgmii_rx_ctl),
        .SCLK (rx_clk),
        .RST  (1'b0),
        .Q0   (rise_ctl),
        .Q1   (fall_ctl)
    );

    // ------------------------------------------------------------------
    // GMII byte
    // ------------------------------------------------------------------
    // The falling edge carries RX_DV xor RX_ER.
    always @(posedge rx_clk) begin
        gmii_data <= {fall_data, rise_data};
        gmii_dv   <= rise_ctl;
        gmii_er   <= rise_ctl ^ fall_ctl;
    end

endmodule
