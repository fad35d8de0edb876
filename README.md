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
| `make pnr SEED=n` | full place and route on one seed |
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
| Unit benches | 11 benches pass, among them independent benches of the host, line and port units (86, 41 and 49 cases) | 3db932b, `make test-units` |
| Top-level cases | 13 of 14 pass against the model, among them the rate change under traffic; the other is a listed miss below | 0ac9df0, `make test-top` |
| CI on a clean clone | `make ci` passes in 347 s (lint, constraints, flow settings, model tests, 11 unit benches, 14 top-level cases, synthesis and packing, planted faults) | 42162c6, `.ci/run` |
| Planted faults | 6 drawn faults (4 RTL, 1 LPF, 1 synthesis setting), each caught by its check | 630c10e, `make faults` |
| Flow state engine out of context | 169.75, 170.56, 171.03 MHz on seeds 1 to 3 against 167 MHz (120 to 137 before the two-cycle loop) | 42162c6, flow/ooc_fse.sh |
| Pins | 185 pins placed, every ball checked against the Trellis database | 72f6a53, `make check-constraints` |
| Synthesis of the whole design | 25,128 LUT4, 3,878 CCU2C, 298 DPR16X4, 26,281 FF, 118 DP16KD, 0 MULT18X18D | 9cf85df with the changes listed in runs/2026-12-21-pnr2 |
| Clocks other than core_clk | meet their constraints on three seeds (sram_bus_clk 167.6 to 182.8 MHz at 133.33) | second full run, runs/2026-12-21-pnr2 |

### Open

| Item | State | Where |
| --- | --- | --- |
| core_clk at 125 MHz, grade 8 | 106.0 to 114.7 MHz on three seeds, limited by the flow state engine and its head output into the scheduler (95 and 101 MHz in the first run); the engine's two-cycle loop of 42162c6 is not yet placed and routed in the full design | runs/2026-12-21-pnr2 |
| Scheduler out of context | below 167 MHz; the committed version was not timed alone, and working versions reached 87 to 151 MHz | c4ce7bf, flow/ooc_sched.sh |
| Full-port flow of 64-byte frames | listed miss top_short_frames_full_port: the scheduler RTL still limits grant-ahead to two frames, not 384 words | tests/known_misses.txt |
| 100 ms window at k = 100 to 500 | missed in the scheduler reference by up to 548 bytes beyond one frame | doc/spec.rst section 9.7 |
| Hold slack | nextpnr-ecp5 0.11.1 reports no hold analysis; not checked | runs/ |
| Full-length runs (review findings 1, 6, 8, 10) | `make long-egress-offset`, `long-port-starvation`, `long-window` fail as pending | Makefile |
| Grade 7 | not run | |
| Release checks | four seeds, line coverage, netlist smoke test, Icarus four-state run and the bitstream of a closed design not run | |

The specification lists every figure not met in section 9.7 and the known
limitations in section 9.8.
