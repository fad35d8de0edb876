// ===========================================================================
// spi_slave.v : oversampled mode 0 SPI slave for register access
// ===========================================================================

module spi_slave (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output reg         spi_miso,

    output reg         access_valid,
    output reg         access_write,
    output reg  [15:0] access_addr,
    output reg  [31:0] access_wdata,
    input  wire        read_valid,
    input  wire [31:0] read_data
);

    localparam [7:0] COMMAND_WRITE = 8'h02;
    localparam [7:0] COMMAND_READ  = 8'h03;

    // -----------------------------------------------------------------------
    // Pin synchronizers and edge detection
    // -----------------------------------------------------------------------
    wire sck;
    wire cs_n;
    wire mosi;
    reg  sck_last;

    sync_bits #(.WIDTH(3)) pin_sync (
        .clk (clk),
        .d   ({spi_sck, spi_cs_n, spi_mosi}),
        .q   ({sck, cs_n, mosi})
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sck_last <= 1'b0;
        else
            sck_last <= sck;
    end

    wire sck_rise = sck & ~sck_last;
    wire sck_fall = ~sck & sck_last;

    // -----------------------------------------------------------------------
    // Frame decoding
    // -----------------------------------------------------------------------
    // bit_count holds the number of bits received in the frame and stops at
    // 127, so a long frame cannot wrap into a second access.
    reg  [6:0]  bit_count;
    reg  [30:0] shift_in;
    reg  [7:0]  command;
    reg  [31:0] shift_out;

    wire [31:0] received = {shift_in, mosi};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_count    <= 7'd0;
            shift_in     <= 31'd0;
            command      <= 8'd0;
            access_valid <= 1'b0;
            access_write <= 1'b0;
            access_addr  <= 16'd0;
            access_wdata <= 32'd0;
        end else begin
            access_valid <= 1'b0;

            if (cs_n) begin
                bit_count <= 7'd0;
                command   <= 8'd0;
            end else if (sck_rise) begin
                shift_in <= received[30:0];
                if (bit_count != 7'd127)
                    bit_count <= bit_count + 7'd1;

                case (bit_count)
                    7'd7:  command <= received[7:0];
                    7'd23: begin
                        access_addr <= received[15:0];
                        if (command == COMMAND_READ) begin
                            access_valid <= 1'b1;
                            access_write <= 1'b0;
                        end
                    end
                    7'd55: begin
                        if (command == COMMAND_WRITE) begin
                            access_valid <= 1'b1;
                            access_write <= 1'b1;
                            access_wdata <= received;
                        end
                    end
                    default: ;
                endcase
            end
        end
    end

    // -----------------------------------------------------------------------
    // Read data
    // -----------------------------------------------------------------------
    // The first data bit goes out on the falling edge that follows the 32nd
    // rising edge, 8.5 SCK periods after the rising edge that
    // samples the last address bit.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_out <= 32'd0;
            spi_miso  <= 1'b0;
        end else if (cs_n) begin
            shift_out <= 32'd0;
            spi_miso  <= 1'b0;
        end else if (read_valid) begin
            shift_out <= read_data;
        end else if (sck_fall && command == COMMAND_READ && bit_count >= 7'd32) begin
            spi_miso  <= shift_out[31];
            shift_out <= {shift_out[30:0], 1'b0};
        end
    end

endmodule
