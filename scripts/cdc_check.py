#!/usr/bin/env python3
# ===========================================================================
# cdc_check.py : clock crossings of a routed design against their list
# ===========================================================================
"""Usage: cdc_check.py --json ROUTED_JSON --netlist SYNTH_JSON --speed GRADE --report FILE
                    [--list FILE] [--lpf FILE] [--pnr-log FILE] [--log FILE] [--paths FILE]
       cdc_check.py --doc SPEC --list FILE
       cdc_check.py --self-test [--build DIR]

Loads the routed JSON into nextpnr-ecp5 and runs this file inside it. Every
path from a register of one clock to a register of another must match an
entry of the crossing list and stay within the entry's bound. Exit status 0
means that both hold, 1 an unlisted crossing, a bound exceeded or a list entry
that matches nothing, 2 an error of the check itself.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import traceback

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(SCRIPTS)
sys.path.insert(0, SCRIPTS)

import hold_check  # noqa: E402  routed netlist, clock roots, timing database

RESULT_PASS = "RESULT PASS"
KINDS = ("gray", "level", "toggle", "data", "phase", "stopped", "reset", "control", "ebr")
SPEEDS = ("6", "7", "8")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Crossing list
# ---------------------------------------------------------------------------
class Pattern:
    """A name pattern: '*' matches any text, '{p}' a decimal index that must
    take one value in every field of an entry, everything else is literal."""

    def __init__(self, text):
        self.text = text
        parts = []
        self.fields = []
        for token in re.split(r"(\*|\{[a-z]+\})", text):
            if token == "*":
                parts.append(".*")
            elif token.startswith("{") and token.endswith("}"):
                field = token[1:-1]
                if field in self.fields:
                    parts.append("(?P=%s)" % field)
                else:
                    parts.append("(?P<%s>[0-9]+)" % field)
                    self.fields.append(field)
            else:
                parts.append(re.escape(token))
        self.regex = re.compile("^" + "".join(parts) + "$")

    def match(self, names, bound):
        for name in names:
            found = self.regex.match(name)
            if not found:
                continue
            values = found.groupdict()
            if all(bound.get(key, value) == value for key, value in values.items()):
                merged = dict(bound)
                merged.update(values)
                return merged
        return None


class Entry:
    def __init__(self, number, fields):
        (self.name, self.kind, source_clock, destination_clock, self.bound_text,
         registers, source, destination) = fields
        self.line = number
        if self.kind not in KINDS:
            raise CheckError("line %d: kind %s is not one of %s"
                             % (number, self.kind, ", ".join(KINDS)))
        self.source_clock = Pattern(source_clock)
        self.destination_clock = Pattern(destination_clock)
        self.source = Pattern(source)
        self.destination = Pattern(destination)
        text = self.bound_text
        self.stages = None
        self.bound_ns = None
        if self.kind in ("gray", "level", "toggle", "reset", "control", "ebr"):
            if text != "-":
                raise CheckError("line %d: a %s crossing takes '-' as its bound"
                                 % (number, self.kind))
        elif self.kind == "data":
            found = re.match(r"^([1-9])T$", text)
            if not found:
                raise CheckError("line %d: a data crossing takes its bound as NT "
                                 "(destination periods)" % number)
            self.stages = int(found.group(1))
        else:
            try:
                self.bound_ns = float(text)
            except ValueError:
                raise CheckError("line %d: a %s crossing takes its bound in ns, not %s"
                                 % (number, self.kind, text))
        if registers == "-":
            self.registers = None
        elif registers.isdigit() and int(registers) > 0:
            self.registers = int(registers)
        else:
            raise CheckError("line %d: the register count is a number or '-', not %s"
                             % (number, registers))
        self.groups = {}

    def match(self, source_clock, destination_clock, source_names, destination_names):
        bound = self.source_clock.match([source_clock], {})
        if bound is None:
            return None
        bound = self.destination_clock.match([destination_clock], bound)
        if bound is None:
            return None
        bound = self.source.match(source_names, bound)
        if bound is None:
            return None
        return self.destination.match(destination_names, bound)


class CrossingList:
    def __init__(self, path):
        if not os.path.exists(path):
            raise CheckError("no crossing list %s" % path)
        self.clocks = {}
        self.roots = {}
        self.entries = []
        with open(path) as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.split("#", 1)[0].strip()
                if not line:
                    continue
                fields = line.split()
                if fields[0] == "clock" and len(fields) == 4:
                    name, period, root = fields[1:]
                    try:
                        value = float(period)
                    except ValueError:
                        raise CheckError("line %d: clock period %s is not a number"
                                         % (number, period))
                    if name in self.clocks or root in self.roots:
                        raise CheckError("line %d: clock %s or root %s listed twice"
                                         % (number, name, root))
                    self.clocks[name] = value
                    self.roots[root] = name
                elif fields[0] == "crossing" and len(fields) == 9:
                    self.entries.append(Entry(number, fields[1:]))
                else:
                    raise CheckError("line %d of %s is not a clock or crossing line: %s"
                                     % (number, path, raw.rstrip()))
        if not self.clocks or not self.entries:
            raise CheckError("%s lists no clocks or no crossings" % path)
        names = [entry.name for entry in self.entries]
        repeated = sorted(set(name for name in names if names.count(name) > 1))
        if repeated:
            raise CheckError("crossing names listed twice: " + ", ".join(repeated))


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# Endpoint kinds
SYNC = "sync"
ASYNC = "async"
CONTROL = "clock control"

# Endpoint kinds that each crossing kind may reach
ENDPOINTS = {"gray": (SYNC,), "level": (SYNC,), "toggle": (SYNC,), "data": (SYNC,),
             "phase": (SYNC,), "stopped": (SYNC, ASYNC, CONTROL), "reset": (ASYNC,),
             "control": (CONTROL,), "ebr": ("block RAM",)}

# Sources that are not registers
PIN = "input pin"
PLL = "PLL status"
CLOCK = "clock net used as data"

CLOCK_BUFFERS = hold_check.CLOCK_BUFFERS
CLOCK_CELLS = dict(hold_check.CLOCK_INPUTS)


class Model:
    __slots__ = ("clocks", "launches", "endpoints", "arcs", "sources", "unclassified")

    def __init__(self):
        self.clocks = {}
        self.launches = {}
        self.endpoints = {}
        self.arcs = {}
        self.sources = {}
        self.unclassified = []


class Timing:
    """Cell delays and setup times from the Trellis database, in ps."""

    def __init__(self, database):
        self.database = database
        self.arc_cache = {}

    def arcs(self, key):
        if key not in self.arc_cache:
            table = {}
            for entry in self.database.entries(key):
                if entry["type"] != "IOPath":
                    continue
                low = min(entry["rising"][0], entry["falling"][0])
                high = max(entry["rising"][2], entry["falling"][2])
                pair = (entry["from_pin"].rstrip("0123456789"),
                        entry["to_pin"].rstrip("0123456789"))
                old = table.get(pair)
                table[pair] = (min(low, old[0]), max(high, old[1])) if old else (low, high)
            self.arc_cache[key] = table
        return self.arc_cache[key]

    def delay(self, key, source, sink):
        table = self.arcs(key)
        pair = (source.rstrip("0123456789"), sink.rstrip("0123456789"))
        if pair in table:
            return table[pair]
        # An arc that the database leaves out is given the widest arc into
        # the same output, so the bound stays on the slow side.
        into = [value for (start, end), value in table.items() if end == pair[1]]
        if not into:
            raise CheckError("timing database %s has no arc into %s" % (key, sink))
        return min(value[0] for value in into), max(value[1] for value in into)

    def clock_to_output(self, key, clock, pin):
        values = [entry for entry in self.database.entries(key)
                  if entry["type"] == "IOPath" and entry["from_pin"] == clock
                  and entry["to_pin"].rstrip("0123456789") == pin.rstrip("0123456789")]
        if not values:
            raise CheckError("timing database %s has no delay from %s to %s" % (key, clock, pin))
        return (min(min(entry["rising"][0], entry["falling"][0]) for entry in values),
                max(max(entry["rising"][2], entry["falling"][2]) for entry in values))

    def window(self, key, clock, pin):
        """Setup and hold time of a register input."""
        entries = [entry for entry in self.database.entries(key) if entry["type"] == "SetupHold"]
        exact = [entry for entry in entries
                 if entry["clock"][1] == clock and entry["pin"] == pin]
        # A pin without its own entry takes the largest figures of the cell.
        if not exact:
            exact = entries
        if not exact:
            raise CheckError("timing database %s has no setup times" % key)
        return (max(entry["setup"][2] for entry in exact),
                max(entry["hold"][2] for entry in exact))


def model_ff(cell, timing):
    model = Model()
    model.clocks["CLK"] = "fall" if cell.params.get("CLKMUX") == "INV" else "rise"
    for port in cell.inputs:
        if port == "CLK":
            continue
        if port in ("DI", "M", "CE", "LSR"):
            kind = ASYNC if port == "LSR" and cell.params.get("SRMODE") == "ASYNC" else SYNC
            pin = {"DI": "DI0", "M": "M0"}.get(port, port)
            model.endpoints[port] = ("CLK", kind, timing.window("SLOGICB", "CLK", pin))
        else:
            model.unclassified.append(port)
    for port in cell.outputs:
        if port == "Q":
            model.launches[port] = ("CLK", timing.clock_to_output("SLOGICB", "CLK", "Q"))
        else:
            model.unclassified.append(port)
    return model


COMB_PORTS = {"LOGIC": ("SLOGICB", hold_check.COMB_ARCS["LOGIC"]),
              "CCU2": ("SCCU2C", hold_check.COMB_ARCS["CCU2"])}


def model_comb(cell, timing):
    model = Model()
    mode = cell.params.get("MODE", "LOGIC")
    if mode == "DPRAM":
        model.clocks["WCK"] = "fall" if cell.params.get("WCKMUX") == "INV" else "rise"
        for port in cell.inputs:
            if port == "WCK":
                continue
            if port in ("WD", "WRE") or re.match(r"WAD[0-3]$", port):
                pin = "WD0" if port == "WD" else port
                model.endpoints[port] = ("WCK", SYNC, timing.window("SDPRAME", "WCK", pin))
            elif port in ("A", "B", "C", "D"):
                model.arcs[port] = {"F": timing.delay("SDPRAME", "RAD", "F")}
            else:
                model.unclassified.append(port)
        for port in cell.outputs:
            if port == "F":
                model.launches[port] = ("WCK", timing.clock_to_output("SDPRAME", "WCK", "F"))
            else:
                model.unclassified.append(port)
    elif mode in COMB_PORTS:
        key, arcs = COMB_PORTS[mode]
        for port in cell.inputs:
            if port in arcs:
                model.arcs[port] = {sink: timing.delay(key, port, sink) for sink in arcs[port]}
            else:
                model.unclassified.append(port)
        outputs = set().union(*arcs.values())
        model.unclassified += [port for port in cell.outputs if port not in outputs]
    elif mode == "RAMW_BLOCK" and not cell.inputs and not cell.outputs:
        pass
    else:
        model.unclassified += list(cell.inputs) + list(cell.outputs)
    return model


def model_ramw(cell, timing):
    model = Model()
    paths = timing.database.entries("SRAMWB")
    table = {}
    for entry in paths:
        if entry["type"] == "IOPath":
            table.setdefault(entry["from_pin"], {})[entry["to_pin"]] = (
                min(entry["rising"][0], entry["falling"][0]),
                max(entry["rising"][2], entry["falling"][2]))
    for port in cell.inputs:
        if port in table:
            model.arcs[port] = table[port]
        else:
            model.unclassified.append(port)
    known = set()
    for sinks in table.values():
        known |= set(sinks)
    model.unclassified += [port for port in cell.outputs if port not in known]
    return model


def model_ebr(cell, timing):
    model = Model()
    key = "DP16KD:REGMODE_A=%s,REGMODE_B=%s" % (cell.params.get("REGMODE_A", "NOREG"),
                                                cell.params.get("REGMODE_B", "NOREG"))
    widths = [hold_check.number(cell.params.get(name, "18"))
              for name in ("DATA_WIDTH_A", "DATA_WIDTH_B")]
    # A 36-bit block is pseudo dual port: port A writes and port B reads.
    pseudo_dual = 36 in widths
    read_side = {"OCEB", "CEB", "RSTB"} | {"ADB%d" % index for index in range(5, 14)}
    for port in ("CLKA", "CLKB"):
        if port in cell.inputs:
            model.clocks[port] = "fall" if cell.params.get(port + "MUX") == "INV" else "rise"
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
        kind = ASYNC if port.startswith("RST") and \
            cell.params.get("RESETMODE", "SYNC") == "ASYNC" else SYNC
        model.endpoints[port] = (clock, kind, timing.window(key, "CLK" + side, port))
    for port in cell.outputs:
        side = port.rstrip("0123456789")[-1:]
        if not port.startswith("DO") or side not in ("A", "B"):
            model.unclassified.append(port)
            continue
        clock = "CLKB" if pseudo_dual else "CLK" + side
        model.launches[port] = (clock, timing.clock_to_output(key, "CLK" + side, port))
    return model


IOLOGIC_KEYS = {"IDDRX1_ODDRX1": ("IOLOGIC:MODE=IDDRX1F", "IOLOGIC:MODE=ODDRX1F"),
                "IREG_OREG": ("IOLOGIC:MODE=IREG", "IOLOGIC:MODE=OREG", "IOLOGIC:MODE=TSREG"),
                "IDDRXN": ("IOLOGIC:MODE=IDDRX2F",),
                "ODDRXN": ("IOLOGIC:MODE=ODDRX2F",)}


def iologic_window(timing, mode, port):
    entries = [entry for key in IOLOGIC_KEYS.get(mode, ())
               for entry in timing.database.entries(key)
               if entry["type"] == "SetupHold" and entry["pin"] == port]
    # The database gives figures for few I/O register pins, so every other
    # pin takes the largest of any I/O register mode.
    if not entries:
        entries = [entry for keys_of in IOLOGIC_KEYS.values() for key in keys_of
                   for entry in timing.database.entries(key) if entry["type"] == "SetupHold"]
    return (max(entry["setup"][2] for entry in entries),
            max(entry["hold"][2] for entry in entries))


# nextpnr-ecp5 0.11.1 times every I/O register output at 0.50 ns or more,
# above some figures of the database, so the larger of the two is taken.
IOLOGIC_CLOCK_TO_OUTPUT = 500


def iologic_launch(value):
    return value[0], max(value[1], IOLOGIC_CLOCK_TO_OUTPUT)


def model_iologic(cell, timing):
    model = Model()
    mode = cell.params.get("MODE", "")
    model.clocks["CLK"] = "rise"
    for port in cell.inputs:
        if port == "CLK":
            continue
        if port == "ECLK" or port in ("DI", "PADDI"):
            continue
        if port == "LSR":
            kind = ASYNC if cell.params.get("SRMODE") == "ASYNC" else SYNC
            model.endpoints[port] = ("CLK", kind, iologic_window(timing, mode, port))
        elif port in ("CE", "SLIP", "MOVE", "LOADN", "DIRECTION") or \
                port.startswith("TXDATA") or port.startswith("TSDATA"):
            model.endpoints[port] = ("CLK", SYNC, iologic_window(timing, mode, port))
        else:
            model.unclassified.append(port)
    for port in cell.outputs:
        if port in ("IOLDO", "IOLTO"):
            continue
        if port == "INFF" and mode == "IREG_OREG":
            model.launches[port] = ("CLK", iologic_launch(
                timing.clock_to_output("IOLOGIC:MODE=IREG", "CLK", "INFF")))
        elif port.startswith("RXDATA") and mode in ("IDDRX1_ODDRX1", "IDDRXN"):
            key = IOLOGIC_KEYS[mode][0]
            model.launches[port] = ("CLK", iologic_launch(
                timing.clock_to_output(key, "CLK", "RXDATA")))
        elif port == "INDD":
            model.sources[port] = PIN
        else:
            model.unclassified.append(port)
    return model


def model_pad(cell, timing):
    model = Model()
    for port in cell.inputs:
        if port not in ("I", "T", "IOLDO", "IOLTO", "B"):
            model.unclassified.append(port)
    for port in cell.outputs:
        if port == "O":
            model.sources[port] = PIN
        elif port != "B":
            model.unclassified.append(port)
    return model


def model_clocking(cell, timing):
    model = Model()
    for port in cell.inputs:
        if port not in CLOCK_CELLS[cell.type]:
            model.endpoints[port] = (None, CONTROL, (0, 0))
    for port in cell.outputs:
        model.sources[port] = PLL if port == "LOCK" else CLOCK
    return model


BUILDERS = {"TRELLIS_FF": model_ff, "TRELLIS_COMB": model_comb, "TRELLIS_RAMW": model_ramw,
            "DP16KD": model_ebr, "IOLOGIC": model_iologic, "SIOLOGIC": model_iologic,
            "TRELLIS_IO": model_pad}
BUILDERS.update({name: model_clocking for name in CLOCK_CELLS})


# ---------------------------------------------------------------------------
# Clock pins
# ---------------------------------------------------------------------------
class ClockPins:
    """Root net and routed delay (low, high) of every clock pin."""

    def __init__(self, design, routing):
        self.design = design
        self.routing = routing
        self.roots = {}

    def root(self, net_name):
        if net_name in self.roots:
            return self.roots[net_name]
        net = self.design.nets[net_name]
        result = (net_name, 0, 0)
        if net.driver is not None:
            buffer = self.design.cells[net.driver[0]]
            if buffer.type in CLOCK_BUFFERS:
                inputs = [port for port in CLOCK_BUFFERS[buffer.type] if port in buffer.inputs
                          and buffer.inputs[port] not in self.design.constants]
                upstream = sorted(set(buffer.inputs[port] for port in inputs))
                if len(upstream) != 1:
                    raise CheckError("clock buffer %s has %d driven clock inputs"
                                     % (buffer.name, len(upstream)))
                root, low, high = self.root(upstream[0])
                step = self.routing.delay(upstream[0], buffer.name, inputs[0])
                result = (root, low + step[0], high + step[1])
        self.roots[net_name] = result
        return result

    def pin(self, cell, port):
        net_name = cell.inputs.get(port)
        if net_name is None or net_name in self.design.constants:
            raise CheckError("clock pin %s.%s is not driven by a clock" % (cell.name, port))
        root, low, high = self.root(net_name)
        step = self.routing.delay(net_name, cell.name, port)
        return root, low + step[0], high + step[1]

    def controlled(self, cell):
        # A clock control input belongs to the clock that its cell passes on.
        for port in CLOCK_CELLS[cell.type]:
            net_name = cell.inputs.get(port)
            if net_name is not None and net_name not in self.design.constants:
                return self.root(net_name)[0]
        raise CheckError("clock cell %s has no driven clock input" % cell.name)


# ---------------------------------------------------------------------------
# Names
# ---------------------------------------------------------------------------
class Names:
    """Names by which a register can be listed: its RTL names and the source
    line of its always block, both from the synthesized netlist."""

    def __init__(self, netlist):
        self.by_cell = {}
        self.sources = {}
        if not netlist or not os.path.exists(netlist):
            raise CheckError("no synthesized netlist %s" % netlist)
        with open(netlist) as handle:
            data = json.load(handle)
        top = [module for module in data["modules"].values()
               if module.get("attributes", {}).get("top")]
        if len(top) != 1:
            raise CheckError("%s has %d top modules" % (netlist, len(top)))
        module = top[0]
        bit_names = {}
        for name, entry in module["netnames"].items():
            bits = entry["bits"]
            offset = entry.get("offset", 0)
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                label = name if len(bits) == 1 else "%s[%d]" % (name, index + offset)
                bit_names.setdefault(bit, []).append(label)
        for name, cell in module["cells"].items():
            labels = []
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) != "output":
                    continue
                for bit in bits:
                    labels += bit_names.get(bit, [])
            if labels:
                self.by_cell[name] = labels
            tags = []
            for part in cell.get("attributes", {}).get("src", "").split("|"):
                found = re.match(r"^(.*/rtl/)?([^/]+\.v):(\d+)\.", part)
                if found and found.group(1):
                    tags.append("%s:%s" % (found.group(2), found.group(3)))
            if tags:
                self.sources[name] = tags

    def of(self, cell, port=None):
        # Synthesis renames many mapped cells after a neighbouring net, which
        # can lie in another unit, so such names are never matched. A cell
        # without an RTL name is matched by the source line of its always
        # block instead.
        base = cell.name.split("$")[0]
        names = [cell.name, base]
        ports = [port] if port else sorted(cell.outputs)
        names += [cell.outputs[name] for name in ports if name in cell.outputs]
        names += self.by_cell.get(cell.name, []) + self.by_cell.get(base, [])
        clean = [name for name in names if not MADE_UP.search(name)]
        tags = self.sources.get(cell.name, []) + self.sources.get(base, [])
        return list(dict.fromkeys(clean + tags))

    def label(self, cell, port=None):
        names = self.of(cell, port)
        return names[0] if names else cell.name


MADE_UP = re.compile(r"\$|_(TRELLIS_[A-Z0-9]+|LUT4|CCU2C|PFUMX|L6MUX21|DPR16X4|DP16KD|"
                     r"[IO]FS1P3[A-Z]X|ODDRX[12]F|IDDRX[12]F|BB|DCCA)_")


# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------
class Analysis:
    def __init__(self, design, routing, clock_pins, timing):
        self.design = design
        self.routing = routing
        self.clock_pins = clock_pins
        self.unclassified = []
        for cell in design.cells.values():
            builder = BUILDERS.get(cell.type)
            if builder is None:
                cell.model = Model()
                cell.model.unclassified = list(cell.inputs) + list(cell.outputs)
            else:
                cell.model = builder(cell, timing)
            for port in cell.model.unclassified:
                self.unclassified.append((cell.name, cell.type, port))
        self.domain_memo = {}
        self.path_memo = {}

    def launch_root(self, cell, port):
        clock_port = cell.model.launches[port][0]
        return self.clock_pins.pin(cell, clock_port)[0]

    def inputs_of(self, node):
        cell = self.design.cells[node[0]]
        found = []
        for port, sinks in cell.model.arcs.items():
            if node[1] not in sinks:
                continue
            net_name = cell.inputs.get(port)
            if net_name is None or net_name in self.design.constants:
                continue
            driver = self.design.nets[net_name].driver
            found.append((driver, net_name, port, sinks[node[1]]))
        return found

    def evaluate(self, node, memo, leaf, combine):
        # Depth-first over the combinational cone without recursion, because
        # carry chains and wide multiplexers run deeper than the Python stack.
        if node in memo:
            return memo[node]
        stack = [(node, None)]
        on_path = set()
        while stack:
            current, pending = stack.pop()
            if current in memo:
                continue
            if pending is None:
                value = leaf(current)
                if value is not None:
                    memo[current] = value
                    continue
                pending = self.inputs_of(current)
                on_path.add(current)
                stack.append((current, pending))
                for driver, _, _, _ in pending:
                    if driver is not None and driver not in memo:
                        if driver in on_path:
                            raise CheckError("combinational loop through %s.%s" % driver)
                        stack.append((driver, None))
                continue
            if any(driver is not None and driver not in memo for driver, _, _, _ in pending):
                raise CheckError("cone of %s.%s not resolved" % current)
            memo[current] = combine(current, pending)
            on_path.discard(current)
        return memo[node]

    def fed(self, cell, port):
        # A distributed RAM output is launched by its write clock and also
        # follows its read address.
        return any(port in sinks for sinks in cell.model.arcs.values())

    def domains(self, node):
        def leaf(current):
            cell = self.design.cells[current[0]]
            if current[1] in cell.model.launches and not self.fed(cell, current[1]):
                return frozenset([self.launch_root(cell, current[1])])
            if current[1] in cell.model.sources:
                return frozenset(["<%s>" % cell.model.sources[current[1]]])
            if not cell.model.arcs:
                return frozenset()
            return None

        def combine(current, pending):
            result = set()
            cell = self.design.cells[current[0]]
            if current[1] in cell.model.launches:
                result.add(self.launch_root(cell, current[1]))
            for driver, _, _, _ in pending:
                result |= self.domain_memo[driver] if driver is not None else {"<%s>" % PIN}
            return frozenset(result)

        return self.evaluate(node, self.domain_memo, leaf, combine)

    def paths(self, node, capture_root):
        """Launches of other clocks in the cone of node, each with its
        (high, low) delay from the launch clock pin and its logic depth."""
        memo = self.path_memo.setdefault(capture_root, {})

        def foreign(current):
            return any(root != capture_root and not root.startswith("<")
                       for root in self.domain_memo[current])

        def launched(cell, current):
            if current[1] not in cell.model.launches:
                return {}
            if self.launch_root(cell, current[1]) == capture_root:
                return {}
            low, high = cell.model.launches[current[1]][1]
            return {current: (high, low, 0)}

        def leaf(current):
            cell = self.design.cells[current[0]]
            if current[1] in cell.model.launches and not self.fed(cell, current[1]):
                return launched(cell, current)
            if not foreign(current):
                return {}
            return None

        def combine(current, pending):
            result = launched(self.design.cells[current[0]], current)
            for driver, net_name, port, (cell_low, cell_high) in pending:
                if driver is None:
                    continue
                upstream = memo[driver]
                if not upstream:
                    continue
                route_low, route_high = self.routing.delay(net_name, current[0], port)
                for launch, (high, low, depth) in upstream.items():
                    value = (high + route_high + cell_high, low + route_low + cell_low, depth + 1)
                    old = result.get(launch)
                    result[launch] = value if old is None else (
                        max(old[0], value[0]), min(old[1], value[1]), max(old[2], value[2]))
            return result

        self.domains(node)
        return self.evaluate(node, memo, leaf, combine)

    def crossings(self):
        """Every path into a register input from a register of another
        clock, and every block RAM whose two ports run on different clocks."""
        found = []
        pins = {}
        for cell in self.design.cells.values():
            model = cell.model
            for port, (clock_port, kind, (setup, hold)) in model.endpoints.items():
                net_name = cell.inputs[port]
                if net_name in self.design.constants:
                    continue
                driver = self.design.nets[net_name].driver
                if kind == CONTROL:
                    capture = (self.clock_pins.controlled(cell), 0, 0)
                else:
                    capture = self.clock_pins.pin(cell, clock_port)
                if driver is None:
                    pins[PIN] = pins.get(PIN, 0) + 1
                    continue
                domains = self.domains(driver)
                for tag in domains:
                    if tag.startswith("<"):
                        pins[tag[1:-1]] = pins.get(tag[1:-1], 0) + 1
                if not any(root != capture[0] and not root.startswith("<") for root in domains):
                    continue
                route_low, route_high = self.routing.delay(net_name, cell.name, port)
                for launch, (high, low, depth) in self.paths(driver, capture[0]).items():
                    launch_cell = self.design.cells[launch[0]]
                    clock_port_of_launch = launch_cell.model.launches[launch[1]][0]
                    launch_clock = self.clock_pins.pin(launch_cell, clock_port_of_launch)
                    found.append({
                        "launch": launch, "capture": (cell.name, port), "kind": kind,
                        "source_root": launch_clock[0], "destination_root": capture[0],
                        "high": high + route_high, "low": low + route_low, "depth": depth,
                        "setup": setup, "hold": hold, "launch_clock": launch_clock[1:],
                        "capture_clock": capture[1:],
                        "launch_edge": launch_cell.model.clocks.get(clock_port_of_launch, "rise"),
                        "capture_edge": model.clocks.get(clock_port, "rise"),
                    })
            if cell.type == "DP16KD" and "CLKA" in model.clocks and "CLKB" in model.clocks:
                root_a = self.clock_pins.pin(cell, "CLKA")
                root_b = self.clock_pins.pin(cell, "CLKB")
                if root_a[0] != root_b[0]:
                    found.append({
                        "launch": (cell.name, "CLKA"), "capture": (cell.name, "CLKB"),
                        "kind": "block RAM", "source_root": root_a[0],
                        "destination_root": root_b[0], "high": 0, "low": 0, "depth": 0,
                        "setup": 0, "hold": 0, "launch_clock": root_a[1:],
                        "capture_clock": root_b[1:],
                        "launch_edge": "rise", "capture_edge": "rise"})
        return found, pins


# ---------------------------------------------------------------------------
# Judgement and report
# ---------------------------------------------------------------------------
def ns(picoseconds):
    return "%.3f" % (picoseconds / 1000.0)


def judge(crossing_list, design, names, found):
    clocks = crossing_list.clocks
    roots = crossing_list.roots
    problems = []
    unknown = sorted(set(path[side] for path in found
                         for side in ("source_root", "destination_root")
                         if path[side] not in roots))
    if unknown:
        problems.append("clock roots not in the list: " + ", ".join(unknown))
    unlisted = []
    for path in found:
        if path["source_root"] not in roots or path["destination_root"] not in roots:
            continue
        source_clock = roots[path["source_root"]]
        destination_clock = roots[path["destination_root"]]
        launch_cell = design.cells[path["launch"][0]]
        capture_cell = design.cells[path["capture"][0]]
        source_names = names.of(launch_cell, path["launch"][1])
        destination_names = names.of(capture_cell)
        path["names"] = (source_names, destination_names)
        for entry in crossing_list.entries:
            bound = entry.match(source_clock, destination_clock, source_names,
                                destination_names)
            if bound is None:
                continue
            if path["kind"] not in ENDPOINTS[entry.kind]:
                continue
            key = (source_clock, destination_clock) + tuple(sorted(bound.items()))
            entry.groups.setdefault(key, []).append(path)
            path["entry"] = entry
            path["clocks"] = (source_clock, destination_clock)
            break
        else:
            unlisted.append(path)

    results = []
    for entry in crossing_list.entries:
        if not entry.groups:
            problems.append("list entry %s (line %d) matches no path" % (entry.name, entry.line))
            results.append((entry, None))
            continue
        worst = None
        for key, paths in sorted(entry.groups.items()):
            source_clock, destination_clock = paths[0]["clocks"]
            source_period = clocks[source_clock] * 1000.0
            destination_period = clocks[destination_clock] * 1000.0
            if entry.kind in ("gray", "level", "toggle"):
                bound = min(source_period, destination_period)
            elif entry.kind == "data":
                bound = entry.stages * destination_period
            elif entry.kind in ("phase", "stopped"):
                bound = entry.bound_ns * 1000.0
            else:
                bound = None
            skew = None
            if entry.kind == "gray":
                early = [path["launch_clock"][1] + path["low"] - path["capture_clock"][1]
                         for path in paths]
                late = [path["launch_clock"][1] + path["high"] - path["capture_clock"][1]
                        for path in paths]
                skew = max(late) - min(early)
            hold_slack = None
            for path in paths:
                if entry.kind == "phase":
                    path["arrival"] = (path["launch_clock"][1] + path["high"] + path["setup"]
                                       - path["capture_clock"][0])
                    # The capture edge before the launch lies one destination
                    # period before the bound's edge.
                    early = (destination_period - bound + path["launch_clock"][0] + path["low"]
                             - path["capture_clock"][1] - path["hold"])
                    hold_slack = early if hold_slack is None else min(hold_slack, early)
                else:
                    path["arrival"] = path["high"] + path["setup"]
                if entry.kind == "gray" and path["depth"]:
                    problems.append("%s: %s reaches %s through %d cells, a Gray pointer must "
                                    "go from register to register"
                                    % (entry.name, path["launch"][0], path["capture"][0],
                                       path["depth"]))
            registers = len(set(path["capture"][0] for path in paths))
            if entry.registers is not None and registers != entry.registers:
                problems.append("%s%s: %d destination registers, the list gives %d"
                                % (entry.name, label(key), registers, entry.registers))
            slowest = max(paths, key=lambda path: path["arrival"])
            group = {"key": key, "paths": paths, "bound": bound, "skew": skew,
                     "slowest": slowest, "registers": registers, "hold": hold_slack,
                     "clocks": (source_clock, destination_clock)}
            if bound is not None:
                if slowest["arrival"] > bound:
                    problems.append("%s%s: %s ns from %s to %s, over its bound of %s ns"
                                    % (entry.name, label(key), ns(slowest["arrival"]),
                                       slowest["launch"][0], slowest["capture"][0], ns(bound)))
                if skew is not None and skew > bound:
                    problems.append("%s%s: bus skew %s ns, over its bound of %s ns"
                                    % (entry.name, label(key), ns(skew), ns(bound)))
                if hold_slack is not None and hold_slack < 0:
                    problems.append("%s%s: hold slack %s ns against the capture edge before "
                                    "the launch" % (entry.name, label(key), ns(hold_slack)))
            if worst is None or margin(group) < margin(worst):
                worst = group
            entry.groups[key] = group
        results.append((entry, worst))
    return results, unlisted, problems


def label(key):
    return "".join("[%s=%s]" % pair for pair in key[2:])


def margin(group):
    if group["bound"] is None:
        return float("inf")
    value = group["bound"] - group["slowest"]["arrival"]
    if group["skew"] is not None:
        value = min(value, group["bound"] - group["skew"])
    return value


def nextpnr_pairs(log_path, design, clock_pins):
    """Clock pairs of the cross-domain paths in a nextpnr log, with the
    delay of the last timing report, which follows routing, in ps."""
    if not os.path.exists(log_path):
        raise CheckError("no nextpnr log %s" % log_path)
    pairs = {}
    pattern = re.compile(r"^Info: Max delay (posedge|negedge) (\S+)\s+-> (posedge|negedge) "
                         r"(\S+)\s*: ([0-9.]+) ns$")
    with open(log_path) as handle:
        for line in handle:
            found = pattern.match(line.rstrip())
            if not found:
                continue
            roots = []
            for net_name in (found.group(2), found.group(4)):
                if net_name not in design.nets:
                    raise CheckError("nextpnr log names clock %s, which is not in the design"
                                     % net_name)
                roots.append(clock_pins.root(net_name)[0])
            if roots[0] == roots[1]:
                continue
            pairs[tuple(roots)] = float(found.group(5)) * 1000.0
    return pairs


def analyse(context, lines):
    started = time.time()
    speed = os.environ.get("CDC_SPEED", "")
    if speed not in SPEEDS:
        raise CheckError("CDC_SPEED must be one of %s" % ", ".join(SPEEDS))
    crossing_list = CrossingList(os.environ.get("CDC_LIST", ""))
    database = hold_check.Database(os.environ.get("CDC_TIMING_DB", hold_check.TIMING_DB), speed)
    timing = Timing(database)
    names = Names(os.environ.get("CDC_NETLIST", ""))

    design = hold_check.Design(context)
    routing = hold_check.Routing(context, design, database.ratio)
    low, high, pip = routing.grade()
    if (low, high) != hold_check.SLICE_INPUT_PIP[speed]:
        raise CheckError("pip %s has %d/%d ps, which is not speed grade %s"
                         % (pip, low, high, speed))
    clock_pins = ClockPins(design, routing)
    analysis = Analysis(design, routing, clock_pins, timing)
    loaded = time.time()
    found, pins = analysis.crossings()
    results, unlisted, problems = judge(crossing_list, design, names, found)

    theirs = {}
    log_path = os.environ.get("CDC_PNR_LOG", "")
    if log_path:
        theirs = nextpnr_pairs(log_path, design, clock_pins)
    finished = time.time()

    title = "Clock crossings of the routed design, speed grade %s" % speed
    lines += [title, "=" * len(title)]
    list_path = os.environ.get("CDC_LIST", "")
    if list_path.startswith(REPO + os.sep):
        list_path = os.path.relpath(list_path, REPO)
    lines.append("%-16s %s" % ("List", list_path))
    lines.append("%-16s %s" % ("Delay", "clock to output, routed nets and cells at the maximum"
                                " corner, plus setup"))
    lines.append("%-16s %s" % ("Phase paths", "launch clock route added, capture clock route"
                                " at its minimum taken off; hold against the capture edge"
                                " before the launch, at the minimum corner"))
    lines.append("%-16s %s" % ("Bounds", "gray, level, toggle: the smaller period; data: N"
                                " destination periods; phase, stopped: as listed"))
    lines.append("")

    # Entries
    width = max([len(entry.name) for entry in crossing_list.entries] + [8])
    clock_width = max([len("%s > %s" % (entry.source_clock.text, entry.destination_clock.text))
                       for entry in crossing_list.entries] + [6])
    header = "%-*s %-7s %-*s %5s %5s %8s %8s %8s %8s" % (
        width, "Crossing", "Kind", clock_width, "Clocks", "Paths", "Regs", "Delay", "Skew",
        "Bound", "Slack")
    lines.append(header)
    lines.append("-" * len(header))
    for entry, worst in results:
        clocks_text = "%s > %s" % (entry.source_clock.text, entry.destination_clock.text)
        if worst is None:
            lines.append("%-*s %-7s %-*s %5d %5s %8s %8s %8s %8s" % (
                width, entry.name, entry.kind, clock_width, clocks_text, 0, "-", "-", "-", "-",
                "MISSING"))
            continue
        count = sum(len(group["paths"]) for group in entry.groups.values())
        registers = sum(group["registers"] for group in entry.groups.values())
        lines.append("%-*s %-7s %-*s %5d %5d %8s %8s %8s %8s" % (
            width, entry.name, entry.kind, clock_width, clocks_text, count, registers,
            ns(worst["slowest"]["arrival"]),
            ns(worst["skew"]) if worst["skew"] is not None else "-",
            ns(worst["bound"]) if worst["bound"] is not None else "-",
            ns(margin(worst)) if worst["bound"] is not None else "-"))

    # Worst path of every entry
    lines.append("")
    lines.append("Worst path of each crossing (ns):")
    for entry, worst in results:
        if worst is None:
            continue
        path = worst["slowest"]
        launch_cell = design.cells[path["launch"][0]]
        capture_cell = design.cells[path["capture"][0]]
        lines.append("  %s%s: %s -> %s.%s, %s, %d cells%s" % (
            entry.name, label(worst["key"]), names.label(launch_cell, path["launch"][1]),
            names.label(capture_cell), path["capture"][1], ns(path["arrival"]),
            path["depth"], ", hold slack %s" % ns(worst["hold"])
            if worst["hold"] is not None else ""))

    # Unlisted
    lines.append("")
    lines.append("Unlisted crossings: %d paths" % len(unlisted))
    by_pair = {}
    for path in unlisted:
        by_pair.setdefault((path["source_root"], path["destination_root"]), []).append(path)
    for pair, paths in sorted(by_pair.items()):
        lines.append("  %s to %s: %d paths" % (pair[0], pair[1], len(paths)))
        for path in sorted(paths, key=lambda item: item["capture"])[:8]:
            launch_cell = design.cells[path["launch"][0]]
            capture_cell = design.cells[path["capture"][0]]
            lines.append("    %s -> %s.%s, %s ns, %s input" % (
                " ".join(names.of(launch_cell, path["launch"][1])[-3:]) or launch_cell.name,
                " ".join(names.of(capture_cell)[-3:]) or capture_cell.name,
                path["capture"][1], ns(path["high"]), path["kind"]))
    if unlisted:
        problems.append("%d crossing paths are not in the list" % len(unlisted))

    # nextpnr's own cross-domain paths
    if log_path:
        lines.append("")
        lines.append("Cross-domain paths in the nextpnr log: %d clock pairs" % len(theirs))
        ours = {}
        for path in found:
            key = (path["source_root"], path["destination_root"])
            if path["kind"] in (SYNC, ASYNC):
                ours[key] = max(ours.get(key, 0.0), path["high"] + path["setup"])
        for key, delay in sorted(theirs.items()):
            mine = ours.get(key)
            state = "ok"
            if mine is None:
                state = "MISSED"
                problems.append("nextpnr reports a path from %s to %s that the check did not find"
                                % key)
            elif mine + 10 < delay:
                state = "BELOW"
                problems.append("nextpnr gives %s ns from %s to %s, the check at most %s ns"
                                % (ns(delay), key[0], key[1], ns(mine)))
            lines.append("  %s to %s: nextpnr %s ns, this check %s ns  %s" % (
                key[0], key[1], ns(delay), ns(mine) if mine is not None else "-", state))

    lines.append("")
    lines.append("Inputs fed from outside a clock domain, not judged:")
    for tag, count in sorted(pins.items()):
        lines.append("  %-44s %6d inputs" % (tag, count))
    lines.append("")
    lines.append("Unclassified cell ports: %d" % len(analysis.unclassified))
    for name, cell_type, port in analysis.unclassified[:20]:
        lines.append("  %s.%s (%s)" % (name, port, cell_type))
    if analysis.unclassified:
        problems.append("%d unclassified cell ports" % len(analysis.unclassified))

    dump = os.environ.get("CDC_PATHS", "")
    if dump:
        with open(dump, "w") as handle:
            for path in sorted(found, key=lambda item: (item["source_root"],
                                                        item["destination_root"],
                                                        item["capture"])):
                entry = path.get("entry")
                launch_cell = design.cells[path["launch"][0]]
                capture_cell = design.cells[path["capture"][0]]
                handle.write("%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n" % (
                    entry.name if entry else "UNLISTED", path["source_root"],
                    path["destination_root"], path["kind"], ns(path["high"]),
                    path["launch"][0], "%s.%s" % path["capture"],
                    " ".join(names.of(launch_cell, path["launch"][1])),
                    " ".join(names.of(capture_cell))))

    lines.append("")
    lines.append("Run time %.1f s (loading %.1f s), %d crossing paths, %d routed sinks" % (
        finished - started, loaded - started, len(found), routing.sinks))
    if problems:
        lines.append("")
        lines.append("Problems:")
        lines += ["  " + problem for problem in problems]
        lines.append("RESULT FAIL: %d problems" % len(problems))
        return 1
    lines.append(RESULT_PASS)
    return 0


def inside_nextpnr(context):
    lines = []
    try:
        status = analyse(context, lines)
    except Exception:
        lines += ["", "cdc_check stopped with an error:"]
        lines += traceback.format_exc().rstrip().splitlines()
        lines.append("RESULT ERROR")
        status = 2
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    sys.stdout.flush()
    report = os.environ.get("CDC_REPORT")
    if report:
        with open(report, "w") as handle:
            handle.write(text)
    sys.exit(status)


# ---------------------------------------------------------------------------
# Front end
# ---------------------------------------------------------------------------
def run_nextpnr(json_path, crossing_list, speed, report, netlist, lpf=None,
                pnr_log=None, log=None, paths=None, device="85k", package="CABGA381"):
    # Register names come from the synthesized netlist, because the names
    # that yosys makes up for mapped cells can belong to a neighbouring net.
    for path, what in ((json_path, "routed design"), (crossing_list, "crossing list"),
                       (netlist, "synthesized netlist"), (lpf, "LPF"),
                       (pnr_log, "nextpnr log")):
        if path is not None and not os.path.exists(path):
            print("cdc_check: no %s %s" % (what, path))
            return 2
    environment = dict(os.environ, CDC_SPEED=str(speed), CDC_REPORT=report,
                       CDC_LIST=os.path.abspath(crossing_list),
                       CDC_NETLIST=os.path.abspath(netlist),
                       CDC_PNR_LOG=os.path.abspath(pnr_log) if pnr_log else "",
                       CDC_PATHS=os.path.abspath(paths) if paths else "")
    command = ["nextpnr-ecp5", "--" + device, "--package", package, "--speed", str(speed),
               "--json", json_path, "--threads", "1", "--run", os.path.abspath(__file__)]
    if lpf:
        command += ["--lpf", lpf]
    if os.path.exists(report):
        os.remove(report)

    # The check leaves nextpnr through sys.exit, which skips the flush of the
    # nextpnr log file, so the console output is kept instead.
    with open(log or os.devnull, "w") as output:
        status = subprocess.call(command, env=environment, stdout=output,
                                 stderr=subprocess.STDOUT)
    verdict = ""
    if os.path.exists(report):
        with open(report) as handle:
            lines = handle.read().splitlines()
        verdict = lines[-1] if lines else ""
    if status == 0 and verdict != RESULT_PASS:
        return 2
    if status == 1 and not verdict.startswith("RESULT FAIL"):
        return 2
    return status if status in (0, 1) else 2


def doc_check(spec, list_path):
    """Every crossing of the list must be a row of the crossing table in
    section 2.2 of the specification, and every row an entry of the list."""
    try:
        crossing_list = CrossingList(list_path)
    except CheckError as error:
        print("cdc_check: %s" % error)
        return 2
    if not os.path.exists(spec):
        print("cdc_check: no specification %s" % spec)
        return 2
    with open(spec) as handle:
        text = handle.read()
    section = re.search(r"^2\.2 Crossings\n-+\n(.*?)^2\.3 ", text, re.M | re.S)
    if not section:
        print("cdc_check: section 2.2 Crossings not found in %s" % spec)
        return 2
    rows = set(re.findall(r"^``([a-z0-9_]+)``\s", section.group(1), re.M))
    listed = set(entry.name for entry in crossing_list.entries)
    status = 0
    for name in sorted(listed - rows):
        print("cdc_check: crossing %s is in the list but not in section 2.2" % name)
        status = 1
    for name in sorted(rows - listed):
        print("cdc_check: crossing %s is in section 2.2 but not in the list" % name)
        status = 1
    print("cdc_check: %d crossings in the list, %d in section 2.2" % (len(listed), len(rows)))
    return status


def self_test(build):
    os.makedirs(build, exist_ok=True)
    environment = dict(os.environ, TMPDIR="/tmp")
    source = os.path.join(REPO, "tests", "cases", "cdc_pair.v")
    lpf = os.path.join(REPO, "tests", "cases", "cdc_pair.lpf")
    good_list = os.path.join(REPO, "tests", "cases", "cdc_pair_crossings.txt")
    failures = []

    def place_and_route(name, defines):
        netlist = os.path.join(build, name + ".json")
        routed = os.path.join(build, name + "_routed.json")
        log = os.path.join(build, name + "_pnr.log")
        for path in (netlist, routed):
            if os.path.exists(path):
                os.remove(path)
        subprocess.check_call(
            ["yosys", "-q", "-l", os.path.join(build, name + "_yosys.log"), "-p",
             "read_verilog %s %s %s; synth_ecp5 -top cdc_pair -json %s"
             % (defines, source, os.path.join(REPO, "rtl", "reset_sync.v"), netlist)],
            env=environment)
        subprocess.call(
            ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--seed", "1",
             "--threads", "1", "--json", netlist, "--lpf", lpf, "--write", routed,
             "--log", log, "--quiet"],
            env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        if not os.path.exists(routed):
            raise CheckError("place and route of %s failed, see %s" % (name, log))
        return netlist, routed, log

    def expect(label_text, wanted, reason, **options):
        report = os.path.join(build, label_text + ".txt")
        status = run_nextpnr(report=report, log=os.path.join(build, label_text + ".log"),
                             lpf=lpf, speed=8, **options)
        text = open(report).read() if os.path.exists(report) else ""
        seen = reason is None or re.search(reason, text) is not None
        verdict = "ok" if status == wanted and seen else "FAILED"
        print("%-18s exit %d, expected %d%s  %s" % (
            label_text, status, wanted, "" if reason is None else " (%s)" % reason, verdict))
        if verdict != "ok":
            failures.append(label_text)

    netlist, routed, log = place_and_route("cdc_pair", "")
    expect("clean", 0, None, json_path=routed, crossing_list=good_list, netlist=netlist,
           pnr_log=log)
    expect("missing_netlist", 2, None, json_path=routed, crossing_list=good_list,
           netlist=os.path.join(build, "no_such_netlist.json"))

    # A list that sets the read clock far too fast puts every bounded entry
    # over its bound.
    with open(good_list) as handle:
        text = handle.read()
    tight = os.path.join(build, "tight_crossings.txt")
    with open(tight, "w") as handle:
        handle.write(re.sub(r"^(clock\s+clk_b\s+)\S+", r"\g<1>0.300", text, flags=re.M))
    expect("over_bound", 1, "over its bound", json_path=routed, crossing_list=tight,
           netlist=netlist)

    miscount = os.path.join(build, "miscount_crossings.txt")
    with open(miscount, "w") as handle:
        handle.write(re.sub(r"^(crossing\s+write_pointer\s+gray\s+\S+\s+\S+\s+\S+\s+)5",
                            r"\g<1>4", text, flags=re.M))
    expect("register_count", 1, "destination registers, the list gives 4", json_path=routed,
           crossing_list=miscount, netlist=netlist)

    stale = os.path.join(build, "stale_crossings.txt")
    with open(stale, "w") as handle:
        handle.write(text + "crossing  gone  level  clk_a  clk_b  -  1  no_such_register*  *\n")
    expect("stale_entry", 1, "matches no path", json_path=routed, crossing_list=stale,
           netlist=netlist)

    broken = os.path.join(build, "broken_crossings.txt")
    with open(broken, "w") as handle:
        handle.write(text + "crossing  half_a_line  level\n")
    expect("unparsed_line", 2, "not a clock or crossing line", json_path=routed,
           crossing_list=broken, netlist=netlist)
    expect("missing_routed", 2, None, json_path=os.path.join(build, "no_such.json"),
           crossing_list=good_list, netlist=netlist)

    netlist, routed, log = place_and_route("cdc_pair_unlisted", "-DCDC_UNLISTED")
    expect("unlisted", 1, "not in the list", json_path=routed, crossing_list=good_list,
           netlist=netlist, pnr_log=log)

    netlist, routed, log = place_and_route("cdc_pair_read_address", "-DCDC_READ_ADDRESS")
    expect("read_address", 1, "not in the list", json_path=routed, crossing_list=good_list,
           netlist=netlist, pnr_log=log)

    netlist, routed, log = place_and_route("cdc_pair_slow_bit", "-DCDC_SLOW_BIT")
    expect("slow_gray_bit", 1, "bus skew .* over its bound", json_path=routed,
           crossing_list=good_list, netlist=netlist, pnr_log=log)

    # The list and section 2.2 of the specification must name the same
    # crossings.
    spec = os.path.join(REPO, "doc", "spec.rst")
    real_list = os.path.join(REPO, "constraints", "crossings.txt")
    with open(spec) as handle:
        spec_text = handle.read()
    first = re.search(r"^``([a-z0-9_]+)``\s", spec_text.split("2.2 Crossings", 1)[1], re.M)
    for label_text, wanted, text_of in (
            ("doc_match", 0, spec_text),
            ("doc_row_missing", 1, re.sub(r"^``%s``\s.*\n" % first.group(1), "", spec_text,
                                          flags=re.M)),
            ("doc_no_section", 2, spec_text.replace("2.2 Crossings", "2.2 Transfers"))):
        copy = os.path.join(build, label_text + ".rst")
        with open(copy, "w") as handle:
            handle.write(text_of)
        with open(os.devnull, "w") as quiet:
            saved, sys.stdout = sys.stdout, quiet
            try:
                status = doc_check(copy, real_list)
            finally:
                sys.stdout = saved
        verdict = "ok" if status == wanted else "FAILED"
        print("%-18s exit %d, expected %d  %s" % (label_text, status, wanted, verdict))
        if status != wanted:
            failures.append(label_text)

    print("self-test %s" % ("failed: " + ", ".join(failures) if failures else "passed"))
    return 1 if failures else 0


def front_end():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--json")
    parser.add_argument("--list", default=os.path.join(REPO, "constraints", "crossings.txt"))
    parser.add_argument("--speed", choices=SPEEDS)
    parser.add_argument("--report")
    parser.add_argument("--netlist")
    parser.add_argument("--lpf")
    parser.add_argument("--pnr-log")
    parser.add_argument("--log")
    parser.add_argument("--paths")
    parser.add_argument("--doc")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--build", default=os.path.join(REPO, "build", "cdc_selftest"))
    arguments = parser.parse_args()
    if arguments.self_test:
        if not shutil.which("nextpnr-ecp5") or not shutil.which("yosys"):
            print("cdc_check: nextpnr-ecp5 and yosys are needed for the self-test")
            return 2
        try:
            return self_test(arguments.build)
        except (CheckError, subprocess.CalledProcessError) as error:
            print("cdc_check: self-test stopped: %s" % error)
            return 2
    if arguments.doc:
        return doc_check(arguments.doc, arguments.list)
    if not (arguments.json and arguments.netlist and arguments.speed and arguments.report):
        parser.error("--json, --netlist, --speed and --report are required")
    status = run_nextpnr(arguments.json, arguments.list, arguments.speed, arguments.report,
                         netlist=arguments.netlist, lpf=arguments.lpf,
                         pnr_log=arguments.pnr_log, log=arguments.log,
                         paths=arguments.paths)
    verdict = "no report written"
    if os.path.exists(arguments.report):
        with open(arguments.report) as handle:
            lines = handle.read().splitlines()
        verdict = lines[-1] if lines else "empty report"
    print("cdc_check: %s (exit %d, %s)" % (verdict, status, arguments.report))
    return status


if __name__ == "__main__":
    if "ctx" in globals():
        inside_nextpnr(ctx)  # noqa: F821  provided by nextpnr
    sys.exit(front_end())
