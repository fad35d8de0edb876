// ===========================================================================
// sched_bucket.v : port credit bucket in layer 1 bytes
// ===========================================================================

module sched_bucket #(
    parameter FIXED_RATE  = 0,
    parameter DEPTH       = 1542,
    parameter FLOOR       = 0,
    parameter LEVEL_WIDTH = 14
) (
    input  wire               clk,
    input  wire               rst_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [9:0]         rate,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire               charge_en,
    input  wire [10:0]        charge,
    output reg  signed [LEVEL_WIDTH-1:0] level,
    output reg  signed [LEVEL_WIDTH-1:0] reading,
    output wire               credit
);

    // =======================================================================
    // Constants
    // =======================================================================
    // I(k) = floor(k x 4.096 x 2^16 x (1 - 10^-5)) per 2,048 cycles in
    // 2^-16 bytes is the same value per cycle in 2^-27 bytes, and
    // (k x RATE_FACTOR) >> 16 gives it exactly for every k up to 1,023.
    localparam [34:0] RATE_FACTOR = 35'd17592010123;
    localparam [28:0] FULL_PORT   = 29'd134216385;

    // =======================================================================
    // Fill per cycle
    // =======================================================================
    wire [29:0] fill;
    reg         full;

    generate
        if (FIXED_RATE != 0) begin : g_fixed
            assign fill = {1'b0, FULL_PORT};
        end else begin : g_rate
            // A new rate is multiplied out one bit per cycle, low bit first,
            // while the fill stops for those 10 cycles. The held cycles in
            // which the bucket stayed below the depth are then added back as
            // a doubled fill, so the bucket holds what it would have with the
            // new rate from the cycle after the change. Whether a cycle's
            // fill would have stayed shows in the full flag two cycles later.
            // The rate is taken into a register first, because it arrives
            // from the flow state engine's sum without one.
            reg  [9:0]  rate_in;
            reg         rate_changed;
            reg  [9:0]  rate_bits;
            reg  [34:0] product;
            reg  [3:0]  step;
            reg         busy;
            reg         counting;
            reg  [3:0]  held;
            reg  [3:0]  catch_up;
            reg  [28:0] increment;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [35:0] product_sum = {1'b0, product} +
                                      (rate_bits[0] ? {1'b0, RATE_FACTOR} : 36'd0);
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    rate_bits <= 10'd0;
                    product   <= 35'd0;
                    step      <= 4'd0;
                    busy      <= 1'b0;
                    counting  <= 1'b0;
                    held      <= 4'd0;
                    catch_up  <= 4'd0;
                    increment <= 29'd0;
                end else if (rate_changed) begin
                    rate_bits <= rate_in;
                    product   <= 35'd0;
                    step     <= 4'd0;
                    busy     <= 1'b1;
                    counting <= 1'b1;
                    held     <= 4'd0;
                    catch_up <= 4'd0;
                end else if (counting) begin
                    step <= step + 4'd1;
                    if (step >= 4'd2)
                        held <= held + {3'd0, ~full};
                    if (busy) begin
                        product   <= product_sum[35:1];
                        rate_bits <= {1'b0, rate_bits[9:1]};
                        if (step == 4'd9) begin
                            busy      <= 1'b0;
                            increment <= product_sum[35:7];
                        end
                    end
                    if (step == 4'd11) begin
                        counting <= 1'b0;
                        catch_up <= held + {3'd0, ~full};
                    end
                end else if (catch_up != 4'd0) begin
                    catch_up <= catch_up - 4'd1;
                end
            end

            // A change is flagged in the cycle the new rate enters, so the
            // enables of the multiply-out come from one register. The flag
            // is set by reset, so the rate in force is multiplied out after
            // every reset.
            always @(posedge clk)
                rate_in <= rate;

            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    rate_changed <= 1'b1;
                else
                    rate_changed <= rate != rate_in;

            assign fill = busy                ? 30'd0 :
                          catch_up != 4'd0    ? {increment, 1'b0} :
                                                {1'b0, increment};
        end
    endgenerate

    // =======================================================================
    // Level
    // =======================================================================
    // The fill's whole bytes, less the charge, form a delta in the next
    // cycle, which reaches the level in the cycle after. At the depth the
    // level stops exactly there: in the cycle after, the old fraction and
    // bytes in flight are dropped, and only the last charge and fill are
    // applied. The distances to the depth, DEPTH - 1 - level, and to the
    // floor, level + FLOOR, are kept beside the level, so that reaching
    // either is the sign of one addition. At the floor the level stops at
    // -FLOOR bytes and keeps its fraction.
    localparam signed [LEVEL_WIDTH-1:0] FULL_LEVEL  = DEPTH;
    localparam signed [LEVEL_WIDTH-1:0] FULL_ROOM   = -1;
    localparam signed [LEVEL_WIDTH-1:0] EMPTY_ROOM  = DEPTH - 1;
    localparam signed [LEVEL_WIDTH-1:0] FLOOR_LEVEL = -FLOOR;
    localparam signed [LEVEL_WIDTH-1:0] FLOOR_ROOM  = DEPTH - 1 + FLOOR;
    localparam signed [LEVEL_WIDTH-1:0] FULL_ABOVE  = DEPTH + FLOOR;
    localparam signed [LEVEL_WIDTH-1:0] EMPTY_ABOVE = FLOOR;

    reg  [26:0] fraction;
    reg  [2:0]  bytes;
    reg  signed [11:0] delta;
    reg  signed [11:0] charge_back;
    reg  signed [LEVEL_WIDTH-1:0] room;
    reg  signed [LEVEL_WIDTH-1:0] above;

    reg  [29:0] fill_last;
    wire [29:0] fraction_sum = (full ? fill_last : {3'd0, fraction}) + fill;
    wire [10:0] charge_now   = charge_en ? charge : 11'd0;

    wire signed [11:0] change = full ? charge_back : delta;
    wire signed [LEVEL_WIDTH-1:0] change_wide = {{(LEVEL_WIDTH-12){change[11]}}, change};

    wire signed [LEVEL_WIDTH-1:0] level_sum = level + change_wide;
    wire signed [LEVEL_WIDTH-1:0] room_sum  = room - change_wide;
    wire signed [LEVEL_WIDTH-1:0] above_sum = above + change_wide;
    wire at_depth    = room_sum[LEVEL_WIDTH-1];
    wire below_floor = (FLOOR != 0) & above_sum[LEVEL_WIDTH-1];

    assign credit = ~level[LEVEL_WIDTH-1];

    // Register reads take the level with the change and bytes in flight.
    // The level alone trails the fill by three cycles, which at a full port
    // is more than a read may lag. The sum is limited to the depth in a
    // second register, because the compare does not fit behind the two
    // additions, and the register bus samples it a cycle after the strobe.
    wire [LEVEL_WIDTH-1:0] bytes_ahead = {{(LEVEL_WIDTH-3){1'b0}}, full ? 3'd0 : bytes};
    reg  signed [LEVEL_WIDTH-1:0] reading_sum;
    reg         reading_floor;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading_sum   <= {LEVEL_WIDTH{1'b0}};
            reading_floor <= 1'b0;
            reading       <= {LEVEL_WIDTH{1'b0}};
        end else begin
            reading_sum   <= level_sum + $signed(bytes_ahead);
            reading_floor <= below_floor;
            reading       <= (reading_sum > FULL_LEVEL) ? FULL_LEVEL :
                             reading_floor              ? FLOOR_LEVEL : reading_sum;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fraction    <= 27'd0;
            bytes       <= 3'd0;
            fill_last   <= 30'd0;
            delta       <= 12'sd0;
            charge_back <= 12'sd0;
            full        <= 1'b0;
            level       <= {LEVEL_WIDTH{1'b0}};
            room        <= EMPTY_ROOM;
            above       <= EMPTY_ABOVE;
        end else begin
            fraction    <= fraction_sum[26:0];
            bytes       <= fraction_sum[29:27];
            fill_last   <= fill;
            delta       <= $signed({9'd0, full ? 3'd0 : bytes}) - $signed({1'b0, charge_now});
            charge_back <= -$signed({1'b0, charge_now});
            full        <= at_depth;
            if (at_depth) begin
                level <= FULL_LEVEL;
                room  <= FULL_ROOM;
                above <= FULL_ABOVE;
            end else if (below_floor) begin
                level <= FLOOR_LEVEL;
                room  <= FLOOR_ROOM;
                above <= {LEVEL_WIDTH{1'b0}};
            end else begin
                level <= level_sum;
                room  <= room_sum;
                above <= above_sum;
            end
        end
    end

endmodule
