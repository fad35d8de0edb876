.. ===========================================================================
.. pin_plan.rst : pin and bank plan of the LFE5U-85F
.. ===========================================================================

11 Pin and Bank Plan
====================

The design uses 185 of the 205 user pins of the LFE5U-85F in CABGA381,
counting each LVDS pair as two. The board fixes the SRAM bank voltage at
1.8 V and places the LVDS line and the PHYs on 2.5 V banks on the left and
right sides. The SRAM has 94 pins and banks 0, 1 and 2 hold exactly 94, so
the SRAM fills them. Everything else goes to banks 3, 6 and 7, which hold
98 pins, of which 91 are used. Bank 8 carries configuration only.

11.1 Banks
----------

The banks are used as the following table shows. An LVDS pair counts as two
pins.

==== ===== ============ ==========================================================
Bank VCCIO Pins used    Contents
==== ===== ============ ==========================================================
0    1.8 V 27 of 27     SRAM DQ[26:0]
1    1.8 V 33 of 33     SRAM DQ[37:27], A[19:0], CLK, WE_N
2    1.8 V 34 of 34     SRAM DQ[71:38]
3    2.5 V 30 of 33     RGMII ports 0 and 1, PHY reset and interrupt of ports 0
                        and 1, MDC, MDIO
6    2.5 V 31 of 33     line receive (5 data pairs, forwarded clock pair), RGMII
                        port 2, PHY reset and interrupt of port 2, SPI, host
                        interrupt
7    2.5 V 30 of 32     line transmit (5 data pairs, clock pair), RGMII port 3,
                        PHY reset and interrupt of port 3, ref_clk, reset_n,
                        status LEDs
8    --    0 of 13      configuration
==== ===== ============ ==========================================================

Each RGMII port keeps its 12 pins in one bank. The receive pins are the ones
closest to the clock pin, and the transmit pins follow them. The address,
clock and write enable of the SRAM sit in the middle of the bus, between the
data bits of banks 0 and 2. The unused balls are C3 and D3 (bank 7), P3 and P4 (bank 6,
the LLC PLL input pair) and U16, U17 and T17 (bank 3, U16 and T17 being the
LRC PLL input pair).

11.2 Differential pairs
-----------------------

Every LVDS port of section 3 is placed on the true pin of its pair, and the
complement ball next to it is taken by the pair. The true LVDS driver of a
left or right I/O block is connected to the A/B pair only (ECP5 and ECP5-5G
sysI/O Usage Guide, section sysIO Buffer Overview). The Project Trellis
database of the device agrees: its PIC tiles offer an LVDS output type only on
PIO A of the left and right tiles, and none on the top and bottom tiles. The
six transmit pairs therefore sit on A/B pairs of bank 7. The receive pairs
are inputs, which are allowed on A/B and C/D pairs of a left or right bank,
and use the on-chip 100 ohm termination (``DIFFRESISTOR=100``), which the
database also offers only on the left and right tiles. The board is assumed
to carry no receive termination of its own.

The edge clocks of the two left banks are used as the following table
shows. In the device model of nextpnr each of the two left CLKDIVF is reached
only from the edge clocks of its own index, so the two divided clocks must
come from edge clocks of different index. The transmit clock passes the left
edge clock bridge, which makes nextpnr assign it index 1.

========== ============ ================= ====================
Edge clock Net          Pins              CLKDIVF
========== ============ ================= ====================
bank 7, 0  tx_eclk90    line_tx_clk       none
bank 7, 1  tx_eclk      line_tx_data[4:0] left 1, core_clk
bank 6, 0  line_rx_eclk line_rx_data[4:0] left 0, line_rx_clk
========== ============ ================= ====================

11.3 Clock inputs
-----------------

Every receive clock enters on a primary clock (PCLK) true pin, and the
reference on the true input of the PLL in the upper left corner, where PLL A
is placed. The clock inputs are listed in the following table.

=============== ==== ==== ============= ========================================
Clock           Ball Bank Function      Use
=============== ==== ==== ============= ========================================
ref_clk         A4   7    ULC_GPLL0T_IN PLL A and PLL B reference, 25 MHz
rgmii_rxc[0]    L19  3    PCLKT3_0      port 0 receive clock, 125 MHz
rgmii_rxc[1]    L20  3    PCLKT3_1      port 1 receive clock, 125 MHz
rgmii_rxc[2]    G2   6    PCLKT6_1      port 2 receive clock, 125 MHz
rgmii_rxc[3]    G3   7    PCLKT7_1      port 3 receive clock, 125 MHz
line_rx_clk     H2   6    PCLKT6_0      forwarded line clock, 250 MHz, feeds
                                        the bank 6 edge clock
