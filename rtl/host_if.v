// ===========================================================================
// host_if.v : SPI access, register bus master and global block
// ===========================================================================

module host_if #(
    parameter             STAGE_DELAY = 0
) (
    input  wire           clk,
    input  wire           rst_n,

    // host SPI
    input  wire           spi_sck,
    input  wire           spi_cs_n,
    input  wire           spi_mosi,
    output wire           spi_miso,

    // register bus, block b at strobe bit b and read data [32b+31:32b]
    output reg  [7:0]     bus_addr,
    output reg  [31:0]    bus_wdata,
    output reg  [9:1]     bus_we,
    output reg  [9:1]     bus_re,
    input  wire [319:32]  bus_rdata,
    input  wire [9:1]     bus_ack,

    // domain resets and clocks
    input  wire           rst_core_n,
    input  wire           rst_sram_n,
    input  wire [3:0]     rst_rx_n,
    input  wire           rst_line_rx_n,
    input  wire           tables_clearing,
    output wire           soft_rst_core,
    output wire           soft_rst_sram,
    output wire [3:0]     soft_rst_rx,
    output wire           soft_rst_line_rx,
    input  wire           pll_a_locked,
    input  wire           pll_b_locked,
    input  wire [3:0]     rx_clk_ok,
    input  wire           line_clk_ok,

    // alarms and interrupt sources
    input  wire           line_ok,
    input  wire           line_oof,
    input  wire           line_rdi,
    input  wire           flow_stopped,
    input  wire           sram_uncorrectable,
    input  wire           sram_corrected,
    input  wire           flow_done,
    input  wire           stats_done,
    input  wire           mdio_done,
    input  wire           egress_discard,
    input  wire           late_frame,
    input  wire [3:0]     phy_interrupt,
    input  wire           rx_frame_lost,
    input  wire           rx_boundary,
    input  wire           flow_unexpected,
    input  wire           traffic,

    output reg            irq,
    output reg  [31:0]    now,
    output wire [1:0]     status_led
);

    localparam [31:0] DEVICE_ID     = 32'h4D41_5043;
    localparam [31:0] VERSION       = 32'h0001_0000;
    // The acknowledge window of 64 edges is counted at the unit, so the
    // cycles of the register slices and of the returning acknowledge
    // register are added here.
    localparam [6:0]  TIMEOUT       = 7'd65 + STAGE_DELAY;
    localparam        LED_STRETCH   = 22;

    // -----------------------------------------------------------------------
    // SPI slave
    // -----------------------------------------------------------------------
    wire        access_valid;
    wire        access_write;
    wire [15:0] access_addr;
    wire [31:0] access_wdata;
    reg         read_valid;
    reg  [31:0] read_data;

    spi_slave spi (
        .clk          (clk),
        .rst_n        (rst_n),
        .spi_sck      (spi_sck),
        .spi_cs_n     (spi_cs_n),
        .spi_mosi     (spi_mosi),
        .spi_miso     (spi_miso),
        .access_valid (access_valid),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .read_valid   (read_valid),
        .read_data    (read_data)
    );

    // -----------------------------------------------------------------------
    // Core time
    // -----------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            now <= 32'd0;
        else
            now <= now + 32'd1;
    end

    // -----------------------------------------------------------------------
    // Status synchronizers
    // -----------------------------------------------------------------------
    wire [5:0] far_reset_n;

    sync_bits #(.WIDTH(6)) reset_sync_in (
        .clk (clk),
        .d   ({rst_line_rx_n, rst_rx_n, rst_sram_n}),
        .q   (far_reset_n)
    );

    wire [6:0] reset_active = {~far_reset_n, ~rst_core_n};
    wire [6:0] clock_state  = {line_clk_ok, rx_clk_ok, pll_b_locked, pll_a_locked};
    wire [9:0] alarm_state  = {~rx_clk_ok, ~pll_b_locked, ~pll_a_locked,
                               line_rdi, ~line_clk_ok, line_oof, ~line_ok};

    // -----------------------------------------------------------------------
    // Register bus master
    // -----------------------------------------------------------------------
    // Blocks 1 to 8 are on rst_core and refuse access while it is asserted.
    // Block 9 shares rst_host with this unit, and blocks 10 and up do not
    // exist. A refused or timed-out access reads as zero.
    localparam STATE_IDLE = 1'b0;
    localparam STATE_WAIT = 1'b1;

    wire [7:0] access_block = access_addr[15:8];
    wire       block_global = access_block == 8'h00;
    wire       block_exists = access_block <= 8'h09;
    wire       block_reset  = access_block != 8'h09 && !rst_core_n;

    reg        state;
    reg  [7:0] error_block;
    reg  [3:0] wait_block;
    reg  [6:0] wait_count;
    reg        wait_write;
    reg        bus_error;

    // The acknowledges and read data of every block are registered as they
    // arrive from across the die, before the block is selected.
    reg  [9:1]    ack_seen;
    reg  [319:32] rdata_seen;

    always @(posedge clk) begin
        ack_seen   <= bus_ack;
        rdata_seen <= bus_rdata;
    end

    wire       wait_ack   = ack_seen[wait_block];
    wire [31:0] wait_data = rdata_seen[32*wait_block +: 32];

    reg         global_write;
    reg  [31:0] global_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= STATE_IDLE;
            bus_addr     <= 8'd0;
            bus_wdata    <= 32'd0;
            bus_we       <= 9'd0;
            bus_re       <= 9'd0;
            error_block  <= 8'd0;
            wait_block   <= 4'd1;
            wait_count   <= 7'd0;
            wait_write   <= 1'b0;
            bus_error    <= 1'b0;
            read_valid   <= 1'b0;
            read_data    <= 32'd0;
            global_write <= 1'b0;
        end else begin
            bus_we       <= 9'd0;
            bus_re       <= 9'd0;
            bus_error    <= 1'b0;
            read_valid   <= 1'b0;
            global_write <= 1'b0;

            case (state)
                STATE_IDLE: begin
                    if (access_valid) begin
                        bus_addr    <= access_addr[7:0];
                        bus_wdata   <= access_wdata;
                        error_block <= access_block;
                        wait_write  <= access_write;

                        if (block_global) begin
                            global_write <= access_write;
                            read_valid   <= !access_write;
                            read_data    <= global_read;
                        end else if (!block_exists || block_reset) begin
                            bus_error  <= 1'b1;
                            read_valid <= !access_write;
                            read_data  <= 32'd0;
                        end else begin
                            wait_block <= access_block[3:0];
                            wait_count <= 7'd0;
                            state      <= STATE_WAIT;
                            if (access_write)
                                bus_we[access_block[3:0]] <= 1'b1;
                            else
                                bus_re[access_block[3:0]] <= 1'b1;
                        end
                    end
                end

                STATE_WAIT: begin
                    wait_count <= wait_count + 7'd1;
                    if (wait_ack) begin
                        read_valid <= !wait_write;
                        read_data  <= wait_data;
                        state      <= STATE_IDLE;
                    end else if (wait_count == TIMEOUT) begin
                        bus_error  <= 1'b1;
                        read_valid <= !wait_write;
                        read_data  <= 32'd0;
                        state      <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Interrupt events
    // -----------------------------------------------------------------------
    // The alarm, lock and clock edges are taken from the levels above. After
    // a host reset the line counts as up, the PLLs and clocks as not yet
    // running, so a line that is down raises LINE_ALARM_SET once and nothing
    // else fires until a clock that ran stops.
    reg        line_alarm_last;
    reg        rdi_last;
    reg  [1:0] lock_last;
    reg  [3:0] rx_ok_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_alarm_last <= 1'b0;
            rdi_last        <= 1'b0;
            lock_last       <= 2'b00;
            rx_ok_last      <= 4'd0;
        end else begin
            line_alarm_last <= ~line_ok;
            rdi_last        <= line_rdi;
            lock_last       <= {pll_b_locked, pll_a_locked};
            rx_ok_last      <= rx_clk_ok;
        end
    end

    wire [20:0] int_event = {
        flow_unexpected,
        rx_boundary,
        rx_frame_lost,
        phy_interrupt,
        line_rdi & ~rdi_last,
        bus_error,
        late_frame,
        egress_discard,
        mdio_done,
        stats_done,
        flow_done,
        |(rx_ok_last & ~rx_clk_ok),
        |(lock_last & ~{pll_b_locked, pll_a_locked}),
        sram_corrected,
        sram_uncorrectable,
        flow_stopped,
        line_alarm_last & line_ok,
        ~line_alarm_last & ~line_ok
    };

    // -----------------------------------------------------------------------
    // Global block registers
    // -----------------------------------------------------------------------
    reg  [6:0]  soft_reset;
    reg  [20:0] int_status;
    reg  [20:0] int_enable;
    reg  [15:0] error_addr;
    reg         error_write;
    reg         error_flag;
    reg  [31:0] scratch;

    wire [20:0] int_pending = int_status & int_enable;
    wire        write_status = global_write && bus_addr == 8'h05;
    wire        write_error  = global_write && bus_addr == 8'h0A;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_reset  <= 7'd0;
            int_status  <= 21'd0;
            int_enable  <= 21'd0;
            error_addr  <= 16'd0;
            error_write <= 1'b0;
            error_flag  <= 1'b0;
            scratch     <= 32'd0;
            irq         <= 1'b0;
        end else begin
            if (global_write) begin
                case (bus_addr)
                    8'h02: soft_reset <= bus_wdata[6:0];
                    8'h06: int_enable <= bus_wdata[20:0];
                    8'h0B: scratch    <= bus_wdata;
                    default: ;
                endcase
            end

            // clearing write first, so an event in the same cycle stays
            int_status <= (int_status & ~(write_status ? bus_wdata[20:0] : 21'd0)) | int_event;

            if (bus_error) begin
                error_addr  <= {error_block, bus_addr};
                error_write <= wait_write;
                error_flag  <= 1'b1;
            end else if (write_error && bus_wdata[31]) begin
                error_flag  <= 1'b0;
            end

            irq <= |int_pending;
        end
    end

    // -----------------------------------------------------------------------
    // Global block read
    // -----------------------------------------------------------------------
    // Status from other units is registered before the read select
    reg  [6:0] reset_seen;
    reg  [6:0] clock_seen;
    reg  [9:0] alarm_seen;
    reg        clearing_seen;

    always @(posedge clk) begin
        reset_seen    <= reset_active;
        clock_seen    <= clock_state;
        alarm_seen    <= alarm_state;
        clearing_seen <= tables_clearing;
    end

    always @(*) begin
        case (access_addr[7:0])
            8'h00:   global_read = DEVICE_ID;
            8'h01:   global_read = VERSION;
            8'h02:   global_read = {25'd0, soft_reset};
            8'h03:   global_read = {23'd0, clearing_seen, 1'b0, reset_seen};
            8'h04:   global_read = {25'd0, clock_seen};
            8'h05:   global_read = {11'd0, int_status};
            8'h06:   global_read = {11'd0, int_enable};
            8'h07:   global_read = {11'd0, int_pending};
            8'h08:   global_read = {22'd0, alarm_seen};
            8'h09:   global_read = now;
            8'h0A:   global_read = {error_flag, 14'd0, error_write, error_addr};
            8'h0B:   global_read = scratch;
            default: global_read = 32'd0;
        endcase
    end

    assign soft_rst_core    = soft_reset[0];
    assign soft_rst_sram    = soft_reset[1];
    assign soft_rst_rx      = soft_reset[5:2];
    assign soft_rst_line_rx = soft_reset[6];

    // -----------------------------------------------------------------------
    // Status LEDs
    // -----------------------------------------------------------------------
    // LED 1 stays lit for 2^22 cycles (34 ms) after any traffic, so single
    // frames are visible.
    reg [LED_STRETCH-1:0] activity_count;
    reg                   traffic_seen;

    always @(posedge clk)
        traffic_seen <= traffic;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            activity_count <= {LED_STRETCH{1'b0}};
        else if (traffic_seen)
            activity_count <= {LED_STRETCH{1'b1}};
        else if (activity_count != {LED_STRETCH{1'b0}})
            activity_count <= activity_count - 1'b1;
    end

    assign status_led = {activity_count != {LED_STRETCH{1'b0}}, ~line_ok};

endmodule
