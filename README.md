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
| `make release` | every full-size result from committed files |

A stage reruns only when the content of its inputs changes.

## Status

This section is kept up to date with the commit and run behind each figure.
