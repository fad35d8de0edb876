#!/usr/bin/env python3
# ===========================================================================
# hold_check.py : hold slack bound of a routed ECP5 design
# ===========================================================================
"""Usage: hold_check.py --json ROUTED_JSON --speed GRADE --report FILE
                     [--lpf FILE] [--device 85k] [--package CABGA381]
                     [--plant-hold-ns NS] [--derate pip|ratio] [--log FILE]
       hold_check.py --self-test [--build DIR]

Loads the routed JSON into nextpnr-ecp5 and runs this file inside it on the
placement and routing stored there. Exit status 0 means that every endpoint
has a non-negative hold slack bound against a launch of its own clock and
that every register input was classified, 1 a violation or an unclassified
input, 2 an error of the check itself.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
import traceback

TIMING_DB = "/usr/local/share/trellis/database/ECP5/timing"
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULT_PASS = "RESULT PASS"

# Slice input pips have one delay per grade in the chip database of
# nextpnr-ecp5 0.11.1, so one routed input pip tells the grade of the context.
SLICE_INPUT_PIP = {"6": (30, 40), "7": (27, 36), "8": (24, 34)}


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Front end
# ---------------------------------------------------------------------------
def run_nextpnr(json_path, speed, report, lpf=None, device="85k",
                package="CABGA381", plant=0.0, derate="pip", log=None,
                timing_db=None, context_speed=None):
    environment = dict(os.environ)
    environment["HOLD_SPEED"] = str(speed)
    environment["HOLD_REPORT"] = report
    environment["HOLD_PLANT_NS"] = str(plant)
    environment["HOLD_DERATE"] = derate
    if timing_db:
        environment["HOLD_TIMING_DB"] = timing_db
    command = ["nextpnr-ecp5", "--" + device, "--package", package,
               "--speed", str(context_speed or speed), "--json", json_path,
               "--threads", "1",
               "--run", os.path.abspath(__file__)]
    if lpf:
        command += ["--lpf", lpf]
    else:
        command += ["--lpf-allow-unconstrained"]
    if os.path.exists(report):
        os.remove(report)

    # The check leaves nextpnr through sys.exit, which skips the flush of the
    # nextpnr log file, so the console output is kept instead.
    with open(log or os.devnull, "w") as output:
        status = subprocess.call(command, env=environment, stdout=output,
                                 stderr=subprocess.STDOUT)

    # A script that stops short of its verdict can still leave nextpnr with
    # exit status 0, so the verdict line of the report is required as well.
    verdict = ""
    if os.path.exists(report):
        with open(report) as handle:
            lines = handle.read().splitlines()
        verdict = lines[-1] if lines else ""
    if status == 0 and verdict != RESULT_PASS:
        return 2
    if status == 0:
        return 0
    return status if status in (1, 2) else 2


def self_test(build):
    os.makedirs(build, exist_ok=True)
    environment = dict(os.environ, TMPDIR="/tmp")
    source = os.path.join(REPO, "tests", "cases", "hold_pipe.v")
    failures = []

    def place_and_route(name, defines, options):
        netlist = os.path.join(build, name + ".json")
        routed = os.path.join(build, name + "_routed.json")
        log = os.path.join(build, name + "_pnr.log")
        for path in (netlist, routed):
            if os.path.exists(path):
                os.remove(path)
        subprocess.check_call(
            ["yosys", "-q", "-l", os.path.join(build, name + "_yosys.log"), "-p",
             "read_verilog %s %s; synth_ecp5 -top hold_pipe -json %s"
             % (defines, source, netlist)], env=environment)
        # A hold violation found by nextpnr fails the run but leaves the
        # routed design, which is all that is needed here.
        subprocess.call(
            ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
             "--freq", "25", "--seed", "1", "--threads", "1", "--json", netlist,
             "--write", routed, "--log", log, "--quiet"] + options,
            env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        if not os.path.exists(routed):
            raise CheckError("place and route of %s failed, see %s" % (name, log))
        return routed, log

    def expect(label, wanted, **options):
        report = os.path.join(build, label + ".txt")
        status = run_nextpnr(report=report, log=os.path.join(build, label + ".log"),
                             **options)
        verdict = "ok" if status == wanted else "FAILED"
        print("%-20s exit %d, expected %d  %s" % (label, status, wanted, verdict))
        if status != wanted:
            failures.append(label)
        return report

    # Out of context, where the clock net is left unrouted
    routed, _ = place_and_route("hold_pipe", "", ["--out-of-context"])
    expect("clean", 0, json_path=routed, speed=8)
    expect("clean_ratio", 0, json_path=routed, speed=8, derate="ratio")
    expect("planted_hold", 1, json_path=routed, speed=8, plant=1.0)
    expect("grade_mismatch", 2, json_path=routed, speed=8, context_speed=7)
    expect("missing_database", 2, json_path=routed, speed=8,
           timing_db=os.path.join(build, "no_such_database"))
    unknown, _ = place_and_route("hold_pipe_unknown", "-DHOLD_UNKNOWN_CELL",
                                 ["--out-of-context"])
    expect("unknown_cell", 1, json_path=unknown, speed=8)

    # Clock on a global net, which is stored as separate branches
    routed, _ = place_and_route("hold_global_clock", "", ["--lpf-allow-unconstrained"])
    expect("global_clock", 0, json_path=routed, speed=8)

    # Clock routed in the fabric, where skew breaks hold. Every violation
    # that nextpnr reports must be among those found here.
    routed, log = place_and_route("hold_fabric_clock", "",
                                  ["--lpf-allow-unconstrained", "--no-promote-globals"])
    report = expect("fabric_clock", 1, json_path=routed, speed=8)
    with open(log) as handle:
        theirs = set(re.findall(r"^Info:\s+hold\s+\S+\s+\S+\s+Source (\S+)$",
                                handle.read(), re.M))
    with open(report) as handle:
        ours = set(re.findall(r"^  -\d+\.\d+  (\S+) from ", handle.read(), re.M))
    missed = sorted(theirs - ours)
    print("%-20s nextpnr reports %d, this check %d, missed %d  %s"
          % ("fabric_clock_cross", len(theirs), len(ours), len(missed),
             "ok" if theirs and not missed else "FAILED"))
    if missed or not theirs:
        failures.append("fabric_clock_cross")

    print("self-test %s" % ("failed: " + ", ".join(failures) if failures else "passed"))
    return 1 if failures else 0


def front_end():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--json")
    parser.add_argument("--speed", choices=sorted(SLICE_INPUT_PIP))
    parser.add_argument("--report")
    parser.add_argument("--lpf")
    parser.add_argument("--device", default="85k")
    parser.add_argument("--package", default="CABGA381")
    parser.add_argument("--plant-hold-ns", type=float, default=0.0)
    parser.add_argument("--derate", choices=("pip", "ratio"), default="pip")
    parser.add_argument("--log")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--build", default=os.path.join(REPO, "build", "hold", "self_test"))
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.build)
    if not (arguments.json and arguments.speed and arguments.report):
        parser.error("--json, --speed and --report are required")
    if not os.path.exists(arguments.json):
        print("hold_check: no routed design %s" % arguments.json)
        return 2
    status = run_nextpnr(arguments.json, arguments.speed, arguments.report,
                         lpf=arguments.lpf, device=arguments.device,
                         package=arguments.package, plant=arguments.plant_hold_ns,
                         derate=arguments.derate, log=arguments.log)
    verdict = "no report written"
    if os.path.exists(arguments.report):
        with open(arguments.report) as handle:
            lines = handle.read().splitlines()
        verdict = lines[-1] if lines else "empty report"
    print("hold_check: %s (exit %d, %s)" % (verdict, status, arguments.report))
    return status


# ---------------------------------------------------------------------------
# Timing database
# ---------------------------------------------------------------------------
class Database:
    def __init__(self, folder, speed):
        path = os.path.join(folder, "speed_" + speed)
        with open(os.path.join(path, "cells.json")) as handle:
            self.cells = json.load(handle)
        with open(os.path.join(path, "interconnect.json")) as handle:
            interconnect = json.load(handle)
        ratios = [(entry["delay"][0] / entry["delay"][2], name)
                  for name, entry in interconnect.items() if entry["delay"][2] > 0]
        if not ratios:
            raise CheckError("no interconnect classes in %s" % path)
        self.ratio, self.ratio_class = min(ratios)

    def entries(self, key):
        if key not in self.cells:
            raise CheckError("timing database has no cell %s" % key)
        return self.cells[key]

    def hold(self, key, clock, pins):
        values = [entry["hold"][2] for entry in self.entries(key)
                  if entry["type"] == "SetupHold" and entry["clock"][1] == clock
                  and entry["pin"] in pins]
        if not values:
            raise CheckError("timing database has no hold time of %s to %s in %s"
                             % ("/".join(pins), clock, key))
        return max(values)

    def clock_to_output(self, key, clock, pins):
        values = [min(entry["rising"][0], entry["falling"][0]) for entry in self.entries(key)
                  if entry["type"] == "IOPath" and entry["from_pin"] == clock
                  and entry["to_pin"] in pins]
        if not values:
            raise CheckError("timing database has no delay from %s to %s in %s"
                             % (clock, "/".join(pins), key))
        return min(values)

    def paths(self, key):
        arcs = {}
        for entry in self.entries(key):
            if entry["type"] == "IOPath":
                arcs.setdefault(entry["from_pin"], set()).add(entry["to_pin"])
        return arcs


class Tables:
    def __init__(self, database):
        self.database = database
        slice_keys = ("SLOGICB", "SCCU2C")
        self.ff_hold = {
            "DI": max(database.hold(key, "CLK", ("DI0", "DI1")) for key in slice_keys),
            "M": database.hold("SLOGICB", "CLK", ("M0", "M1")),
            "CE": max(database.hold(key, "CLK", ("CE",)) for key in slice_keys),
            "LSR": max(database.hold(key, "CLK", ("LSR",)) for key in slice_keys),
        }
        self.ff_clock_to_q = min(database.clock_to_output(key, "CLK", ("Q0", "Q1"))
                                 for key in slice_keys)
        self.ram_hold = {"WD": database.hold("SDPRAME", "WCK", ("WD0", "WD1")),
                         "WRE": database.hold("SDPRAME", "WCK", ("WRE",))}
        for index in range(4):
            port = "WAD%d" % index
            self.ram_hold[port] = database.hold("SDPRAME", "WCK", (port,))
        self.ram_clock_to_f = database.clock_to_output("SDPRAME", "WCK", ("F0", "F1"))
        self.ramw_paths = database.paths("SRAMWB")

        # The database gives no hold time for the ODDRX1F data inputs. The
        # other output registers of the I/O cell have 0 ps, which is used.
        iologic = "IOLOGIC:MODE="
        self.io_hold_ce = max(database.hold(iologic + mode, "CLK", ("CE",))
                              for mode in ("IREG", "OREG", "TSREG"))
        self.io_hold_lsr = max(database.hold(iologic + mode, "CLK", ("LSR",))
                               for mode in ("IREG", "OREG", "TSREG"))
        self.io_hold_oreg = database.hold(iologic + "OREG", "CLK", ("TXDATA0",))
        self.io_hold_tsreg = database.hold(iologic + "TSREG", "CLK", ("TSDATA0",))
        self.io_hold_oddrx2 = database.hold(iologic + "ODDRX2F", "CLK",
                                            ("TXDATA0", "TXDATA1", "TXDATA2", "TXDATA3"))
        self.io_hold_oddrx1 = 0.0
        self.io_clock_to_inff = database.clock_to_output(iologic + "IREG", "CLK", ("INFF",))
        self.io_clock_to_iddrx1 = database.clock_to_output(
            iologic + "IDDRX1F", "CLK", ("RXDATA0", "RXDATA1"))
        self.io_clock_to_iddrx2 = database.clock_to_output(
            iologic + "IDDRX2F", "CLK", ("RXDATA0", "RXDATA1", "RXDATA2", "RXDATA3"))


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
ASYNC = "asynchronous reset"
IO_INPUT = "pad input into an I/O register"
IO_OUTPUT = "output or tristate pad"
CLOCK_CONTROL = "clock network control"
PIN_SOURCE = "input pin"
CLOCK_SOURCE = "clock net used as data"
PLL_SOURCE = "PLL status"

CLOCK_BUFFERS = {"DCCA": ("CLKI",), "DCSC": ("CLK0", "CLK1"), "TRELLIS_ECLKBUF": ("ECLKI",),
                 "ECLKSYNCB": ("ECLKI",), "ECLKBRIDGECS": ("CLK0", "CLK1")}
CLOCK_INPUTS = dict(CLOCK_BUFFERS, CLKDIVF=("CLKI",), EHXPLLL=("CLKI", "CLKFB"))
COMB_ARCS = {"LOGIC": {"A": ("F", "OFX"), "B": ("F", "OFX"), "C": ("F", "OFX"),
                       "D": ("F", "OFX"), "M": ("OFX",), "F1": ("OFX",), "FXA": ("OFX",),
                       "FXB": ("OFX",)},
             "CCU2": {"A": ("F", "FCO"), "B": ("F", "FCO"), "C": ("F", "FCO"),
                      "D": ("F", "FCO"), "FCI": ("F", "FCO")}}
PARAMETERS = {
    "TRELLIS_FF": ("CLKMUX", "SRMODE"),
    "TRELLIS_COMB": ("MODE", "WCKMUX"),
    "DP16KD": ("DATA_WIDTH_A", "DATA_WIDTH_B", "REGMODE_A", "REGMODE_B", "RESETMODE",
               "CLKAMUX", "CLKBMUX"),
    "IOLOGIC": ("MODE", "IDDRXN.MODE", "ODDRXN.MODE", "SRMODE"),
    "SIOLOGIC": ("MODE", "IDDRXN.MODE", "ODDRXN.MODE", "SRMODE"),
}


class Model:
    __slots__ = ("arcs", "endpoints", "launches", "sources", "skipped", "clocks",
                 "clock_inputs", "falling", "unclassified")

    def __init__(self):
        self.arcs = {}
        self.endpoints = {}
        self.launches = {}
        self.sources = {}
        self.skipped = {}
        self.clocks = set()
        self.clock_inputs = set()
        self.falling = set()
        self.unclassified = []


def number(text):
    text = text.strip()
    if len(text) > 8 and set(text) <= {"0", "1"}:
        return int(text, 2)
    return int(text)


def model_ff(cell, tables):
    model = Model()
    model.clocks.add("CLK")
    if cell.params.get("CLKMUX") == "INV":
        model.falling.add("CLK")
    for port in cell.inputs:
        if port == "CLK":
            continue
        if port == "LSR" and cell.params.get("SRMODE") == "ASYNC":
            model.skipped[port] = ASYNC
        elif port in tables.ff_hold:
            model.endpoints[port] = ("CLK", tables.ff_hold[port])
        else:
            model.unclassified.append(port)
    for port in cell.outputs:
        if port == "Q":
            model.launches[port] = ("CLK", tables.ff_clock_to_q)
        else:
            model.unclassified.append(port)
    return model


def model_comb(cell, tables):
    model = Model()
    mode = cell.params.get("MODE", "LOGIC")
    if mode == "DPRAM":
        model.clocks.add("WCK")
        if cell.params.get("WCKMUX") == "INV":
            model.falling.add("WCK")
        for port in cell.inputs:
            if port == "WCK":
                continue
            if port in tables.ram_hold:
                model.endpoints[port] = ("WCK", tables.ram_hold[port])
            elif port in ("A", "B", "C", "D"):
                model.arcs[port] = ("F",)
            else:
                model.unclassified.append(port)
        for port in cell.outputs:
            if port == "F":
                model.launches[port] = ("WCK", tables.ram_clock_to_f)
            else:
                model.unclassified.append(port)
    elif mode in COMB_ARCS:
        arcs = COMB_ARCS[mode]
        for port in cell.inputs:
            if port in arcs:
                model.arcs[port] = arcs[port]
            else:
                model.unclassified.append(port)
        outputs = set().union(*arcs.values())
        model.unclassified += [port for port in cell.outputs if port not in outputs]
    else:
        model.unclassified += list(cell.inputs) + list(cell.outputs)
    return model


def model_ramw(cell, tables):
    model = Model()
    for port in cell.inputs:
        if port in tables.ramw_paths:
            model.arcs[port] = tuple(sorted(tables.ramw_paths[port]))
        else:
            model.unclassified.append(port)
    known = set().union(*tables.ramw_paths.values())
    model.unclassified += [port for port in cell.outputs if port not in known]
    return model


def model_ebr(cell, tables):
    model = Model()
    key = "DP16KD:REGMODE_A=%s,REGMODE_B=%s" % (cell.params.get("REGMODE_A", "NOREG"),
                                                cell.params.get("REGMODE_B", "NOREG"))
    widths = [number(cell.params.get(name, "18")) for name in ("DATA_WIDTH_A", "DATA_WIDTH_B")]
    # A 36-bit block is pseudo dual port: port A writes and port B reads.
    pseudo_dual = 36 in widths
    read_side = {"OCEB", "CEB", "RSTB"} | {"ADB%d" % index for index in range(5, 14)}
    for port in ("CLKA", "CLKB"):
        model.clocks.add(port)
        if cell.params.get(port + "MUX") == "INV":
            model.falling.add(port)
    for port in cell.inputs:
        if port in ("CLKA", "CLKB"):
            continue
        side = port.rstrip("0123456789")[-1:]
        if side not in ("A", "B"):
            model.unclassified.append(port)
            continue
        if pseudo_dual:
            clock = "CLKB" if port in read_side else "CLKA"
        else:
            clock = "CLK" + side
        if port.startswith("RST") and cell.params.get("RESETMODE", "SYNC") == "ASYNC":
            model.skipped[port] = ASYNC
        else:
            model.endpoints[port] = (clock, tables.database.hold(key, "CLK" + side, (port,)))
    for port in cell.outputs:
        side = port.rstrip("0123456789")[-1:]
        if not port.startswith("DO") or side not in ("A", "B"):
            model.unclassified.append(port)
            continue
        clock = "CLKB" if pseudo_dual else "CLK" + side
        model.launches[port] = (clock, tables.database.clock_to_output(key, "CLK" + side, (port,)))
    return model


def model_iologic(cell, tables):
    model = Model()
    mode = cell.params.get("MODE", "")
    output_hold = {"IDDRX1_ODDRX1": tables.io_hold_oddrx1, "IREG_OREG": tables.io_hold_oreg,
                   "ODDRXN": tables.io_hold_oddrx2}
    input_delay = {"IDDRX1_ODDRX1": tables.io_clock_to_iddrx1,
                   "IDDRXN": tables.io_clock_to_iddrx2}
    model.clocks.add("CLK")
    for port in cell.inputs:
        if port == "CLK":
            continue
        if port == "ECLK":
            model.clock_inputs.add(port)
        elif port in ("DI", "PADDI"):
            model.skipped[port] = IO_INPUT
        elif port == "LSR" and cell.params.get("SRMODE") == "ASYNC":
            model.skipped[port] = ASYNC
        elif port == "LSR":
            model.endpoints[port] = ("CLK", tables.io_hold_lsr)
        elif port == "CE":
            model.endpoints[port] = ("CLK", tables.io_hold_ce)
        elif port == "TSDATA0" and mode == "IREG_OREG":
            model.endpoints[port] = ("CLK", tables.io_hold_tsreg)
        elif port.startswith("TXDATA") and mode in output_hold:
            model.endpoints[port] = ("CLK", output_hold[mode])
        else:
            model.unclassified.append(port)
    for port in cell.outputs:
        if port in ("IOLDO", "IOLTO"):
            continue
        if port == "INFF" and mode == "IREG_OREG":
            model.launches[port] = ("CLK", tables.io_clock_to_inff)
        elif port.startswith("RXDATA") and mode in input_delay:
            model.launches[port] = ("CLK", input_delay[mode])
        elif port == "INDD":
            model.sources[port] = PIN_SOURCE
        else:
            model.unclassified.append(port)
    return model


def model_pad(cell, tables):
    model = Model()
    for port in cell.inputs:
        if port in ("I", "T", "IOLDO", "IOLTO"):
            model.skipped[port] = IO_OUTPUT
        elif port != "B":
            model.unclassified.append(port)
    for port in cell.outputs:
        if port == "O":
            model.sources[port] = PIN_SOURCE
        elif port != "B":
            model.unclassified.append(port)
    return model


def model_clocking(cell, tables):
    model = Model()
    for port in cell.inputs:
        if port in CLOCK_INPUTS[cell.type]:
            model.clock_inputs.add(port)
        else:
            model.skipped[port] = CLOCK_CONTROL
    for port in cell.outputs:
        model.sources[port] = PLL_SOURCE if port == "LOCK" else CLOCK_SOURCE
    return model


BUILDERS = {"TRELLIS_FF": model_ff, "TRELLIS_COMB": model_comb, "TRELLIS_RAMW": model_ramw,
            "DP16KD": model_ebr, "IOLOGIC": model_iologic, "SIOLOGIC": model_iologic,
            "TRELLIS_IO": model_pad, "CLKDIVF": model_clocking, "EHXPLLL": model_clocking}
BUILDERS.update({name: model_clocking for name in CLOCK_BUFFERS})


# ---------------------------------------------------------------------------
# Design and routing
# ---------------------------------------------------------------------------
def items(mapping):
    # The iterator of a nextpnr map has no __iter__ of its own, so a
    # comprehension over a map fails. The pairs are copied in a plain loop.
    pairs = []
    for entry in mapping:
        pairs.append((entry.first, entry.second))
    return pairs


class Cell:
    __slots__ = ("name", "type", "bel", "params", "inputs", "outputs", "model")


class Net:
    __slots__ = ("name", "info", "driver", "users")


class Design:
    def __init__(self, context):
        self.cells = {}
        self.nets = {}
        for name, info in context.cells:
            cell = Cell()
            cell.name = name
            cell.type = info.type
            cell.bel = info.bel
            cell.params = {}
            for key in PARAMETERS.get(info.type, ()):
                if key in info.params:
                    cell.params[key] = str(info.params[key]).strip()
            cell.inputs = {}
            cell.outputs = {}
            for port, port_info in items(info.ports):
                if port_info.net is None:
                    continue
                if str(port_info.type).endswith("PORT_IN"):
                    cell.inputs[port] = port_info.net.name
                else:
                    cell.outputs[port] = port_info.net.name
            self.cells[name] = cell
        for name, info in context.nets:
            net = Net()
            net.name = name
            net.info = info
            driver = info.driver
            net.driver = (driver.cell.name, driver.port) if driver.cell is not None else None
            net.users = {}
            for user in info.users:
                net.users[(user.cell.name, user.port)] = user
            self.nets[name] = net
        self.constants = set()
        for name, net in self.nets.items():
            if net.driver is None:
                continue
            driver = self.cells[net.driver[0]]
            if driver.type == "TRELLIS_COMB" and not driver.inputs:
                self.constants.add(name)


class Routing:
    def __init__(self, context, design, ratio):
        self.context = context
        self.design = design
        self.ratio = ratio
        self.trees = {}
        self.sinks = 0

    def tree(self, net):
        tree = self.trees.get(net.name)
        if tree is None:
            parents = {}
            for wire, pip_map in items(net.info.wires):
                pip = pip_map.pip
                if pip is None:
                    parents[wire] = None
                else:
                    delay = self.context.getPipDelay(pip)
                    parents[wire] = (self.context.getPipSrcWire(pip), delay.minDelay(),
                                     delay.maxDelay())
            # Global nets are stored as separate branches from the spine taps
            # down, and nextpnr reports them at 0 ps. Their delay here is that
            # of the branch, the spine and tap delays being the same for all.
            sources = sum(1 for step in parents.values() if step is None)
            tree = (parents, {}, sources > 1)
            self.trees[net.name] = tree
        return tree

    def delay(self, net_name, cell_name, port):
        net = self.design.nets[net_name]
        parents, distance, is_global = self.tree(net)
        user = net.users[(cell_name, port)]
        expected = self.context.getNetinfoRouteDelay(net.info, user)
        self.sinks += 1
        if not parents:
            if expected != 0:
                raise CheckError("net %s has no routing but a delay of %d ps to %s.%s"
                                 % (net_name, expected, cell_name, port))
            return 0, 0
        sink = self.context.getBelPinWire(self.design.cells[cell_name].bel, port)
        if sink not in parents:
            raise CheckError("routing of %s does not reach %s.%s" % (net_name, cell_name, port))
        chain = []
        wire = sink
        while wire is not None and wire not in distance:
            chain.append(wire)
            step = parents.get(wire, "missing")
            if step == "missing":
                raise CheckError("routing of %s is broken at %s" % (net_name, wire))
            wire = step[0] if step is not None else None
        low, high = distance[wire] if wire is not None else (0, 0)
        for wire in reversed(chain):
            step = parents[wire]
            if step is not None:
                low += step[1]
                high += step[2]
            distance[wire] = (low, high)
        if high != expected and not (is_global and expected == 0):
            raise CheckError("route delay of %s to %s.%s is %d ps here and %d ps in nextpnr"
                             % (net_name, cell_name, port, high, expected))
        return low, high

    def grade(self):
        # Any routed slice input pip gives the grade (see SLICE_INPUT_PIP).
        for net in self.design.nets.values():
            for wire, pip_map in items(net.info.wires):
                pip = pip_map.pip
                if pip is None or not pip.endswith("_SLICE"):
                    continue
                source, sink = pip.split("/")[-1].split("->")
                if source[4:] + "_SLICE" == sink[4:] and re.match(r"(A|B|C|D|M|DI|CE)\d$",
                                                                  source[4:]):
                    delay = self.context.getPipDelay(pip)
                    return delay.minDelay(), delay.maxDelay(), pip
        raise CheckError("no routed slice input pip to identify the speed grade")


class Clocks:
    def __init__(self, design, routing):
        self.design = design
        self.routing = routing
        self.roots = {}

    def root(self, net_name):
        if net_name in self.roots:
            return self.roots[net_name]
        net = self.design.nets[net_name]
        result = (net_name, 0)
        if net.driver is not None:
            buffer = self.design.cells[net.driver[0]]
            if buffer.type in CLOCK_BUFFERS:
                inputs = [port for port in CLOCK_BUFFERS[buffer.type] if port in buffer.inputs
                          and buffer.inputs[port] not in self.design.constants]
                if len(inputs) != 1:
                    raise CheckError("clock buffer %s has %d driven clock inputs"
                                     % (buffer.name, len(inputs)))
                upstream = buffer.inputs[inputs[0]]
                root, delay = self.root(upstream)
                result = (root, delay + self.routing.delay(upstream, buffer.name, inputs[0])[1])
        self.roots[net_name] = result
        return result

    def pin(self, cell, port):
        net_name = cell.inputs.get(port)
        if net_name is None or net_name in self.design.constants:
            raise CheckError("clock pin %s.%s is not driven by a clock" % (cell.name, port))
        root, delay = self.root(net_name)
        return root, delay + self.routing.delay(net_name, cell.name, port)[1]


# ---------------------------------------------------------------------------
# Arrival and slack
# ---------------------------------------------------------------------------
# The data arrival is bounded from below by the minimum clock-to-output time
# of the launching register plus, for every routed net on the way, the sum of
# the minimum-corner delays of its pips. Cells between are taken at zero
# delay. The required time is the maximum-corner hold time of the capture pin
# plus the clock skew, which is the routed clock delay to the capture pin less
# that to the launch pin, both at the maximum corner. Of a global clock only
# the branch below the spine tap is known (see Routing.tree). The ratio bound
# shown beside it scales the maximum-corner delay of every net by the smallest
# min/max ratio of the interconnect classes of the timing database.
class Arrival:
    __slots__ = ("best", "tags", "mask")

    def __init__(self):
        self.best = {}
        self.tags = set()
        self.mask = 0

    def add(self, other, low, ratio):
        for root, (time_low, launch_low, time_ratio, launch_ratio) in other.best.items():
            entry = self.best.get(root)
            if entry is None:
                self.best[root] = [time_low + low, launch_low, time_ratio + ratio, launch_ratio]
                continue
            if time_low + low < entry[0]:
                entry[0], entry[1] = time_low + low, launch_low
            if time_ratio + ratio < entry[2]:
                entry[2], entry[3] = time_ratio + ratio, launch_ratio
        self.tags |= other.tags
        self.mask |= other.mask


class Analysis:
    def __init__(self, design, tables, routing, clocks, plant, derate):
        self.design = design
        self.tables = tables
        self.routing = routing
        self.clocks = clocks
        self.plant = plant
        self.derate = derate
        self.memo = {}
        self.index = {}
        self.launch_mask = {}
        self.unclassified = []
        self.skipped = {}
        self.tied = 0
        self.domains = {}
        self.falling = {}
        cache = {}
        for cell in design.cells.values():
            builder = BUILDERS.get(cell.type)
            if builder is None:
                self.unclassified += [(cell.name, cell.type, port) for port in cell.inputs]
                cell.model = Model()
                continue
            signature = (cell.type, tuple(sorted(cell.params.items())),
                         tuple(sorted(cell.inputs)), tuple(sorted(cell.outputs)))
            if signature not in cache:
                cache[signature] = builder(cell, tables)
            cell.model = cache[signature]
            for port in cell.model.unclassified:
                if cell.inputs.get(port) in design.constants:
                    self.tied += 1
                else:
                    self.unclassified.append((cell.name, cell.type, port))
            for port, category in cell.model.skipped.items():
                if cell.inputs[port] in design.constants:
                    self.tied += 1
                else:
                    self.skipped[category] = self.skipped.get(category, 0) + 1
            for port in cell.model.clocks:
                if port in cell.inputs:
                    root = clocks.pin(cell, port)[0]
                    self.domains[root] = self.domains.get(root, 0) + 1
                    if port in cell.model.falling:
                        self.falling[root] = self.falling.get(root, 0) + 1

    def edge(self, cell, clock_port):
        return "fall" if clock_port in cell.model.falling else "rise"

    def launch(self, cell, port):
        clock_port, clock_to_output = cell.model.launches[port]
        root, clock_delay = self.clocks.pin(cell, clock_port)
        return (root, self.edge(cell, clock_port)), clock_delay, clock_to_output

    def dependencies(self, node):
        cell = self.design.cells[node[0]]
        found = []
        for port, outputs in cell.model.arcs.items():
            if node[1] not in outputs:
                continue
            net_name = cell.inputs[port]
            if net_name in self.design.constants:
                continue
            driver = self.design.nets[net_name].driver
            found.append((driver, net_name, cell.name, port))
        return found

    def combine(self, node, dependencies):
        cell = self.design.cells[node[0]]
        model = cell.model
        result = Arrival()
        if node[1] in model.launches:
            key, clock_delay, clock_to_output = self.launch(cell, node[1])
            start = clock_delay + clock_to_output
            result.best[key] = [start, node, start, node]
            result.mask = 1 << self.index.setdefault(cell.name, len(self.index))
            self.launch_mask[key] = self.launch_mask.get(key, 0) | result.mask
        elif node[1] in model.sources:
            result.tags.add(model.sources[node[1]])
        elif not model.arcs:
            self.unclassified.append((cell.name, cell.type, node[1]))
        for driver, net_name, cell_name, port in dependencies:
            if driver is None:
                result.tags.add(PIN_SOURCE)
                continue
            low, high = self.routing.delay(net_name, cell_name, port)
            result.add(self.memo[driver], low, self.routing.ratio * high)
        return result

    def arrival(self, node):
        if node in self.memo:
            return self.memo[node]
        pending = {node: self.dependencies(node)}
        stack = [(node, iter(pending[node]))]
        on_path = {node}
        while stack:
            current, remaining = stack[-1]
            descended = False
            for driver, _, _, _ in remaining:
                if driver is None or driver in self.memo:
                    continue
                if driver in on_path:
                    raise CheckError("combinational loop through %s.%s" % driver)
                pending[driver] = self.dependencies(driver)
                stack.append((driver, iter(pending[driver])))
                on_path.add(driver)
                descended = True
                break
            if descended:
                continue
            self.memo[current] = self.combine(current, pending.pop(current))
            on_path.discard(current)
            stack.pop()
        return self.memo[node]

    def run(self):
        summaries = {root: {"endpoints": 0, "paths": 0, "negative": 0, "worst": None,
                            "other": None, "opposite": 0, "opposite_worst": None}
                     for root in self.domains}
        crossings = {}
        unlaunched = {}
        negative = []
        kinds = {}
        for cell in self.design.cells.values():
            for port, (clock_port, hold) in cell.model.endpoints.items():
                net_name = cell.inputs[port]
                if net_name in self.design.constants:
                    self.tied += 1
                    continue
                driver = self.design.nets[net_name].driver
                arrival = self.arrival(driver) if driver is not None else None
                if arrival is None or not arrival.best:
                    tags = sorted(arrival.tags) if arrival is not None else [PIN_SOURCE]
                    key = ", ".join(tags) if tags else "constant logic"
                    unlaunched[key] = unlaunched.get(key, 0) + 1
                    continue
                low, high = self.routing.delay(net_name, cell.name, port)
                root, capture_delay = self.clocks.pin(cell, clock_port)
                capture = (root, self.edge(cell, clock_port))
                required = capture_delay + hold + self.plant
                summary = summaries[root]
                summary["endpoints"] += 1
                summary["paths"] += (arrival.mask & self.launch_mask.get(capture, 0)).bit_count()
                for launch_root in set(key[0] for key in arrival.best):
                    if launch_root != root:
                        launched = self.launch_mask.get((launch_root, "rise"), 0) | \
                            self.launch_mask.get((launch_root, "fall"), 0)
                        crossing = crossings.setdefault((launch_root, root), [0, 0])
                        crossing[0] += 1
                        crossing[1] += (arrival.mask & launched).bit_count()
                for key, entry in arrival.best.items():
                    if key[0] != root:
                        continue
                    slack_pip = entry[0] + low - required
                    slack_ratio = entry[2] + self.routing.ratio * high - required
                    if self.derate == "pip":
                        slack, other, launch = slack_pip, slack_ratio, entry[1]
                        arrival_time = entry[0] + low
                    else:
                        slack, other, launch = slack_ratio, slack_pip, entry[3]
                        arrival_time = entry[2] + self.routing.ratio * high
                    # A launch and capture on opposite edges of one clock gain
                    # half a period, which the check does not know, so such
                    # paths are listed and not judged.
                    if key != capture:
                        summary["opposite"] += 1
                        if summary["opposite_worst"] is None or slack < summary["opposite_worst"]:
                            summary["opposite_worst"] = slack
                        continue
                    kind = kinds.setdefault(cell.type, [0, slack, cell.name, port, launch])
                    kind[0] += 1
                    if slack < kind[1]:
                        kind[1:] = [slack, cell.name, port, launch]
                    if slack < 0:
                        summary["negative"] += 1
                        negative.append((slack, cell.name, port, root, launch))
                    if summary["worst"] is None or slack < summary["worst"][0]:
                        summary["worst"] = (slack, cell, port, launch, arrival_time,
                                            capture_delay, hold)
                    if summary["other"] is None or other < summary["other"]:
                        summary["other"] = other
        return summaries, crossings, unlaunched, sorted(negative), kinds


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def ns(picoseconds):
    return "%.3f" % (picoseconds / 1000.0)


def analyse(context, lines):
    started = time.time()
    speed = os.environ.get("HOLD_SPEED", "")
    if speed not in SLICE_INPUT_PIP:
        raise CheckError("HOLD_SPEED must be one of %s" % ", ".join(sorted(SLICE_INPUT_PIP)))
    plant = float(os.environ.get("HOLD_PLANT_NS", "0")) * 1000.0
    derate = os.environ.get("HOLD_DERATE", "pip")
    if derate not in ("pip", "ratio"):
        raise CheckError("HOLD_DERATE must be pip or ratio")
    database = Database(os.environ.get("HOLD_TIMING_DB", TIMING_DB), speed)
    tables = Tables(database)

    design = Design(context)
    routing = Routing(context, design, database.ratio)
    low, high, pip = routing.grade()
    if (low, high) != SLICE_INPUT_PIP[speed]:
        raise CheckError("pip %s has %d/%d ps, which is not speed grade %s"
                         % (pip, low, high, speed))
    clocks = Clocks(design, routing)
    loaded = time.time()

    analysis = Analysis(design, tables, routing, clocks, plant, derate)
    summaries, crossings, unlaunched, negative, kinds = analysis.run()
    finished = time.time()

    # Summary
    bounds = {"pip": "minimum-corner delay of every routed pip, cells at 0 ps",
              "ratio": "maximum-corner route delay x %.4f (%s, the smallest min/max ratio"
                       " of the interconnect classes)" % (database.ratio, database.ratio_class)}
    other_name = "ratio" if derate == "pip" else "pip"
    title = "Hold check of the routed design, speed grade %s" % speed
    lines += [title, "=" * len(title)]
    lines.append("%-16s %s" % ("Arrival bound", bounds[derate]))
    lines.append("%-16s %s" % ("Shown beside", bounds[other_name]))
    lines.append("%-16s %s" % ("Clock skew", "routed clock delays at the maximum corner"))
    lines.append("%-16s %s" % ("Planted hold", "%s ns added to every hold time" % ns(plant)
                                if plant else "none"))
    lines.append("")
    width = max([len(root) for root in summaries] + [5])
    lines.append("%-*s %10s %9s %9s %10s %10s %9s" % (
        width, "Clock", "Clock pins", "Endpoints", "Paths", "Slack (ns)",
        other_name.capitalize() + " (ns)", "Negative"))
    failures = []
    for root in sorted(summaries):
        summary = summaries[root]
        worst = summary["worst"]
        lines.append("%-*s %10d %9d %9d %10s %10s %9d" % (
            width, root, analysis.domains[root], summary["endpoints"], summary["paths"],
            ns(worst[0]) if worst else "-",
            ns(summary["other"]) if summary["other"] is not None else "-",
            summary["negative"]))
        if summary["endpoints"] == 0:
            failures.append("clock %s has no endpoints" % root)
        if summary["negative"]:
            failures.append("%d endpoints of %s below zero" % (summary["negative"], root))
    total = sum(summary["endpoints"] for summary in summaries.values())
    if total == 0:
        raise CheckError("no endpoints found")
    lines.append("%-*s %10d %9d %9d" % (width, "total", sum(analysis.domains.values()), total,
                                        sum(summary["paths"] for summary in summaries.values())))

    # Worst endpoints
    lines.append("")
    lines.append("Worst endpoint of each clock (ns):")
    for root in sorted(summaries):
        worst = summaries[root]["worst"]
        if worst is None:
            lines.append("  %s: no path from a register on the same edge of this clock" % root)
            continue
        slack, cell, port, launch, arrival, capture_delay, hold = worst
        launch_cell = design.cells[launch[0]]
        _, launch_delay, clock_to_output = analysis.launch(launch_cell, launch[1])
        route = arrival - launch_delay - clock_to_output
        lines.append("  %s: %s at %s.%s (%s)" % (root, ns(slack), cell.name, port, cell.type))
        lines.append("      from %s.%s (%s)" % (launch[0], launch[1], launch_cell.type))
        lines.append("      launch clock %s + clock to output %s + route %s"
                     " - capture clock %s - hold %s%s" % (
                         ns(launch_delay), ns(clock_to_output), ns(route), ns(capture_delay),
                         ns(hold), " - planted %s" % ns(plant) if plant else ""))
    if negative:
        lines.append("")
        lines.append("Endpoints below zero, worst %d of %d (ns):" % (min(20, len(negative)),
                                                                 len(negative)))
        for slack, name, port, root, launch in negative[:20]:
            lines.append("  %s  %s.%s from %s.%s" % (ns(slack), name, port, launch[0], launch[1]))
    lines.append("")
    lines.append("Same-edge endpoints by cell type:")
    for name, (count, worst, cell_name, port, launch) in sorted(kinds.items()):
        lines.append("  %-12s %7d endpoints, worst %s ns at %s.%s from %s.%s" % (
            name, count, ns(worst), cell_name, port, launch[0], launch[1]))
    unrouted = sorted(root for root in summaries if not routing.tree(design.nets[root])[0])
    if unrouted:
        lines.append("Clock nets without routing, taken at 0 ps: " + ", ".join(unrouted))

    # Paths not judged
    lines.append("")
    lines.append("Paths not judged:")
    for root in sorted(summaries):
        summary = summaries[root]
        if summary["opposite"]:
            lines.append("  %s, opposite edges: %d endpoints, worst %s ns before the half-period"
                         " credit" % (root, summary["opposite"], ns(summary["opposite_worst"])))
    for (launch_root, root), crossing in sorted(crossings.items()):
        lines.append("  %s to %s: %d endpoints, %d paths" % (launch_root, root, crossing[0],
                                                           crossing[1]))
    for category, count in sorted(analysis.skipped.items()):
        lines.append("  %-44s %6d inputs" % (category, count))
    for tags, count in sorted(unlaunched.items()):
        lines.append("  %-44s %6d inputs" % ("fed only by " + tags, count))
    lines.append("  %-44s %6d inputs" % ("tied to a constant", analysis.tied))
    lines.append("")
    lines.append("Unclassified inputs: %d" % len(analysis.unclassified))
    for name, cell_type, port in analysis.unclassified[:20]:
        lines.append("  %s.%s (%s)" % (name, port, cell_type))
    if analysis.unclassified:
        failures.append("%d unclassified inputs" % len(analysis.unclassified))
    lines.append("")
    lines.append("Run time %.1f s (loading %.1f s, analysis %.1f s), %d routed sinks" % (
        finished - started, loaded - started, finished - loaded, routing.sinks))
    if failures:
        lines.append("RESULT FAIL: " + "; ".join(failures))
        return 1
    lines.append(RESULT_PASS)
    return 0


def inside_nextpnr(context):
    lines = []
    try:
        status = analyse(context, lines)
    except Exception:
        lines += ["", "hold_check stopped with an error:"]
        lines += traceback.format_exc().rstrip().splitlines()
        lines.append("RESULT ERROR")
        status = 2
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    sys.stdout.flush()
    report = os.environ.get("HOLD_REPORT")
    if report:
        with open(report, "w") as handle:
            handle.write(text)
    sys.exit(status)


if __name__ == "__main__":
    if "ctx" in globals():
        inside_nextpnr(ctx)
    sys.exit(front_end())
