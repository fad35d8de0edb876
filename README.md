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
| `make long-window` and the other `long-*` targets | full-length runs of the review findings on the top-level bench beside the reference model, 7 to 72 minutes each (doc/spec.rst section 13.4) |

A stage reruns only when the content of its inputs changes.

## Status

Every figure below names the commit and the run that produced it. Runs of the
full design are recorded under [runs/](runs/).

### Met

| Item | Figure | Commit and run |
| --- | --- | --- |
| Reference model | 65 unit tests pass with the header stamp, held departures at the far egress ports, the release pipeline and the guaranteed credit kept while a port waits; each of 13 planted errors makes them fail | 9aa6caf, `make -C model test planted` |
| Lateness in the scheduler reference | every case of section 9.4 within 20.5 us, among them the former 96 us case (k = 500 flow of 64-byte frames beside maximum frames, now 14.2 us) and the two credit-term cases (15.6 and 20.5 us); 256 stress variants of finding 6 all within 17.2 us | 9aa6caf, `make -C model figures`, `scheduler_runs --stress` |
| Held flows in the scheduler reference | 100 ms window within one frame with the hold bit at k = 100 and 250 beside an unheld flow that books the rest of the port, and at k = 500 with 1,522, 700 and 64-byte frames; no frame dropped on a fully booked port | 9aa6caf, `make -C model figures`, `scheduler_runs --held` |
| Murphi message model | passes, 6,139,760 states, 190 s; the release pipeline is outside its boundary (murphi/README.rst) | 42162c6, `make model` |
| Murphi pipeline model | passes, 991,866 states, 8 s (limit 300 s) | 42162c6, `make model` |
| Release pipeline | the independent scheduler bench passes every case unchanged, release_burst and random_idle_seed_1, 2 and 5 among them; N heads at one boundary reach their deadline calendars within N + 12 cycles (spec section 4.8) | 1376584, `make test-units` |
| Unit benches | 13 benches pass, among them independent benches of the host, line (with the stamp and sender time), port, egress port and scheduler units | 1376584, `make test-units` in a clean clone |
| Top-level cases | 28 cases pass against the model with every header's stamp checked, among them eight held-flow cases (R1, the wraps of R2, a stamp out of range, line loss, a reset of each domain, a hold-bit change under traffic and a fully booked port) and two sustained receive FIFO overflows in which every frame is admitted or counted once; worst lateness 1.5 to 20.4 us | 1376584, `make test-top` |
| CI on a clean clone | `make ci` passed its 11 stages (lint, constraints, flow settings, hold and crossing self-tests, model tests, 12 unit benches, 20 top-level cases, synthesis and packing, planted faults, four-state run) with four jobs on e5d7775; `.ci/run` counts the stages from their verdicts | e5d7775, `make ci JOBS=4` |
| Lost frames | every frame lost to a full receive FIFO and every lost status boundary is counted per port and can raise the interrupt, and unexpected grants and fills are counted; the ingress finds the next boundary without a reset | e73dd1f, tests/cases/top_lost_*.txt |
| Line coverage | 4,254 of 4,406 RTL lines (96.55 %) covered by the top-level cases, each uncovered block explained (spec section 13.5) | c2eddac, `make coverage` |
| Netlist smoke test | top_basic passes on the synthesized netlist with the installed cell models, in lockstep with the RTL | c2eddac, `make netlist-smoke`, runs/2026-12-22-release-checks |
| Four-state run | Icarus from power-up through a reset of each domain: no control output unknown; a planted register without reset is found; part of CI | 435f6c1, `make four-state` (19 minutes on a loaded machine) |
| Planted faults | 6 drawn faults (4 RTL, 1 LPF, 1 synthesis setting), each caught by its check | 630c10e, `make faults` |
| Clock crossings | all crossings of `constraints/crossings.txt` within their bounds, none unlisted; worst slack 1.81 ns | 3ef3b06 `make pnr SEED=1`, runs/2026-12-21-crossings |
| Interface budgets | every budget of spec section 10 has a positive slack with the worse of the routed and assumed FPGA figures, the smallest 0.10 ns | 3ef3b06, runs/2026-12-21-crossings |
| Pins | 185 pins placed, every ball checked against the Trellis database | 72f6a53, `make check-constraints` |
| Out of context, other units | flow state engine 177.21, 175.32, 169.92 MHz; ingress 180.1, 177.9, 187.0 MHz; encapsulator 173.6, 183.8, 184.3 MHz; demapper 187.4 MHz (seed 1); against 167 MHz | 95c27ae, 450b29f, 71a724f, 559bd35, spec section 9.9 |

