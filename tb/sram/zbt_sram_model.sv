// ===========================================================================
// zbt_sram_model.sv : pipelined no-bus-latency SRAM with timing checks
// ===========================================================================

`timescale 1ps/1ps

module zbt_sram_model #(
    parameter integer T_CO  = 4000,     // clock to valid output, max
    parameter integer T_DOH = 1500,     // output hold after clock, min
    parameter integer T_CLZ = 1000,     // clock to output driven, min
    parameter integer T_CHZ = 3000,     // clock to output released, max
    parameter integer T_S   = 1500,     // input setup
    parameter integer T_H   = 500,      // input hold
    // The receiver's own setup and hold widen the invalid window, so a
    // capture that misses it reads X.
    parameter integer RX_SETUP = 700,
    parameter integer RX_HOLD  = 700,
    parameter [19:0]  DUMMY_ADDR = 20'hFFFFF
) (
    input  wire        ck,
    input  wire [19:0] a,
    input  wire        we_n,
    input  wire [71:0] d,
    input  wire        d_en,
    output reg  [71:0] q,
    output reg         q_en,
    input  wire        checking
);

    // -----------------------------------------------------------------------
    // Storage
    // -----------------------------------------------------------------------

    reg [71:0] mem [0:(1<<20)-1];
    reg        written [0:(1<<20)-1];

    function [71:0] fill(input [19:0] addr);
        fill = {addr[7:0], 12'hA5C, addr, addr ^ 20'h5A5A5, addr[19:0]};
    endfunction

    function [71:0] peek(input [19:0] addr);
        peek = written[addr] ? mem[addr] : fill(addr);
    endfunction

    integer i;
    initial begin
        for (i = 0; i < (1 << 20); i = i + 1)
            written[i] = 1'b0;
        q    = 72'bz;
        q_en = 1'b0;
    end

    // -----------------------------------------------------------------------
    // Input timing
    // -----------------------------------------------------------------------

    integer errors = 0;
    time    cmd_change  = 0;
    time    data_change = 0;

    always @(a or we_n)      cmd_change  = $time;
    always @(d or d_en)      data_change = $time;

    task automatic fail(input [8*48-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%0t sram model: %0s", $time, what);
        end
    endtask

    // -----------------------------------------------------------------------
    // Command pipeline
    // -----------------------------------------------------------------------

    reg        cmd1_valid = 0, cmd2_valid = 0;
    reg        cmd1_write = 0, cmd2_write = 0;
    reg [19:0] cmd1_addr,      cmd2_addr;

    // write log for the testbench
    integer    write_count = 0;
    reg [19:0] write_log_addr [0:65535];
    reg [71:0] write_log_data [0:65535];
    integer    read_count  = 0;
    integer    dummy_count = 0;

    time edge_time;
    reg  data_phase;
    reg  this_valid;
    reg  this_write;
    reg  [19:0] this_addr;

    always @(posedge ck) begin
        edge_time  = $time;
        this_valid = (we_n === 1'b0 || we_n === 1'b1) && (^a !== 1'bx);
        this_write = we_n === 1'b0;
        this_addr  = a;

        if (checking) begin
            if (!this_valid)
                fail("unknown address or WE_N");
            if (edge_time - cmd_change < T_S)
                fail("address or WE_N setup");
        end

        // write data phase of the command two edges back
        data_phase = cmd2_valid && cmd2_write && cmd2_addr != DUMMY_ADDR;
        if (cmd2_valid && cmd2_write) begin
            if (cmd2_addr == DUMMY_ADDR) begin
                dummy_count = dummy_count + 1;
                mem[cmd2_addr]     = d;
                written[cmd2_addr] = 1'b1;
            end else begin
                if (checking && d_en !== 1'b1)
                    fail("write data not driven");
                if (checking && ^d === 1'bx)
                    fail("write data unknown");
                if (checking && edge_time - data_change < T_S)
                    fail("write data setup");
                mem[cmd2_addr]     = d;
                written[cmd2_addr] = 1'b1;
                write_log_addr[write_count % 65536] = cmd2_addr;
                write_log_data[write_count % 65536] = d;
                write_count = write_count + 1;
            end
        end

        // output for the command one edge back, read after the write above
        if (cmd1_valid && !cmd1_write) begin
            if (!q_en) begin
                q_en <= #(T_CLZ) 1'b1;
                q    <= #(T_CLZ) 72'bx;
            end else begin
                q    <= #(T_DOH - RX_HOLD) 72'bx;
            end
            q <= #(T_CO + RX_SETUP) peek(cmd1_addr);
            if (cmd1_addr != DUMMY_ADDR)
                read_count = read_count + 1;
        end else if (q_en) begin
            q    <= #(T_DOH - RX_HOLD) 72'bx;
            q_en <= #(T_CHZ) 1'b0;
            q    <= #(T_CHZ) 72'bz;
        end

        cmd2_valid <= cmd1_valid;
        cmd2_write <= cmd1_write;
        cmd2_addr  <= cmd1_addr;
        cmd1_valid <= this_valid;
        cmd1_write <= this_write;
        cmd1_addr  <= this_addr;

        fork
            begin
                #(T_H);
                if (checking && cmd_change > edge_time)
                    fail("address or WE_N hold");
                if (checking && data_phase && data_change > edge_time)
                    fail("write data hold");
            end
        join_none
    end

endmodule
