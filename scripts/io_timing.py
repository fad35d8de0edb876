#!/usr/bin/env python3
# ===========================================================================
# io_timing.py : routed I/O delays and interface budget terms
# ===========================================================================
"""Usage: io_timing.py --json ROUTED_JSON --speed GRADE --report FILE [--lpf FILE] [--log FILE]

Loads the routed JSON into nextpnr-ecp5 and runs this file inside it. Every
I/O register is timed from its clock root (a PLL output or a clock ball) to
its ball, with the routed clock and pad nets of the design and the cell
delays of the Trellis timing database, and the terms that the interface
budgets of the specification use are derived per interface. Exit status 0
means that every top-level port with an I/O register was timed and every
interface found, 2 an error.
"""

import argparse
import os
import re
import subprocess
import sys
import traceback

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(SCRIPTS)
sys.path.insert(0, SCRIPTS)

import cdc_check  # noqa: E402
import hold_check  # noqa: E402

RESULT_PASS = "RESULT PASS"

# The board reference of both PLLs (section 2.1)
REFERENCE_MHZ = 25.0

# Output register delays by I/O cell mode: database key, clock pin, output
OUTPUT_REGISTERS = {"IREG_OREG": ("IOLOGIC:MODE=OREG", "CLK", "IOLDO"),
                    "IDDRX1_ODDRX1": ("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO"),
                    "ODDRXN": ("IOLOGIC:MODE=ODDRX2F", "ECLK", "IOLDO")}
TRISTATE_REGISTERS = {"IREG_OREG": ("IOLOGIC:MODE=TSREG", "CLK", "IOLTO")}
INPUT_REGISTERS = {"IREG_OREG": ("IOLOGIC:MODE=IREG", "CLK"),
                   "IDDRX1_ODDRX1": ("IOLOGIC:MODE=IDDRX1F", "CLK"),
                   "IDDRXN": ("IOLOGIC:MODE=IDDRX2F", "ECLK")}


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
class EdgeClockRouting(hold_check.Routing):
    """Routing in which an edge clock net, whose last wires nextpnr binds
    without pips, takes the route delay that nextpnr gives for both corners."""

    def __init__(self, context, design, ratio):
        hold_check.Routing.__init__(self, context, design, ratio)
        self.edge_sinks = []

    def delay(self, net_name, cell_name, port):
        try:
            return hold_check.Routing.delay(self, net_name, cell_name, port)
        except hold_check.CheckError:
            net = self.design.nets[net_name]
            driver = self.design.cells[net.driver[0]] if net.driver else None
            if driver is None or driver.type not in ("TRELLIS_ECLKBUF", "ECLKSYNCB"):
                raise
            value = self.context.getNetinfoRouteDelay(net.info, net.users[(cell_name, port)])
            self.edge_sinks.append((net_name, cell_name, port, value))
            return value, value


# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
class Pin:
    __slots__ = ("port", "direction", "mode", "io_type", "root", "clock", "register",
                 "route", "buffer", "setup", "hold", "cell")

    def total(self):
        # An output from its clock root to the ball, an input from the ball
        # to its register
        if self.direction == "in":
            return self.route[0] + self.buffer[0], self.route[1] + self.buffer[1]
        low = self.clock[0] + self.register[0] + self.route[0] + self.buffer[0]
        high = self.clock[1] + self.register[1] + self.route[1] + self.buffer[1]
        return low, high


def attribute(cell_info, key):
    if key in cell_info.attrs:
        return str(cell_info.attrs[key]).strip()
    if key in cell_info.params:
        return str(cell_info.params[key]).strip()
    return ""


def setup_hold(database, key, clock, pin):
    entries = [entry for entry in database.entries(key)
               if entry["type"] == "SetupHold" and entry["clock"][1] == clock
               and entry["pin"] == pin]
    if not entries:
        raise CheckError("timing database %s has no setup and hold of %s to %s"
                         % (key, pin, clock))
    return max(entry["setup"][2] for entry in entries), max(entry["hold"][2] for entry in entries)