### Open

| Item | State | Where |
| --- | --- | --- |
| Every clock at grade 8 | not met: core_clk 113.57, 90.95 and 103.63 MHz on seeds 2 to 4 of the ninth run, limited by the scheduler's deadline calendar candidate loads (289 of 328 endpoints after 7.6 ns on seed 4); seed 1 was still routing at hand-over; every other clock met on seeds 2 to 4, hold passed on seed 4. The eighth run (held queues, former scheduler) reached 115.90 to 121.97 MHz; the seventh (9ef0692) met every clock on seeds 1, 2 and 4 | d1b629f tree, `make pnr-seeds`, runs/2026-12-22-pnr9 and -pnr8 |
| Scheduler out of context | the scheduler with the release pipeline reaches 118.8 to 132.4 MHz against 167 MHz in the runs of its development on versions close to 1376584 | flow/ooc_sched.sh, spec section 9.7 |
| Egress port out of context | 160.2 and 165.5 MHz against 167 MHz, the third seed not routed in 20 minutes | 559bd35, flow/ooc_egress.sh |
| Use of the device | 174 DP16KD of 208 after synthesis, above the 136 of the requirements' estimate; 38,721 LUT4 and 8,583 CCU2C, above the estimate of about 50,400 LUTs | 1376584, `make synth` |
| Full-length runs on the final commit | started on aa7c346 (the RTL of 1376584) beside the ninth place and route; long-egress-offset timed out at 30 minutes per case under a machine load of about 22, and the other targets had not finished when the work was handed over. The figures of the listed misses for the long runs are those of 9ef0692, before the release pipeline and the held queues | tests/known_misses.txt, doc/spec.rst section 13.4 |
| 100 ms window, pairs that miss with no spread | 1,864 pairs of k and L are more than one frame short in the worst phase even with steady departures (k = 494 with 1,522-byte frames 1,664 bytes short) | model/window_scan.txt, spec section 9.5 |
| Held flows beyond the stay rule | a held flow at k = 50 beside a held flow at k = 450 exceeds the 32 KiB buffer by 1.5 KB in the worst coincidence of bursts; reclaiming space frame by frame would lift the limit | spec sections 6.3 and 9.7 |
| CI of the final commit | on 1376584 the unit benches (the line bench's demapper case over its 60 s limit on a machine loaded by the long runs) and the four-state stage (Icarus rejected the scheduler's declarations after their use) failed; both are corrected in 435f6c1, where the line and scheduler benches, the 28 top-level cases and the four-state run pass; the full CI run was not repeated | 1376584, `make ci JOBS=4`; 435f6c1, stages one by one |
| Line coverage, netlist smoke | not rerun after the release pipeline and the egress follow-up; the coverage list will need the new scheduler and egress lines | c2eddac |
| Port arbiter rule in the RTL | the guaranteed credit kept while a port waits (spec section 4.8) is in the reference model only; the RTL still holds the credit at one frame, with which the reference leaves frames of section 9.4 up to 205 us late | doc/spec.rst section 9.7 |
| Global clock skew | nextpnr's device data has no spine and tap skew; the 0.315 ns hold bound is the margin left for it | doc/spec.rst section 13.3 |
| Crossing check on other seeds and grade 7 | run on seed 1 of 3ef3b06 only; the lost-frame toggle has no routed figure | doc/spec.rst section 2.2 |
| SRAM read capture | the capture at 45 phase steps lies 0.30 ns before the centre of the read window; 47 steps would centre it, not changed | doc/spec.rst section 10.5 |
| Grade 7 | not run on the present design; 103.83 and 111.74 MHz on core_clk on 9ef0692 | runs/2026-12-21-pnr7 |

The specification lists every figure not met in section 9.7 and the known
limitations in section 9.8.