=============== ==== ==== ============= ========================================

11.4 I/O settings
-----------------

The SRAM pins are LVCMOS18 with ``DRIVE=8`` and ``SLEWRATE=FAST``. A cycle
of the SRAM bus is 7.5 ns, and the slow slew rate is meant for pins that
have tens of nanoseconds to settle. With a load of 10 pF per pin (SRAM
input and trace, assumed), a constant 8 mA swings 1.8 V in at most 2.25 ns,
and the driver's real current is higher early in the edge. The 12 and 16 mA
settings would shorten this bound to 1.5 and 1.1 ns but raise the current of
the 94 pins that can switch in one edge by 50 and 100 %. The SRAM clock
leaves through the same output type and setting as the address and data, so
the edge time moves clock and data alike and enters the SRAM budget of
section 10.5 only through their skew.

Note that nextpnr does not program ``DRIVE`` on 1.8 V and 2.5 V pins (it
warns "Trellis limitation: DRIVE can only be set on 3V3 IO pins"), so a
bitstream from the open flow leaves these pins at the device's default drive,
whose value the tools do not state. The LPF keeps the intended values.

The 2.5 V pins are LVCMOS25. The RGMII transmit pins use ``DRIVE=8`` and
``SLEWRATE=FAST`` for their 4 ns bit time. MDC, MDIO, the PHY resets, the
host interrupt and the LEDs use ``DRIVE=4`` and ``SLEWRATE=SLOW``, and MISO
uses ``DRIVE=8`` and ``SLEWRATE=SLOW``. The inputs that can float carry a
weak pull: up on ``reset_n``, ``spi_cs_n``, ``mdio`` and the PHY interrupts,
down on ``spi_sck`` and ``spi_mosi``. Clock and data inputs from the PHYs
have no pull. The host interrupt is open drain, made in the core by driving
the pin low or leaving it at high impedance, and needs a board pull-up, as
does ``sram_we_n``. MDIO needs the board pull-up of clause 22.

The VREF balls K5 (bank 6), P16 (bank 3), B2 (bank 7) and D20 (bank 2) are
used as ordinary I/O. No referenced I/O standard is used, and none can be
added to banks 2, 3, 6 or 7 without moving these pins.

11.5 Ball table
---------------

The ball of every top-level port bit is given in the following table. A
differential port is listed once, on its true pin. The PIO site is the row,
column and PIO letter of the Trellis device database, and the function is
the special function of the ball (a dash where it has none).
``scripts/check_pins.py --doc`` compares this table with the LPF.

