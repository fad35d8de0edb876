# Release checks: line coverage, netlist smoke test, four-state run

The three release checks of the testbench were built and first run on
2cb0b56, and run again on c2eddac, which holds them on top of 6e849b0. The
commands were `make coverage`, `make netlist-smoke` and `make four-state`
with four jobs at most. The figures below are those of c2eddac.

## Result

| Check | Result on c2eddac | Time |
| --- | --- | --- |
| Line coverage | 4,254 of 4,406 lines, 96.55 %, 63 uncovered blocks, each explained; 20 cases, 19 pass and one listed miss | 1.7 minutes with the coverage build |
| Netlist smoke test | top_basic passes with 1,180,526 evaluations in which every output of the netlist equals the RTL's | 17.7 minutes: synthesis 3.7, netlist model 12.2, bench 1.0, run 0.6 |
| Four-state run | 640,084 output changes from power-up through eight resets, none unknown; 212 frames into port 0, 88 out of egress port 0; planted register without reset found | 7.7 minutes: run 374 s, planted run and builds the rest |

`coverage_modules.txt` holds the table by module, and the four-state lines
are in `four_state_excerpt.txt` and `four_state_plant_excerpt.txt`.

## Faults found

The coverage cases read the statistics of a flow that had five frames of
100 bytes and found 105 layer 1 bytes where 600 are due.

```
FAIL top_cov_stats_bytes.txt: at 213998 ns: register 0405 reads 00000069, expected 00000258 under ffffffff
```

The flow state engine sends a count of 1 in `st_length` with every
admission event (`ev_stat_count`), so every frame counts 21 bytes. The case
is listed in tests/known_misses.txt and the engine is not yet corrected.

The first four-state run with traffic admitted frames but the scheduler
granted none. Icarus never runs an `always @*` block without inputs, which
gave the fixed-rate cap buckets their constant fill, so the fill stayed
unknown. Icarus also rejected five signals of `scheduler.v` and
`sched_bucket.v` used before their declaration. Both were fixed in 4d7646b
without a change of logic.

The following table compares the runs with the declarations moved, before
and after the fill became a continuous assignment.

| Written as | Cap bucket fill | Grants | Frames out of egress port 0 |
| --- | --- | --- | --- |
| `always @*` block | unknown | 0 in the first 220 us | 0 of 74 sent in that time |
| continuous assignment (4d7646b) | the full-port rate | granted | 88 of 212 over the run |

An earlier version of the four-state bench took the line receive clock from
the card's own transmit clock, which runs only after `reset_n` rises. The
line clock monitor of `clock_reset.v` then never reset its toggle counter,
whose reset synchronizer runs on the monitored clock, and the line domain
stayed in reset with the count unknown. The device sets every register at
configuration, so the hardware is not affected. The bench now runs the
framer clock from power-up.

## Checks of the checks

The netlist smoke test was run once on a netlist with one header CRC LUT of
the encapsulator changed from INIT 16'h6996 to 16'h9669, with the bench of
f44e011 on the netlist of 2cb0b56:

```
FAIL top_basic.txt: at 183010 ns: harness: netlist output differs from the RTL at 183010 ns: line_tx_data
```

The four-state script plants a register without reset on status_led in
every run, and the coverage script repeats its analysis with an entry added,
an entry left out and a minimum of 100 % in every run. Each of these fails
as it must.

## Not checked

The netlist runs with zero delays and two states, pins only, on top_basic
alone. The four-state run does not reset rst_host alone, stop a clock or
use MDIO, and sends traffic on port 0 only. Toggle, expression and FSM
coverage were not measured.
