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
| `make pnr SEED=n` | full place and route on one seed, with the hold check of `scripts/hold_check.py`, the crossing check of `scripts/cdc_check.py`, the I/O timing report of `scripts/io_timing.py` and the pin pull check of `scripts/check_io_config.py` |
| `make check-hold` | self-test of the hold check on a small design |
| `make check-cdc` | self-test of the crossing check on a small two-clock design |
| `make coverage` | line coverage of the RTL by every top-level case, each uncovered block held against `tests/coverage_explained.txt` |
| `make netlist-smoke` | top_basic on the synthesized netlist and the installed ECP5 cell models, in lockstep with the RTL |
| `make four-state` | Icarus run from power-up through every domain reset under traffic, watching the outputs for unknown values |
| `make release` | every full-size result from committed files: models, tests, synthesis, four seeds, full-length runs, coverage, netlist smoke test, four-state run |
| `make long-window` and the other `long-*` targets | full-length runs of the review findings on the top-level bench beside the reference model, 4 to 41 minutes each (doc/spec.rst section 13.4) |

A stage reruns only when the content of its inputs changes.

## Status

Every figure below names the commit and the run that produced it. Runs of the
full design are recorded under [runs/](runs/).

### Met

| Item | Figure | Commit and run |
| --- | --- | --- |
| Reference model | 71 unit tests pass with the header stamp, held departures at the far egress ports, the release pipeline, the guaranteed credit kept while a port waits and the rate write that sets F to its issue cycle; each of 13 planted errors makes them fail | 54839e7, `make ci` (test-model) |
| Lateness in the scheduler reference | every case of section 9.4 within 20.5 us, among them the former 96 us case (k = 500 flow of 64-byte frames beside maximum frames, now 14.2 us) and the two credit-term cases (15.6 and 20.5 us); 256 stress variants of finding 6 all within 17.2 us | 9aa6caf, `make -C model figures`, `scheduler_runs --stress` |
| Held flows in the scheduler reference | 100 ms window within one frame with the hold bit at k = 100 and 250 beside an unheld flow that books the rest of the port, and at k = 500 with 1,522, 700 and 64-byte frames; no frame dropped on a fully booked port | 9aa6caf, `make -C model figures`, `scheduler_runs --held` |
| Murphi message model | passes, 6,139,760 states, 115 s; the release pipeline and the values of times are outside its boundary (murphi/README.rst) | 901c77a, `make model` |
| Murphi pipeline model | passes, 1,279,675 states, 7 s (limit 300 s), with the F written by every rate write and read by the next head update or re-time; the one-credit variant 303,902 states; 14 planted variants caught | 901c77a, `make model` |
| Release pipeline | the independent scheduler bench passes every case unchanged, release_burst and random_idle_seed_1, 2 and 5 among them; N heads at one boundary reach their deadline calendars within N + 12 cycles (spec section 4.8) | 1376584, `make test-units` |
| Unit benches | 13 benches pass, among them independent benches of the host (with receive clocks at 75, 50, 25 and 2.5 MHz), line, port, egress port and scheduler units (with the counters read in each of the first 16 cycles after a reset) | 54839e7, `make ci` (test-units) |
| Top-level cases | 42 cases, 41 pass against the model with every header's stamp checked and 1 is a listed miss (below); worst lateness of a passing case 21.35 us. Among them: admissions judged by the model in issue order next to a refill, every register read after a core reset and a `reset_n` pulse, RX_ER on preamble bytes after one idle cycle and more, a PHY relinked at 100 Mb/s, rate writes on waiting heads with the check that no later deadline precedes the write, eight held-flow cases and two sustained receive FIFO overflows | 837c9fd, `make test-top` |
| CI on a clean clone | `make ci` passed its 11 stages (lint, constraints with the pin pull table and the pull check's self-test, flow settings, hold and crossing self-tests, model tests, 13 unit benches, 41 top-level cases, synthesis and packing, planted faults, four-state run) with four jobs in 5 min 42 s; `.ci/run` on a clean clone of cc52b88 printed "ci: 11 stages, 11 passed, 0 failed, 0 not run" in 231 s | 54839e7, `make ci JOBS=4`; cc52b88, `.ci/run` |
| Lost frames | every frame lost to a full receive FIFO and every lost status boundary is counted per port and can raise the interrupt, and unexpected grants and fills are counted; the ingress finds the next boundary without a reset | e73dd1f, tests/cases/top_lost_*.txt |
| Line coverage | 5,149 of 5,326 RTL lines (96.68 %) covered by the top-level cases, each of the 72 uncovered blocks explained (spec section 13.5) | 1708ed7, `make coverage` |
| Netlist smoke test | top_basic passes on the synthesized netlist with the installed cell models, 1,180,526 evaluations in lockstep with the RTL | 69d89a4 (the RTL of fd54717), `make netlist-smoke` |
| Four-state run | Icarus from power-up through a reset of each domain: no control output unknown; a planted register without reset is found; part of CI | 54839e7, `make ci` (four-state) |
| Planted faults | 6 drawn faults (4 RTL, 1 LPF, 1 synthesis setting), each caught by its check | 54839e7, `make ci` (faults) |
| Hold | the hold bound is 0.315 ns on every clock of every seed | fd54717, `make pnr-seeds`, runs/2026-12-23-pnr10 |
| Clock crossings | all crossings of `constraints/crossings.txt` within their bounds on four seeds, `rx_lost` included, none unlisted; worst slack 0.965 ns (SRAM drive enable, seed 4) | fd54717, `make pnr-seeds`, runs/2026-12-23-pnr10 |
| Pin pulls | the PULLMODE of every LVCMOS pin in the routed configuration equals the LPF on four seeds (161 pins); `host_irq_n` and `spi_miso` have no pull; the check fails on both in the configuration of the former LPF | fd54717 and 7e6c25e, runs/2026-12-23-pnr10 |
| Interface budgets | every budget of spec section 10 has a positive slack with the worse of the routed and assumed FPGA figures, the smallest 0.10 ns; the I/O timing report passes on the four seeds of fd54717 | 3ef3b06, runs/2026-12-21-crossings; runs/2026-12-23-pnr10 |
| Pins | 185 pins placed, every ball checked against the Trellis database | 72f6a53, `make check-constraints` |
| Full-length runs, met items | long-window passes at k = 2, 10, 100, 250 and 500 (window errors -656 to +886, -196 to +1,346, -418 to +1,124, -274 to +1,268 and -548 to +994 bytes, the same as the reference model; the hold bit set at k = 100 to 500); long-egress-offset passes (no growth with the far end 9.2 ppm fast, peak 384 words; 190.8 ns/ms against 190.0 expected at 200 ppm); long-port-starvation passes 11 of 12 items, the aligned arrangement at 13.56 us for the k = 500 flow; long-hold-loaded passes its counters, offset (spread 0.024 us) and window (-548 to +994 bytes) items and its HOLD_DELAY control; long-hold-mix passes its counters and offset (12.22 us beside the k = 50 flow against 12.44 us) | 837c9fd, `make long-*` |
| Out of context, other units | ingress 180.1, 177.9, 187.0 MHz; encapsulator 173.6, 183.8, 184.3 MHz; demapper 187.4 MHz (seed 1); MAC receiver 211.6, 210.8, 211.5 MHz; against 167 MHz | 450b29f, 71a724f, 559bd35, 446bde3, spec section 9.9 |

### Open

| Item | State | Where |
| --- | --- | --- |
| Every clock at grade 8 | not met: core_clk 111.53, 82.06, 112.99 and 116.33 MHz on seeds 1 to 4 of the tenth run, limited by the scheduler's deadline calendar candidate choice (185 of 246 endpoints after 7.6 ns on seed 4); every other clock is met on every seed. Seed 1 of the ninth run's RTL gives 104.69 MHz | fd54717, `make pnr-seeds`, runs/2026-12-23-pnr10 |
| Grade 7 | core_clk 92.80 MHz on seed 1; every other clock met; seeds 2 to 4 not run | fd54717, runs/2026-12-23-pnr10 |
| Scheduler out of context | the scheduler with the release pipeline reaches 118.8 to 132.4 MHz against 167 MHz in the runs of its development on versions close to 1376584 | flow/ooc_sched.sh, spec section 9.7 |
| Flow state engine out of context | 170.68, 181.00 and 165.95 MHz on seeds 1 to 3, and 158.13 MHz on seed 8 of nine; the engine of 7e6c25e also missed on two of nine seeds | f68606e, flow/ooc_fse.sh, spec section 9.9 |
| Egress port out of context | 160.2 and 165.5 MHz against 167 MHz, the third seed not routed in 20 minutes | 559bd35, flow/ooc_egress.sh |
| Use of the device | 174 DP16KD of 208 and 61,998 TRELLIS_COMB after packing, above the requirements' estimates of 136 EBR and about 50,400 LUTs | fd54717, runs/2026-12-23-pnr10 |
| Full-length runs, missed items | the k = 494 window -3,206 to +1,420 bytes against the model's -1,664 to +1,420 (one frame fewer in the card's worst window, not analysed); long_port_starvation_repeated, port 0: 32.50 us against 28.81 us, where the reference model with the credit rule below keeps every frame early; long_hold_mix window of the k = 450 flow -2,652 to +1,974 bytes, as section 13.4 derives | 837c9fd, `make long-*`, tests/known_misses.txt |
| Re-time against a grant stream | top_cov_retime_crossing: a re-time of a head that the release walk has just read waits 238 cycles for its unlink while 40 released heads are granted, and the flow is granted from its earlier entry; section 4.8 gives 15 to 25 cycles. Not analysed | 5446818, tests/known_misses.txt |
| 100 ms window, pairs that miss with no spread | 1,864 pairs of k and L are more than one frame short in the worst phase even with steady departures (k = 494 with 1,522-byte frames 1,664 bytes short) | model/window_scan.txt, spec section 9.5 |
| Held flows beyond the stay rule | a held flow at k = 50 beside a held flow at k = 450 exceeds the 32 KiB buffer by 1.5 KB in the worst coincidence of bursts; reclaiming space frame by frame would lift the limit | spec sections 6.3 and 9.7 |
| Port arbiter rule in the RTL | the lateness bound of section 9.4 assumes the guaranteed credit kept up to 4,626 bytes while a port waits, which only the reference model has; the RTL holds 1,542 bytes, with which the reference leaves frames of section 9.4 up to 205 us late | doc/spec.rst sections 9.4 and 9.7 |
| Limitations found by reading | a dropped short-gap frame carrying 0x55 and later 0xD5 can start a false frame; `PLL_UNLOCK` is never seen for PLL A; a full discard and an overrun in one cycle count once; an unexplained frame after lane slips in a trial case | doc/spec.rst section 9.8 |
| Global clock skew | nextpnr's device data has no spine and tap skew; the 0.315 ns hold bound is the margin left for it | doc/spec.rst section 13.3 |
| SRAM read capture | the capture at 45 phase steps lies 0.30 ns before the centre of the read window; 47 steps would centre it, not changed | doc/spec.rst section 10.5 |

Every layout so far has been a full place and route; there are no ECO
scripts or patches. The specification lists every figure not met in section
9.7 and the known limitations in section 9.8.
