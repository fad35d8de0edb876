# ===========================================================================
# mapper.lpf : LFE5U-85F CABGA381 pins, I/O types and clocks
# ===========================================================================

# ===========================================================================
# ref_clk: reference of PLL A and PLL B (bank 7)
# ===========================================================================

FREQUENCY PORT "ref_clk"            25 MHZ;

LOCATE COMP "ref_clk"            SITE "A4";
IOBUF  PORT "ref_clk"            IO_TYPE=LVCMOS25 PULLMODE=NONE;

# ===========================================================================
# tx_eclk, tx_eclk90 and core_clk: line transmit (bank 7)
# ===========================================================================

FREQUENCY NET  "tx_eclk"            250 MHZ;
FREQUENCY NET  "tx_eclk90"          250 MHZ;
FREQUENCY NET  "core_clk"           125 MHZ;

LOCATE COMP "line_tx_data[0]"    SITE "C4";
LOCATE COMP "line_tx_data[1]"    SITE "E4";
LOCATE COMP "line_tx_clk"        SITE "F4";
LOCATE COMP "line_tx_data[2]"    SITE "A2";
LOCATE COMP "line_tx_data[3]"    SITE "C1";
LOCATE COMP "line_tx_data[4]"    SITE "H4";
IOBUF  PORT "line_tx_data[0]"    IO_TYPE=LVDS;
IOBUF  PORT "line_tx_data[1]"    IO_TYPE=LVDS;
IOBUF  PORT "line_tx_clk"        IO_TYPE=LVDS;
IOBUF  PORT "line_tx_data[2]"    IO_TYPE=LVDS;
IOBUF  PORT "line_tx_data[3]"    IO_TYPE=LVDS;
IOBUF  PORT "line_tx_data[4]"    IO_TYPE=LVDS;

# ===========================================================================
# rgmii_rxc[0] and core_clk: RGMII port 0 (bank 3)
# ===========================================================================

FREQUENCY PORT "rgmii_rxc[0]"       125 MHZ;

LOCATE COMP "rgmii_rxc[0]"       SITE "L19";
LOCATE COMP "rgmii_rx_ctl[0]"    SITE "M19";
LOCATE COMP "rgmii_rxd[0]"       SITE "R16";
LOCATE COMP "rgmii_rxd[1]"       SITE "R17";
LOCATE COMP "rgmii_rxd[2]"       SITE "T16";
LOCATE COMP "rgmii_rxd[3]"       SITE "N19";
IOBUF  PORT "rgmii_rxc[0]"       IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rx_ctl[0]"    IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[0]"       IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[1]"       IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[2]"       IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[3]"       IO_TYPE=LVCMOS25 PULLMODE=NONE;

LOCATE COMP "rgmii_txc[0]"       SITE "N20";
LOCATE COMP "rgmii_tx_ctl[0]"    SITE "P19";
LOCATE COMP "rgmii_txd[0]"       SITE "P18";
LOCATE COMP "rgmii_txd[1]"       SITE "P20";
LOCATE COMP "rgmii_txd[2]"       SITE "R20";
LOCATE COMP "rgmii_txd[3]"       SITE "T20";
IOBUF  PORT "rgmii_txc[0]"       IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_tx_ctl[0]"    IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[0]"       IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[1]"       IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[2]"       IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[3]"       IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;

# ===========================================================================
# rgmii_rxc[1] and core_clk: RGMII port 1 (bank 3)
# ===========================================================================

FREQUENCY PORT "rgmii_rxc[1]"       125 MHZ;

LOCATE COMP "rgmii_rxc[1]"       SITE "L20";
LOCATE COMP "rgmii_rx_ctl[1]"    SITE "M20";
LOCATE COMP "rgmii_rxd[4]"       SITE "L16";
LOCATE COMP "rgmii_rxd[5]"       SITE "L17";
LOCATE COMP "rgmii_rxd[6]"       SITE "L18";
LOCATE COMP "rgmii_rxd[7]"       SITE "M18";
IOBUF  PORT "rgmii_rxc[1]"       IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rx_ctl[1]"    IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[4]"       IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[5]"       IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[6]"       IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[7]"       IO_TYPE=LVCMOS25 PULLMODE=NONE;

