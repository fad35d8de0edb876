# Eighth full place and route, grade 8: the held queues miss core_clk

The eighth run took commit e5d7775 from a clean clone: the departure
smoothing (header stamp, sender time, held queues in a 4,096-word egress
buffer) with the scheduler of the seventh run. The flow was `make pnr-seeds`
on seeds 1 to 4. Seed 1 was stopped while routing, when the ninth run
started, so its column holds the placer's estimates only.

## Result

No seed meets core_clk (`fmax_routed.txt`). Every other clock meets on seeds
2 to 4, and the hold and crossing checks pass on them.

| Clock | Constraint | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| core_clk | 125.00 | 115.90 | 121.97 | 118.96 |
| sram_bus_clk | 133.33 | 187.55 | 168.98 | 154.73 |
| line_rx_sclk | 125.00 | 145.75 | 158.60 | 181.98 |
| rgmii_rxc[0..3], worst | 125.00 | 155.47 | 149.14 | 136.63 |

Use after packing (seed 3, `utilisation_seed3.txt`): 50,455 TRELLIS_COMB,
37,684 TRELLIS_FF, 310 TRELLIS_RAMW, 151 DP16KD, 0 MULT18X18D, against the
estimate of about 50,400 LUTs and 136 EBR. The picture shows seed 3.

## Cause

The late endpoints (`late_endpoints_seed*.txt`, grouped by the net that
feeds them, since the synthesized cell names carry the wrong unit) are:

- the egress port's late-at-commit test, which enabled the held queue
  fields of every port (up to 8.59 ns, 150 endpoints on seed 2);
- the line receiver's statistics multiplexer, addressed from the demapper
  across the die (8.63 ns on seed 2);
- the host interface's block decode of an SPI access, which enables every
  bus register (8.07 ns on seed 4);
- the queue manager's read issue and uncorrectable flag paths (up to
  8.02 ns), unchanged since the seventh run, where they met.

## Fix

The egress port now fixes each held frame's due time at commit in local
time, from registered comparisons, and starts a frame from a registered
choice (merged in d1b629f). The line receiver registers the statistics
address, and the demapper waits a cycle more for the data (40a8d63). The
host interface decodes the SPI access a cycle after it is offered (4a48025).
The queue manager paths were not changed.

## Not checked

Seed 1 has no routed figure, hold or crossing report. Grade 7 was not run.
