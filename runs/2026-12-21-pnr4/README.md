# Fourth full place and route, grade 8

The fourth run took commit 60f07fc from a clean clone, with a register
slice per unit on the bus and the scheduler fault of the third run fixed.
The flow was `make pnr-seeds` on seeds 1 to 4, with the detailed net timing
written to the report. The hold check ran afterwards.

## Result

core_clk rose to 111.4 to 119.8 MHz. rgmii_rxc[1] missed on seed 4 at
124.38 MHz, and every other clock met on every seed (`fmax_routed.txt`).

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| core_clk | 125.00 | 118.91 FAIL | 119.80 FAIL | 114.74 FAIL | 111.41 FAIL |
| sram_bus_clk | 133.33 | 168.55 | 149.86 | 164.99 | 178.19 |
| line_rx_sclk | 125.00 | 164.20 | 174.40 | 168.44 | 177.71 |
| rgmii_rxc[0..3], worst | 125.00 | 151.98 | 162.79 | 131.15 | 124.38 FAIL |

`scripts/timing_endpoints.py` lists the core_clk endpoints later than
7.5 ns. On seed 1 there are 88 of 52,117 (57 in the scheduler, 18 in the
MDIO master, 6 in the host interface). The groups behind them are listed
below.

| Group | Worst arrival | Cause |
| --- | --- | --- |
| scheduler lateness maximum | 8.72 ns | host write decode selects the compare operand of a 32-bit compare |
| activity LED counter | 8.98 ns | the traffic term, unregistered, from the receive FIFOs and egress ports into 22 enables |
| host interface | 8.46 ns | acknowledge and read data of nine blocks selected without a register |
| MDIO pins | 8.00 ns | pin registers in the I/O cells with an enable from the frame logic |
| guaranteed bucket | 8.08 ns | rate change compare on the engine's unregistered port rate |
| queue manager, engine, ingress, line transmitter | 7.8 to 8.3 ns | local logic, not changed |

rgmii_rxc[1] on seed 4 misses by a write into the receive FIFO's block RAM,
which sits 60 columns from the MAC: 5.8 ns of logic and near routing, then
2.1 ns to the RAM.

Hold passed on all four seeds; the worst bound is 0.315 ns on every clock
(`hold_seed1.txt`).

Use after placement (seed 1, `utilisation_seed1.txt`): 37,509
TRELLIS_COMB, 27,251 TRELLIS_FF, 310 TRELLIS_RAMW, 118 DP16KD.

## Fix for the next run

Each group of the table except the last is registered once more (3112bae),
and the receive FIFO registers its write before the block RAM.
