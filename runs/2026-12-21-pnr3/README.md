# Third full place and route, grade 8

The third run took commit 5485cd7 from a clean clone: the flow state
engine's two-cycle loop and the scheduler with grant-ahead limited by 384
words, its head input registered and the new arbiter rule. The flow was
`make pnr-seeds` (`flow/synth.tcl`, `flow/pnr.sh`, seeds 1 to 4, no
allow-fail or allow-unconstrained option). This commit also carried a
scheduler fault that the top-level cases found afterwards (below), so the
run is kept for its timing only.

## Result

core_clk reached 106.2 to 112.4 MHz against 125 MHz. Every other clock met
its constraint on every seed (`fmax_routed.txt`).

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| core_clk | 125.00 | 109.76 FAIL | 106.70 FAIL | 112.44 FAIL | 106.16 FAIL |
| sram_bus_clk | 133.33 | 162.68 | 172.47 | 155.38 | 170.27 |
| line_rx_sclk | 125.00 | 173.19 | 173.22 | 173.40 | 173.82 |
| rgmii_rxc[0..3], worst | 125.00 | 154.89 | 138.70 | 146.61 | 131.82 |

The engine no longer limits the clock. On every seed the worst path starts
at the host interface's shared bus address and runs across the die into the
scheduler's register decode and its 32-bit lateness compare
(`core_clk_path_seed*.txt`, 8.9 to 9.4 ns, about 80 % of it routing). The
decode of the shared address was also merged between units by synthesis,
so one LUT fed several units.

Hold was checked after the run with `scripts/hold_check.py` on all four
seeds. Every clock has a worst hold slack bound of 0.315 ns (ref_clk 0.347
and 0.359 ns on seeds 2 and 4), with no unclassified input
(`hold_seed1.txt`).

Use after placement (seed 1, `utilisation_seed1.txt`): 37,433
TRELLIS_COMB, 27,057 TRELLIS_FF, 310 TRELLIS_RAMW, 118 DP16KD, 0 MULT18X18D.

## Fix for the next run

Every unit takes the register bus through a slice of its own, enabled by
its own strobes, so no copy is shared (60f07fc). nextpnr now writes the
detailed net timing, so every late endpoint can be listed.

## Fault found after the run

The scheduler of 5485cd7 compared a FIFO entry's flow with the grant a
cycle early. An entry pushed in the cycle a new grant appeared was compared
with the previous grant, so a head of the granted flow was kept, and the
top-level cases top_reset_rx and top_stalls lost frames. The compare is
combinational again in 60f07fc. The scheduler's own bench did not find it.
