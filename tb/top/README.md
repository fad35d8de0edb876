<!-- =========================================================================
     README.md : top-level testbench models, checks and cases
     ========================================================================= -->

# Top-Level Testbench

The testbench runs `mapper_top` in Verilator with timing, on behavioural
models of the ECP5 primitives in `tb/prims/`, and drives only its pins. A C++
harness holds one model per interface and compares what the card does with
the reference model in `model/`. Each case runs in its own process, prints
one line and stops at the first mismatch. The last line of a run is
"N passed, N failed".

## 1 Bus Models

The models on the pins are listed in the following table.

| Model | Pins | Behaviour |
|---|---|---|
| `RgmiiPhy` (4) | `rgmii_*` | receive clock at 125 MHz with an offset and a drift, held within +/-100 ppm, or at 25 or 2.5 MHz with one nibble per cycle on both edges, data leading RXC by the PHY's 2 ns; frames at least 12 bytes apart, or a set number of idle RXC cycles behind the frame before, with 0 to 64 preamble bytes and RX_ER on one of them; transmit side sampled 2 ns after each TXC edge, preamble, SFD and 12-byte gap checked |
| `SramModel` | `sram_*` | 1M x 72 pipelined no-bus-latency part: write data taken and read data valid at the second edge after the command, setup 1.5 ns, hold 0.5 ns, clock to output 4.0 ns, output hold 1.5 ns, output on and off 1.0 and 3.0 ns, FPGA clock to pad 4.0 ns and 0.5 ns flight each way, error injection |
| `FramerModel` | `line_*` | captures the line at the forwarded clock and deframes it with the reference model, loops it back with a delay, lane skew, clock loss and bit slips |
| `SpiHost` | `spi_*` | mode 0 at 10 MHz, the read and write frames of the datasheet |

The SRAM model fails the run on a setup or hold violation, on DQ driven from
both sides, on a write data phase without DQ driven, on a write to a word
outside every reservation that an admission has opened and its commit has
not yet closed, and on WE_N low at an edge whose command was launched while
the SRAM domain was in reset.

## 2 Checks

The harness reads the admission, commit, grant and head interfaces and the
domain resets inside `mapper_top` (`top.vlt`). The comparisons are listed in
the following table.

| Check | Against |
|---|---|
| admission of each received frame, flow and length | the classifier tables as written over SPI |
| first two words written for each admitted frame | the received frame the admission stands for |
| policer cause of each admission at the card's admission time A | `FlowTable` given the same flow commands at their `FLOW_TIME`, and every commit, grant and admission in issue order (an admission's result arrives 10 cycles after its issue, so the other events wait for it) |
| release and deadline of each head update | `FlowTable` head timing |
| deadline D of each head update or re-time issued after an accepted rate write of its flow | at least (L + 20) x T(k) after the write's `FLOW_TIME`, with k of the write and T(k) from the formula of datasheet section 4.7 |
| refusal cause of each flow command | `FlowTable` command rules |
| each frame on the line output: flow, sequence, errored flag, bytes | the admitted frames of the flow in order, bytes not compared for an errored frame |
| each frame at an egress port: bytes, FCS inverted when errored | the frames of the flows routed to the port, in flow order |
| line alarm within 100 us of a line fault, line in frame at the end | the requirements' recovery bound |
| lateness of each frame, deframing cycle minus the card's D | 50 us, which the deframing delay of up to one line frame counts against, plus the length of an SRAM reset for a frame in the card when that reset ends |
| `UNEXPECTED_GRANTS`, `UNEXPECTED_FILLS` and `BOUNDARY_ERRORS` of every port at the end | zero |
| frames received on a port given in a `loss` line | admitted or counted once: received = `GOOD_FRAMES` + `FIFO_OVERFLOWS` + `FIFO_LOST`, admission requests = `GOOD_FRAMES` - `UNCLASSIFIED` |
| BIP-8, header and sequence errors on the line output, RDI | none, RDI only during and just after a line alarm |
| start of each frame of a held flow at the egress pins | its playout time (section 2.1) |

The rate write check holds without the reference model. A head reaches the
head interface 10 cycles after its issue cycle, so a head seen in the 10
cycles after the write was issued before it and is not held to the bound. A
configuration write of the flow ends the check until its next rate write. A
grant within 128 cycles of a re-time may still take the scheduler entry
that the re-time replaces (datasheet section 4.7). When the low 24 bits of
D offered with such a grant match the earlier head and not the re-time, the
frame's stamp and lateness are judged against the earlier D.

