<!-- =========================================================================
     README.md : reference model build, use and case files
     ========================================================================= -->

# Reference Model

The reference model is the bit-exact statement of the card's format in C++17.
It is built as a library (`libmapper_model.a`) that the top-level testbench
links, a command-line tool that turns a traffic case into expected outputs,
and a program that measures the scheduler's lateness and delivered rate.

## 1 Contents

The library is made of the units in the following table.

| File | Contents |
|---|---|
| `src/rates.*` | T(k), I(k), port bucket fill, minimum burst, recommended release window |
| `src/flow_state.*` | flow records, policer, head timing (E, D, F, R), host commands and their refusals |
| `src/scheduler.*` | eligibility and deadline calendars, guaranteed and cap buckets, two-level arbiter |
| `src/encapsulator.*` | header word and its CRC-16, per-flow sequence numbers, frame words |
| `src/line_format.*` | line frame, overhead, BIP-8, 64 to 20-bit gearbox, deframer with lane alignment and deskew |
| `src/demapper.*` | delineation from the FHO, header checks, drop-direction frames with the FCS inverted when errored |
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

## 2 Build and Run

Every output goes to `$(BUILD)`, which is `../build/model` unless given.

```
make -C model            # library, tool, tests and scheduler runs
make -C model test       # unit tests, last line "N passed, N failed"
make -C model planted    # each planted error must make the tests fail
make -C model figures    # lateness and window figures, a few minutes
build/model/mapper_model [--line] [--bytes] tests/cases/model_basic.txt
```

`make planted` rebuilds the tests once for each of `PLANT_ERROR_TIME` (T(k)
one unit high), `PLANT_ERROR_CRC` (header CRC seeded with zero),
`PLANT_ERROR_PARITY` (BIP-8 over nibbles), `PLANT_ERROR_POLICER` (conform
test one byte lenient) and `PLANT_ERROR_STALE` (no clamp of a stale F), and
fails unless every one of them makes the tests fail.

`make figures` exits with a non-zero status while any case misses its
target with the arbiter as the format states it. The other two arbiter
columns are settings under study (a cap bucket of two maximum frames, and
grants limited to 384 words not started instead of two frames).

## 3 Case Files

A case file holds one command per line, and `#` starts a comment. Times are
core cycles. An admission cycle must be odd, because refills own the even
cycles.

| Command | Meaning |
|---|---|
| `flow F port=P k=K [burst=B] [window=W] [base=N] [size=N] [enable=0] [at=T]` | configuration write; W defaults to the recommended window |
| `rate F k=K at=T` | rate write |
| `stop F at=T` | descriptor error: the flow stops and discards its frames |
| `clear F at=T` | clear stopped |
| `route F port=P [enable=0] at=T` | far-end flow-to-port entry |
| `burst F bytes=B at=T`, `level F bytes=N at=T` | direct writes, model only |
| `frame T F L [errored=1] [seed=S]` | one admission of a frame of L bytes |
| `frames flow=F length=L start=T gap=G count=N` | N admissions G cycles apart |
| `timing name=value ...` | latencies of the card simulation |
| `run T` | simulate up to cycle T (required) |

An unknown command or option, a missing field or a value out of range stops
the tool with the file name and line.

The tool prints one `host` line per command with its refusal cause, one
`admit` line per admission with its cause, one `line` line per frame sent
with its header, grant, line times, deadline and lateness, one `drop` line per
frame delivered at the far end, and a `summary` line. With `--line` it also
prints every 20-bit line word and checks that the deframed drop output equals
the frames sent, exiting with status 1 on any mismatch.
