<!-- =========================================================================
     README.md : reference model build, use and case files
     ========================================================================= -->

# Reference Model

The reference model is the bit-exact statement of the card's format in C++17.
It is built as a library (`libmapper_model.a`) that the top-level testbench
links, a command-line tool that turns a traffic case into expected outputs,
a program that measures the scheduler's lateness and delivered rate, and a
scan of the rate and length pairs that miss the 100 ms window with no spread.

## 1 Contents

The library is made of the units in the following table.

| File | Contents |
|---|---|
| `src/rates.*` | T(k), I(k), port bucket fill, minimum burst, recommended release window |
| `src/flow_state.*` | flow records, policer, head timing (E, D, F, R), host commands and their refusals |
| `src/scheduler.*` | eligibility and deadline calendars, release pipeline, guaranteed and cap buckets, two-level arbiter |
| `src/encapsulator.*` | header word and its CRC-16, stamp, per-flow sequence numbers, frame words |
| `src/line_format.*` | line frame, overhead, BIP-8, 64 to 20-bit gearbox, deframer with lane alignment and deskew |
| `src/demapper.*` | delineation from the FHO, header checks and position, drop-direction frames with the FCS inverted when errored |
| `src/egress.*` | received time and playout time, egress buffer with its shared and held queues, selection rule |
| `src/ethernet.*` | Ethernet FCS and the deterministic frame contents used by the cases |
| `src/card.*` | event simulation of the add path, the line loopback and the far-end egress MACs |
| `src/measure.*` | line lateness and the 100 ms window error |
| `src/scenarios.*` | constructed worst cases for lateness and window runs |
| `src/traffic.*` | reader of the case files in `tests/cases/` |

The policer, the flow record arithmetic, the header, the line frame and the
drop-direction bytes are exact. The card simulation adds timing that the
format leaves to the implementation, so its grant order and departure times
are a reference for the bounds and not a cycle match of the RTL. The
testbench therefore compares policer decisions in admission order, the frames
of each flow in sequence order and the frames of each egress port per flow.

The card simulation releases the heads of an opened granule one per cycle,
the first 76 cycles after the boundary, which is the slowest the release
bound of 1,100 cycles for 1,024 heads allows. Its far end is the same card:
sender_now is the core time less the line delay, exactly, so the jitter of
the line receive FIFO is not modelled, and line_ok stays high.

The egress port follows the selection rule of the format: a due held head
first, then the shared head if no held head falls due within Ls + 32 byte
times or if it has been passed over for 1,542 byte times (the deferral
limit). A held head with a barrier is neither due nor looked ahead at. A
held frame's due time is fixed at its commit in the port's own time, so a
later jump of sender_now does not move it, and the port has no line_ok
input. `CardTiming::deferral_limit = -1` gives the rule without the limit,
which the tests use to show the starving it causes. The far end's per-flow
barrier bit changes only with a frame written into a buffer. The `Demapper`
class has no egress buffer and counts every complete frame of an enabled
flow as written.

## 2 Header Stamp in the Testbench

The header carries the sequence number in bits [48:37] (12 bits, so every
sequence count wraps at 4,096), the errored flag in bit 49 and the stamp in
bits [63:50], all under the CRC. `stamp_code(D, Ts)` gives the stamp from the
frame's deadline D and the core cycle Ts in which the transmitter forms the
line word carrying the header's first bit. Only the low 24 bits of D - Ts
count, so the full deadline from the head update (`hd_deadline`) can be
passed as it is. A bench that checks the line output exactly takes the steps
below.

1. D is the deadline of the head update that the frame was granted from,
   which the scoreboard already keeps for the lateness check.
2. The model's `Demapper` reports, with each deframed frame, the line frame n
   (counted from the first line frame after in-frame) and the payload word w
   of its header. `header_departure(C0 + 1,000 x n, w)` is Ts, where C0 is the
   core cycle in which the transmitter formed word 0 of line frame n = 0. C0
   is the core cycle of that word at the line pins less the transmitter's
   fixed output latency.
3. The expected stamp `stamp_code(D, Ts)` must equal `DropFrame::stamp`. A
   bench that also reads `pw_ready` can take Ts as the take cycle of the
   header plus one, and check that both ways agree for every header, which
   fixes the output latency once.

