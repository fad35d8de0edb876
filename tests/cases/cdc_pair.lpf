# ===========================================================================
# cdc_pair.lpf : pins and clocks of the crossing check test design
# ===========================================================================

FREQUENCY PORT "clk_a"       125 MHZ;
FREQUENCY PORT "clk_b"       133 MHZ;

LOCATE COMP "clk_a"          SITE "L19";
LOCATE COMP "clk_b"          SITE "L20";
LOCATE COMP "rst_n"          SITE "M19";
LOCATE COMP "data_in[0]"     SITE "R16";
LOCATE COMP "data_in[1]"     SITE "R17";
LOCATE COMP "data_in[2]"     SITE "T16";
LOCATE COMP "data_in[3]"     SITE "N19";
LOCATE COMP "data_out[0]"    SITE "N20";
LOCATE COMP "data_out[1]"    SITE "P19";
LOCATE COMP "data_out[2]"    SITE "P18";
LOCATE COMP "data_out[3]"    SITE "P20";
LOCATE COMP "data_out[4]"    SITE "R20";
LOCATE COMP "data_out[5]"    SITE "T20";
LOCATE COMP "data_out[6]"    SITE "N16";
LOCATE COMP "data_out[7]"    SITE "M17";

IOBUF  PORT "clk_a"          IO_TYPE=LVCMOS25;
IOBUF  PORT "clk_b"          IO_TYPE=LVCMOS25;
IOBUF  PORT "rst_n"          IO_TYPE=LVCMOS25;
IOBUF  PORT "data_in[0]"     IO_TYPE=LVCMOS25;
IOBUF  PORT "data_in[1]"     IO_TYPE=LVCMOS25;
IOBUF  PORT "data_in[2]"     IO_TYPE=LVCMOS25;
IOBUF  PORT "data_in[3]"     IO_TYPE=LVCMOS25;
IOBUF  PORT "data_out[0]"    IO_TYPE=LVCMOS25;
IOBUF  PORT "data_out[1]"    IO_TYPE=LVCMOS25;
IOBUF  PORT "data_out[2]"    IO_TYPE=LVCMOS25;
IOBUF  PORT "data_out[3]"    IO_TYPE=LVCMOS25;
IOBUF  PORT "data_out[4]"    IO_TYPE=LVCMOS25;
IOBUF  PORT "data_out[5]"    IO_TYPE=LVCMOS25;
IOBUF  PORT "data_out[6]"    IO_TYPE=LVCMOS25;
IOBUF  PORT "data_out[7]"    IO_TYPE=LVCMOS25;
