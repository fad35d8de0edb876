// ===========================================================================
// spi_host.svh : mode 0 SPI host for register access
// ===========================================================================

real         sck_half    = 50.0;
real         cs_gap      = 200.0;
logic [7:0]  spi_dummy   = 8'h00;
logic [31:0] spi_filler  = 32'h0000_0000;

reg          spi_sck     = 1'b0;
reg          spi_cs_n    = 1'b1;
reg          spi_mosi    = 1'b0;

// rising edges so far in the current frame
int          frame_edges = 0;

// MOSI changes at the falling edge and is sampled by the card at the rising
// edge. MISO is sampled here just before each rising edge.
task automatic spi_frame(input logic [63:0] bits, input int count, input int stop_after,
                         output logic [63:0] sampled);
    int edges;
    edges = (stop_after < count) ? stop_after : count;
    sampled = 64'd0;
    frame_edges = 0;

    spi_cs_n = 1'b0;
    spi_mosi = bits[63];
    #(sck_half);

    for (int i = 0; i < edges; i++) begin
        sampled[63 - i] = spi_miso;
        spi_sck = 1'b1;
        frame_edges = i + 1;
        #(sck_half);
        spi_sck = 1'b0;
        spi_mosi = (i + 1 < count) ? bits[62 - i] : 1'b0;
        #(sck_half);
    end

    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(cs_gap > 2.0 * sck_half ? cs_gap : 2.0 * sck_half);
endtask

// One process runs every frame, so each access below stays a short
// request and the compiled bench stays small.
logic [63:0] request_bits;
int          request_count;
int          request_stop;
logic [63:0] request_sampled;
bit          request_pending = 1'b0;

initial begin
    forever begin
        wait (request_pending);
        spi_frame(request_bits, request_count, request_stop, request_sampled);
        request_pending = 1'b0;
    end
end

task automatic spi_request(input logic [63:0] bits, input int count, input int stop_after,
                           output logic [63:0] sampled);
    request_bits    = bits;
    request_count   = count;
    request_stop    = stop_after;
    request_pending = 1'b1;
    wait (!request_pending);
    sampled = request_sampled;
endtask

task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] sampled;
    spi_request({8'h02, address, data, 8'h00}, 56, 56, sampled);
endtask

task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] sampled;
    spi_request({8'h03, address, spi_dummy, spi_filler}, 64, 64, sampled);
    data = sampled[31:0];
endtask

// frame cut by CS_N after the given number of bits
task automatic reg_write_abort(input logic [15:0] address, input logic [31:0] data, input int bits);
    logic [63:0] sampled;
    spi_request({8'h02, address, data, 8'h00}, 56, bits, sampled);
endtask

task automatic reg_read_abort(input logic [15:0] address, input int bits);
    logic [63:0] sampled;
    spi_request({8'h03, address, spi_dummy, spi_filler}, 64, bits, sampled);
endtask
