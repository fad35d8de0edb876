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
| `make pnr SEED=n` | full place and route on one seed, with the hold check of `scripts/hold_check.py`, the crossing check of `scripts/cdc_check.py` and the I/O timing report of `scripts/io_timing.py` |
| `make check-hold` | self-test of the hold check on a small design |
| `make check-cdc` | self-test of the crossing check on a small two-clock design |
| `make coverage` | line coverage of the RTL by every top-level case, each uncovered block held against `tests/coverage_explained.txt` |
| `make netlist-smoke` | top_basic on the synthesized netlist and the installed ECP5 cell models, in lockstep with the RTL |
| `make four-state` | Icarus run from power-up through every domain reset under traffic, watching the outputs for unknown values |
| `make release` | every full-size result from committed files: models, tests, synthesis, four seeds, full-length runs, coverage, netlist smoke test, four-state run |
| `make long-window` and the other `long-*` targets | full-length runs of the review findings on the top-level bench, 40 minutes or more each |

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
| Unit benches | 12 benches pass, among them independent benches of the host, line, port and scheduler units; the scheduler's independent bench passes 16 of 17 directed cases and every random order check, with four listed misses (below) | 9ef0692, `make test-units` |
| Top-level cases | 19 of 20 pass against the model on c2eddac, and top_cov_stats_bytes passes since the engine sends L with each admission; among them the full-port flow of 64-byte frames (19.5 us worst lateness), the rate change under traffic and two sustained receive FIFO overflows in which every frame is admitted or counted once (118 and 180 frames lost on one port) | c2eddac, `make test-top` |
| CI on a clean clone | `make ci` passes its 10 stages in 799 s with three jobs (lint, constraints with the crossing list against spec section 2.2, flow settings, hold check self-test, crossing check self-test, model tests, 12 unit benches, 14 top-level cases, synthesis and packing, planted faults); `.ci/run` counts the stages from their verdicts. The four-state stage was added later and takes 7.7 minutes on one core; on c2eddac each of the 11 stages passed when run alone with at most four jobs, and `.ci/run` was not rerun | bdaf7c0, `OMP_NUM_THREADS=3 .ci/run`; c2eddac, stages one by one |
| Line coverage | 4,254 of 4,406 RTL lines (96.55 %) covered by the 20 top-level cases, a line counting when every coverage point on it has counted; the 63 uncovered blocks are explained, the generated rate table and two files without run-time code are left out (spec section 13.5) | c2eddac, `make coverage` |
| Netlist smoke test | top_basic passes on the netlist of `flow/synth.tcl` in Verilator with the installed cell models and stand-ins for DP16KD and TRELLIS_IO, 1,180,526 evaluations with every output equal to the RTL's; 36 s of simulation after a 17.7-minute build; a planted LUT change is caught | c2eddac, `make netlist-smoke`, runs/2026-12-22-release-checks |
| Four-state run | Icarus from power-up through a reset of each domain alone and of all together, with 212 frames offered: no control output unknown in 640,084 changes; a planted register without reset is found; 7.7 minutes | c2eddac, `make four-state`, runs/2026-12-22-release-checks |
| Planted faults | 6 drawn faults (4 RTL, 1 LPF, 1 synthesis setting), each caught by its check | 630c10e, `make faults` |
| Clock crossings | all 45 crossings of `constraints/crossings.txt` within their bounds on seed 1, 1,091 crossing paths and none unlisted; worst slack 1.81 ns (SRAM drive enable into the DQ cells), phase path hold slack 1.20 ns or more; the check fails on an unlisted crossing, a RAM read address from the other clock, a skewed Gray bit and broken lists | 3ef3b06 `make pnr SEED=1`, hold rule 34638c8, runs/2026-12-21-crossings |
| Interface budgets | every budget of spec section 10 has a positive slack with the worse of the routed and assumed FPGA figures, the smallest 0.10 ns (RGMII transmit skew, assumed figures) and 0.33 ns (SRAM read setup, routed input figure) | 3ef3b06, `make pnr SEED=1`, runs/2026-12-21-crossings |
| Hold | every clock 0.315 ns worst bound on every seed of the third to seventh runs, no unclassified input; the check fails on planted hold times and a fabric-routed clock | 9ef0692 and earlier, `scripts/hold_check.py`, runs/2026-12-21-pnr3 to -pnr7 |
| Every clock at grade 8 | seeds 1, 2 and 4 meet every clock and hold, and ecppack writes their bitstreams (core_clk 128.30, 129.80, 126.57 MHz; sram_bus_clk 157.78 or more; rgmii_rxc 140.19 or more); `make pnr-seeds` passes its rule of the committed seed and one other | 9ef0692, runs/2026-12-21-pnr7 |
| Pins | 185 pins placed, every ball checked against the Trellis database | 72f6a53, `make check-constraints` |
| Use after placement | 38,021 TRELLIS_COMB, 28,289 TRELLIS_FF, 310 TRELLIS_RAMW, 118 DP16KD, 0 MULT18X18D (estimate about 50,400 LUTs and 136 EBR) | 9ef0692, runs/2026-12-21-pnr7 |
| Flow state engine out of context | 177.21, 175.32, 169.92 MHz on seeds 1 to 3 against 167 MHz | 95c27ae, flow/ooc_fse.sh, runs/2026-12-21-ooc-receive |
| Receive path out of context | ingress 180.1, 177.9, 187.0 MHz, receive FIFO 180.3 MHz or more on both clocks, MAC 204.3 MHz or more, seeds 1 to 3 against 167 MHz | 450b29f and e05b669, flow/ooc_ports.sh, runs/2026-12-21-ooc-receive |
| Egress clock offset (finding 1) | with the far end 9.2 ppm fast the egress FIFO gains nothing measurable over 38 ms (+0.014 +/- 0.008 words/ms, peak 222 of 964 words needed); at 200 ppm it gains 2.98 words/ms against 2.94 expected | 9ef0692, `make long-egress-offset` |
| Port starvation (finding 6), spread arrivals | the k = 500 port at most 14.2 us late at the line pins against the 28.8 us bound, in two arrangements of 3,979 frames each | 9ef0692, `make long-port-starvation` |
| 100 ms window at k = 2 | -656 to +886 bytes against one frame (1,542), 195 window positions | 9ef0692 (same figures on ca1ed62), `make long-window` |