def collect(context, design, routing, clock_pins, timing, database):
    pins = []
    skipped = []
    for cell in design.cells.values():
        if cell.type != "TRELLIS_IO":
            continue
        info = context.cells[cell.name]
        ball_net = None
        for port, net_name in list(cell.inputs.items()) + list(cell.outputs.items()):
            if port == "B":
                ball_net = net_name
        port_name = ball_net or cell.name.split("$")[0]
        io_type = attribute(info, "IO_TYPE")
        found = False

        # Outputs and tristates through the I/O register
        for pad_port, table, pad_arc in (("IOLDO", OUTPUT_REGISTERS, "PADDO"),
                                        ("IOLTO", TRISTATE_REGISTERS, "PADDT")):
            net_name = cell.inputs.get(pad_port)
            if net_name is None:
                continue
            driver = design.nets[net_name].driver
            register = design.cells[driver[0]] if driver else None
            if register is None or register.type not in ("IOLOGIC", "SIOLOGIC"):
                continue
            mode = context.cells[register.name].params["MODE"]
            mode = str(mode).strip()
            if mode not in table:
                raise CheckError("I/O cell %s in mode %s drives %s" % (register.name, mode,
                                                                       pad_port))
            key, clock_port, output = table[mode]
            pin = Pin()
            pin.port = port_name
            pin.direction = "out" if pad_port == "IOLDO" else "tristate"
            pin.mode = mode
            pin.io_type = io_type
            pin.cell = register.name
            pin.root, low, high = clock_pins.pin(register, clock_port)
            pin.clock = (low, high)
            pin.register = timing.clock_to_output(key, clock_port, output)
            pin.route = routing.delay(net_name, cell.name, pad_port)
            pin.buffer = timing.delay("PIO:IOTYPE=" + io_type, pad_arc, "PAD")
            pin.setup = pin.hold = None
            pins.append(pin)
            found = True

        # Inputs into the I/O register
        net_name = cell.outputs.get("O")
        if net_name is not None:
            for (sink_cell, sink_port), _ in design.nets[net_name].users.items():
                register = design.cells[sink_cell]
                if register.type not in ("IOLOGIC", "SIOLOGIC") or \
                        sink_port not in ("PADDI", "DI"):
                    continue
                mode = str(context.cells[register.name].params["MODE"]).strip()
                if mode not in INPUT_REGISTERS:
                    continue
                key, clock_port = INPUT_REGISTERS[mode]
                pin = Pin()
                pin.port = port_name
                pin.direction = "in"
                pin.mode = mode
                pin.io_type = io_type
                pin.cell = register.name
                pin.root, low, high = clock_pins.pin(register, clock_port)
                pin.clock = (low, high)
                pin.register = (0, 0)
                pin.route = routing.delay(net_name, register.name, sink_port)
                pin.buffer = timing.delay("PIO:IOTYPE=" + io_type, "PAD", "PADDI")
                pin.setup, pin.hold = setup_hold(database, key, clock_port, "DI")
                pins.append(pin)
                found = True
                break
        if not found:
            skipped.append(port_name)
    return pins, skipped


# ---------------------------------------------------------------------------
# PLL phases
# ---------------------------------------------------------------------------
def pll_phases(context, design):
    """Lag of CLKOS behind CLKOP of every PLL in ps, from its settings."""
    phases = {}
    for cell in design.cells.values():
        if cell.type != "EHXPLLL":
            continue
        params = context.cells[cell.name].params

        def value(key):
            return hold_check.number(str(params[key]))

        if str(params["FEEDBK_PATH"]).strip() != "CLKOP":
            raise CheckError("PLL %s is not fed back from CLKOP" % cell.name)
        vco_mhz = REFERENCE_MHZ / value("CLKI_DIV") * value("CLKFB_DIV") * value("CLKOP_DIV")
        step = 1e6 / vco_mhz / 8.0
        eighths = ((value("CLKOS_CPHASE") - value("CLKOP_CPHASE")) * 8
                   + value("CLKOS_FPHASE") - value("CLKOP_FPHASE"))
        outputs = {}
        for port in ("CLKOP", "CLKOS"):
            if port in cell.outputs:
                outputs[port] = cell.outputs[port]
        phases[cell.name] = (outputs, eighths * step, vco_mhz)
    return phases


# ---------------------------------------------------------------------------
# Interfaces
# ---------------------------------------------------------------------------
def ns(picoseconds):
    return "%.3f" % (picoseconds / 1000.0)


def span(values):
    return min(value[0] for value in values), max(value[1] for value in values)