### 2.1 Held frames

For every frame of a held flow the harness takes the line word that carries
the header's first bit on the line pins (Ts, in core cycles), the stamp of
the header and HOLD_DELAY (H), and the start of the frame at its egress
pins. In a line loopback the received time of the header is Ts plus a
constant, so the start minus Ts + 4 x stamp + H is one offset for every
frame of a line epoch (between realignments and core resets). A frame
committed before a line loss keeps its due time and belongs to the epoch of
its header. The offset is the smallest of the frames that found their port
idle for 2,000 cycles before them (or, if none did, of those not started
right behind another frame), and every frame must start within 12 cycles of
it, the 0.1 us that the datasheet allows the sender time jitter and the
stamp floor together.

A frame may start later only while its port was still sending the frame
before it or in its 12-byte gap. When that frame has no hold bit and started
after the held frame had arrived, the held frame may be 32 byte times past
the 12 cycles. It may be later still only if the frame ahead had waited
1,542 byte times from its last line word to its start (it may have been
passed over for that long), or if it joined its flow's still bound held
queue and its last line word came before the held frame's playout time
(it was due first). A frame ahead whose queue is not clear from the pins
(its flow's previous held frame left within 400 cycles of its last line
word) is not judged.

A case can make a flow strict, so that every one of its frames must meet
the offset. Frames whose header met a write of the flow's hold bit and
frames that may have arrived after their playout time (their start within
400 cycles of their last line word) are not judged. The common offset
itself covers the line loop, the receive path to sender_now (under 0.5 us in
the datasheet's delay budget) and the port's own delay, and must lie between
0 and 125 cycles (1 us). A frame with the out-of-range stamp must start
within 800 cycles of its last line word unless its port was busy. The case
line gives the worst start after the playout time, in total and on an idle
port, and the number of held frames that left after a line loss began.

A frame is classified with the tables at its end, or with a table written
within 20 us of its end, and the words written for it then settle which frame
it was. A frame may be missing at an egress port only if it left on the line
within 40 us of a line alarm, or was cut by a core reset. After a core reset the expectations are cleared and
the configuration is written again. After an SRAM reset or an uncorrectable
descriptor, a flow is followed by what it sends on the line until a clear
stopped command. The fill that stops a flow is seen when the engine takes it,
so a head update of that flow that leaves within 16 cycles after it was
issued before the fill and is not checked. A frame of a port given in a
`loss` line may be missing, since the port can lose frames in its receive
FIFO.

## 3 Cases

A case file in `tests/cases/top_*.txt` uses the model's `flow`, `rate`,
`route`, `clear` and `run` commands and the commands in the following table.
Times are core cycles after the configuration has been written. The `hold=1`
option of a `flow` or `route` line sets the hold bit [2] of the flow's
`FLOW_PORT_DATA` entry.

| Command | Meaning |
|---|---|
| `untagged P flow=F` or `map=M` | untagged entry of port P |
| `vlan P vid=V flow=F` or `map=M` | VLAN table entry |
| `dscp M dscp=D flow=F` | DSCP map entry |
| `send P at=T length=L [count=N] [gap=G] [pace=K] [vid=V] [dscp=D] [ipv6=1] [error=fcs,runt,oversize,rx_er]` | frames into port P, G cycles apart, or with `pace` at the contract of K steps less the 10 ppm margin |
| `phy P ppm=X [drift=Y]` | receive clock offset and drift in ppm per ms |
| `reference ppm=X` | reference clock offset |
| `sram pad=PS` | FPGA clock to pad on the SRAM pins, 2,500 (fast) to 4,000 (slow, the default) |
| `line [delay=PS] skew=a,b,c,d,e` | loop delay and lane skew in bits |
| `line_fault at=T kind=clock length=C` or `kind=slip lane=L` | line faults |
| `reset at=T domain=core,sram,rx0..rx3,line [length=C]` | soft reset of one domain, which may overlap the resets of others |
| `sram_error at=T target=data,descriptor bits=1,2` | bit errors in the next stored word of that kind |
| `drain C` | cycles allowed for the card to empty after the run |
| `register A [at_least=N]` or `mask=M value=V` | register read at the end of the case, and recorded; a case that has already failed still reads and records it |
| `loss P [at_least=N] [account=0]` | frames of port P may be lost in its receive FIFO; at the end every frame received on P is held to the count above, and `FIFO_LOST` of P must be at least N (`account=0` leaves out the count, for a port that is reset) |
| `sample A every=C [at=T] [clear=1]` | register read every C cycles up to the end of the run, with a write of zero after each read when `clear` is set |
| `write A value=V [at=T]` | register write at T, for registers that the scoreboard does not follow |
| `far flow=F port=P [k=K] [length=L] [ppm=X] [at=T]` | the line input carries a far card instead of the loopback (section 4) |
| `hold F [value=0,1] [strict=1]` or `hold F at=T value=0,1` | hold bit of flow F in the flow-to-port table, at the configuration or written at T |
| `hold_delay H [judge=0]` | HOLD_DELAY written at the configuration (default 6,500, not written); with `judge=0` the held frames' starts are not judged, for a control run whose frames all arrive after their playout times |
| `phy_frame P at=T` or `idle=N`, `length=L [preamble=B] [preamble_error=I] [vid=V] [dscp=D]` | one frame into port P, at T, or exactly N idle RXC cycles (at least one) after the last data byte of the frame before it on P, with B bytes of 0x55 before the SFD (default 7, at most 64) and RX_ER on the I-th of them |
| `phy_link P speed=S at=T` | RXC of port P at 25 MHz (S = 100) or 2.5 MHz (S = 10) from the first idle cycle after T, with every later frame in the 10/100 form, one nibble per RXC cycle, low nibble first, driven on both edges |
| `check A value=V [mask=M] at=T` | register read at T, which fails the case when the value under the mask (default all ones) differs from V |
| `check A value=V [mask=M] reset=N[,N...]` | the same read after each listed core reset, counted from 1 over soft resets and `reset_n` pulses |
| `reset_pin at=T [width=W]` | `reset_n` held low for W ns (default 500), from the first moment at or after T with no SPI access in progress |

The reads of `check` lines with `reset=` start once the core has left
reset, `ID` reads 16'h4D41_5043 and `RESET_STATUS` reads zero, and end
before the bench writes the configuration again. The case fails if that
takes more than 500 us, and every mismatch of one reset is given in one
failure. A `check` line that is never read, because its time or its reset
does not come, fails the case. After a `reset_n` pulse the card's time starts again from zero.
The bench's own count then moves on to the next multiple of 2^32, so that
its low 32 bits stay the card's time and the times of the case run on
across the pulse.

Flow commands with a time are issued one at a time, each after the
previous one has been read back, so a command can start later than its
time. A rate write takes four SPI accesses and a `FLOW_TIME` read, about
31 us, and a configuration write about 48 us.

Every offset in ppm scales a period by 1 + X x 10^-6, so a negative offset is
a fast clock. Frames given to one port by several `send` and timed
`phy_frame` lines are sent in time order, each at least 12 byte times after
the one before. A `phy_frame` line with `idle` follows the last frame that
the lines above it gave to the port (the last of a `send` with `count`),
which is sent with everything that follows it in this way, so the gaps
between them are exact.

The scoreboard expects no admission of a frame sent with an error, of a
frame whose SFD falls in the second or third RXC cycle after the last data
byte of the frame before it (datasheet section 4.1), or of a frame sent at
10 or 100 Mb/s (datasheet section 2.3). A case checks their counts with
`register` lines.

When a receive domain leaves reset, its PHY starts a frame at the next byte,
and when the core leaves reset every PHY does, so the first cycle after each
reset meets traffic.

## 4 Far End

With `far`, the framer model no longer loops the line back. The reference
model's card (`model/src/card.*`) builds the line of a far card that sends
one flow F at k steps (default 500) towards port P, offered frames of L bytes
back to back at the far card's 1 Gb/s from T cycles after the traffic start to
the end of the run. The far card counts its own clock, whose period is 8 ns
scaled by its offset, and its line words are driven onto `line_rx_*` with the
forwarded clock half a unit interval after each data transition. Each frame
it sends is expected at the port that the card's flow-to-port table gives
for F, byte for byte and in order. The card's own line output is still
captured and checked.

## 5 Measurements

Lateness is taken when the framer has deframed a frame, and again at the
line pins, dated from the position of the frame's last payload word in its
line frame. The case line gives the worst of both.

With `-r DIRECTORY`, each case writes `DIRECTORY/NAME.rec`, one line per
event, with times in ps of simulated time. The lines are listed in the
following table.

| Line | Fields |
|---|---|
| `start` | time and core cycle of the traffic start |
| `line` | time of deframing, flow, destination port, lateness at deframing and at the line pins in core cycles, deadline D as a core cycle |
| `drop` | time the frame's end left the egress port, port, flow, length |
| `far` | time the far card's frame ended on the line input, flow, length |
| `sample` | time of the read, register address, value |
| `register` | the same for a read at the end of the case |
| `check` | the same for the read of a `check` line |
| `end` | time, `pass` or `fail`, the case line or the first failure |

The full-length runs use these records (section 7).

## 6 Running

```
make -C tb/top ci          # primitive check, bus model self-test, generated cases, every case
make -C tb/top cases JOBS=4
build/model/top/obj/top_tb -j 4 tests/cases/top_basic.txt
build/model/top/obj/top_tb -r build/records tests/cases/long_egress_offset_spec.txt
```

The build fails while a module that `mapper_top` instantiates is missing.
`OVERRIDES` names files that replace the `rtl/` files of the same name, and
`VEXTRA` adds Verilator options. With `VEXTRA=--coverage-line` the bench
takes `-c DIRECTORY`, and each case writes its line coverage counts to
`DIRECTORY/NAME.dat` (`make coverage`).

## 7 Full-Length Runs

`long/run.py TARGET BUILD` builds the bench in `BUILD/top`, fails if the case
files differ from what `long/make_cases.py` writes, runs the target's cases in
parallel with their records in `BUILD/TARGET` and evaluates the records. It
prints one line per measured item and ends with `TARGET: PASS` or
`TARGET: FAIL`. A case that fails on the bench, times out, crashes or leaves
a record without its `end` line fails the target, and so does a record
without an expected register read or with a different number of frames of
the measured flow on the line and at its port. `--from DIRECTORY` evaluates
the records of an earlier run, and `--only NAMES` runs a subset of the
target's cases. The targets are listed in the following table.

| Target | Cases | Processes | Measured | Passes when |
|---|---|---|---|---|
| `long-port-starvation` | `long_port_starvation_aligned`, `_together`, `_port2_first`, `_repeated` | 4 | lateness of every frame at the line pins, per destination port | no frame is later than 28.81 us, the bound of datasheet section 9.4 |
| `long-egress-offset` | `long_egress_offset_spec`, `_finding` | 2 | stay of each far frame in the egress buffer and its fitted slope, mean departure spacing, peak of `HIGH_WATER` of port 1 | the first shows no growth above three standard errors, departures slower than the MAC's drain and no peak above 964 words, the second shows the expected growth within 25 % |
| `long-window` | `long_window_k2`, `_k10`, `_k100`, `_k250`, `_k500`, `_k494` | 3 | layer 1 bytes of flow 0 per 100 ms window at egress port 0 | the error stays within +/-1,542 bytes |
| `long-hold-loaded` | `long_hold_loaded`, `_short` | 2 | held-queue counters of port 1, departure offsets and windows of the held k = 500 flow | datasheet section 13.4 |
| `long-hold-mix` | `long_hold_mix` | 1 | held-queue counters of port 0, departure offsets and windows of the held k = 450 flow | datasheet section 13.4 |

Every case except the egress offset pair is also run on the reference
model's card simulation (`long/model_case.cpp`, built against the model
library), which takes each `send` line as admissions 8 + L + 48 cycles after
the frame's first byte. Its lines start with `model` and give the worst
lateness per port at the line and, for a measured flow, the window error and
departure offsets, so that the card's figures stand beside the model's for
the same traffic, with the hold bits of the case.

