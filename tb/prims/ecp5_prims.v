// ===========================================================================
// ecp5_prims.v : behavioural ECP5 primitives for simulation
// ===========================================================================
// Delays are in ns and need a simulator with timing (Verilator --timing).

// ---------------------------------------------------------------------------
// PLL
// ---------------------------------------------------------------------------
// CLKOP runs at CLKI x CLKFB_DIV / CLKI_DIV with CLKOP in the feedback path.
// Each output lags CLKOP by (CPHASE - (DIV - 1)) + FPHASE / 8 VCO periods.
module EHXPLLL #(
    parameter integer CLKI_DIV      = 1,
    parameter integer CLKFB_DIV     = 1,
    parameter integer CLKOP_DIV     = 8,
    parameter integer CLKOS_DIV     = 8,
    parameter integer CLKOS2_DIV    = 8,
    parameter integer CLKOS3_DIV    = 8,
    parameter         CLKOP_ENABLE  = "ENABLED",
    parameter         CLKOS_ENABLE  = "DISABLED",
    parameter         CLKOS2_ENABLE = "DISABLED",
    parameter         CLKOS3_ENABLE = "DISABLED",
    parameter integer CLKOP_CPHASE  = 0,
    parameter integer CLKOS_CPHASE  = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE  = 0,
    parameter integer CLKOS_FPHASE  = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter         FEEDBK_PATH   = "CLKOP",
    parameter         CLKOP_TRIM_POL   = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter         CLKOS_TRIM_POL   = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter         OUTDIVIDER_MUXA  = "DIVA",
    parameter         OUTDIVIDER_MUXB  = "DIVB",
    parameter         OUTDIVIDER_MUXC  = "DIVC",
    parameter         OUTDIVIDER_MUXD  = "DIVD",
    parameter integer PLL_LOCK_MODE    = 0,
    parameter integer PLL_LOCK_DELAY   = 200,
    parameter         STDBY_ENABLE     = "DISABLED",
    parameter         REFIN_RESET      = "DISABLED",
    parameter         SYNC_ENABLE      = "DISABLED",
    parameter         INT_LOCK_STICKY  = "ENABLED",
    parameter         DPHASE_SOURCE    = "DISABLED",
    parameter         PLLRST_ENA       = "DISABLED",
    parameter         INTFB_WAKE       = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);
    localparam integer LOCK_CYCLES = 16;

    real    last_edge;
    real    input_period;
    real    vco_period;
    integer input_edges;
    reg     running;

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = CLKOP;

    // A lag below zero wraps into the output period.
    function real lag(input integer cphase, input integer fphase, input integer divide);
        real cycles;
        cycles = (cphase - (divide - 1)) + fphase / 8.0;
        while (cycles < 0.0)
            cycles = cycles + divide;
        lag = cycles * vco_period;
    endfunction

    initial begin
        CLKOP = 1'b0;
        CLKOS = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
        LOCK = 1'b0;
        running = 1'b0;
        input_edges = 0;
        last_edge = 0.0;
        input_period = 0.0;
        vco_period = 1.0;
    end

    // Input period from the last two reference edges
    always @(posedge CLKI) begin
        if (input_edges > 0)
            input_period = $realtime - last_edge;
        last_edge = $realtime;
        if (input_edges < LOCK_CYCLES)
            input_edges = input_edges + 1;
        if (input_edges > 1)
            vco_period = input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
        if (input_edges == LOCK_CYCLES && !running) begin
            running = 1'b1;
            LOCK = 1'b1;
        end
    end

    // Outputs, each from its own process once locked
    always begin
        wait (running);
        #(lag(CLKOP_CPHASE, CLKOP_FPHASE, CLKOP_DIV));
        forever begin
            CLKOP = (CLKOP_ENABLE == "ENABLED");
            #(vco_period * CLKOP_DIV / 2.0);
            CLKOP = 1'b0;
            #(vco_period * CLKOP_DIV / 2.0);
        end
    end

    always begin
        wait (running);
        #(lag(CLKOS_CPHASE, CLKOS_FPHASE, CLKOS_DIV));
        forever begin
            CLKOS = (CLKOS_ENABLE == "ENABLED");
            #(vco_period * CLKOS_DIV / 2.0);
            CLKOS = 1'b0;
            #(vco_period * CLKOS_DIV / 2.0);
        end
    end

    always begin
        wait (running);
        #(lag(CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_DIV));
        forever begin
            CLKOS2 = (CLKOS2_ENABLE == "ENABLED");
            #(vco_period * CLKOS2_DIV / 2.0);
            CLKOS2 = 1'b0;
            #(vco_period * CLKOS2_DIV / 2.0);
        end
    end

    always begin
        wait (running);
        #(lag(CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_DIV));
        forever begin
            CLKOS3 = (CLKOS3_ENABLE == "ENABLED");
            #(vco_period * CLKOS3_DIV / 2.0);
            CLKOS3 = 1'b0;
            #(vco_period * CLKOS3_DIV / 2.0);
        end
    end
endmodule

// ---------------------------------------------------------------------------
// Edge clock synchronizer, bridge and divider
// ---------------------------------------------------------------------------
// STOP takes effect while the clock is low, so no runt pulse leaves.
module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);
    reg stopped = 1'b0;

    always @(negedge ECLKI)
        stopped <= STOP;

    assign ECLKO = ECLKI & ~stopped;
