// ===========================================================================
// sched_place.v : calendar placement of a head, two pipeline stages
// ===========================================================================

module sched_place (
    input  wire        clk,
    input  wire [23:0] release_granule,
    input  wire [23:0] deadline_granule,
    input  wire [23:0] release_pointer,
    input  wire [14:0] slot_plus_one,
    input  wire [14:0] slot_plus_far,
    input  wire        next_slot_fine,
    input  wire [23:0] key_low,
    input  wire [23:0] key_high,
    output reg  [1:0]  kind,
    output reg  [11:0] index,
    output reg  [23:0] key
);

    localparam [1:0] LIST_FINE     = 2'd1;
    localparam [1:0] LIST_COARSE   = 2'd2;
    localparam [1:0] LIST_DEADLINE = 2'd3;

    // =======================================================================
    // Comparisons
    // =======================================================================
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] release_ahead = release_granule - release_pointer;
    wire [23:0] above_low     = deadline_granule - key_low;
    wire [23:0] below_high    = key_high - deadline_granule;
    wire [14:0] slot_beyond   = release_granule[23:9] - slot_plus_far;
    /* verilator lint_on UNUSEDSIGNAL */

    reg         past, slot_now, slot_near, clamp_low, clamp_high;
    reg  [12:0] release_low;
    reg  [3:0]  slot_current;
    reg  [23:0] deadline_q, low_q, high_q;

    always @(posedge clk) begin
        past         <= release_ahead[23];
        slot_now     <= (release_granule[23:9] == release_pointer[23:9]) |
                        ((release_granule[23:9] == slot_plus_one) & next_slot_fine);
        slot_near    <= slot_beyond[14];
        clamp_low    <= above_low[23];
        clamp_high   <= below_high[23];
        release_low  <= release_granule[12:0];
        slot_current <= release_pointer[12:9];
        deadline_q   <= deadline_granule;
        low_q        <= key_low;
        high_q       <= key_high;
    end

    // =======================================================================
    // Choice
    // =======================================================================
    // The deadline key is kept within the window given. Release granules
    // already scanned go straight to the deadline calendar.
    always @* begin
        if (clamp_low)
            key = low_q;
        else if (clamp_high)
            key = high_q;
        else
            key = deadline_q;

        if (past) begin
            kind  = LIST_DEADLINE;
            index = key[11:0];
        end else if (slot_now) begin
            kind  = LIST_FINE;
            index = {2'b00, release_low[9:0]};
        end else if (slot_near) begin
            kind  = LIST_COARSE;
            index = {8'd0, release_low[12:9]};
        end else begin
            kind  = LIST_COARSE;
            index = {8'd0, slot_current};
        end
    end

endmodule