### 7.1 Port starvation

The case of review finding 6 has 500 flows at k = 1 with 1,522-byte frames
towards port 0, 240 at k = 1 with 1,482-byte frames towards port 2 and one at
k = 500 towards port 1. The k = 500 client sends back to back on ingress
port 3 from the start, on a PHY clock 10 ppm slow. The slow flows come
tagged on ingress ports 0 to 2 at 1 Gb/s each, so their first frames, 1.13 MB
of layer 1 bytes, take 3.0 ms to arrive and cannot be eligible at once by
arrival alone. The four cases arrange them as follows.

* `aligned` puts every slow head's eligible time on one cycle T0. Each slow
  flow first sends a frame whose length (745 to 1,231 bytes) places its
  deadline A + (L + 20) x T(1) on T0, which becomes the flow's F. Its
  1,482 or 1,522-byte frame arrives before T0 and becomes head with
  E = max(F, A) = T0, so all 740 heads are eligible within about one
  calendar granule, as in the finding. Two more frames per flow follow one
  and two contract periods after T0.
* `together` sends the first frames of port 0's flows on ingress ports 0 and 1
  and those of port 2's on ingress port 2, so both sets of heads arrive in the
  same 3.0 ms, and their deadlines spread with their arrivals.
* `port2_first` sends the flows of port 2 first on every ingress port.
* `repeated` aligns as `aligned`, with 1,522-byte frames on both slow ports,
  and sends each later frame of a slow flow so that it arrives before the
  flow's F. Every head then becomes head with E = F, so all 740 heads fall in
  one granule with one deadline in each of nine contract periods.

