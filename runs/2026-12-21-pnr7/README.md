# Seventh full place and route, grade 8: three seeds meet every clock

The seventh run took commit 9ef0692 from a clean clone: the sixth run's
design with the receive byte registered by the MAC, the scheduler faults
of the independent bench fixed and the guaranteed buckets' rate change
flagged by a register. The flow was `make pnr-seeds` on seeds 1 to 4, with
the hold check and ecppack after each seed. An earlier run on 7abb6d2 was
stopped during routing when the scheduler fixes landed, and is not
recorded.

## Result

Seeds 1, 2 and 4 meet every clock and hold, and ecppack wrote their
bitstreams, so the release rule (the committed seed 1 and one other) holds.
Seed 3 misses core_clk at 121.55 MHz (`pnr_seeds_summary.txt`,
`fmax_routed.txt`).

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| core_clk | 125.00 | 128.30 | 129.80 | 121.55 FAIL | 126.57 |
| sram_bus_clk | 133.33 | 157.78 | 175.81 | 178.95 | 182.48 |
| line_rx_sclk | 125.00 | 172.29 | 183.42 | 175.72 | 181.00 |
| rgmii_rxc[0..3], worst | 125.00 | 148.17 | 143.43 | 161.11 | 140.19 |
| hold, worst bound (ns) | 0 | 0.315 | 0.315 | 0.315 | 0.315 |

Seed 3 is limited by the statistics unit's event FIFO load enable, which
waits for the take decision of both event FIFOs and a flow compare
(8.23 ns, `late_endpoints_seed3.txt`). On seed 1 no core_clk endpoint
arrives after 7.79 ns.

The hold check passed on every seed with 0.315 ns on every clock
(`hold_seed1.txt`).

At speed grade 7 the same netlist reaches 103.83 and 111.74 MHz on core_clk
on seeds 1 and 2 (86.48 MHz in the sixth run), and every other clock meets
(`fmax_grade7.txt`). On seed 2, 127 endpoints arrive after 8 ns, spread
over the host interface, the statistics unit, the scheduler, the engine and
the queue manager (`late_endpoints_grade7_seed2.txt`).

Use after placement (seed 1, `utilisation_seed1.txt`): 38,021 TRELLIS_COMB,
28,289 TRELLIS_FF, 310 TRELLIS_RAMW, 118 DP16KD, 0 MULT18X18D, against the
estimate of about 50,400 LUTs and 136 EBR. The picture shows seed 1.

Out of context, in the runs of the units' own scripts: flow state engine
169.75, 170.56 and 171.03 MHz (42162c6), scheduler 166.31, 162.47 and
166.92 MHz (before its bucket rate flag), SRAM controller 172.3 MHz on
core_clk and 188.6 MHz on sram_clk, each against 166.7 MHz (178 MHz for
sram_clk).

## Not checked

The global clock network's spine and tap skew is not in nextpnr's data, so
the 0.315 ns hold bound is the margin left for it. No bitstream has been
loaded on a board.
