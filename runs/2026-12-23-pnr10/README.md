# Tenth full place and route, grade 8: the mended receiver, resets, rate rule and pulls

The tenth run took a clean clone of fd54717 and ran `make pnr-seeds` on
seeds 1 to 4. Its RTL and LPF carry the mends of review table rows 32 to 37:
the resets of FLOW_TIME, the flow record copies, LINE_RATE and the
statistics snapshot, the scheduler counters read as zero during the start-up
sweep, the MAC receiver's carrier error, the rate check of the clock
monitors, the rate write that sets F to its issue cycle, and PULLMODE=NONE on
host_irq_n, spi_miso and the SRAM data pins. The later commits up to the one
that records this run change tests, scripts and documents only. As the
"before" column, seed 1 was run on 7e6c25e, whose RTL and LPF are those of
the ninth run, and it fills the seed that the ninth run left unrouted.

## Result

No seed meets core_clk. Every other clock is met on every seed, and the hold
check, the crossing check, the I/O timing report and the new pull check pass
on all four (`checks.txt`).

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Before |
| --- | --- | --- | --- | --- | --- | --- |
| core_clk | 125.00 | 111.53 | 82.06 | 112.99 | 116.33 | 104.69 |
| sram_bus_clk | 133.33 | 172.74 | 168.49 | 185.05 | 181.49 | 161.55 |
| line_rx_sclk | 125.00 | 149.16 | 138.85 | 158.83 | 158.86 | 145.22 |
| rgmii_rxc[0..3], worst | 125.00 | 132.21 | 137.04 | 134.14 | 127.08 | 133.19 |

The hold bound is 0.315 ns on every clock of every seed. The worst crossing
slack is that of sram_drive_enable, 0.965 ns on seed 4 to 2.017 ns on
seed 3. `ecppack` packs the textual configuration of seed 4 into a bitstream
of 1.6 MB when run by hand; `flow/pnr.sh` itself packs only after nextpnr
meets every clock. Use after packing (seed 4, `utilisation_seed4.txt`):
61,998 TRELLIS_COMB (74 %), 41,600 TRELLIS_FF, 336 TRELLIS_RAMW, 174 DP16KD,
against the estimate of about 50,400 LUTs and 136 EBR. The picture shows
seed 4.

```
ERROR: Max frequency for clock '$glbnet$core_clk': 116.33 MHz (FAIL at 125.00 MHz)   seed 4
core_clk: 84267 endpoints, 246 arrive after 7.60 ns, latest 8.60 ns                  seed 4
     185  scheduler
      34  demapper
core_clk: 84267 endpoints, 1367 arrive after 7.60 ns, latest 12.19 ns                seed 2
     939  scheduler
     149  line_tx
check_io_config: PASS, 161 pins                                                      seeds 1 to 4
check_io_config: FAIL, 2 error(s)      (host_irq_n, spi_miso; the configuration of the former LPF)
```

## Cause

The mends did not move the limit. As in the ninth run, most late endpoints
are in the scheduler, on the deadline calendar's choice of a better
candidate (`u_deadline.better`) into the clock enables of the grant charge
and room registers (`late_endpoints_seed4.txt`). Seed 2 is placed worse:
its 12.19 ns path runs through the same net, and line_tx, the clock monitors
and transmit port 3 add endpoints that other seeds keep short
(`late_endpoints_seed2.txt`). The worst single endpoint of seed 4, 8.60 ns,
is a register of the demapper's port field.

The pull check confirms the pin mend in the bitstream. In the configuration
of the former LPF, host_irq_n and spi_miso carry the database default
PULLMODE DOWN, and the check fails on both. In every seed of this run they
carry NONE. The same check showed that the SRAM data pins already had
PULLMODE NONE from their BB primitives, which the LPF now names.

## Fix

None within this run. The scheduler's candidate choice needs the change that
the ninth run record describes, and no layout ECO applies to it.

## Grade 7

Seed 1 was also placed and routed at grade 7 from the same synthesis
(`flow/pnr.sh` with speed 7, `fmax_grade7.txt`). core_clk reaches 92.80 MHz.
Every other clock is met, line_rx_sclk with the least margin at 126.45 MHz,
and the hold, crossing, I/O timing and pull checks pass.

## Not checked

Seeds 2 to 4 were not run at grade 7. The bitstream was not loaded on a
board.