In `together` and `port2_first`, each slow flow sends three frames one
contract period apart. The configuration takes about 55 ms of simulated time
and the traffic 22 to 27 ms, and 62 ms in `repeated`.

### 7.2 Egress offset

Both ends of a loopback share the card's clocks, so a far card with its own
clock is simulated by the reference model (section 4). The far card sends
one flow at k = 500 of 1,522-byte frames, offered at its own 1 Gb/s, so its
cap bucket sets the rate, towards port 1. In `spec` the card's reference is
4.6 ppm slow and the far clock 4.6 ppm fast, the worst case of the assumed
oscillators. In `finding` they are 100 ppm slow and 100 ppm fast, the case of
the review finding, which gains 190 ppm of 1 Gb/s, 2.94 words per ms of the
card's core time. `HIGH_WATER` is read and restarted every 100 us for 40 ms.

The egress buffer reclaims whole frames, so its level moves in steps of 192
words, more than the finding's case gains in 40 ms. The run therefore pairs
each frame's end on the line input (`far`) with its end at the egress MAC
(`drop`) and fits a straight line to this stay from the second millisecond
on. In `finding` the stay grows at the far end's gain. The far card's
arrivals are bunched by up to 10 us, so the fit resolves about 11 ppm
(three standard errors) in 39 ms. In `spec` the mean spacing of the
departures, fitted over the same time, shows how much slower than the MAC's
L + 20 byte times per frame the far end sends. A buffer that gained would
send back to back at exactly that spacing, as `finding` does. The spacing
resolves about 0.02 ppm, but it rests on the few times the MAC finds the
buffer empty (four gaps of 8 to 16 ns after the first millisecond on
e2066a1), so it shows that the far end is slower, not by exactly how much.
The far end follows the reference model's shaper, so the card's own cap
bucket rate is not part of this run.

