// ===========================================================================
// rgmii_phy.sv : PHY receive side driving RGMII pins
// ===========================================================================
`timescale 1ns/1fs

// The PHY adds the RXC delay, so each nibble is valid only VALID_NS either
// side of its RXC edge and the pins carry noise in between. RX_CTL carries
// RX_DV at the rising edge and RX_DV xor RX_ER at the falling edge.
module rgmii_phy (
    output logic       rxc,
    output logic [3:0] rxd,
    output logic       rx_ctl
);
    import vports_pkg::*;

    localparam real VALID_NS = 1.2;

    burst_queue source = new();
    real        ppm;
    bit         running;
    longint     cycle;
    bit [31:0]  symbols[$];
    bit [31:0]  current;
    bit         record;
    bit [31:0]  history[$];

    initial begin
        real half;
        rxc    = 1'b0;
        rxd    = 4'h0;
        rx_ctl = 1'b0;
        wait (running);
        forever begin
            half = 4.0 / (1.0 + ppm * 1.0e-6);

            // rising edge, low nibble and RX_DV
            #(half - 2.0 * VALID_NS);
            if (symbols.size() == 0 && source.items.size() != 0)
                symbols = source.expand();
            current       = symbols.size() != 0 ? symbols.pop_front() : 32'd0;
            source.active = current[8] || symbols.size() != 0;
            if (record)
                history.push_back(current);
            rxd           = current[3:0];
            rx_ctl        = current[8];
            #(VALID_NS);
            rxc = 1'b1;
            cycle++;
            #(VALID_NS);
            rxd    = $urandom;
            rx_ctl = $urandom;

            // falling edge, high nibble and RX_DV xor RX_ER
            #(half - 2.0 * VALID_NS);
            rxd    = current[7:4];
            rx_ctl = current[8] ^ current[9];
            #(VALID_NS);
            rxc = 1'b0;
            if (current[10])
                source.end_time[int'(current[31:16])] = $realtime;
            #(VALID_NS);
            rxd    = $urandom;
            rx_ctl = $urandom;
        end
    end

endmodule
