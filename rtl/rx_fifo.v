// ===========================================================================
// rx_fifo.v : receive FIFO with frame commit, rx_clk to core_clk
// ===========================================================================

module rx_fifo (
    // write side, rx_clk[p]
    input  wire        wr_clk,
    input  wire        wr_rst_n,
    input  wire        wr_open,
    output wire        wr_can_open,
    input  wire        wr_valid,
    input  wire [71:0] wr_entry,
    output wire        wr_room,
    input  wire        wr_close,
    input  wire        wr_drop,
    input  wire [63:0] wr_status,

    // read side, core_clk
    input  wire        rd_clk,
    input  wire        rd_rst_n,
    output wire        rxq_valid,
    input  wire        rxq_ready,
    output wire [71:0] rxq_entry,
    output wire        rxq_flush,
    output reg         rxq_lost
);

    localparam DEPTH_LOG2 = 9;
    localparam DEPTH      = 1 << DEPTH_LOG2;
    localparam PTR        = DEPTH_LOG2 + 1;

    function [PTR-1:0] to_gray;
        input [PTR-1:0] value;
        to_gray = value ^ (value >> 1);
    endfunction

    function [PTR-1:0] from_gray;
        input [PTR-1:0] value;
        integer i;
        begin
            from_gray[PTR-1] = value[PTR-1];
            for (i = PTR - 2; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ value[i];
        end
    endfunction

    // ------------------------------------------------------------------
    // Joint reset
    // ------------------------------------------------------------------
    wire both_rst_n = wr_rst_n & rd_rst_n;
    wire wr_side_rst_n;
    wire rd_side_rst_n;

    reset_sync wr_reset (.clk(wr_clk), .arst_n(both_rst_n), .rst_n(wr_side_rst_n));
    reset_sync rd_reset (.clk(rd_clk), .arst_n(both_rst_n), .rst_n(rd_side_rst_n));

    // ------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------
    (* no_rw_check *) reg [71:0] mem [0:DEPTH-1];

    // ------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------
    reg  [PTR-1:0] rd_gray;
    reg  [PTR-1:0] wr_ptr;
    reg  [PTR-1:0] status_ptr;
    reg  [PTR-1:0] commit_ptr;
    reg  [PTR-1:0] publish_ptr;
    reg  [PTR-1:0] publish_gray;
    reg            frame_open;
    reg  [PTR-1:0] rd_seen;
    (* async_reg = "true" *) reg [PTR-1:0] rd_gray_meta;
    (* async_reg = "true" *) reg [PTR-1:0] rd_gray_sync;

    reg            room_open;
    reg            room_data;
    reg            lost_toggle;

    wire [PTR-1:0] used = wr_ptr - rd_seen;

    // Room is registered one entry short, because the write pointer can
    // advance in the cycle it is computed. Two entries stay free behind
    // the data words for status entries.
    assign wr_can_open = wr_side_rst_n & ~frame_open & room_open;
    assign wr_room     = wr_side_rst_n &  frame_open & room_data;

    wire           take_open  = wr_open & wr_can_open;
    wire           take_close = wr_close & wr_side_rst_n & frame_open;
    wire           take_data  = wr_valid & wr_room & ~wr_close;

    // A frame refused at its SFD leaves no entry, so it toggles lost_toggle
    // for the reader to count. Two SFDs are at least four rx_clk cycles
    // apart, so the reader's synchronizer sees every toggle.
    wire           take_lost  = wr_open & ~wr_can_open & wr_side_rst_n;

    wire [PTR-1:0] rewind_ptr = status_ptr + 1'b1;

    // The writer never raises open, data and close in one cycle.
    wire [DEPTH_LOG2-1:0] mem_addr = wr_close ? status_ptr[DEPTH_LOG2-1:0] : wr_ptr[DEPTH_LOG2-1:0];
    wire [71:0]    mem_data = wr_close ? {2'b10, 6'd0, wr_status} : wr_entry;

    // The write is registered once before the block RAM, which can lie far
    // from the MAC. It lands at the edge where the published pointer can
    // first move past it, and the reader sees that pointer only after its
    // synchronizer.
    reg                    mem_write;
    reg [DEPTH_LOG2-1:0]   mem_write_addr;
    reg [71:0]             mem_write_data;

    always @(posedge wr_clk) begin
        mem_write_addr <= mem_addr;
        mem_write_data <= mem_data;
        if (mem_write)
            mem[mem_write_addr] <= mem_write_data;
    end

    // The published pointer steps by one per cycle up to the committed
    // pointer, because a Gray value that jumps can be sampled wrongly.
    wire           publish_step = publish_ptr != commit_ptr;
    wire [PTR-1:0] publish_next = publish_ptr + {{(PTR-1){1'b0}}, publish_step};

    always @(posedge wr_clk or negedge wr_side_rst_n) begin
        if (!wr_side_rst_n) begin
            wr_ptr       <= {PTR{1'b0}};
            status_ptr   <= {PTR{1'b0}};
            commit_ptr   <= {PTR{1'b0}};
            publish_ptr  <= {PTR{1'b0}};
            publish_gray <= {PTR{1'b0}};
            frame_open   <= 1'b0;
            rd_gray_meta <= {PTR{1'b0}};
            rd_gray_sync <= {PTR{1'b0}};
            rd_seen      <= {PTR{1'b0}};
            // empty after reset, and gated by the reset itself
            room_open    <= 1'b1;
            room_data    <= 1'b1;
            mem_write    <= 1'b0;
            lost_toggle  <= 1'b0;
        end else begin
            mem_write <= take_close | take_data;
            if (take_lost)
                lost_toggle <= ~lost_toggle;

            if (take_open) begin
                status_ptr <= wr_ptr;
                wr_ptr     <= wr_ptr + 1'b1;
                frame_open <= 1'b1;
            end else if (take_close) begin
                frame_open <= 1'b0;
                if (wr_drop) begin
                    wr_ptr     <= rewind_ptr;
                    commit_ptr <= rewind_ptr;
                end else begin
                    commit_ptr <= wr_ptr;
                end
            end else if (take_data) begin
                wr_ptr <= wr_ptr + 1'b1;
            end

            publish_ptr  <= publish_next;
            publish_gray <= to_gray(publish_next);

            rd_gray_meta <= rd_gray;
            rd_gray_sync <= rd_gray_meta;
            rd_seen      <= from_gray(rd_gray_sync);
            room_open    <= used < DEPTH - 1;
            room_data    <= used < DEPTH - 3;
        end
    end

    // ------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------
    reg  [PTR-1:0] rd_ptr;
    (* async_reg = "true" *) reg [PTR-1:0] publish_meta;
    (* async_reg = "true" *) reg [PTR-1:0] publish_sync;
    reg  [PTR-1:0] publish_seen;
    reg            ram_valid;
    reg  [71:0]    ram_data;
    reg            copy_valid;
    reg  [71:0]    copy_data;
    reg            out_valid;
    reg  [71:0]    out_data;
    reg            spare_valid;
    reg  [71:0]    spare_data;
    (* async_reg = "true" *) reg lost_meta;
    (* async_reg = "true" *) reg lost_sync;
    reg            lost_seen;

    // The RAM output is copied into a plain register first, because the
    // block RAM clock-to-out leaves little of the cycle. Each stage moves on
    // when the spare register is empty, so every move and the next read are
    // decided from registers alone, and rxq_ready only steers the output.
    wire           pop       = rxq_ready & out_valid;
    wire           copy_move = copy_valid & ~spare_valid;
    wire           ram_move  = ram_valid & (~copy_valid | copy_move);
    wire           ram_read  = (rd_ptr != publish_seen) & (~ram_valid | ram_move);
    wire           to_out    = ~out_valid | pop;
    wire [PTR-1:0] rd_next   = rd_ptr + {{(PTR-1){1'b0}}, ram_read};

    always @(posedge rd_clk) begin
        if (ram_read)
            ram_data <= mem[rd_ptr[DEPTH_LOG2-1:0]];
        if (ram_move)
            copy_data <= ram_data;
        if (copy_move ? to_out : (pop & spare_valid))
            out_data <= copy_move ? copy_data : spare_data;
        if (copy_move & ~to_out)
            spare_data <= copy_data;
    end

    always @(posedge rd_clk or negedge rd_side_rst_n) begin
        if (!rd_side_rst_n) begin
            rd_ptr       <= {PTR{1'b0}};
            rd_gray      <= {PTR{1'b0}};
            publish_meta <= {PTR{1'b0}};
            publish_sync <= {PTR{1'b0}};
            publish_seen <= {PTR{1'b0}};
            ram_valid    <= 1'b0;
            copy_valid   <= 1'b0;
            out_valid    <= 1'b0;
            spare_valid  <= 1'b0;
            lost_meta    <= 1'b0;
            lost_sync    <= 1'b0;
            lost_seen    <= 1'b0;
            rxq_lost     <= 1'b0;
        end else begin
            // both pointers are converted a cycle late, which only makes
            // the FIFO look fuller to the writer and emptier to the reader
            rd_ptr       <= rd_next;
            rd_gray      <= to_gray(rd_ptr);
            publish_meta <= publish_gray;
            publish_sync <= publish_meta;
            publish_seen <= from_gray(publish_sync);
            ram_valid    <= ram_read | (ram_valid & ~ram_move);
            copy_valid   <= ram_move | (copy_valid & ~copy_move);
            out_valid    <= copy_move | spare_valid | (out_valid & ~pop);
            spare_valid  <= copy_move ? ~to_out : (spare_valid & ~pop);

            // lost frames, one pulse per toggle
            lost_meta    <= lost_toggle;
            lost_sync    <= lost_meta;
            lost_seen    <= lost_sync;
            rxq_lost     <= lost_sync ^ lost_seen;
        end
    end

    assign rxq_valid = out_valid;
    assign rxq_entry = out_data;

    // The reader learns of a reset, which may have emptied the FIFO in the
    // middle of a frame, through a synchronizer. Entries of a new frame
    // take far longer than the synchronizer to become visible.
    sync_bits #(.WIDTH(1)) flush_sync (.clk(rd_clk), .d(~rd_side_rst_n), .q(rxq_flush));

endmodule