### 7.3 Delivered rate over 100 ms

Flow 0 runs at k steps on ingress port 0, paced at its contract less the
10 ppm margin, with 1,522-byte frames and the recommended release window.
Flow 1 at 500 - k shares egress port 0, flow 2 at k = 500 goes to port 1 and
flow 3 at k = 240 to port 2, so the line is fully booked. Flows 1 to 3 are
offered 1 Gb/s in turns of 30 ms on and 30 ms off, which makes windows that
open quiet and close loaded as well as the reverse, since 100 ms is not a
multiple of the 60 ms period. The run offers traffic for 250 ms, so every
window of datasheet section 9.5 that starts in the first 150 ms is counted,
which includes two that do not overlap. From k = 50 upwards flow 0 has the
hold bit, as the host rule of datasheet section 6.3 asks. Windows end no
later than the flow's last departure, because the client stops a little
before the run does. The case at k = 494 is a rate at which a window cannot
hold its contract to within one frame in every phase (datasheet section
13.4).

### 7.4 Held departures

`long_hold_loaded` loads the sender of a held k = 500 flow (flow 740, egress
port 1) with the slow flows of `repeated`, one slow port per ingress port, so
that each slow port's heads fall in one granule in each of 25 contract
periods while the k = 500 flow runs. The traffic lasts 160 ms. The flow's
frames must all leave from a held queue, none late, at a steady offset from
D, and its windows must hold. `long_hold_loaded_short` runs three periods
with `HOLD_DELAY` set to 0, so every frame that is not early is late, and it
must show a nonzero `HELD_LATE` and a spread of offsets.

`long_hold_mix` puts a held k = 450 flow (flow 0, paced at its contract) and
a held k = 50 flow (flow 1) on egress port 0. Flow 1 wakes from idle every
512,345 cycles with six frames at its contract, which moves its phase against
flow 0 by about 53 cycles each time. Flows 2 and 3 load the line as in the
window cases for 250 ms. The frames of flow 0 are split into those with no
frame of flow 1 sent in the preceding 15,420 cycles and the rest.
