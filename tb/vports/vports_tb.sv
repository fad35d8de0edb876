// ===========================================================================
// vports_tb.sv : one simulator for the three port benches
// ===========================================================================
`timescale 1ns/1fs

// The benches share one build, and +rx, +ingress or +egress selects the one
// that runs.
module vports_tb;

    rx_tb      rx ();
    ingress_tb ingress ();
    egress_tb  egress ();

    initial
        if (!$test$plusargs("rx") && !$test$plusargs("ingress") && !$test$plusargs("egress"))
            $fatal(1, "no bench selected: give +rx, +ingress or +egress");

endmodule
