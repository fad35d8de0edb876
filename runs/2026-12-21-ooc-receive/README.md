# Out-of-context runs of the receive loss counters

The receive path gained the lost-frame toggle of the receive FIFO, the entry
type checks and two counters per port in the ingress unit (e05b669), and the
flow state engine two counters of unexpected grants and fills (95c27ae).
Each changed unit was placed and routed out of context on seeds 1 to 3 at
grade 8 against 167 MHz, with `SEED=n flow/ooc_ports.sh mac_rx rx_fifo
ingress` and `SEED=n flow/ooc_fse.sh flow_engine`, and the same runs were
made on the commit before the work (2cb0b56) for comparison.

## Cause and fix

On e05b669 the ingress unit missed the target on seed 3 at 163.37 MHz
(`ingress_path_e05b669_seed3.txt`). The path ran from the registered bus
address through a carry chain and two LUT levels into the 384-bit counter
pick, which the two new counters had widened from 320 bits. The address
selected the port by a four-way case, and the `GOOD_BYTES_HI` holding
register was written through an indexed part select, which synthesis built
with a carry chain.

In 450b29f the port is decoded one-hot when the address is registered, the
pick is an AND-OR of registers, and the holding register is written per
port. The unit then met the target on every seed.

## Results

The figures are listed in the following table, in MHz (`ports_summary.txt`,
`fse_summary.txt`).

| Unit, clock | 2cb0b56, seeds 1/2/3 | After, seeds 1/2/3 | Commit after |
| --- | --- | --- | --- |
| ingress, core_clk | 185.2, 188.4, 185.9 | 173.0, 186.4, 163.4 FAIL | e05b669 |
| ingress, core_clk | | 180.1, 177.9, 187.0 | 450b29f |
| rx_fifo, core_clk | 193.2, 189.6, 189.0 | 195.7, 194.0, 180.3 | e05b669 |
| rx_fifo, rx_clk | 175.2, 192.4, 191.3 | 195.5, 195.2, 188.5 | e05b669 |
| mac_rx, rx_clk | 218.4, 219.2, 204.3 | 218.4, 219.2, 204.3 (unchanged file) | e05b669 |
| flow_engine, core_clk | 173.73, 175.44, 187.44 | 177.21, 175.32, 169.92 | 95c27ae |

The ingress unit grew from 3,610 to 4,138 TRELLIS_COMB and from 2,656 to
2,994 TRELLIS_FF, the receive FIFO from 344 to 348 and from 440 to 445. The
flow state engine grew from 5,241 to 5,301 LUT4 after synthesis and from
6,175 to 6,264 flip-flops. On seed 3 the engine is limited by a host command
decision (the port rate compare into a clock enable), not by the new counters.

## Not checked

The combined run of the four receive FIFOs with the ingress unit quoted in
the datasheet (171.4 MHz) was not repeated, and no full place and route of
the design was run on these commits. Grade 7 was not run.
