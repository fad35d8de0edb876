#!/usr/bin/env python3
# ===========================================================================
# check_pins.py : pin and bank rules of the mapper LPF
# ===========================================================================
"""Usage: check_pins.py [--lpf FILE] [--spec FILE] [--top FILE] [--iodb FILE]
                     [--doc FILE] [--netlist FILE]

Reads the LPF, the port table of the specification (section 3) and the
Trellis I/O database of the LFE5U-85F, and exits with status 1 unless every
pin and bank rule holds. With --top the port list of the top-level RTL must
match the specification. With --doc the ball table of the pin plan must match
the LPF. With --netlist every FREQUENCY NET must name a net of the yosys JSON
netlist. The bank usage table is printed in every case.
"""

import argparse
import json
import os
import re
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

# ---------------------------------------------------------------------------
# Board rules
# ---------------------------------------------------------------------------
USER_BANKS = [0, 1, 2, 3, 6, 7]
SIDE_BANKS = {2, 3, 6, 7}
BOARD_VCCIO = {0: "1.8", 1: "1.8", 2: "1.8", 3: "2.5", 6: "2.5", 7: "2.5"}
IO_VCCIO = {"LVCMOS18": "1.8", "LVCMOS25": "2.5", "LVDS": "2.5"}
PORT_CLOCKS = {"ref_clk": 25.0, "line_rx_clk": 250.0,
               "rgmii_rxc[0]": 125.0, "rgmii_rxc[1]": 125.0,
               "rgmii_rxc[2]": 125.0, "rgmii_rxc[3]": 125.0}
PCLK_PORTS = ["line_rx_clk"] + ["rgmii_rxc[%d]" % p for p in range(4)]
LVDS_PORTS = ("line_tx_data", "line_tx_clk", "line_rx_data", "line_rx_clk")
SRAM_PORTS = ("sram_dq", "sram_a", "sram_clk", "sram_we_n")
RGMII_PORTS = ("rgmii_rxc", "rgmii_rx_ctl", "rgmii_rxd",
               "rgmii_txc", "rgmii_tx_ctl", "rgmii_txd")
PIN_TOTAL = 185


class Errors:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)


def base_name(port):
    return port.split("[")[0]


def rgmii_port(bit_name):
    name = base_name(bit_name)
    index = int(bit_name.split("[")[1].rstrip("]"))
    return index // 4 if name == "rgmii_rxd" or name == "rgmii_txd" else index


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def read_spec_ports(path, errors):
    """Port bits and directions from the first table of section 3."""
    try:
        text = open(path).read()
    except OSError as error:
        errors.add("cannot read specification %s: %s" % (path, error))
        return {}
    match = re.search(r"^3 [A-Z][^\n]*\n=+\n", text, flags=re.M)
    if not match:
        errors.add("specification has no section 3 with the port table")
        return {}
    start = match.start()
    rows = []
    rules = 0
    for line in text[start:].splitlines():
        if re.match(r"^=+( +=+)+\s*$", line):
            rules += 1
            if rules == 3:
                break
            continue
        if rules == 2 and line.strip():
            rows.append(line.split())
    if rules != 3 or not rows:
        errors.add("port table of section 3 not found or not closed")
        return {}
    bits = {}
    for row in rows:
        if len(row) < 3 or not row[1].isdigit() or row[2] not in ("in", "out", "inout"):
            errors.add("unparsed row in the port table: %s" % " ".join(row))
            continue
        name, width, direction = row[0], int(row[1]), row[2]
        if width == 1:
            bits[name] = direction
        else:
            for index in range(width):
                bits["%s[%d]" % (name, index)] = direction
    return bits


