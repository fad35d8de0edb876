// ===========================================================================
// mac_rx.v : GMII receive MAC, parser and FIFO writer
// ===========================================================================

module mac_rx (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [7:0]  gmii_data,
    input  wire        gmii_dv,
    input  wire        gmii_er,

    output reg         fifo_open,
    input  wire        fifo_can_open,
    output reg         fifo_valid,
    output reg  [71:0] fifo_entry,
    input  wire        fifo_room,
    output reg         fifo_close,
    output wire        fifo_drop,
    output wire [63:0] fifo_status
);

    localparam [2:0] WAIT_IDLE    = 3'd0,
                     IDLE         = 3'd1,
                     PREAMBLE     = 3'd2,
                     FRAME        = 3'd3,
                     CLOSE_WRITE  = 3'd4,
                     CLOSE_STATUS = 3'd5;

    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;
    localparam [10:0] MIN_LENGTH  = 11'd64;
    localparam [10:0] MAX_LENGTH  = 11'd1522;

    reg  [2:0]  state;
    reg  [10:0] length;
    reg  [31:0] crc;
    reg  [63:0] word;
    reg         opened;
    reg         cut;
    reg         carrier_error;
    reg         rx_error;
    reg         fcs_error;
    reg  [7:0]  type_high;
    reg  [7:0]  type_low;
    reg         vlan_present;
    reg  [11:0] vid;
    reg  [3:0]  ip_first;
    reg  [7:2]  ip_second;
    reg         ip_seen;

    wire [31:0] crc_next;

    crc32 fcs_update (
        .crc_in  (crc),
        .data    (gmii_data),
        .crc_out (crc_next)
    );

    // ------------------------------------------------------------------
    // Byte decode
    // ------------------------------------------------------------------
    wire        byte_valid    = state == FRAME && gmii_dv;
    wire        frame_end     = state == FRAME && !gmii_dv;
    wire        start_frame   = gmii_dv && gmii_data == 8'hD5 &&
                                (state == IDLE || state == PREAMBLE);
    wire        word_complete = length[2:0] == 3'd0 && length != 11'd0;
    wire        oversize      = length > MAX_LENGTH;
    wire [2:0]  last_index    = length[2:0] - 3'd1;

    // A frame whose SFD falls in the two closing cycles is given up, since
    // its gap and preamble were shorter than any PHY sends.
    wire [2:0]  after_close   = !gmii_dv              ? IDLE :
                                gmii_data == 8'h55    ? PREAMBLE : WAIT_IDLE;

    // ------------------------------------------------------------------
    // Status word
    // ------------------------------------------------------------------
    wire        is_ipv4    = {type_high, type_low} == 16'h0800;
    wire        is_ipv6    = {type_high, type_low} == 16'h86DD;
    wire        dscp_valid = ip_seen && (is_ipv4 || is_ipv6);
    wire [5:0]  dscp       = !dscp_valid ? 6'd0 :
                             is_ipv4     ? ip_second :
                                           {ip_first, ip_second[7:6]};
    wire        runt       = length < MIN_LENGTH;

    assign fifo_status = {28'd0, dscp, dscp_valid, vid, vlan_present,
                          cut, rx_error, oversize, runt, fcs_error, length};
    assign fifo_drop   = cut | rx_error | oversize | runt | fcs_error;

    // ------------------------------------------------------------------
    // Receive state
    // ------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= WAIT_IDLE;
            carrier_error <= 1'b0;
            fifo_open     <= 1'b0;
            fifo_close    <= 1'b0;
            opened        <= 1'b0;
        end else begin
            fifo_open  <= 1'b0;
            fifo_close <= 1'b0;

            if (fifo_open)
                opened <= fifo_can_open;

            // A preamble can begin in either closing cycle, so its ER is
            // collected in every state outside FRAME and dropped with DV.
            if (state == FRAME || !gmii_dv)
                carrier_error <= 1'b0;
            else if (gmii_er)
                carrier_error <= 1'b1;

            case (state)
                WAIT_IDLE: begin
                    if (!gmii_dv)
                        state <= IDLE;
                end
                IDLE: begin
                    if (start_frame) begin
                        state     <= FRAME;
                        fifo_open <= 1'b1;
                    end else if (gmii_dv) begin
                        state <= gmii_data == 8'h55 ? PREAMBLE : WAIT_IDLE;
                    end
                end
                PREAMBLE: begin
                    if (start_frame) begin
                        state     <= FRAME;
                        fifo_open <= 1'b1;
                    end else if (!gmii_dv) begin
                        state <= IDLE;
                    end else if (gmii_data != 8'h55) begin
                        state <= WAIT_IDLE;
                    end
                end
                FRAME: begin
                    if (!gmii_dv)
                        state <= CLOSE_WRITE;
                end
                CLOSE_WRITE: begin
                    state      <= CLOSE_STATUS;
                    fifo_close <= opened;
                end
                default: begin
                    state <= after_close;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Frame data, check and parse
    // ------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            length     <= 11'd0;
            crc        <= 32'hFFFFFFFF;
            word       <= 64'd0;
            cut        <= 1'b0;
            rx_error   <= 1'b0;
            fcs_error  <= 1'b0;
            type_high  <= 8'd0;
            type_low   <= 8'd0;
            vlan_present     <= 1'b0;
            vid        <= 12'd0;
            ip_first   <= 4'd0;
            ip_second  <= 6'd0;
            ip_seen    <= 1'b0;
            fifo_valid <= 1'b0;
            fifo_entry <= 72'd0;
        end else begin
            fifo_valid <= 1'b0;

            // cut on the first data word the FIFO refuses
            if (fifo_valid && !fifo_room)
                cut <= 1'b1;

            if (start_frame) begin
                length    <= 11'd0;
                crc       <= 32'hFFFFFFFF;
                word      <= 64'd0;
                cut       <= 1'b0;
                rx_error  <= carrier_error | gmii_er;
                fcs_error <= 1'b0;
                type_high <= 8'd0;
                type_low  <= 8'd0;
                vlan_present    <= 1'b0;
                vid       <= 12'd0;
                ip_seen   <= 1'b0;
            end

            if (byte_valid) begin
                if (length != 11'h7FF)
                    length <= length + 11'd1;
                crc <= crc_next;
                if (gmii_er)
                    rx_error <= 1'b1;

                // words of an oversize frame are not written
                if (word_complete) begin
                    fifo_valid <= opened && !cut && !oversize;
                    fifo_entry <= {2'b00, 3'b000, 3'd7, word};
                    word       <= {56'd0, gmii_data};
                end else begin
                    word[8*length[2:0] +: 8] <= gmii_data;
                end

                // EtherType, optional tag and first IP bytes
                case (length)
                    11'd12: type_high <= gmii_data;
                    11'd13: begin
                        type_low <= gmii_data;
                        vlan_present   <= {type_high, gmii_data} == 16'h8100;
                    end
                    11'd14: if (vlan_present) vid[11:8] <= gmii_data[3:0];
                            else        ip_first  <= gmii_data[3:0];
                    11'd15: if (vlan_present) vid[7:0]  <= gmii_data;
                            else begin
                                ip_second <= gmii_data[7:2];
                                ip_seen   <= 1'b1;
                            end
                    11'd16: if (vlan_present) type_high <= gmii_data;
                    11'd17: if (vlan_present) type_low  <= gmii_data;
                    11'd18: if (vlan_present) ip_first  <= gmii_data[3:0];
                    11'd19: if (vlan_present) begin
                                ip_second <= gmii_data[7:2];
                                ip_seen   <= 1'b1;
                            end
                    default: ;
                endcase
            end

            if (frame_end) begin
                fifo_valid <= length != 11'd0 && opened && !cut && !oversize;
                fifo_entry <= {2'b01, 3'b000, last_index, word};
                fcs_error  <= crc != CRC_RESIDUE;
            end
        end
    end

endmodule