endmodule

module ECLKBRIDGECS (
    input  wire CLK0,
    input  wire CLK1,
    input  wire SEL,
    output wire ECSOUT
);
    assign ECSOUT = SEL ? CLK1 : CLK0;
endmodule

// Divide by two only, the setting the design uses.
module CLKDIVF #(
    parameter DIV = "2.0",
    parameter GSR = "DISABLED"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  CDIVX
);
    initial CDIVX = 1'b0;

    always @(posedge CLKI or posedge RST)
        if (RST)
            CDIVX <= 1'b0;
        else
            CDIVX <= ~CDIVX;
endmodule

// The fixed input delay is taken as zero.
module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);
    assign Z = A;
endmodule

// ---------------------------------------------------------------------------
// DDR registers
// ---------------------------------------------------------------------------
// Q0 is sampled on the rising edge and Q1 on the following falling edge,
// and both appear together on the next rising edge.
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);
    reg rise_sample = 1'b0;
    reg fall_sample = 1'b0;

    initial begin
        Q0 = 1'b0;
        Q1 = 1'b0;
    end

    always @(negedge SCLK)
        fall_sample <= D;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise_sample <= 1'b0;
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            rise_sample <= D;
            Q0 <= rise_sample;
            Q1 <= fall_sample;
        end
    end
endmodule

// D0 and D1 are taken together on the rising edge and leave during the
// next cycle, D0 while SCLK is high and D1 while it is low.
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output reg  Q
);
    reg first      = 1'b0;
    reg second     = 1'b0;
    reg second_out = 1'b0;

    initial Q = 1'b0;

    always @(posedge SCLK or negedge SCLK) begin
        if (RST) begin
            first <= 1'b0;
            second <= 1'b0;
            second_out <= 1'b0;
            Q <= 1'b0;
        end else if (SCLK) begin
            first <= D0;
            second <= D1;
            second_out <= second;
            Q <= first;
        end else begin
            Q <= second_out;
        end
    end
endmodule

// The word phase comes from SCLK as seen at each ECLK edge: SCLK is still
// low at the ECLK rising edge that starts an SCLK cycle. Q0 and D0 are the
// first bit on the wire.
module ODDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    input  wire D2,
    input  wire D3,
    output reg  Q
);
    reg [3:0] pending = 4'd0;
    reg [3:0] word    = 4'd0;

    initial Q = 1'b0;

    always @(posedge SCLK)
        pending <= RST ? 4'd0 : {D3, D2, D1, D0};

    always @(posedge ECLK or negedge ECLK) begin
        if (RST) begin
            word <= 4'd0;
            Q <= 1'b0;
        end else if (ECLK && !SCLK) begin
            word <= pending;
            Q <= pending[0];
        end else if (ECLK) begin
            Q <= word[2];
        end else begin
            Q <= SCLK ? word[1] : word[3];
        end
    end
endmodule

module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q0,
    output reg  Q1,
    output reg  Q2,
    output reg  Q3
);
    reg [3:0] bits = 4'd0;
    reg [3:0] word = 4'd0;

    initial begin
        Q0 = 1'b0;
        Q1 = 1'b0;
        Q2 = 1'b0;
        Q3 = 1'b0;
    end

    always @(posedge ECLK or negedge ECLK) begin
        if (ECLK && !SCLK) begin
            word <= bits;
            bits[0] <= D;
        end else if (ECLK) begin
            bits[2] <= D;
        end else if (SCLK) begin
            bits[1] <= D;
        end else begin
            bits[3] <= D;
        end
    end

    always @(posedge SCLK)
        {Q3, Q2, Q1, Q0} <= RST ? 4'd0 : word;
endmodule

// ---------------------------------------------------------------------------
// I/O cell registers and bidirectional buffer
// ---------------------------------------------------------------------------
// CD and PD act on the clock edge (IX, JX) or at once (DX).
module OFS1P3IX #(parameter GSR = "ENABLED") (
    input wire CD, input wire D, input wire SP, input wire SCLK, output reg Q
);
    initial Q = 1'b0;
    always @(posedge SCLK)
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;
endmodule

module OFS1P3JX #(parameter GSR = "ENABLED") (
    input wire PD, input wire D, input wire SP, input wire SCLK, output reg Q
);
    initial Q = 1'b1;
    always @(posedge SCLK)
        if (PD)
            Q <= 1'b1;
        else if (SP)
            Q <= D;
endmodule

module OFS1P3DX #(parameter GSR = "ENABLED") (
    input wire CD, input wire D, input wire SP, input wire SCLK, output reg Q
);
    initial Q = 1'b0;
    always @(posedge SCLK or posedge CD)
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;
endmodule

module IFS1P3DX #(parameter GSR = "ENABLED") (
    input wire CD, input wire D, input wire SP, input wire SCLK, output reg Q
);
    initial Q = 1'b0;
    always @(posedge SCLK or posedge CD)
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;
endmodule

// T high releases the pad.
module BB (
    input  wire I,
    input  wire T,
    output wire O,
    inout  wire B
);
    assign B = T ? 1'bz : I;
    assign O = B;
endmodule