LOCATE COMP "rgmii_txc[1]"       SITE "N16";
LOCATE COMP "rgmii_tx_ctl[1]"    SITE "M17";
LOCATE COMP "rgmii_txd[4]"       SITE "N18";
LOCATE COMP "rgmii_txd[5]"       SITE "P17";
LOCATE COMP "rgmii_txd[6]"       SITE "N17";
LOCATE COMP "rgmii_txd[7]"       SITE "P16";
IOBUF  PORT "rgmii_txc[1]"       IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_tx_ctl[1]"    IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[4]"       IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[5]"       IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[6]"       IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[7]"       IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;

# ===========================================================================
# rgmii_rxc[2] and core_clk: RGMII port 2 (bank 6)
# ===========================================================================

FREQUENCY PORT "rgmii_rxc[2]"       125 MHZ;

LOCATE COMP "rgmii_rxc[2]"       SITE "G2";
LOCATE COMP "rgmii_rx_ctl[2]"    SITE "F1";
LOCATE COMP "rgmii_rxd[8]"       SITE "L4";
LOCATE COMP "rgmii_rxd[9]"       SITE "L5";
LOCATE COMP "rgmii_rxd[10]"      SITE "M5";
LOCATE COMP "rgmii_rxd[11]"      SITE "M4";
IOBUF  PORT "rgmii_rxc[2]"       IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rx_ctl[2]"    IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[8]"       IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[9]"       IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[10]"      IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[11]"      IO_TYPE=LVCMOS25 PULLMODE=NONE;

LOCATE COMP "rgmii_txc[2]"       SITE "N5";
LOCATE COMP "rgmii_tx_ctl[2]"    SITE "N4";
LOCATE COMP "rgmii_txd[8]"       SITE "P5";
LOCATE COMP "rgmii_txd[9]"       SITE "N3";
LOCATE COMP "rgmii_txd[10]"      SITE "M3";
LOCATE COMP "rgmii_txd[11]"      SITE "L3";
IOBUF  PORT "rgmii_txc[2]"       IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_tx_ctl[2]"    IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[8]"       IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[9]"       IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[10]"      IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[11]"      IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;

# ===========================================================================
# rgmii_rxc[3] and core_clk: RGMII port 3 (bank 7)
# ===========================================================================

FREQUENCY PORT "rgmii_rxc[3]"       125 MHZ;

LOCATE COMP "rgmii_rxc[3]"       SITE "G3";
LOCATE COMP "rgmii_rx_ctl[3]"    SITE "F3";
LOCATE COMP "rgmii_rxd[12]"      SITE "F2";
LOCATE COMP "rgmii_rxd[13]"      SITE "E2";
LOCATE COMP "rgmii_rxd[14]"      SITE "H5";
LOCATE COMP "rgmii_rxd[15]"      SITE "H3";
IOBUF  PORT "rgmii_rxc[3]"       IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rx_ctl[3]"    IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[12]"      IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[13]"      IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[14]"      IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[15]"      IO_TYPE=LVCMOS25 PULLMODE=NONE;

LOCATE COMP "rgmii_txc[3]"       SITE "D2";
LOCATE COMP "rgmii_tx_ctl[3]"    SITE "E1";
LOCATE COMP "rgmii_txd[12]"      SITE "B2";
LOCATE COMP "rgmii_txd[13]"      SITE "C2";
LOCATE COMP "rgmii_txd[14]"      SITE "E5";
LOCATE COMP "rgmii_txd[15]"      SITE "F5";
IOBUF  PORT "rgmii_txc[3]"       IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_tx_ctl[3]"    IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[12]"      IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[13]"      IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[14]"      IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[15]"      IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;