def read_top_ports(path, errors):
    """Port bits and directions from an ANSI port list."""
    try:
        text = open(path).read()
    except OSError as error:
        errors.add("cannot read top level %s: %s" % (path, error))
        return {}
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+mapper_top\b[^;]*?\)\s*;", text, flags=re.S)
    if not match:
        errors.add("module mapper_top with an ANSI port list not found in %s" % path)
        return {}
    body = match.group(0)
    bits = {}
    pattern = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?"
                         r"(?:\[(\d+)\s*:\s*(\d+)\]\s*)?(\w+)")
    for direction, msb, lsb, name in pattern.findall(body):
        short = {"input": "in", "output": "out", "inout": "inout"}[direction]
        if msb == "":
            bits[name] = short
        else:
            low, high = sorted((int(msb), int(lsb)))
            for index in range(low, high + 1):
                bits["%s[%d]" % (name, index)] = short
    if not bits:
        errors.add("no ports parsed from %s" % path)
    return bits


def read_released(path):
    """Ports that the top level drives through a tri-state, inouts included."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    names = set(re.findall(r"\bassign\s+(\w+)\s*=[^;]*1'bz", text))
    names |= set(re.findall(r"\binout\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", text))
    return names


def read_lpf(path, errors):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        errors.add("cannot read LPF %s: %s" % (path, error))
        return None
    locate, iobuf, freq_port, freq_net = {}, {}, {}, {}
    pending = ""
    for number, raw in enumerate(lines, 1):
        line = raw.split("#")[0].split("//")[0].strip()
        if not line:
            continue
        pending = (pending + " " + line).strip()
        while ";" in pending:
            statement, pending = pending.split(";", 1)
            pending = pending.strip()
            words = statement.split()
            words = [word.strip('"') for word in words]
            where = "line %d" % number
            if len(words) == 5 and words[0] == "LOCATE" and words[1] == "COMP" and words[3] == "SITE":
                locate.setdefault(words[2], []).append((words[4], where))
            elif len(words) >= 4 and words[0] == "IOBUF" and words[1] == "PORT":
                attrs = {}
                for setting in words[3:]:
                    if "=" not in setting:
                        errors.add("%s: IOBUF setting without '=': %s" % (where, setting))
                        continue
                    key, value = setting.split("=", 1)
                    if key in attrs:
                        errors.add("%s: %s set twice on %s" % (where, key, words[2]))
                    attrs[key] = value
                if words[2] in iobuf:
                    errors.add("%s: second IOBUF for %s" % (where, words[2]))
                iobuf[words[2]] = attrs
            elif len(words) == 5 and words[0] == "FREQUENCY" and words[1] in ("PORT", "NET") \
                    and words[4].upper() == "MHZ":
                try:
                    value = float(words[3])
                except ValueError:
                    errors.add("%s: bad frequency %s" % (where, words[3]))
                    continue
                table = freq_port if words[1] == "PORT" else freq_net
                if words[2] in table:
                    errors.add("%s: second FREQUENCY for %s" % (where, words[2]))
                table[words[2]] = value
            else:
                errors.add("%s: statement not understood: %s" % (where, statement.strip()))
    if pending:
        errors.add("LPF ends inside a statement: %s" % pending)
    return locate, iobuf, freq_port, freq_net


def read_iodb(path, errors):
    try:
        database = json.load(open(path))
    except (OSError, ValueError) as error:
        errors.add("cannot read Trellis I/O database %s: %s" % (path, error))
        return None
    if PACKAGE not in database.get("packages", {}):
        errors.add("package %s missing from %s" % (PACKAGE, path))
        return None
    sites = {}
    for meta in database["pio_metadata"]:
        sites[(meta["row"], meta["col"], meta["pio"])] = meta
    balls = {}
    for ball, where in database["packages"][PACKAGE].items():
        key = (where["row"], where["col"], where["pio"])
        if key not in sites:
            errors.add("ball %s has no PIO metadata" % ball)
            continue
        meta = sites[key]
        balls[ball] = {"bank": meta["bank"], "row": key[0], "col": key[1], "pio": key[2],
                       "function": meta.get("function", ""), "dqs": meta.get("dqs", "")}
    return balls


def pio_site(info):
    return "R%dC%d_PIO%s" % (info["row"], info["col"], info["pio"])


def complement_ball(balls, info):
    mate = {"A": "B", "C": "D"}.get(info["pio"])
    for ball, other in balls.items():
        if other["row"] == info["row"] and other["col"] == info["col"] and other["pio"] == mate:
            return ball
    return None


# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------
def check(args):
    errors = Errors()
    ports = read_spec_ports(args.spec, errors)
    if args.top:
        top = read_top_ports(args.top, errors)
        for name in sorted(set(ports) | set(top)):
            if name not in top:
                errors.add("port %s of the specification is missing from %s" % (name, args.top))
            elif name not in ports:
                errors.add("port %s of %s is not in the specification" % (name, args.top))
            elif top[name] != ports[name]:
                errors.add("port %s is %s in the RTL and %s in the specification"
                           % (name, top[name], ports[name]))
    parsed = read_lpf(args.lpf, errors)
    balls = read_iodb(args.iodb, errors)
    if parsed is None or balls is None or not ports:
        return errors, None
    locate, iobuf, freq_port, freq_net = parsed

    pin_count = sum(2 if base_name(name) in LVDS_PORTS else 1 for name in ports)
    if pin_count != PIN_TOTAL:
        errors.add("specification ports use %d pins, expected %d" % (pin_count, PIN_TOTAL))

    # one LOCATE and an IO_TYPE per port bit
    placed = {}
    for name in sorted(ports):
        sites = locate.get(name, [])
        if len(sites) != 1:
            errors.add("%s has %d LOCATE statements" % (name, len(sites)))
            continue
        ball = sites[0][0]
        if ball not in balls:
            errors.add("%s: ball %s is not a user pin of %s" % (name, ball, PACKAGE))
            continue
        placed[name] = ball
        if "IO_TYPE" not in iobuf.get(name, {}):
            errors.add("%s has no IO_TYPE" % name)
    for name in sorted(set(locate) | set(iobuf)):
        if name not in ports:
            errors.add("LPF names %s, which is not a top-level port" % name)

    # balls used once, complements included
    owner = {}
    for name, ball in sorted(placed.items()):
        used = [ball]
        io_type = iobuf.get(name, {}).get("IO_TYPE", "")
        if io_type == "LVDS":
            mate = complement_ball(balls, balls[ball])
            if mate:
                used.append(mate)
        for one in used:
            if one in owner:
                errors.add("ball %s used by %s and %s" % (one, owner[one], name))
            else:
                owner[one] = name

    # banks, I/O types, pulls and functions
    released = read_released(args.top) if args.top else set()
    bank_vccio = {}
    usage = {bank: {"used": 0, "groups": set()} for bank in USER_BANKS + [8]}
    for name, ball in sorted(placed.items()):
        info = balls[ball]
        bank = info["bank"]
        attrs = iobuf.get(name, {})
        io_type = attrs.get("IO_TYPE", "")
        direction = ports[name]
        if bank == 8:
            errors.add("%s on ball %s in configuration bank 8" % (name, ball))
        if io_type not in IO_VCCIO:
            errors.add("%s: I/O type %s not in the plan" % (name, io_type or "(none)"))
        else:
            bank_vccio.setdefault(bank, {}).setdefault(IO_VCCIO[io_type], []).append(name)
        usage[bank]["used"] += 2 if io_type == "LVDS" else 1
        usage[bank]["groups"].add(base_name(name))
        if base_name(name) in SRAM_PORTS and io_type != "LVCMOS18":
            errors.add("%s must be LVCMOS18, found %s" % (name, io_type))
        if base_name(name) in LVDS_PORTS:
            if io_type != "LVDS":
                errors.add("%s must be LVDS, found %s" % (name, io_type))
            if bank not in SIDE_BANKS:
                errors.add("%s: LVDS on ball %s in bank %d, not on the left or right side"
                           % (name, ball, bank))
            if direction == "out" and info["pio"] != "A":
                errors.add("%s: LVDS output on ball %s is PIO %s, true LVDS drivers are on "
                           "PIO A of an A/B pair" % (name, ball, info["pio"]))
            if direction == "in" and info["pio"] not in ("A", "C"):
                errors.add("%s: LVDS input on ball %s is the complement pin" % (name, ball))
        if io_type == "LVDS" and base_name(name) not in LVDS_PORTS:
            errors.add("%s is not a differential port but is LVDS" % name)
        if "DRIVE" in attrs and direction == "in":
            errors.add("%s is an input with a DRIVE setting" % name)
        if "DIFFRESISTOR" in attrs and not (io_type == "LVDS" and direction == "in"):
            errors.add("%s: DIFFRESISTOR is for LVDS inputs only" % name)
        pull = attrs.get("PULLMODE")
        if pull is not None and pull not in ("NONE", "UP", "DOWN", "KEEPER"):
            errors.add("%s: PULLMODE %s" % (name, pull))
        if io_type.startswith("LVCMOS") and pull is None and (
                direction != "out" or base_name(name) in released):
            errors.add("%s can float but its IOBUF names no PULLMODE, so it takes the "
                       "device's default pull-down" % name)
    for bank, volts in sorted(bank_vccio.items()):
        if len(volts) > 1:
            errors.add("bank %d mixes VCCIO %s" % (bank, " and ".join(
                "%s V (%s)" % (volt, volts[volt][0]) for volt in sorted(volts))))
        for volt in volts:
            if bank in BOARD_VCCIO and volt != BOARD_VCCIO[bank]:
                errors.add("bank %d is %s V on the board, %s needs %s V"
                           % (bank, BOARD_VCCIO[bank], volts[volt][0], volt))

    # clock pins
    for name in PCLK_PORTS:
        if name in placed and not balls[placed[name]]["function"].startswith("PCLKT"):
            errors.add("%s on ball %s is not a PCLK true pin (%s)"
                       % (name, placed[name], balls[placed[name]]["function"] or "no function"))
    if "ref_clk" in placed and not re.match(r"^[UL][LR]C_GPLL\dT_IN$",
                                            balls[placed["ref_clk"]]["function"]):
        errors.add("ref_clk on ball %s is not a GPLL input true pin" % placed["ref_clk"])

    # each RGMII port in one bank
    rgmii_banks = {}
    for name, ball in placed.items():
        if base_name(name) in RGMII_PORTS:
            rgmii_banks.setdefault(rgmii_port(name), set()).add(balls[ball]["bank"])
    for port, banks in sorted(rgmii_banks.items()):
        if len(banks) != 1:
            errors.add("RGMII port %d spreads over banks %s" % (port, sorted(banks)))

    # clock constraints
    for name, mhz in PORT_CLOCKS.items():
        if name not in freq_port:
            errors.add("no FREQUENCY PORT for %s" % name)
        elif abs(freq_port[name] - mhz) > 1e-3:
            errors.add("FREQUENCY of %s is %g MHz, expected %g" % (name, freq_port[name], mhz))
    for name in freq_port:
        if name not in PORT_CLOCKS:
            errors.add("FREQUENCY PORT on %s, which is not a clock input" % name)
    if args.netlist:
        try:
            netlist = json.load(open(args.netlist))
            top = [module for module in netlist["modules"].values()
                   if module.get("attributes", {}).get("top")]
            nets = set(top[0]["netnames"]) if len(top) == 1 else set()
            if len(top) != 1:
                errors.add("netlist %s has no single top module" % args.netlist)
            for name in sorted(freq_net):
                if name not in nets:
                    errors.add("FREQUENCY NET %s names no net of the netlist" % name)
        except (OSError, ValueError, KeyError) as error:
            errors.add("cannot read netlist %s: %s" % (args.netlist, error))

    if args.doc:
        check_doc(args.doc, placed, iobuf, balls, errors)
        check_doc_pulls(args.doc, placed, iobuf, ports, released, errors)

    table = []
    for bank in USER_BANKS + [8]:
        total = sum(1 for info in balls.values() if info["bank"] == bank)
        volts = sorted(bank_vccio.get(bank, {}))
        table.append((bank, "/".join(volts) or "-", usage[bank]["used"], total,
                      ", ".join(sorted(usage[bank]["groups"]))))
    return errors, table


def check_doc(path, placed, iobuf, balls, errors):
    """The ball table of the pin plan must list exactly the LPF placement."""
    try:
        text = open(path).read()
    except OSError as error:
        errors.add("cannot read pin plan %s: %s" % (path, error))
        return
    rows = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 7 and words[2] in balls and re.match(r"^(\d+|-)$", words[1]):
            name = words[0] if words[1] == "-" else "%s[%s]" % (words[0], words[1])
            rows[name] = words
    if not rows:
        errors.add("no ball table found in %s" % path)
        return
    for name, ball in placed.items():
        row = rows.get(name)
        if row is None:
            errors.add("pin plan has no row for %s" % name)
            continue
        info = balls[ball]
        expected = [ball, str(info["bank"]), pio_site(info)]
        if row[2:5] != expected:
            errors.add("pin plan row for %s reads %s, LPF and database give %s"
                       % (name, " ".join(row[2:5]), " ".join(expected)))
        if row[-1] != iobuf.get(name, {}).get("IO_TYPE"):
            errors.add("pin plan gives %s as %s" % (name, row[-1]))
    for name in rows:
        if name not in placed:
            errors.add("pin plan lists %s, which the LPF does not place" % name)


def check_doc_pulls(path, placed, iobuf, ports, released, errors):
    """The pull table of the I/O settings must match the LPF, port by port."""
    text = open(path).read()
    match = re.search(r"^11\.4 I/O settings\n(.*?)^11\.5 ", text, flags=re.S | re.M)
    if not match:
        errors.add("no section 11.4 in %s" % path)
        return
    table = {}
    for line in match.group(1).splitlines():
        words = line.split()
        if len(words) >= 2 and words[1] in ("none", "up", "down", "keeper"):
            for word in words[0].split(","):
                if word:
                    table[word] = words[1].upper()
    if not table:
        errors.add("no pull table in section 11.4 of %s" % path)
        return
    for name in sorted(placed):
        io_type = iobuf.get(name, {}).get("IO_TYPE", "")
        needs = io_type.startswith("LVCMOS") and (
            ports[name] != "out" or base_name(name) in released)
        listed = table.get(base_name(name))
        if needs and listed is None:
            errors.add("section 11.4 gives no pull for %s" % name)
        elif listed is not None and iobuf.get(name, {}).get("PULLMODE") != listed:
            errors.add("section 11.4 gives %s a pull %s, the LPF %s"
                       % (name, listed.lower(), iobuf.get(name, {}).get("PULLMODE", "nothing")))
    for port in table:
        if not any(base_name(name) == port for name in placed):
            errors.add("section 11.4 lists %s, which the LPF does not place" % port)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lpf", default=os.path.join(REPO, "constraints", "mapper.lpf"))
    parser.add_argument("--spec", default=os.path.join(REPO, "doc", "spec.rst"))
    parser.add_argument("--top", default=None)
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--doc", default=None)
    parser.add_argument("--netlist", default=None)
    args = parser.parse_args()

    errors, table = check(args)
    if table:
        print("%-5s %-6s %-10s %s" % ("Bank", "VCCIO", "Used", "Contents"))
        for bank, volts, used, total, groups in table:
            print("%-5d %-6s %3d of %-3d %s" % (bank, volts, used, total, groups))
    for text in errors.items:
        print("ERROR: " + text)
    if errors.items:
        print("check_pins: FAIL, %d error(s)" % len(errors.items))
        return 1
    print("check_pins: PASS, %d pins" % sum(row[2] for row in table))
    return 0


if __name__ == "__main__":
    sys.exit(main())
