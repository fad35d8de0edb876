# Ninth full place and route, grade 8: the release pipeline limits core_clk

The ninth run took a clean clone whose tree is that of commit d1b629f (the
RTL of 1376584): the scheduler with the release pipeline, the departure
smoothing with the revised egress port, the registered line statistics
address and the registered SPI access decode. The flow was `make
pnr-seeds` on seeds 1 to 4. A first start of this run was stopped during
placement by another process and restarted from the same synthesis.

## Result

No seed meets core_clk. Seeds 2, 3 and 4 finished routing; seed 1 was still
routing when the work was handed over, so its column in `fmax_routed.txt`
holds the placer's estimates and it has no hold or crossing report.

| Clock | Constraint | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| core_clk | 125.00 | 113.57 | 90.95 | 103.63 |
| sram_bus_clk | 133.33 | 175.59 | 172.50 | 178.57 |
| line_rx_sclk | 125.00 | 151.86 | 137.34 | 158.65 |
| rgmii_rxc[0..3], worst | 125.00 | 143.62 | 133.24 | 136.31 |

The hold check passed on seed 4. Use after packing (seed 4,
`utilisation_seed4.txt`): 62,104 TRELLIS_COMB (74 %), 41,539 TRELLIS_FF,
336 TRELLIS_RAMW, 174 DP16KD, 0 MULT18X18D, against the estimate of about
50,400 LUTs and 136 EBR. The picture shows seed 4.

## Cause

Of the 328 core_clk endpoints after 7.60 ns on seed 4, 289 are in the
scheduler (`late_endpoints_seed4.txt`, grouped by the net that feeds
them). The worst, 9.65 ns, run from the deadline calendar's candidate load
(`u_deadline.load_current`, 174 endpoints) and the choice of an earlier
granule for an appended head (`append_better`) into wide clock enables.
Out of context the same scheduler reaches 118.8 to 132.4 MHz against
167 MHz in the runs of its development, so it cannot close inside the full
design. The egress ports, the demapper and the queue manager account for
most of the rest. The eighth run's egress and host interface paths no
longer appear among the worst.

## Fix

Not made. The candidate registers of each port need their load and switch
decisions taken a cycle earlier from registered operands, which costs idle
time in the arbiter that the independent scheduler bench limits to 29
cycles (25 used). The run is kept as the record of the present design.

## Not checked

Seed 1 has no routed figure. The hold and crossing checks of seeds 2 and 3
and the crossing check of seed 4 had not finished at hand-over. Grade 7 was not run.