============ === ==== ==== ============ ============= ========
Port         Bit Ball Bank PIO site     Function      I/O type
============ === ==== ==== ============ ============= ========
ref_clk      -   A4   7    R11C0_PIOA   ULC_GPLL0T_IN LVCMOS25
reset_n      -   C5   7    R11C0_PIOD   -             LVCMOS25
rgmii_rxc    0   L19  3    R47C126_PIOC PCLKT3_0      LVCMOS25
rgmii_rxc    1   L20  3    R47C126_PIOA PCLKT3_1      LVCMOS25
rgmii_rxc    2   G2   6    R47C0_PIOA   PCLKT6_1      LVCMOS25
rgmii_rxc    3   G3   7    R44C0_PIOA   PCLKT7_1      LVCMOS25
rgmii_rx_ctl 0   M19  3    R47C126_PIOD PCLKC3_0      LVCMOS25
rgmii_rx_ctl 1   M20  3    R47C126_PIOB PCLKC3_1      LVCMOS25
rgmii_rx_ctl 2   F1   6    R47C0_PIOB   PCLKC6_1      LVCMOS25
rgmii_rx_ctl 3   F3   7    R44C0_PIOB   PCLKC7_1      LVCMOS25
rgmii_rxd    0   R16  3    R56C126_PIOC -             LVCMOS25
rgmii_rxd    1   R17  3    R56C126_PIOD -             LVCMOS25
rgmii_rxd    2   T16  3    R77C126_PIOA -             LVCMOS25
rgmii_rxd    3   N19  3    R83C126_PIOA -             LVCMOS25
rgmii_rxd    4   L16  3    R50C126_PIOA GR_PCLK3_0    LVCMOS25
rgmii_rxd    5   L17  3    R50C126_PIOB -             LVCMOS25
rgmii_rxd    6   L18  3    R50C126_PIOC GR_PCLK3_1    LVCMOS25
rgmii_rxd    7   M18  3    R50C126_PIOD -             LVCMOS25
rgmii_rxd    8   L4   6    R56C0_PIOC   -             LVCMOS25
rgmii_rxd    9   L5   6    R56C0_PIOD   -             LVCMOS25
rgmii_rxd    10  M5   6    R77C0_PIOA   -             LVCMOS25
rgmii_rxd    11  M4   6    R83C0_PIOA   -             LVCMOS25
rgmii_rxd    12  F2   7    R44C0_PIOC   PCLKT7_0      LVCMOS25
rgmii_rxd    13  E2   7    R44C0_PIOD   PCLKC7_0      LVCMOS25
rgmii_rxd    14  H5   7    R41C0_PIOC   GR_PCLK7_0    LVCMOS25
rgmii_rxd    15  H3   7    R41C0_PIOD   -             LVCMOS25
rgmii_txc    0   N20  3    R83C126_PIOB -             LVCMOS25
rgmii_txc    1   N16  3    R53C126_PIOA -             LVCMOS25
rgmii_txc    2   N5   6    R83C0_PIOB   -             LVCMOS25
rgmii_txc    3   D2   7    R38C0_PIOC   -             LVCMOS25
rgmii_tx_ctl 0   P19  3    R83C126_PIOC -             LVCMOS25
rgmii_tx_ctl 1   M17  3    R53C126_PIOB -             LVCMOS25
rgmii_tx_ctl 2   N4   6    R83C0_PIOC   -             LVCMOS25
rgmii_tx_ctl 3   E1   7    R38C0_PIOD   -             LVCMOS25
rgmii_txd    0   P18  3    R83C126_PIOD -             LVCMOS25
rgmii_txd    1   P20  3    R86C126_PIOA -             LVCMOS25
rgmii_txd    2   R20  3    R86C126_PIOB -             LVCMOS25
rgmii_txd    3   T20  3    R86C126_PIOC -             LVCMOS25
rgmii_txd    4   N18  3    R53C126_PIOC -             LVCMOS25
rgmii_txd    5   P17  3    R53C126_PIOD -             LVCMOS25
rgmii_txd    6   N17  3    R56C126_PIOA -             LVCMOS25
rgmii_txd    7   P16  3    R56C126_PIOB VREF1_3       LVCMOS25
rgmii_txd    8   P5   6    R83C0_PIOD   -             LVCMOS25
rgmii_txd    9   N3   6    R86C0_PIOA   -             LVCMOS25
rgmii_txd    10  M3   6    R86C0_PIOB   -             LVCMOS25
rgmii_txd    11  L3   6    R86C0_PIOC   -             LVCMOS25
rgmii_txd    12  B2   7    R35C0_PIOC   VREF1_7       LVCMOS25
rgmii_txd    13  C2   7    R35C0_PIOD   -             LVCMOS25
rgmii_txd    14  E5   7    R20C0_PIOC   -             LVCMOS25
rgmii_txd    15  F5   7    R20C0_PIOD   -             LVCMOS25
phy_reset_n  0   U20  3    R86C126_PIOD -             LVCMOS25
phy_reset_n  1   R18  3    R89C126_PIOB -             LVCMOS25
phy_reset_n  2   L2   6    R86C0_PIOD   -             LVCMOS25
phy_reset_n  3   A3   7    R14C0_PIOC   -             LVCMOS25
phy_int_n    0   T19  3    R89C126_PIOA -             LVCMOS25
phy_int_n    1   U19  3    R89C126_PIOC -             LVCMOS25
phy_int_n    2   N2   6    R89C0_PIOA   -             LVCMOS25
phy_int_n    3   B3   7    R14C0_PIOD   -             LVCMOS25
mdc          -   T18  3    R89C126_PIOD -             LVCMOS25
mdio         -   U18  3    R92C126_PIOA -             LVCMOS25
line_tx_data 0   C4   7    R14C0_PIOA   -             LVDS
line_tx_data 1   E4   7    R17C0_PIOA   -             LVDS
line_tx_data 2   A2   7    R35C0_PIOA   -             LVDS
line_tx_data 3   C1   7    R38C0_PIOA   -             LVDS
line_tx_data 4   H4   7    R41C0_PIOA   GR_PCLK7_1    LVDS
line_tx_clk  -   F4   7    R20C0_PIOA   -             LVDS
line_rx_data 0   J4   6    R50C0_PIOA   GR_PCLK6_0    LVDS
line_rx_data 1   J3   6    R50C0_PIOC   GR_PCLK6_1    LVDS
line_rx_data 2   K2   6    R53C0_PIOA   -             LVDS
line_rx_data 3   H1   6    R53C0_PIOC   -             LVDS
line_rx_data 4   K4   6    R56C0_PIOA   -             LVDS
line_rx_clk  -   H2   6    R47C0_PIOC   PCLKT6_0      LVDS
sram_dq      0   A6   0    R0C4_PIOA    ULC_GPLL1T_IN LVCMOS18
sram_dq      1   B6   0    R0C4_PIOB    ULC_GPLL1C_IN LVCMOS18
sram_dq      2   E6   0    R0C6_PIOA    -             LVCMOS18
sram_dq      3   D6   0    R0C6_PIOB    -             LVCMOS18
sram_dq      4   E7   0    R0C9_PIOA    -             LVCMOS18
sram_dq      5   D7   0    R0C9_PIOB    -             LVCMOS18
sram_dq      6   C6   0    R0C11_PIOA   -             LVCMOS18
sram_dq      7   C7   0    R0C11_PIOB   -             LVCMOS18
sram_dq      8   E8   0    R0C13_PIOA   -             LVCMOS18
sram_dq      9   D8   0    R0C13_PIOB   -             LVCMOS18
sram_dq      10  C8   0    R0C15_PIOA   -             LVCMOS18
sram_dq      11  B8   0    R0C15_PIOB   -             LVCMOS18
sram_dq      12  A7   0    R0C18_PIOA   -             LVCMOS18
sram_dq      13  A8   0    R0C18_PIOB   -             LVCMOS18
sram_dq      14  D9   0    R0C20_PIOA   -             LVCMOS18
sram_dq      15  E9   0    R0C20_PIOB   -             LVCMOS18
sram_dq      16  C9   0    R0C54_PIOA   -             LVCMOS18
sram_dq      17  D10  0    R0C56_PIOA   -             LVCMOS18
sram_dq      18  E10  0    R0C56_PIOB   -             LVCMOS18
sram_dq      19  B9   0    R0C58_PIOA   -             LVCMOS18
sram_dq      20  C10  0    R0C58_PIOB   -             LVCMOS18
sram_dq      21  A9   0    R0C60_PIOA   GR_PCLK0_1    LVCMOS18
sram_dq      22  B10  0    R0C60_PIOB   GR_PCLK0_0    LVCMOS18
sram_dq      23  A10  0    R0C63_PIOA   PCLKT0_1      LVCMOS18
sram_dq      24  A11  0    R0C63_PIOB   PCLKC0_1      LVCMOS18
sram_dq      25  B11  0    R0C65_PIOA   PCLKT0_0      LVCMOS18
sram_dq      26  C11  0    R0C65_PIOB   PCLKC0_0      LVCMOS18
sram_dq      27  D11  1    R0C69_PIOA   PCLKT1_1      LVCMOS18
sram_dq      28  E11  1    R0C69_PIOB   PCLKC1_1      LVCMOS18
sram_dq      29  B12  1    R0C71_PIOA   PCLKT1_0      LVCMOS18
sram_dq      30  C12  1    R0C71_PIOB   PCLKC1_0      LVCMOS18
sram_dq      31  D12  1    R0C74_PIOA   GR_PCLK1_0    LVCMOS18
sram_dq      32  E12  1    R0C74_PIOB   GR_PCLK1_1    LVCMOS18
sram_dq      33  A12  1    R0C76_PIOA   -             LVCMOS18
sram_dq      34  A13  1    R0C76_PIOB   -             LVCMOS18
sram_dq      35  B13  1    R0C78_PIOA   -             LVCMOS18
sram_dq      36  C13  1    R0C78_PIOB   -             LVCMOS18
sram_dq      37  D13  1    R0C80_PIOA   -             LVCMOS18
sram_dq      38  C18  2    R11C126_PIOA URC_GPLL0T_IN LVCMOS18
sram_dq      39  D17  2    R11C126_PIOB URC_GPLL0C_IN LVCMOS18
sram_dq      40  E16  2    R11C126_PIOC -             LVCMOS18
sram_dq      41  F16  2    R11C126_PIOD -             LVCMOS18
sram_dq      42  D18  2    R14C126_PIOA -             LVCMOS18
sram_dq      43  E17  2    R14C126_PIOB -             LVCMOS18
sram_dq      44  E18  2    R14C126_PIOC -             LVCMOS18
sram_dq      45  F18  2    R14C126_PIOD -             LVCMOS18
sram_dq      46  F17  2    R17C126_PIOA -             LVCMOS18
sram_dq      47  G18  2    R17C126_PIOB -             LVCMOS18
sram_dq      48  G16  2    R17C126_PIOC -             LVCMOS18
sram_dq      49  H16  2    R17C126_PIOD -             LVCMOS18
sram_dq      50  H18  2    R20C126_PIOA -             LVCMOS18
sram_dq      51  H17  2    R20C126_PIOB -             LVCMOS18
sram_dq      52  J17  2    R20C126_PIOC -             LVCMOS18
sram_dq      53  J16  2    R20C126_PIOD -             LVCMOS18
sram_dq      54  K16  2    R29C126_PIOA -             LVCMOS18
sram_dq      55  K17  2    R29C126_PIOB -             LVCMOS18
sram_dq      56  C20  2    R35C126_PIOA -             LVCMOS18
sram_dq      57  D19  2    R35C126_PIOB -             LVCMOS18
sram_dq      58  D20  2    R35C126_PIOC VREF1_2       LVCMOS18
sram_dq      59  E19  2    R35C126_PIOD -             LVCMOS18
sram_dq      60  E20  2    R38C126_PIOA -             LVCMOS18
sram_dq      61  F19  2    R38C126_PIOB -             LVCMOS18
sram_dq      62  F20  2    R38C126_PIOC -             LVCMOS18
sram_dq      63  G20  2    R38C126_PIOD -             LVCMOS18
sram_dq      64  G19  2    R41C126_PIOA GR_PCLK2_1    LVCMOS18
sram_dq      65  H20  2    R41C126_PIOB -             LVCMOS18
sram_dq      66  J18  2    R41C126_PIOC GR_PCLK2_0    LVCMOS18
sram_dq      67  K18  2    R41C126_PIOD -             LVCMOS18
sram_dq      68  J19  2    R44C126_PIOA PCLKT2_1      LVCMOS18
sram_dq      69  K19  2    R44C126_PIOB PCLKC2_1      LVCMOS18
sram_dq      70  J20  2    R44C126_PIOC PCLKT2_0      LVCMOS18
sram_dq      71  K20  2    R44C126_PIOD PCLKC2_0      LVCMOS18
sram_a       0   E13  1    R0C80_PIOB   -             LVCMOS18
sram_a       1   A14  1    R0C83_PIOA   -             LVCMOS18
sram_a       2   C14  1    R0C83_PIOB   -             LVCMOS18
sram_a       3   D14  1    R0C85_PIOA   -             LVCMOS18
sram_a       4   E14  1    R0C85_PIOB   -             LVCMOS18
sram_a       5   A15  1    R0C103_PIOA  -             LVCMOS18
sram_a       6   B15  1    R0C105_PIOA  -             LVCMOS18
sram_a       7   C15  1    R0C105_PIOB  -             LVCMOS18
sram_a       8   D15  1    R0C107_PIOA  -             LVCMOS18
sram_a       9   E15  1    R0C107_PIOB  -             LVCMOS18
sram_a       10  C16  1    R0C112_PIOA  -             LVCMOS18
sram_a       11  D16  1    R0C112_PIOB  -             LVCMOS18
sram_a       12  B17  1    R0C114_PIOA  -             LVCMOS18
sram_a       13  C17  1    R0C114_PIOB  -             LVCMOS18
sram_a       14  A17  1    R0C116_PIOA  -             LVCMOS18
sram_a       15  B18  1    R0C116_PIOB  -             LVCMOS18
sram_a       16  A18  1    R0C119_PIOA  -             LVCMOS18
sram_a       17  B19  1    R0C119_PIOB  -             LVCMOS18
sram_a       18  A19  1    R0C121_PIOA  URC_GPLL1T_IN LVCMOS18
sram_a       19  B20  1    R0C121_PIOB  URC_GPLL1C_IN LVCMOS18
sram_clk     -   A16  1    R0C110_PIOA  -             LVCMOS18
sram_we_n    -   B16  1    R0C110_PIOB  -             LVCMOS18
spi_sck      -   M1   6    R89C0_PIOB   -             LVCMOS25
spi_cs_n     -   L1   6    R89C0_PIOC   -             LVCMOS25
spi_mosi     -   N1   6    R89C0_PIOD   -             LVCMOS25
spi_miso     -   P1   6    R92C0_PIOA   -             LVCMOS25
host_irq_n   -   P2   6    R92C0_PIOB   -             LVCMOS25
status_led   0   A5   7    R11C0_PIOB   ULC_GPLL0C_IN LVCMOS25
status_led   1   B5   7    R11C0_PIOC   -             LVCMOS25
============ === ==== ==== ============ ============= ========

