# Sixth full place and route, grade 8: first seed with every clock met

The sixth run took commit ca1ed62 from a clean clone, which carries the
register read in two steps in the engine, the BIP from a registered line
word, the registered global status, the MDIO half period, the frame word
room freed a cycle late, the clock-crossing FIFO's registered full flag and
the receive FIFO's registered write. The flow was `make pnr-seeds` on seeds
1 to 4 with the hold check after each seed. One more seed was run at speed
grade 7 on the same netlist.

## Result

On seed 3 every clock meets its constraint, with core_clk at 126.74 MHz,
the hold check passes and ecppack wrote the bitstream. On seed 2 core_clk
meets at 125.85 MHz but rgmii_rxc[2] misses at 122.00 MHz. Seeds 1 and 4
miss core_clk (`fmax_routed.txt`, `fmax_seed3_log.txt`).

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| core_clk | 125.00 | 103.47 FAIL | 125.85 | 126.74 | 113.97 FAIL |
| sram_bus_clk | 133.33 | 183.52 | 187.02 | 183.59 | 178.09 |
| line_rx_sclk | 125.00 | 183.05 | 179.47 | 181.03 | 174.61 |
| rgmii_rxc[0..3], worst | 125.00 | 159.57 | 122.00 FAIL | 153.14 | 151.58 |
| hold, worst bound (ns) | 0 | 0.315 | 0.315 | 0.315 | 0.315 |

The two failing seeds are limited by the scheduler's guaranteed buckets.
The compare of the registered port rate with the rate being multiplied out
enables about 45 registers, and on seeds 1 and 4 the placer spread that
logic over 50 columns (9.66 ns, 8.4 ns of it routing,
`core_clk_path_seed1.txt`). On seed 2 the receive byte of port 2 crosses 23
columns from its pin register into the MAC, whose word assembly then runs
towards the receive FIFO (8.20 ns).

At speed grade 7 (seed 1, `fmax_grade7.txt`) core_clk reaches 86.48 MHz,
limited by the same bucket path (11.56 ns), and 374 endpoints arrive after
8 ns. Every other clock meets at grade 7.

Use after placement (seed 3, `utilisation_seed3.txt`): 37,448 TRELLIS_COMB,
28,008 TRELLIS_FF, 310 TRELLIS_RAMW, 118 DP16KD, 0 MULT18X18D, against the
estimate of about 50,400 LUTs and 136 EBR. The picture shows seed 3; the
engine is yellow-green in the middle, the scheduler blue below it, the
queue manager brown at the top and the demapper purple at the bottom.

## Fix for the next run

The receive byte is registered a second time, by the MAC (7abb6d2). The
bucket's rate change is to be detected by a registered flag, so that the
enables of the multiply-out come from one register.

## Not checked

The global clock network's spine and tap skew is not in nextpnr's data, so
the 0.315 ns hold bound is the margin left for it. The bitstream of seed 3
has not been loaded on a board.
