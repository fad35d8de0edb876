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
    // The falling edge carries RX_DV xor RX_ER. The byte is registered twice:
    // the first register sits by the pins and the second by the MAC, which
    // its receive FIFO's block RAM can draw far across the die.
    reg  [7:0] pin_data;
    reg        pin_dv;
    reg        pin_er;

    always @(posedge rx_clk) begin
        pin_data  <= {fall_data, rise_data};
        pin_dv    <= rise_ctl;
        pin_er    <= rise_ctl ^ fall_ctl;
        gmii_data <= pin_data;
        gmii_dv   <= pin_dv;
        gmii_er   <= pin_er;
    end

endmodule
