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
| `RgmiiPhy` (4) | `rgmii_*` | receive clock at 125 MHz with an offset and a drift, held within +/-100 ppm, data leading RXC by the PHY's 2 ns; transmit side sampled 2 ns after each TXC edge, preamble, SFD and 12-byte gap checked |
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
| policer cause of each admission at the card's admission time A | `FlowTable` given the same flow commands at their `FLOW_TIME` |
| release and deadline of each head update | `FlowTable` head timing |
| refusal cause of each flow command | `FlowTable` command rules |
| each frame on the line output: flow, sequence, errored flag, bytes | the admitted frames of the flow in order, bytes not compared for an errored frame |
| each frame at an egress port: bytes, FCS inverted when errored | the frames of the flows routed to the port, in flow order |
| line alarm within 100 us of a line fault, line in frame at the end | the requirements' recovery bound |
| lateness of each frame, deframing cycle minus the card's D | 50 us, which the deframing delay of up to one line frame counts against |
| BIP-8, header and sequence errors on the line output, RDI | none, RDI only during and just after a line alarm |

A frame is classified with the tables at its end, or with a table written
within 20 us of its end, and the words written for it then settle which frame
it was. A frame may be missing at an egress port only if it left on the line
within 40 us of a line alarm, or was cut by a core reset. After a core reset the expectations are cleared and
the configuration is written again. After an SRAM reset or an uncorrectable
descriptor, a flow is followed by what it sends on the line until a clear
stopped command.

## 3 Cases

A case file in `tests/cases/top_*.txt` uses the model's `flow`, `rate`,
`route`, `clear` and `run` commands and the commands in the following table.
Times are core cycles after the configuration has been written.

| Command | Meaning |
|---|---|
| `untagged P flow=F` or `map=M` | untagged entry of port P |
| `vlan P vid=V flow=F` or `map=M` | VLAN table entry |
| `dscp M dscp=D flow=F` | DSCP map entry |
| `send P at=T length=L [count=N] [gap=G] [vid=V] [dscp=D] [ipv6=1] [error=fcs,runt,oversize,rx_er]` | frames into port P |
| `phy P ppm=X [drift=Y]` | receive clock offset and drift in ppm per ms |
| `reference ppm=X` | reference clock offset |
| `sram pad=PS` | FPGA clock to pad on the SRAM pins, 2,500 (fast) to 4,000 (slow, the default) |
| `line [delay=PS] skew=a,b,c,d,e` | loop delay and lane skew in bits |
| `line_fault at=T kind=clock length=C` or `kind=slip lane=L` | line faults |
| `reset at=T domain=core,sram,rx0..rx3,line [length=C]` | soft reset of one domain |
| `sram_error at=T target=data,descriptor bits=1,2` | bit errors in the next stored word of that kind |
| `drain C` | cycles allowed for the card to empty after the run |
| `register A at_least=N` or `mask=M value=V` | register read at the end of the case |

When a receive domain leaves reset, its PHY starts a frame at the next byte,
and when the core leaves reset every PHY does, so the first cycle after each
reset meets traffic.

## 4 Running

```
make -C tb/top ci          # primitive check, bus model self-test, every case
make -C tb/top cases JOBS=4
build/model/top/obj/top_tb -j 4 tests/cases/top_basic.txt
```

The build fails while a module that `mapper_top` instantiates is missing.
`OVERRIDES` names files that replace the `rtl/` files of the same name.
