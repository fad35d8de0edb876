// ===========================================================================
// mdio_master.v : clause 22 MDIO master and PHY control
// ===========================================================================

module mdio_master (
    input  wire        clk,
    input  wire        rst_n,

    // register bus, block 8'h09
    input  wire [7:0]  bus_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] bus_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        bus_we,
    input  wire        bus_re,
    output reg  [31:0] bus_rdata,
    output reg         bus_ack,

    // management pins
    output reg         mdc,
    output reg         mdio_out,
    output reg         mdio_oe,
    input  wire        mdio_in,
    output wire [3:0]  phy_reset_n,
    input  wire [3:0]  phy_int_n,

    output wire [3:0]  phy_interrupt,
    output reg         done_event
);

    localparam [7:0] DIVIDER_MIN = 8'd24;

    // -----------------------------------------------------------------------
    // Input synchronizers
    // -----------------------------------------------------------------------
    wire       mdio_sync;
    wire [3:0] phy_int_sync_n;

    sync_bits #(.WIDTH(5)) pin_sync (
        .clk (clk),
        .d   ({phy_int_n, mdio_in}),
        .q   ({phy_int_sync_n, mdio_sync})
    );

    assign phy_interrupt = ~phy_int_sync_n;

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------
    reg  [4:0]  reg_address;
    reg  [4:0]  phy_address;
    reg  [15:0] data;
    reg  [7:0]  divider;
    reg  [3:0]  phy_control;
    reg         busy;
    reg         done;
    reg         refused;

    wire        command_write = bus_we && bus_addr == 8'h02;
    wire        command_valid = bus_wdata[1:0] == 2'd1 || bus_wdata[1:0] == 2'd2;
    wire        command_start = command_write && command_valid && !busy;
    wire        command_read  = bus_wdata[1:0] == 2'd1;

    assign phy_reset_n = ~phy_control;

    // -----------------------------------------------------------------------
    // Frame engine
    // -----------------------------------------------------------------------
    // A frame is 64 MDC cycles: 32 preamble ones, start 01, opcode, PHY and
    // register address, turnaround and 16 data bits. MDIO changes with the
    // falling edge of MDC and a read bit is sampled at the end of the low
    // half, which is at least 380 ns after the PHY's rising-edge reference
    // at the slowest legal divider. The PHY may take up to 300 ns.
    reg  [63:0] frame;
    reg  [63:0] drive;
    reg  [5:0]  bit_index;
    reg  [7:0]  half_count;
    reg         reading;
    reg         frame_end;

    reg  [7:0]  half_length;
    always @(posedge clk)
        half_length <= (divider < DIVIDER_MIN) ? DIVIDER_MIN : divider;

    wire        half_done   = half_count == half_length;

    reg         line_out, line_oe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame      <= 64'd0;
            drive      <= 64'd0;
            bit_index  <= 6'd0;
            half_count <= 8'd0;
            reading    <= 1'b0;
            frame_end  <= 1'b0;
            mdc        <= 1'b0;
            line_out   <= 1'b1;
            line_oe    <= 1'b0;
        end else begin
            frame_end <= 1'b0;

            if (command_start) begin
                frame <= {32'hFFFF_FFFF, 2'b01, command_read ? 2'b10 : 2'b01,
                          phy_address, reg_address, 2'b10, data};
                drive <= command_read ? {{46{1'b1}}, 18'd0} : {64{1'b1}};
                reading    <= command_read;
                bit_index  <= 6'd0;
                half_count <= 8'd0;
                mdc        <= 1'b0;
                line_out   <= 1'b1;
                line_oe    <= 1'b1;
            end else if (busy) begin
                half_count <= half_done ? 8'd0 : half_count + 8'd1;

                // low half: the bit is on the pin from its first cycle
                if (!mdc) begin
                    if (half_count == 8'd0) begin
                        line_out <= frame[63];
                        line_oe  <= drive[63];
                    end
                    if (half_done) begin
                        mdc   <= 1'b1;
                        frame <= {frame[62:0], reading ? mdio_sync : 1'b0};
                        drive <= {drive[62:0], 1'b0};
                    end
                end else if (half_done) begin
                    mdc       <= 1'b0;
                    bit_index <= bit_index + 6'd1;
                    if (bit_index == 6'd63) begin
                        line_oe   <= 1'b0;
                        line_out  <= 1'b1;
                        frame_end <= 1'b1;
                    end
                end
            end
        end
    end

    // The pin registers take the line state a cycle later with no enable,
    // so they can sit in the I/O cells away from the frame logic.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mdio_out <= 1'b1;
            mdio_oe  <= 1'b0;
        end else begin
            mdio_out <= line_out;
            mdio_oe  <= line_oe;
        end
    end

    // -----------------------------------------------------------------------
    // Register access and command status
    // -----------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_address <= 5'd0;
            phy_address <= 5'd0;
            data        <= 16'd0;
            divider     <= DIVIDER_MIN;
            phy_control <= 4'd0;
            busy        <= 1'b0;
            done        <= 1'b0;
            refused     <= 1'b0;
            done_event  <= 1'b0;
            bus_ack     <= 1'b0;
            bus_rdata   <= 32'd0;
        end else begin
            bus_ack    <= bus_we | bus_re;
            done_event <= 1'b0;

            if (bus_we) begin
                case (bus_addr)
                    8'h00: begin
                        reg_address <= bus_wdata[4:0];
                        phy_address <= bus_wdata[12:8];
                    end
                    8'h01: data        <= bus_wdata[15:0];
                    8'h04: divider     <= bus_wdata[7:0];
                    8'h05: phy_control <= bus_wdata[3:0];
                    default: ;
                endcase
            end

            if (command_start) begin
                busy    <= 1'b1;
                done    <= 1'b0;
                refused <= 1'b0;
            end else if (command_write) begin
                refused    <= 1'b1;
                done_event <= 1'b1;
            end

            // the frame's last 16 bits are the read data
            if (frame_end) begin
                busy       <= 1'b0;
                done       <= 1'b1;
                done_event <= 1'b1;
                if (reading)
                    data <= frame[15:0];
            end

            if (bus_re) begin
                case (bus_addr)
                    8'h00:   bus_rdata <= {19'd0, phy_address, 3'd0, reg_address};
                    8'h01:   bus_rdata <= {16'd0, data};
                    8'h03:   bus_rdata <= {29'd0, refused, done, busy};
                    8'h04:   bus_rdata <= {24'd0, divider};
                    8'h05:   bus_rdata <= {28'd0, phy_control};
                    8'h06:   bus_rdata <= {28'd0, phy_interrupt};
                    default: bus_rdata <= 32'd0;
                endcase
            end
        end
    end

endmodule