The unit test `card_pacing_and_loopback` does the same on the model's own
loopback, and `mapper_model --line` counts a stamp or position that disagrees
as a mismatch. `DropFrame` also carries what the demapper gives the egress
port with `eg_first`: `received` (Tr of the header), `hold`, `barrier`,
`stamp_ok` and `playout` (Tp with the demapper's `HOLD_DELAY`).

## 3 Build and Run

Every output goes to `$(BUILD)`, which is `../build/model` unless given.

```
make -C model            # library, tool, tests and scheduler runs
make -C model test       # unit tests, held-flow cases, window scan check
make -C model planted    # each planted error must make the tests fail
make -C model figures    # lateness and window figures, a few minutes
make -C model window-scan   # regenerates window_scan.txt
build/model/scheduler_runs --stress   # 256 variants of finding 6, 5 minutes
build/model/scheduler_runs --held     # held flows beside shared traffic, 1 s
build/model/mapper_model [--line] [--bytes] tests/cases/model_basic.txt
```

`make planted` rebuilds the tests once for each planted error, recompiling
only the sources that name it, and fails unless every one of them makes the
tests fail. The errors are `PLANT_ERROR_TIME` (T(k) one unit high),
`PLANT_ERROR_CRC` (header CRC seeded with zero), `PLANT_ERROR_PARITY` (BIP-8
over nibbles), `PLANT_ERROR_POLICER` (conform test one byte lenient),
`PLANT_ERROR_STALE` (no clamp of a stale F), `PLANT_ERROR_CREDIT` (guaranteed
credit held at one frame), `PLANT_ERROR_RELEASE` (the whole granule
released in one cycle), `PLANT_ERROR_STAMP` (stamp rounded towards zero),
`PLANT_ERROR_YIELD` (no look-ahead for the shared frame), `PLANT_ERROR_DEFER`
(pass-over time restarted at every decision), `PLANT_ERROR_LOCAL` (due time
taken from sender_now at every decision) and `PLANT_ERROR_BARRIER` (barrier
bit changed by every good header). `make -j3 test planted` takes about 65 s from an empty build folder.

`make test` also runs `scheduler_runs --held`, one held flow of maximum
frames beside an unheld flow on one port, whose failing cases are held
against `tests/known_misses.txt` (suite model-held), and checks the window
scan listing (suite window-scan).

`make figures` exits with a non-zero status while any case misses its
target under the rules of the format (on eae7b59, 14 of 84 cases miss, all
listed in section 9.7 of the datasheet). The lateness rows repeat each case
with the guaranteed credit held at one frame, and the window rows repeat each
held flow without the deferral limit, for comparison only.

## 4 Case Files

A case file holds one command per line, and `#` starts a comment. Times are
core cycles. An admission cycle must be odd, because refills own the even
cycles.

| Command | Meaning |
|---|---|
| `flow F port=P k=K [burst=B] [window=W] [base=N] [size=N] [enable=0] [hold=1] [at=T]` | configuration write, and the far-end entry with its hold bit; W defaults to the recommended window |
| `rate F k=K at=T` | rate write |
| `stop F at=T` | descriptor error: the flow stops and discards its frames |
| `clear F at=T` | clear stopped |
| `route F port=P [enable=0] [hold=1] at=T` | far-end flow-to-port entry |
| `burst F bytes=B at=T`, `level F bytes=N at=T` | direct writes, model only |
| `frame T F L [errored=1] [seed=S]` | one admission of a frame of L bytes |
| `frames flow=F length=L start=T gap=G count=N` | N admissions G cycles apart |
| `timing name=value ...` | latencies of the card simulation, `hold_delay` (H) and `receive_origin` (origin of the received time) |
| `run T` | simulate up to cycle T (required) |

An unknown command or option, a missing field or a value out of range stops
the tool with the file name and line.

The tool prints one `host` line per command with its refusal cause, one
`admit` line per admission with its cause, one `line` line per frame sent
with its header, grant, line times, deadline, lateness and stamp, one `drop`
line per frame delivered at the far end with its hold state, and a `summary`
line. Frames still held at the end of the run are not delivered. With `--line` it also
prints every 20-bit line word and checks that the deframed drop output equals
the frames sent, exiting with status 1 on any mismatch.
