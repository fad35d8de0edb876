# Second full place and route, grade 8

The second run took the registered frame word interface of commit 9cf85df.
Its sources were commit 9cf85df with two differences, copied aside before
synthesis: the scheduler files as committed in c4ce7bf (not yet committed at
the time), and a working copy of `rtl/flow_engine.v` with the first of its
timing changes, which is not committed. The flow was the same as in the first
run (`flow/synth.tcl`, `flow/pnr.sh`, seeds 1 to 3, no allow-fail or
allow-unconstrained option).

## Result

core_clk rose from 95 and 101 MHz to 106 to 115 MHz, still short of 125 MHz.
Every other clock meets its constraint on all three seeds (`fmax_routed.txt`).

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 |
| --- | --- | --- | --- | --- |
| core_clk | 125.00 | 114.65 FAIL | 105.97 FAIL | 106.99 FAIL |
| sram_bus_clk | 133.33 | 177.40 | 167.56 | 182.82 |
| line_rx_sclk | 125.00 | 165.15 | 180.12 | 161.66 |
| rgmii_rxc[0..3], worst | 125.00 | 139.88 | 139.12 | 150.97 |

The frame word path of the first run is gone. Two paths now limit core_clk:

- Seeds 1 and 3: a host register bus address runs through the flow state
  engine's head output (hd_valid is formed from the host command path without
  a register) into the scheduler, where it drives a counter's carry chain
  (`core_clk_path_seed1.txt`, 8.72 ns, 5.89 ns of it routing).
- Seed 2: inside the flow state engine, from a bypass match through the
  commit decode and the cache placement select (`core_clk_path_seed2.txt`,
  9.44 ns, 7.24 ns of it routing).

Use after placement (seed 1, `utilisation_seed1.txt`): 36,473 TRELLIS_COMB,
26,044 TRELLIS_FF, 298 TRELLIS_RAMW, 118 DP16KD, 0 MULT18X18D, 2 EHXPLLL and
173 TRELLIS_IO. The placement picture colours each unit. The engine
(yellow-green) and the scheduler (orange) take the middle of the die.

## Fix for the next run

The engine's head, read request and statistics outputs go out of registers,
and the scheduler takes hd_* into its input FIFO without logic in front. The
engine's own loop is being closed by keeping operations on one flow out of
adjacent cycles, so its record update gets two cycles.

## Not checked

Hold is not analysed by nextpnr-ecp5 0.11.1. sram_rd_clk has no entry of its
own in the report, and its crossing to sram_bus_clk routes in 5.04 ns on
seed 1 against the 7.03 ns budget of the specification's SRAM timing section.
