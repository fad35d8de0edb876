# Mapper card FPGA

FPGA image of the mapper card of an operator edge box. Four RGMII gigabit
clients are classified into 1,024 flows by port, VLAN and DSCP, policed with a
token bucket per flow, queued in a 1M x 72 synchronous SRAM and sent in
rate-controlled containers on a 2.5 Gb/s LVDS line of five lanes. The drop
direction delivers the frames received from the line to the four ports. The
device is the LFE5U-85F in CABGA381, speed grade 8.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the design review table is
[doc/design_review.rst](doc/design_review.rst).

## Build and test

The tools are those of the machine image: Yosys 0.69, nextpnr-ecp5 0.11.1,
ecppack, Verilator 5.046, Icarus Verilog 13, g++ and Python 3. The Murphi models
need the Debian package rumur.

```
ln -s /var/cache/mapper-build build   # optional: keep build outputs outside the checkout
make ci                                # the test command run by .ci/run
```

| target | what it does |
| --- | --- |
| `make lint` | Verilator lint of the whole RTL |
| `make test` | reference model unit tests, unit benches, short top-level cases |
| `make model` | Murphi models (outside CI) |
| `make synth` | Yosys synthesis of the whole design |
| `make pack` | nextpnr-ecp5 packing for the device |
| `make pnr SEED=n` | full place and route on one seed, with the hold check of `scripts/hold_check.py` |
| `make check-hold` | self-test of the hold check on a small design |
| `make release` | every full-size result from committed files: models, tests, synthesis, four seeds, full-length runs |

A stage reruns only when the content of its inputs changes.

## Status

Every figure below names the commit and the run that produced it. Runs of the
full design are recorded under [runs/](runs/).

### Met

| Item | Figure | Commit and run |
| --- | --- | --- |
| Reference model unit tests | 43 passed, 0 failed; each of five planted errors makes them fail | dac2e2e, `make -C model test planted` |
| Murphi message model | passes, 6,139,760 states, 190 s | 42162c6, `make model` |
| Murphi pipeline model | passes, 991,866 states, 8 s (limit 300 s) | 42162c6, `make model` |
| Unit benches | 12 benches pass, among them independent benches of the host, line, port and scheduler units; the scheduler's independent bench passes with its listed misses (below) | 9920ae8, `make test-units` |
| Top-level cases | 14 of 14 pass against the model, among them the full-port flow of 64-byte frames (19.5 us worst lateness) and the rate change under traffic | 28717d8, `make test-top` |
| Planted faults | 6 drawn faults (4 RTL, 1 LPF, 1 synthesis setting), each caught by its check | 630c10e, `make faults` |
| Hold | every clock 0.315 ns worst bound on all four seeds of the third to sixth runs, no unclassified input; the check fails on planted hold times and a fabric-routed clock | ca1ed62 and earlier, `scripts/hold_check.py`, runs/2026-12-21-pnr3 to -pnr6 |
| Every clock on one seed | seed 3 meets every clock (core_clk 126.74 MHz, sram_bus_clk 183.59, line_rx_sclk 181.03, rgmii_rxc 153.14 worst) with hold, and ecppack writes the bitstream | ca1ed62, runs/2026-12-21-pnr6 |
| Pins | 185 pins placed, every ball checked against the Trellis database | 72f6a53, `make check-constraints` |
| Use after placement | 37,448 TRELLIS_COMB, 28,008 TRELLIS_FF, 310 TRELLIS_RAMW, 118 DP16KD, 0 MULT18X18D (estimate about 50,400 LUTs and 136 EBR) | ca1ed62, runs/2026-12-21-pnr6 |
| Flow state engine out of context | 169.75, 170.56, 171.03 MHz on seeds 1 to 3 against 167 MHz | 42162c6, flow/ooc_fse.sh |

### Open

| Item | State | Where |
| --- | --- | --- |
| Every clock on a second seed, grade 8 | seed 2 meets core_clk (125.85 MHz) but misses rgmii_rxc[2] (122.00); seeds 1 and 4 miss core_clk (103.47, 113.97), limited by the guaranteed buckets' rate change enables | ca1ed62, runs/2026-12-21-pnr6 |
| Scheduler faults | the independent bench fails release_race (a head never granted until re-timed), release_burst (14.5 cycles per released head, no grants meanwhile), grant_ahead (the word count drifts past 384) and bucket_charges (charges two cycles late at the depth) | tests/known_misses.txt |
| Scheduler out of context | 166.06, 169.78, 157.55 MHz on seeds 1 to 3 against 167 MHz | 5485cd7, flow/ooc_sched.sh |
| Lateness of a k = 500 flow of 64-byte frames beside maximum frames | 96 us in the scheduler reference, above 50 us | doc/spec.rst section 9.7 |
| 100 ms window at k = 100 to 500 | missed in the scheduler reference by up to 548 bytes beyond one frame | doc/spec.rst section 9.7 |
| Full-length runs (review findings 1, 6, 8, 10) | `make long-egress-offset`, `long-port-starvation`, `long-window` fail as pending | Makefile |
| Global clock skew | nextpnr's device data has no spine and tap skew; the 0.315 ns hold bound is the margin left for it | doc/spec.rst section 13.3 |
| Grade 7 | core_clk 86.48 MHz on seed 1, limited by the same bucket path; every other clock met | ca1ed62, runs/2026-12-21-pnr6 |
| Release checks | line coverage, netlist smoke test and Icarus four-state run not run | |

The specification lists every figure not met in section 9.7 and the known
limitations in section 9.8.
