// ===========================================================================
// ecp5_clock_models.v : behavioural PLL, edge clock and divider models
// ===========================================================================

`timescale 1ps/1ps

// ---------------------------------------------------------------------------
// EHXPLLL
// ---------------------------------------------------------------------------
// The model measures CLKI, runs CLKOP at CLKI x CLKFB_DIV / CLKI_DIV and
// CLKOS at the VCO period times CLKOS_DIV, delayed by its phase setting
// against CLKOP. LOCK rises after 16 steady input periods and falls when the
// input stops for two periods. Only CLKOP feedback is modelled.
module EHXPLLL #(
    parameter CLKI_DIV      = 1,
    parameter CLKFB_DIV     = 1,
    parameter CLKOP_DIV     = 8,
    parameter CLKOS_DIV     = 8,
    parameter CLKOS2_DIV    = 8,
    parameter CLKOS3_DIV    = 8,
    parameter CLKOP_ENABLE  = "ENABLED",
    parameter CLKOS_ENABLE  = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE  = 0,
    parameter CLKOS_CPHASE  = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE  = 0,
    parameter CLKOS_FPHASE  = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH   = "CLKOP",
    parameter PLLRST_ENA    = "DISABLED",
    parameter STDBY_ENABLE  = "DISABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter INTFB_WAKE    = "DISABLED",
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD"
) (
    input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
    input  STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
    output reg CLKOP = 0,
    output reg CLKOS = 0,
    output CLKOS2, CLKOS3,
    output reg LOCK,
    output INTLOCK, REFCLK, CLKINTFB
);
    realtime last_edge = 0;
    realtime in_period = 0;
    integer  steady = 0;

    // unknown at power-up, low once the PLL starts
    initial #1 LOCK = 1'b0;

    assign CLKOS2 = 1'b0;
    assign CLKOS3 = 1'b0;
    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = 1'b0;

    always @(posedge CLKI) begin
        if (last_edge > 0) begin
            if (in_period > 0 && ($realtime - last_edge) > 0.99 * in_period
                    && ($realtime - last_edge) < 1.01 * in_period)
                steady = steady + 1;
            else
                steady = 0;
            in_period = $realtime - last_edge;
        end
        last_edge = $realtime;
        if (steady >= 16)
            LOCK <= 1'b1;
    end

    // input watchdog
    always begin
        #1000;
        if (in_period > 0 && $realtime - last_edge > 2.0 * in_period) begin
            LOCK   <= 1'b0;
            steady = 0;
        end
    end

    realtime op_half;
    realtime vco_period;
    realtime os_delay;

    always begin
        if (in_period == 0) begin
            #1000;
        end else begin
            op_half = in_period * CLKI_DIV / CLKFB_DIV / 2.0;
            #(op_half) CLKOP = ~CLKOP;
        end
    end

    // CLKOS shares the CLKOP divider in every use of this model
    always @(CLKOP) begin
        vco_period = in_period * CLKI_DIV / CLKFB_DIV / CLKOP_DIV;
        os_delay   = vco_period * ((CLKOS_CPHASE - CLKOP_CPHASE) + (CLKOS_FPHASE - CLKOP_FPHASE) / 8.0);
        if (CLKOS_ENABLE == "ENABLED")
            CLKOS <= #(os_delay) CLKOP;
    end

    initial begin
        if (CLKOS_ENABLE == "ENABLED" && CLKOS_DIV != CLKOP_DIV)
            $display("EHXPLLL model: CLKOS_DIV must equal CLKOP_DIV");
    end
endmodule

// ---------------------------------------------------------------------------
// ECLKSYNCB
// ---------------------------------------------------------------------------
module ECLKSYNCB (input ECLKI, input STOP, output ECLKO);
    reg run = 1'b0;
    always @(negedge ECLKI) run <= ~STOP;
    assign ECLKO = ECLKI & run;
endmodule

// ---------------------------------------------------------------------------
// ECLKBRIDGECS
// ---------------------------------------------------------------------------
module ECLKBRIDGECS (input CLK0, input CLK1, input SEL, output ECSOUT);
    assign ECSOUT = SEL ? CLK1 : CLK0;
endmodule

// ---------------------------------------------------------------------------
// CLKDIVF, divide by 2 only
// ---------------------------------------------------------------------------
module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (input CLKI, input RST, input ALIGNWD, output CDIVX);
    reg divided = 1'b0;
    always @(posedge CLKI or posedge RST) begin
        if (RST)
            divided <= 1'b0;
        else
            divided <= ~divided;
    end
    assign CDIVX = divided;
endmodule