def select(pins, direction, pattern):
    regex = re.compile(pattern)
    return [pin for pin in pins if pin.direction == direction and regex.match(pin.port)]


def arrival_at_register(pin):
    return pin.total()


def capture_window(data, clock_ball):
    """Setup and hold needed at the balls for inputs captured on a clock
    that enters on its own ball."""
    setup_needed = []
    hold_needed = []
    for pin in data:
        data_low, data_high = arrival_at_register(pin)
        clock_low = clock_ball[0] + pin.clock[0]
        clock_high = clock_ball[1] + pin.clock[1]
        setup_needed.append(data_high + pin.setup - clock_low)
        hold_needed.append(clock_high - data_low + pin.hold)
    return max(setup_needed), max(hold_needed)


def output_skew(data, clock):
    """Range of (data ball time - clock ball time) over the data pins."""
    clock_low = min(pin.total()[0] for pin in clock)
    clock_high = max(pin.total()[1] for pin in clock)
    early = min(pin.total()[0] for pin in data) - clock_high
    late = max(pin.total()[1] for pin in data) - clock_low
    return early, late


def interfaces(pins, pad_nets, phases, lines):
    problems = []

    def need(items, what):
        if not items:
            problems.append("no pins found for %s" % what)
        return items

    def clock_ball(port):
        # A clock ball's own buffer and its routed net up to the global
        # network are in the clock pin delay of every register it reaches.
        pad = pad_nets.get(port)
        if pad is None:
            problems.append("no clock ball %s" % port)
            return (0, 0)
        return pad

    lines.append("")
    lines.append("Interface terms (ns)")
    lines.append("--------------------")

    # RGMII receive
    for port in range(4):
        data = need(select(pins, "in", r"^rgmii_(rxd\[(%s)\]|rx_ctl\[%d\])$"
                           % ("|".join(str(4 * port + bit) for bit in range(4)), port)),
                    "RGMII receive %d" % port)
        if not data:
            continue
        ball = clock_ball("rgmii_rxc[%d]" % port)
        setup, hold = capture_window(data, ball)
        lines.append("rgmii_rx[%d]  setup needed at the balls %s, hold %s, clock ball to "
                     "register %s to %s" % (port, ns(setup), ns(hold),
                                            ns(ball[0] + min(pin.clock[0] for pin in data)),
                                            ns(ball[1] + max(pin.clock[1] for pin in data))))

    # RGMII transmit
    for port in range(4):
        data = need(select(pins, "out", r"^rgmii_(txd\[(%s)\]|tx_ctl\[%d\])$"
                           % ("|".join(str(4 * port + bit) for bit in range(4)), port)),
                    "RGMII transmit %d" % port)
        clock = need(select(pins, "out", r"^rgmii_txc\[%d\]$" % port),
                     "RGMII transmit clock %d" % port)
        if data and clock:
            early, late = output_skew(data, clock)
            lines.append("rgmii_tx[%d]  data against TXC at the balls %s to %s"
                         % (port, ns(early), ns(late)))

    # LVDS transmit
    data = need(select(pins, "out", r"^line_tx_data\[\d\]$"), "line transmit data")
    clock = need(select(pins, "out", r"^line_tx_clk$"), "line transmit clock")
    pll = phases.get("clocks.pll_a")
    if data and clock and pll:
        early, late = output_skew(data, clock)
        lines.append("line_tx      data against the forwarded clock at the balls %s to %s, "
                     "CLKOS lag %s" % (ns(early), ns(late), ns(pll[1])))
        lines.append("line_tx      clock edge after the data transition %s to %s"
                     % (ns(pll[1] - late), ns(pll[1] - early)))
    elif not pll:
        problems.append("no PLL clocks.pll_a")

    # LVDS receive
    data = need(select(pins, "in", r"^line_rx_data\[\d\]$"), "line receive data")
    if data:
        ball = clock_ball("line_rx_clk")
        setup, hold = capture_window(data, ball)
        lines.append("line_rx      setup needed at the balls %s, hold %s, without the DELAYG "
                     "delay" % (ns(setup), ns(hold)))
        lines.append("line_rx      data ball to register %s to %s, clock ball to edge clock "
                     "pin %s to %s" % (ns(span([arrival_at_register(pin) for pin in data])[0]),
                                       ns(span([arrival_at_register(pin) for pin in data])[1]),
                                       ns(ball[0] + min(pin.clock[0] for pin in data)),
                                       ns(ball[1] + max(pin.clock[1] for pin in data))))

    # SRAM
    pll = phases.get("clocks.pll_b")
    command = need(select(pins, "out", r"^sram_(a\[\d+\]|we_n)$"), "SRAM command")
    sram_clock = need(select(pins, "out", r"^sram_clk$"), "SRAM clock")
    write = need(select(pins, "out", r"^sram_dq\[\d+\]$"), "SRAM write data")
    drive = need(select(pins, "tristate", r"^sram_dq\[\d+\]$"), "SRAM drive enable")
    read = need(select(pins, "in", r"^sram_dq\[\d+\]$"), "SRAM read data")
    if not pll:
        problems.append("no PLL clocks.pll_b")
    if command and sram_clock and write and drive and read and pll:
        phase = pll[1]
        everything = command + sram_clock + write + drive
        lines.append("sram         clock to ball of every output %s to %s (sram_rd_clk pins "
                     "from their own clock)" % (ns(min(pin.total()[0] for pin in everything)),
                                                ns(max(pin.total()[1] for pin in everything))))
        early, late = output_skew(command, sram_clock)
        lines.append("sram         command against the SRAM clock at the balls %s to %s"
                     % (ns(early), ns(late)))
        early, late = output_skew(write, sram_clock)
        lines.append("sram         write data against the SRAM clock at the balls %s to %s, "
                     "plus the sram_rd_clk lag %s" % (ns(early), ns(late), ns(phase)))
        early, late = output_skew(drive, sram_clock)
        lines.append("sram         drive enable against the SRAM clock at the balls %s to %s, "
                     "plus the sram_rd_clk lag %s" % (ns(early), ns(late), ns(phase)))
        clock_low = min(pin.total()[0] for pin in sram_clock)
        clock_high = max(pin.total()[1] for pin in sram_clock)
        lines.append("sram         SRAM clock ball %s to %s after sram_clk"
                     % (ns(clock_low), ns(clock_high)))
        setup_needed = max(arrival_at_register(pin)[1] + pin.setup - pin.clock[0] for pin in read)
        hold_needed = max(pin.clock[1] - arrival_at_register(pin)[0] + pin.hold for pin in read)
        lines.append("sram         read data setup needed at the balls %s, hold %s, against "
                     "the sram_rd_clk edge at the PLL" % (ns(setup_needed), ns(hold_needed)))
    return problems


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def analyse(context, lines):
    speed = os.environ.get("IO_SPEED", "")
    if speed not in hold_check.SLICE_INPUT_PIP:
        raise CheckError("IO_SPEED must be one of %s" % ", ".join(sorted(hold_check.SLICE_INPUT_PIP)))
    database = hold_check.Database(hold_check.TIMING_DB, speed)
    timing = cdc_check.Timing(database)
    design = hold_check.Design(context)
    routing = EdgeClockRouting(context, design, database.ratio)
    low, high, pip = routing.grade()
    if (low, high) != hold_check.SLICE_INPUT_PIP[speed]:
        raise CheckError("pip %s has %d/%d ps, which is not speed grade %s"
                         % (pip, low, high, speed))
    clock_pins = cdc_check.ClockPins(design, routing)
    pins, skipped = collect(context, design, routing, clock_pins, timing, database)
    phases = pll_phases(context, design)

    # Clock balls: buffer delay only, the net from the ball is in the clock
    # pin delay already.
    pad_nets = {}
    for cell in design.cells.values():
        if cell.type != "TRELLIS_IO" or "O" not in cell.outputs:
            continue
        ball = cell.inputs.get("B") or cell.outputs.get("B") or cell.name.split("$")[0]
        io_type = attribute(context.cells[cell.name], "IO_TYPE")
        pad_nets[ball] = timing.delay("PIO:IOTYPE=" + io_type, "PAD", "PADDI")

    title = "Routed I/O delays, speed grade %s" % speed
    lines += [title, "=" * len(title)]
    lines.append("Times in ns from the clock root (PLL output or clock ball net) to the ball "
                 "for outputs and from the ball to the register for inputs; cells from the "
                 "Trellis timing database, nets as routed.")
    for name, (outputs, lag, vco) in sorted(phases.items()):
        lines.append("PLL %s: VCO %.1f MHz, CLKOS %s ns after CLKOP" % (name, vco, ns(lag)))
    lines.append("")
    header = "%-14s %-8s %-13s %-9s %-28s %13s %13s %7s %13s %13s" % (
        "Port", "Dir", "Mode", "Type", "Clock root", "Clock route", "Register", "Route",
        "Buffer", "Total")
    lines.append(header)
    lines.append("-" * len(header))
    for pin in sorted(pins, key=lambda item: (item.port.split("[")[0],
                                              int(re.sub(r"\D", "", item.port) or 0),
                                              item.direction)):
        total = pin.total()
        lines.append("%-14s %-8s %-13s %-9s %-28s %6s-%-6s %6s-%-6s %7s %6s-%-6s %6s-%-6s" % (
            pin.port, pin.direction, pin.mode, pin.io_type, pin.root[:28],
            ns(pin.clock[0]), ns(pin.clock[1]), ns(pin.register[0]), ns(pin.register[1]),
            ns(pin.route[1]), ns(pin.buffer[0]), ns(pin.buffer[1]), ns(total[0]),
            ns(total[1])))
    lines.append("")
    lines.append("Inputs give the ball to register delay as their total and take the "
                 "register's setup and hold from the database. The DELAYG of each line "
                 "receive lane has no delay in the database and is left out.")
    edge_nets = sorted(set(item[0] for item in routing.edge_sinks))
    if edge_nets:
        lines.append("Edge clock sinks timed by nextpnr's route delay at both corners: %d on %s"
                     % (len(routing.edge_sinks), ", ".join(edge_nets)))
    lines.append("Ports without an I/O register, not timed: %d (%s)"
                 % (len(skipped), ", ".join(sorted(skipped))))
    problems = interfaces(pins, pad_nets, phases, lines)
    if not pins:
        problems.append("no I/O registers found")
    lines.append("")
    if problems:
        lines.append("Problems:")
        lines += ["  " + problem for problem in problems]
        lines.append("RESULT FAIL: %d problems" % len(problems))
        return 2
    lines.append(RESULT_PASS)
    return 0


