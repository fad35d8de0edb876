# First full place and route, grade 8

The whole design was synthesized with `flow/synth.tcl` (yosys synth_ecp5
-nowidelut) and placed and routed with `flow/pnr.sh` on seeds 1 and 2
(nextpnr-ecp5 0.11.1, `--85k --package CABGA381 --speed 8`, committed LPF,
`--placer static`, no allow-fail or allow-unconstrained option). The tree was
commit aba814b plus the flow state engine, statistics, queue manager and
scheduler sources as they then stood in the working tree, before they were
committed, so this run cannot be rebuilt exactly. It decided the first timing
fix.

## Result

Every clock except core_clk meets its constraint. core_clk reaches 94.97 MHz
(seed 1) and 100.75 MHz (seed 2) against 125 MHz. Both seeds fail on the same
path: the queue manager's frame data buffer drives its block RAM output
(clock to output 4.26 ns, output register not used) through the frame word
interface into the encapsulator's take logic, back into the queue manager's
output select and into the encapsulator's frame memory, 9.9 to 10.5 ns in all
(`core_clk_path_seed2.txt`).

| Clock | Constraint | Seed 1 | Seed 2 |
| --- | --- | --- | --- |
| core_clk | 125 MHz | 94.97 FAIL | 100.75 FAIL |
| sram_bus_clk | 133.33 MHz | 151.79 | 159.59 |
| line_rx_sclk | 125 MHz | 165.29 | 160.59 |
| rgmii_rxc[0] | 125 MHz | 157.78 | 169.18 |
| rgmii_rxc[1] | 125 MHz | 173.28 | 153.40 |
| rgmii_rxc[2] | 125 MHz | 160.51 | 149.10 |
| rgmii_rxc[3] | 125 MHz | 168.52 | 163.88 |
| ref_clk | 25 MHz | 346.62 | 346.50 |

Use after placement (seed 2) against the requirements' estimate:

| Resource | Used | Device | Estimate |
| --- | --- | --- | --- |
| LUT4 after synthesis | 25,466 plus 3,886 CCU2C and 282 DPR16X4 | | 50,400 LUTs |
| TRELLIS_COMB after packing | 36,731 | 83,640 | |
| TRELLIS_FF | 25,849 | 83,640 | |
| DP16KD | 118 | 208 | 136 |
| MULT18X18D | 0 | 156 | 0 |
| TRELLIS_IO | 173 ports (185 balls) | 365 | |

## Fix for the next run

The queue manager gets a registered output stage on the frame word interface,
so that no block RAM output or ready signal crosses into the encapsulator
without a register. nextpnr reports only the worst path of each clock, so the
paths behind this one are seen in the next run.

## Not checked

nextpnr-ecp5 0.11.1 reports no hold analysis, so hold slack is not known for
this run. The placement picture is drawn from the textual configuration
(`scripts/placement_png.py`, LUTs per logic tile, I/O tiles in blue), because
the routed netlist was not written.