### Open

| Item | State | Where |
| --- | --- | --- |
| Scheduler release at a crowded boundary | the release scan takes 11 to 12 cycles per head and keeps priority over grants; 32 heads at one boundary are granted 368 to 948 cycles after it, beyond the 256 cycles of the latency budget (listed misses release_burst, random_idle_seed_1, 2, 5) | 9ef0692, tests/known_misses.txt |
| Scheduler out of context | 166.31, 162.47, 166.92 MHz on seeds 1 to 3 against 167 MHz | 9ef0692 before its bucket rate flag, flow/ooc_sched.sh |
| Lateness of a k = 500 flow of 64-byte frames beside maximum frames | 96 us in the scheduler reference, above 50 us | doc/spec.rst section 9.7 |
| 100 ms window at k = 10 to 500 | errors up to -1,738, -1,960, -1,816 and -2,090 bytes at k = 10, 100, 250 and 500 against one frame (1,542); listed misses | 9ef0692 (same figures on ca1ed62), `make long-window` |
| Port starvation (finding 6), aligned heads | with 740 heads eligible in one granule the k = 500 flow is up to 83.1 us late at the line pins and port 0's flows 82.9 us, against the 28.8 us bound, consistent with the release scan time; listed misses | 9ef0692, `make long-port-starvation` |
| Global clock skew | nextpnr's device data has no spine and tap skew; the 0.315 ns hold bound is the margin left for it | doc/spec.rst section 13.3 |
| Crossing check on other seeds and grade 7 | run on seed 1 only; pin synchronizers (SPI, MDIO, interrupts) and PLL lock inputs are counted, not bounded | doc/spec.rst section 2.2 |
| Routed I/O figures | nextpnr's clock network model has fixed segment delays and no spine or tap skew, and the line receive DELAYG has no delay in the database, so the data sheet figures stay in the RGMII and line budgets | doc/spec.rst section 10 |
| SRAM read capture | with the routed input setup the capture at 45 phase steps lies 0.30 ns before the centre of the read window; 47 steps would centre it, not changed | doc/spec.rst section 10.5 |
| Every clock on seed 3, grade 8 | core_clk 121.55 MHz, limited by the statistics unit's event FIFO load enable | 9ef0692, runs/2026-12-21-pnr7 |
| Grade 7 | core_clk 103.83 and 111.74 MHz on seeds 1 and 2; every other clock met | 9ef0692, runs/2026-12-21-pnr7 |
| Four-state run of late receive clocks | a receive clock that first runs after `reset_n` rises never resets its activity monitor in a four-state simulation, so the run keeps the framer clock running from power-up; the device initializes its registers and is not affected | doc/spec.rst section 13.7 |

The specification lists every figure not met in section 9.7 and the known
limitations in section 9.8.