# ===========================================================================
# line_rx_eclk and line_rx_sclk: line receive (bank 6)
# ===========================================================================

FREQUENCY PORT "line_rx_clk"        250 MHZ;
FREQUENCY NET  "line_rx_eclk"       250 MHZ;
FREQUENCY NET  "line_rx_sclk"       125 MHZ;

LOCATE COMP "line_rx_clk"        SITE "H2";
LOCATE COMP "line_rx_data[0]"    SITE "J4";
LOCATE COMP "line_rx_data[1]"    SITE "J3";
LOCATE COMP "line_rx_data[2]"    SITE "K2";
LOCATE COMP "line_rx_data[3]"    SITE "H1";
LOCATE COMP "line_rx_data[4]"    SITE "K4";
IOBUF  PORT "line_rx_clk"        IO_TYPE=LVDS     DIFFRESISTOR=100;
IOBUF  PORT "line_rx_data[0]"    IO_TYPE=LVDS     DIFFRESISTOR=100;
IOBUF  PORT "line_rx_data[1]"    IO_TYPE=LVDS     DIFFRESISTOR=100;
IOBUF  PORT "line_rx_data[2]"    IO_TYPE=LVDS     DIFFRESISTOR=100;
IOBUF  PORT "line_rx_data[3]"    IO_TYPE=LVDS     DIFFRESISTOR=100;
IOBUF  PORT "line_rx_data[4]"    IO_TYPE=LVDS     DIFFRESISTOR=100;

# ===========================================================================
# sram_bus_clk and sram_rd_clk: SRAM bus (banks 0, 1 and 2)
# ===========================================================================

FREQUENCY NET  "sram_bus_clk"       133.333 MHZ;
FREQUENCY NET  "sram_rd_clk"        133.333 MHZ;

LOCATE COMP "sram_clk"           SITE "A16";
LOCATE COMP "sram_we_n"          SITE "B16";
LOCATE COMP "sram_a[0]"          SITE "E13";
LOCATE COMP "sram_a[1]"          SITE "A14";
LOCATE COMP "sram_a[2]"          SITE "C14";
LOCATE COMP "sram_a[3]"          SITE "D14";
LOCATE COMP "sram_a[4]"          SITE "E14";
LOCATE COMP "sram_a[5]"          SITE "A15";
LOCATE COMP "sram_a[6]"          SITE "B15";
LOCATE COMP "sram_a[7]"          SITE "C15";
LOCATE COMP "sram_a[8]"          SITE "D15";
LOCATE COMP "sram_a[9]"          SITE "E15";
LOCATE COMP "sram_a[10]"         SITE "C16";
LOCATE COMP "sram_a[11]"         SITE "D16";
LOCATE COMP "sram_a[12]"         SITE "B17";
LOCATE COMP "sram_a[13]"         SITE "C17";
LOCATE COMP "sram_a[14]"         SITE "A17";
LOCATE COMP "sram_a[15]"         SITE "B18";
LOCATE COMP "sram_a[16]"         SITE "A18";
LOCATE COMP "sram_a[17]"         SITE "B19";
LOCATE COMP "sram_a[18]"         SITE "A19";
LOCATE COMP "sram_a[19]"         SITE "B20";
IOBUF  PORT "sram_clk"           IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_we_n"          IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[0]"          IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[1]"          IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[2]"          IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[3]"          IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[4]"          IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[5]"          IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[6]"          IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[7]"          IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[8]"          IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[9]"          IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[10]"         IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[11]"         IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[12]"         IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[13]"         IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[14]"         IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[15]"         IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[16]"         IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[17]"         IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[18]"         IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[19]"         IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;