def inside_nextpnr(context):
    lines = []
    try:
        status = analyse(context, lines)
    except Exception:
        lines += ["", "io_timing stopped with an error:"]
        lines += traceback.format_exc().rstrip().splitlines()
        lines.append("RESULT ERROR")
        status = 2
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    sys.stdout.flush()
    report = os.environ.get("IO_REPORT")
    if report:
        with open(report, "w") as handle:
            handle.write(text)
    sys.exit(status)


# ---------------------------------------------------------------------------
# Front end
# ---------------------------------------------------------------------------
def run_nextpnr(json_path, speed, report, lpf=None, log=None):
    for path, what in ((json_path, "routed design"), (lpf, "LPF")):
        if path is not None and not os.path.exists(path):
            print("io_timing: no %s %s" % (what, path))
            return 2
    environment = dict(os.environ, IO_SPEED=str(speed), IO_REPORT=report)
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", str(speed),
               "--json", json_path, "--threads", "1", "--run", os.path.abspath(__file__)]
    if lpf:
        command += ["--lpf", lpf]
    if os.path.exists(report):
        os.remove(report)
    with open(log or os.devnull, "w") as output:
        status = subprocess.call(command, env=environment, stdout=output,
                                 stderr=subprocess.STDOUT)
    verdict = ""
    if os.path.exists(report):
        with open(report) as handle:
            lines = handle.read().splitlines()
        verdict = lines[-1] if lines else ""
    return 0 if status == 0 and verdict == RESULT_PASS else 2


def front_end():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--json", required=True)
    parser.add_argument("--speed", required=True, choices=sorted(hold_check.SLICE_INPUT_PIP))
    parser.add_argument("--report", required=True)
    parser.add_argument("--lpf")
    parser.add_argument("--log")
    arguments = parser.parse_args()
    status = run_nextpnr(arguments.json, arguments.speed, arguments.report,
                         lpf=arguments.lpf, log=arguments.log)
    print("io_timing: exit %d, %s" % (status, arguments.report))
    return status


if __name__ == "__main__":
    if "ctx" in globals():
        inside_nextpnr(ctx)  # noqa: F821  provided by nextpnr
    sys.exit(front_end())
