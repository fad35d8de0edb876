# Crossings, I/O timing and floorplan of the committed seed

The run was `make pnr SEED=1` at grade 8 from an empty build folder, started
on commit ddd25a7 and finished with the flow, crossing check and crossing
list of commit 3ef3b06. The RTL, the LPF and the synthesis script are those
of 9ef0692, so this is the seventh run's seed 1 again, and the routed design
was byte for byte the same as that of an earlier `make pnr SEED=1` on
2cb0b56. core_clk reached 128.30 MHz, sram_bus_clk 157.78 MHz, line_rx_sclk
172.29 MHz and the receive clocks 148.17 MHz or more, as in the seventh run.
The hold check passed, and ecppack wrote the bitstream.

## Crossings

`scripts/cdc_check.py` found 1,091 paths between registers of different
clocks and matched every one to one of the 45 entries of
`constraints/crossings.txt`. Every entry met its bound. The check was run
again on the same routed design with the hold rule of the phase paths added
(commit 34638c8), which gave the same table and hold slacks of 1.20, 2.34
and 3.81 ns (`cdc_seed1.txt` is that report). With sram_rd_clk listed at
5.5 ns instead of 7.499 ns the same check failed on the write data, with a
hold slack of -0.795 ns, as it should.

```
sram_drive_enable   phase   sram_clk > sram_rd_clk    72    72    5.224        -    7.031    1.807
sram_queue_ready    level   core_clk > sram_clk        1     1    4.181        -    7.499    3.318
rx_read_pointer     gray    core_clk > rx_clk[{p}]    40    40    1.415    0.630    7.999    6.584
Unlisted crossings: 0 paths
  sram_rd_clk to sram_bus_clk: nextpnr 1.700 ns, this check 1.699 ns  ok
RESULT PASS
```

The first version of the check gave one clock pair 0.14 ns less than
nextpnr, because the database times the I/O input register at 0.364 ns and
nextpnr at 0.50 ns. I/O register outputs now take the larger figure. A later
version still passed a distributed RAM read whose address came from the
other clock, because it took the RAM output as launched by the write clock
alone. The output now follows its read address as well, and the self-test
holds that case. The figures of this run are the same with either version.

Most synthesized cell names are made up after a neighbouring net and can
carry another unit's prefix (one host interface register is named after a
receive reset net). The list therefore names registers by the RTL names of
the synthesized netlist or, where synthesis dropped them, by the source line
of their always block, and every entry gives its number of destination
registers.

| Rule of spec section 2.2 | Before | After |
| --- | --- | --- |
| delay of Gray and level paths below the faster period | stated, not measured | worst 4.18 ns against 7.50 ns |
| Gray bus skew | not stated | worst 0.70 ns against 7.50 ns |
| crossings not in the list | not checked | none among 1,091 paths |
| phase paths between sram_clk and sram_rd_clk | unit run only (1.55 and 5.07 ns) | 1.68, 2.02 and 5.22 ns in the whole design |
| hold of the phase paths | not checked | 1.20 ns or more |

## I/O timing

`scripts/io_timing.py` timed 293 I/O register paths on 149 ports
(`io_timing_seed1.txt`). The SRAM address and WE_N leave up to 0.57 ns after
the SRAM clock, beyond the assumed 0.5 ns pin skew, because an OREG is
0.28 ns slower than the clock's ODDRX1F. The read data needs 1.35 ns of setup at the balls
against the sram_rd_clk edge at the PLL. Spec section 10.5 was recomputed
with both: command setup 1.58 ns (was 1.65), write data setup 2.05 ns (was
2.12) and read setup 0.33 ns (was 0.98). The read capture now lies 0.30 ns
before the centre of the window, and the phase was not changed.

## Placement

`placement_seed1.png` and `placement_seed1.txt` were drawn by
`scripts/placement_png.py` from this run, with units taken from RTL names.
The picture of the seventh run coloured cells by their made-up names, and
its 20 colours were shared by 29 units.

## Not checked

Seeds 2 to 4 and grade 7 were not run with the crossing check or the I/O
timing report. The pin synchronizers (SPI, MDIO, PHY interrupts) and the PLL
lock inputs are counted by the check, not bounded. nextpnr's global and edge
clock routes are sums of fixed segment delays without spine and tap skew, the
DELAYG of the line receive lanes has no delay in the database, and no board
was measured.
