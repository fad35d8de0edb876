// ===========================================================================
// dp16kd.v : behavioural DP16KD block RAM for netlist simulation
// ===========================================================================
// Only the settings that the design's netlist uses are modelled, and any
// other stops the run at time zero. Widths below 9 bits use the 16 data bits
// of a word and so share no fixed bit with the wider widths, which is why
// the two ports of a block must have the same width.
module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
    input  ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
    input  ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    parameter DATA_WIDTH_A        = 18;
    parameter DATA_WIDTH_B        = 18;
    parameter REGMODE_A           = "NOREG";
    parameter REGMODE_B           = "NOREG";
    parameter RESETMODE           = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A          = "0b000";
    parameter CSDECODE_B          = "0b000";
    parameter WRITEMODE_A         = "NORMAL";
    parameter WRITEMODE_B         = "NORMAL";
    parameter CLKAMUX             = "CLKA";
    parameter CLKBMUX             = "CLKB";
    parameter WEAMUX              = "WEA";
    parameter WEBMUX              = "WEB";
    parameter GSR                 = "ENABLED";
    parameter INIT_DATA           = "STATIC";

    parameter INITVAL_00 = 320'h0;
    parameter INITVAL_01 = 320'h0;
    parameter INITVAL_02 = 320'h0;
    parameter INITVAL_03 = 320'h0;
    parameter INITVAL_04 = 320'h0;
    parameter INITVAL_05 = 320'h0;
    parameter INITVAL_06 = 320'h0;
    parameter INITVAL_07 = 320'h0;
    parameter INITVAL_08 = 320'h0;
    parameter INITVAL_09 = 320'h0;
    parameter INITVAL_0A = 320'h0;
    parameter INITVAL_0B = 320'h0;
    parameter INITVAL_0C = 320'h0;
    parameter INITVAL_0D = 320'h0;
    parameter INITVAL_0E = 320'h0;
    parameter INITVAL_0F = 320'h0;
    parameter INITVAL_10 = 320'h0;
    parameter INITVAL_11 = 320'h0;
    parameter INITVAL_12 = 320'h0;
    parameter INITVAL_13 = 320'h0;
    parameter INITVAL_14 = 320'h0;
    parameter INITVAL_15 = 320'h0;
    parameter INITVAL_16 = 320'h0;
    parameter INITVAL_17 = 320'h0;
    parameter INITVAL_18 = 320'h0;
    parameter INITVAL_19 = 320'h0;
    parameter INITVAL_1A = 320'h0;
    parameter INITVAL_1B = 320'h0;
    parameter INITVAL_1C = 320'h0;
    parameter INITVAL_1D = 320'h0;
    parameter INITVAL_1E = 320'h0;
    parameter INITVAL_1F = 320'h0;
    parameter INITVAL_20 = 320'h0;
    parameter INITVAL_21 = 320'h0;
    parameter INITVAL_22 = 320'h0;
    parameter INITVAL_23 = 320'h0;
    parameter INITVAL_24 = 320'h0;
    parameter INITVAL_25 = 320'h0;
    parameter INITVAL_26 = 320'h0;
    parameter INITVAL_27 = 320'h0;
    parameter INITVAL_28 = 320'h0;
    parameter INITVAL_29 = 320'h0;
    parameter INITVAL_2A = 320'h0;
    parameter INITVAL_2B = 320'h0;
    parameter INITVAL_2C = 320'h0;
    parameter INITVAL_2D = 320'h0;
    parameter INITVAL_2E = 320'h0;
    parameter INITVAL_2F = 320'h0;
    parameter INITVAL_30 = 320'h0;
    parameter INITVAL_31 = 320'h0;
    parameter INITVAL_32 = 320'h0;
    parameter INITVAL_33 = 320'h0;
    parameter INITVAL_34 = 320'h0;
    parameter INITVAL_35 = 320'h0;
    parameter INITVAL_36 = 320'h0;
    parameter INITVAL_37 = 320'h0;
    parameter INITVAL_38 = 320'h0;
    parameter INITVAL_39 = 320'h0;
    parameter INITVAL_3A = 320'h0;
    parameter INITVAL_3B = 320'h0;
    parameter INITVAL_3C = 320'h0;
    parameter INITVAL_3D = 320'h0;
    parameter INITVAL_3E = 320'h0;
    parameter INITVAL_3F = 320'h0;

    localparam WIDE = DATA_WIDTH_A == 36;

    // -----------------------------------------------------------------------
    // Pins as buses
    // -----------------------------------------------------------------------
    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] addr_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                          ADA3, ADA2, ADA1, ADA0};
    wire [13:0] addr_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                          ADB3, ADB2, ADB1, ADB0};

    wire [17:0] out_a;
    wire [17:0] out_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

    // -----------------------------------------------------------------------
    // Array and its initial contents
    // -----------------------------------------------------------------------
    reg  [17:0] words [0:1023];

    wire [20479:0] initial_bits = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    integer index;

    initial begin
        for (index = 0; index < 1024; index = index + 1)
            words[index] = initial_bits[20*index +: 18];

        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" ||
            CSDECODE_B != "0b000" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB" ||
            WEAMUX != "WEA" || WEBMUX != "WEB")
            $fatal(1, "DP16KD %m: setting not modelled");
        if (WIDE ? DATA_WIDTH_B != 36 : (DATA_WIDTH_A != DATA_WIDTH_B ||
            (DATA_WIDTH_A != 1 && DATA_WIDTH_A != 2 && DATA_WIDTH_A != 4 &&
             DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18)))
            $fatal(1, "DP16KD %m: widths %0d and %0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (!WIDE && (WRITEMODE_A != "NORMAL" && WRITEMODE_A != "READBEFOREWRITE" ||
                      WRITEMODE_B != "NORMAL" && WRITEMODE_B != "READBEFOREWRITE"))
            $fatal(1, "DP16KD %m: write mode not modelled");
    end

    // -----------------------------------------------------------------------
    // Access of one port at its own width
    // -----------------------------------------------------------------------
    // Narrow widths address in units of their own width inside a word, over
    // its 16 data bits, which skip bits 8 and 17.
    function integer data_bit;
        input integer n;
        data_bit = n < 8 ? n : n + 1;
    endfunction

    function [3:0] offset;
        input integer width;
        input [13:0]  addr;
        case (width)
            2:       offset = {addr[3:1], 1'b0};
            4:       offset = {addr[3:2], 2'b00};
            default: offset = addr[3:0];
        endcase
    endfunction

    function [17:0] read_word;
        input integer width;
        input [13:0]  addr;
        reg   [17:0]  word;
        integer       bit_index;
        begin
            word = words[addr[13:4]];
            read_word = 18'd0;
            case (width)
                18: read_word = word;
                9:  read_word[8:0] = addr[3] ? word[17:9] : word[8:0];
                default:
                    for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
                        read_word[bit_index] = word[data_bit(offset(width, addr) + bit_index)];
            endcase
        end
    endfunction

    task write_word;
        input integer width;
        input [13:0]  addr;
        input [17:0]  data;
        integer       bit_index;
        begin
            case (width)
                18: begin
                        if (addr[0]) words[addr[13:4]][8:0]  <= data[8:0];
                        if (addr[1]) words[addr[13:4]][17:9] <= data[17:9];
                    end
                9:  if (addr[3]) words[addr[13:4]][17:9] <= data[8:0];
                    else         words[addr[13:4]][8:0]  <= data[8:0];
                default:
                    for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
                        words[addr[13:4]][data_bit(offset(width, addr) + bit_index)] <= data[bit_index];
            endcase
        end
    endtask

    // -----------------------------------------------------------------------
    // Ports
    // -----------------------------------------------------------------------
    // A synchronous reset clears the output register whatever the clock
    // enable and blocks the write of its port. An asynchronous reset clears
    // the output at once.
    localparam ASYNC = RESETMODE == "ASYNC";

    wire select_a = {CSA2, CSA1, CSA0} == 3'b000;
    wire select_b = {CSB2, CSB1, CSB0} == 3'b000;
    wire clear_a  = ASYNC & RSTA;
    wire clear_b  = ASYNC & RSTB;

    reg  [17:0] port_a = 18'd0;
    reg  [17:0] port_b = 18'd0;
    reg  [35:0] wide   = 36'd0;

    assign out_a = WIDE ? wide[17:0]  : port_a;
    assign out_b = WIDE ? wide[35:18] : port_b;

    always @(posedge CLKA or posedge clear_a) begin
        if (clear_a)
            port_a <= 18'd0;
        else if (RSTA && !ASYNC)
            port_a <= 18'd0;
        else if (CEA && select_a) begin
            if (WIDE) begin
                // 512 words of 36 bits, the lower half on DIA and DOA, byte
                // enables on ADA[3:0]
                if (WEA) begin
                    if (addr_a[0]) words[{addr_a[13:5], 1'b0}][8:0]  <= data_a[8:0];
                    if (addr_a[1]) words[{addr_a[13:5], 1'b0}][17:9] <= data_a[17:9];
                    if (addr_a[2]) words[{addr_a[13:5], 1'b1}][8:0]  <= data_b[8:0];
                    if (addr_a[3]) words[{addr_a[13:5], 1'b1}][17:9] <= data_b[17:9];
                end
            end else if (WEA) begin
                if (WRITEMODE_A == "READBEFOREWRITE")
                    port_a <= read_word(DATA_WIDTH_A, addr_a);
                write_word(DATA_WIDTH_A, addr_a, data_a);
            end else
                port_a <= read_word(DATA_WIDTH_A, addr_a);
        end
    end

    always @(posedge CLKB or posedge clear_b) begin
        if (clear_b) begin
            port_b <= 18'd0;
            wide   <= 36'd0;
        end else if (RSTB && !ASYNC) begin
            port_b <= 18'd0;
            wide   <= 36'd0;
        end else if (CEB && select_b) begin
            if (WIDE)
                wide <= {words[{addr_b[13:5], 1'b1}], words[{addr_b[13:5], 1'b0}]};
            else if (WEB) begin
                if (WRITEMODE_B == "READBEFOREWRITE")
                    port_b <= read_word(DATA_WIDTH_B, addr_b);
                write_word(DATA_WIDTH_B, addr_b, data_b);
            end else
                port_b <= read_word(DATA_WIDTH_B, addr_b);
        end
    end

endmodule