LOCATE COMP "sram_dq[0]"         SITE "A6";
LOCATE COMP "sram_dq[1]"         SITE "B6";
LOCATE COMP "sram_dq[2]"         SITE "E6";
LOCATE COMP "sram_dq[3]"         SITE "D6";
LOCATE COMP "sram_dq[4]"         SITE "E7";
LOCATE COMP "sram_dq[5]"         SITE "D7";
LOCATE COMP "sram_dq[6]"         SITE "C6";
LOCATE COMP "sram_dq[7]"         SITE "C7";
LOCATE COMP "sram_dq[8]"         SITE "E8";
LOCATE COMP "sram_dq[9]"         SITE "D8";
LOCATE COMP "sram_dq[10]"        SITE "C8";
LOCATE COMP "sram_dq[11]"        SITE "B8";
LOCATE COMP "sram_dq[12]"        SITE "A7";
LOCATE COMP "sram_dq[13]"        SITE "A8";
LOCATE COMP "sram_dq[14]"        SITE "D9";
LOCATE COMP "sram_dq[15]"        SITE "E9";
LOCATE COMP "sram_dq[16]"        SITE "C9";
LOCATE COMP "sram_dq[17]"        SITE "D10";
LOCATE COMP "sram_dq[18]"        SITE "E10";
LOCATE COMP "sram_dq[19]"        SITE "B9";
LOCATE COMP "sram_dq[20]"        SITE "C10";
LOCATE COMP "sram_dq[21]"        SITE "A9";
LOCATE COMP "sram_dq[22]"        SITE "B10";
LOCATE COMP "sram_dq[23]"        SITE "A10";
LOCATE COMP "sram_dq[24]"        SITE "A11";
LOCATE COMP "sram_dq[25]"        SITE "B11";
LOCATE COMP "sram_dq[26]"        SITE "C11";
LOCATE COMP "sram_dq[27]"        SITE "D11";
LOCATE COMP "sram_dq[28]"        SITE "E11";
LOCATE COMP "sram_dq[29]"        SITE "B12";
LOCATE COMP "sram_dq[30]"        SITE "C12";
LOCATE COMP "sram_dq[31]"        SITE "D12";
LOCATE COMP "sram_dq[32]"        SITE "E12";
LOCATE COMP "sram_dq[33]"        SITE "A12";
LOCATE COMP "sram_dq[34]"        SITE "A13";
LOCATE COMP "sram_dq[35]"        SITE "B13";
LOCATE COMP "sram_dq[36]"        SITE "C13";
LOCATE COMP "sram_dq[37]"        SITE "D13";
LOCATE COMP "sram_dq[38]"        SITE "C18";
LOCATE COMP "sram_dq[39]"        SITE "D17";
LOCATE COMP "sram_dq[40]"        SITE "E16";
LOCATE COMP "sram_dq[41]"        SITE "F16";
LOCATE COMP "sram_dq[42]"        SITE "D18";
LOCATE COMP "sram_dq[43]"        SITE "E17";
LOCATE COMP "sram_dq[44]"        SITE "E18";
LOCATE COMP "sram_dq[45]"        SITE "F18";
LOCATE COMP "sram_dq[46]"        SITE "F17";
LOCATE COMP "sram_dq[47]"        SITE "G18";
LOCATE COMP "sram_dq[48]"        SITE "G16";
LOCATE COMP "sram_dq[49]"        SITE "H16";
LOCATE COMP "sram_dq[50]"        SITE "H18";
LOCATE COMP "sram_dq[51]"        SITE "H17";
LOCATE COMP "sram_dq[52]"        SITE "J17";
LOCATE COMP "sram_dq[53]"        SITE "J16";
LOCATE COMP "sram_dq[54]"        SITE "K16";
LOCATE COMP "sram_dq[55]"        SITE "K17";
LOCATE COMP "sram_dq[56]"        SITE "C20";
LOCATE COMP "sram_dq[57]"        SITE "D19";
LOCATE COMP "sram_dq[58]"        SITE "D20";
LOCATE COMP "sram_dq[59]"        SITE "E19";
LOCATE COMP "sram_dq[60]"        SITE "E20";
LOCATE COMP "sram_dq[61]"        SITE "F19";
LOCATE COMP "sram_dq[62]"        SITE "F20";
LOCATE COMP "sram_dq[63]"        SITE "G20";
LOCATE COMP "sram_dq[64]"        SITE "G19";
LOCATE COMP "sram_dq[65]"        SITE "H20";
LOCATE COMP "sram_dq[66]"        SITE "J18";
LOCATE COMP "sram_dq[67]"        SITE "K18";
LOCATE COMP "sram_dq[68]"        SITE "J19";
LOCATE COMP "sram_dq[69]"        SITE "K19";
LOCATE COMP "sram_dq[70]"        SITE "J20";
LOCATE COMP "sram_dq[71]"        SITE "K20";
IOBUF  PORT "sram_dq[0]"         IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[1]"         IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[2]"         IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[3]"         IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[4]"         IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[5]"         IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[6]"         IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[7]"         IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[8]"         IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[9]"         IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[10]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[11]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[12]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[13]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[14]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[15]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[16]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[17]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[18]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[19]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[20]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[21]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[22]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[23]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[24]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[25]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[26]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[27]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[28]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[29]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[30]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[31]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[32]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[33]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[34]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[35]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[36]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[37]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[38]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[39]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[40]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[41]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[42]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[43]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[44]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[45]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[46]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[47]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[48]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[49]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[50]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[51]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[52]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[53]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[54]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[55]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[56]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[57]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[58]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[59]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[60]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[61]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[62]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[63]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[64]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[65]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[66]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[67]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[68]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[69]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[70]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sram_dq[71]"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# ===========================================================================
# Asynchronous pins: host, management, reset and status
# ===========================================================================

