// ===========================================================================
// sched_place.v : eligibility calendar placement of a head
// ===========================================================================

module sched_place (
    input  wire        clk,
    input  wire [23:0] release_granule,
    input  wire [23:0] release_pointer,
    input  wire [14:0] slot_plus_one,
    input  wire [14:0] slot_plus_far,
    input  wire        next_slot_fine,
    output reg  [1:0]  kind,
    output reg  [9:0]  index,
    output reg  [13:0] granule
);

    localparam [1:0] LIST_PAST   = 2'd0;
    localparam [1:0] LIST_FINE   = 2'd1;
    localparam [1:0] LIST_COARSE = 2'd2;

    // =======================================================================
    // Comparisons
    // =======================================================================
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] release_ahead = release_granule - release_pointer;
    wire [14:0] slot_beyond   = release_granule[23:9] - slot_plus_far;
    /* verilator lint_on UNUSEDSIGNAL */

    reg         past, slot_now, far;
    reg  [13:0] granule_q;
    reg  [13:0] last_reached;

    always @(posedge clk) begin
        past         <= release_ahead[23];
        slot_now     <= (release_granule[23:9] == release_pointer[23:9]) |
                        ((release_granule[23:9] == slot_plus_one) & next_slot_fine);
        far          <= ~slot_beyond[14];
        granule_q    <= release_granule[13:0];
        last_reached <= {slot_plus_far[4:0] - 5'd1, 9'h1FF};
    end

    // =======================================================================
    // Choice
    // =======================================================================
    // A release beyond the sixteen slots of the coarse wheel is taken as the
    // last granule of the sixteenth slot, so that the slot bits of the
    // granule always name its coarse list.
    always @* begin
        granule = (far & ~past) ? last_reached : granule_q;
        if (past) begin
            kind  = LIST_PAST;
            index = granule[9:0];
        end else if (slot_now) begin
            kind  = LIST_FINE;
            index = granule[9:0];
        end else begin
            kind  = LIST_COARSE;
            index = {6'd0, granule[12:9]};
        end
    end

endmodule
