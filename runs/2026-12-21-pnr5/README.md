# Fifth full place and route, grade 8

The fifth run took commit 3112bae from a clean clone: the register slices
of the fourth run's fix, the scheduler's lateness write registered, the
host interface's acknowledge and read data registered, and the LED, MDIO
and port rate paths of the fourth run. The flow was `make pnr-seeds` on
seeds 1 to 4 with the hold check after each seed.

## Result

core_clk rose to 115.2 to 124.3 MHz, 0.6 % short on seed 2. Every other
clock met on every seed, sram_bus_clk on seed 1 by 0.01 ns
(`fmax_routed.txt`). The hold check passed on all four seeds with 0.315 ns
on every clock.

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| core_clk | 125.00 | 115.21 FAIL | 124.27 FAIL | 118.61 FAIL | 122.28 FAIL |
| sram_bus_clk | 133.33 | 133.48 | 155.06 | 151.26 | 151.93 |
| line_rx_sclk | 125.00 | 173.40 | 167.90 | 183.89 | 180.41 |
| rgmii_rxc[0..3], worst | 125.00 | 147.62 | 150.99 | 143.88 | 148.08 |

Few core_clk endpoints are now late. `scripts/timing_endpoints.py` counts
21, 28, 52 and 4 endpoints after 7.6 or 7.7 ns on seeds 1 to 4, in the
groups below.

| Group | Worst arrival | Seed |
| --- | --- | --- |
| line transmitter BIP-8 update | 8.68 ns | 1 |
| statistics event FIFO load enable | 8.43 ns | 3 |
| engine register read select | 8.18 ns | 4 |
| queue manager frame word count behind fw_ready | 8.05 ns | 2 |
| global block status into the SPI shift register | 8.04 ns | 1 |
| MDIO shift enable | 7.77 ns | 2 |

On sram_bus_clk the read data FIFO's full compare drives the write enables
of 18 distributed RAM cells over 35 columns (7.23 ns of 7.50 ns).

Use after placement (seed 2, `utilisation_seed2.txt`).

## Fix for the next run

The BIP follows a registered copy of the line word and the global block
status is registered (a8939af). The engine's register read takes two steps,
the MDIO half period is a register and a frame word frees its room a cycle
later (4cac554). The clock-crossing FIFO's full flag is a register
(d45154b). The statistics event FIFO is not changed.