# Host SPI and interrupt (bank 6)
LOCATE COMP "spi_sck"            SITE "M1";
IOBUF  PORT "spi_sck"            IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "spi_cs_n"           SITE "L1";
IOBUF  PORT "spi_cs_n"           IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "spi_mosi"           SITE "N1";
IOBUF  PORT "spi_mosi"           IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "spi_miso"           SITE "P1";
IOBUF  PORT "spi_miso"           IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "host_irq_n"         SITE "P2";
IOBUF  PORT "host_irq_n"         IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE;

# MDIO and PHY control (banks 3, 6 and 7)
LOCATE COMP "mdc"                SITE "T18";
IOBUF  PORT "mdc"                IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "mdio"               SITE "U18";
IOBUF  PORT "mdio"               IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "phy_reset_n[0]"     SITE "U20";
LOCATE COMP "phy_reset_n[1]"     SITE "R18";
LOCATE COMP "phy_reset_n[2]"     SITE "L2";
LOCATE COMP "phy_reset_n[3]"     SITE "A3";
IOBUF  PORT "phy_reset_n[0]"     IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
IOBUF  PORT "phy_reset_n[1]"     IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
IOBUF  PORT "phy_reset_n[2]"     IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
IOBUF  PORT "phy_reset_n[3]"     IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "phy_int_n[0]"       SITE "T19";
LOCATE COMP "phy_int_n[1]"       SITE "U19";
LOCATE COMP "phy_int_n[2]"       SITE "N2";
LOCATE COMP "phy_int_n[3]"       SITE "B3";
IOBUF  PORT "phy_int_n[0]"       IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF  PORT "phy_int_n[1]"       IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF  PORT "phy_int_n[2]"       IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF  PORT "phy_int_n[3]"       IO_TYPE=LVCMOS25 PULLMODE=UP;

# Board reset and status (bank 7)
LOCATE COMP "reset_n"            SITE "C5";
IOBUF  PORT "reset_n"            IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "status_led[0]"      SITE "A5";
LOCATE COMP "status_led[1]"      SITE "B5";
IOBUF  PORT "status_led[0]"      IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
IOBUF  PORT "status_led[1]"      IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
