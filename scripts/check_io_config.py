#!/usr/bin/env python3
# ===========================================================================
# check_io_config.py : pin pulls of a routed configuration against the LPF
# ===========================================================================
"""Usage: check_io_config.py --config FILE [--lpf FILE] [--iodb FILE]
                            [--database DIR] [--report FILE]
       check_io_config.py --self-test --build DIR

Reads the textual configuration that nextpnr-ecp5 writes (--textcfg), the LPF
and the Trellis database, and exits with status 1 unless the PULLMODE of every
LVCMOS pin in the configuration is the one the LPF names. A pin whose IOBUF
names no PULLMODE must show the database default. The pull of a PIO is found
in the tiles of its PIC group (three rows on the left and right sides, two
columns on the top and bottom); an enum missing there is the default of the
tile type that holds it. A pin whose PIO shows no BASE_TYPE in its group is
an error, so a wrong mapping cannot pass.
"""

import argparse
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(SCRIPTS)
sys.path.insert(0, SCRIPTS)
import check_pins  # noqa: E402  LPF and Trellis I/O database readers

TRELLIS = "/usr/local/share/trellis/database/ECP5"
IODB = check_pins.IODB
PACKAGE = check_pins.PACKAGE
LAST_ROW = 95


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def read_config(path, errors):
    tiles, current = {}, None
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if line.startswith(".tile "):
            current = tiles.setdefault(line.split()[1], {})
        elif line.startswith("enum: ") and current is not None:
            words = line.split()
            if len(words) != 3:
                errors.append("config line %d not understood: %s" % (number, line))
                continue
            current[words[1]] = words[2]
    if not tiles:
        errors.append("no tiles in %s" % path)
    return tiles


def tile_default(database, tile_type, enum, cache):
    if tile_type not in cache:
        defaults = {}
        path = os.path.join(database, "tiledata", tile_type, "bits.db")
        if os.path.exists(path):
            for line in open(path):
                words = line.split()
                if len(words) == 3 and words[0] == ".config_enum":
                    defaults[words[1]] = words[2]
        cache[tile_type] = defaults
    return cache[tile_type].get(enum)


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
def group_tiles(tiles, row, col):
    """Tiles of the PIC group of a PIO, by location."""
    if col == 0 or row not in (0, LAST_ROW):
        wanted = {(row + step, col) for step in range(3)}
    else:
        wanted = {(row, col + step) for step in range(2)}
    found = []
    for name in tiles:
        match = re.match(r"^\w+?_R(\d+)C(\d+):(\w+)$", name)
        if match and (int(match.group(1)), int(match.group(2))) in wanted:
            found.append((name, match.group(3)))
    return found


def check(args):
    rows = []
    found = check_pins.Errors()
    parsed = check_pins.read_lpf(args.lpf, found)
    balls = check_pins.read_iodb(args.iodb, found)
    errors = found.items
    tiles = read_config(args.config, errors)
    if parsed is None or balls is None:
        return errors, rows
    locate, iobuf = parsed[0], parsed[1]
    cache = {}
    for port in sorted(locate):
        io_type = iobuf.get(port, {}).get("IO_TYPE", "")
        if not io_type.startswith("LVCMOS"):
            continue
        if len(locate[port]) != 1:
            errors.append("%s has %d LOCATE statements" % (port, len(locate[port])))
            continue
        ball = locate[port][0][0]
        if ball not in balls:
            errors.append("%s: ball %s not in the database" % (port, ball))
            continue
        info = balls[ball]
        letter = "PIO" + info["pio"]
        group = group_tiles(tiles, info["row"], info["col"])
        if not any(tiles[name].get(letter + ".BASE_TYPE") for name, _ in group):
            errors.append("%s: no %s.BASE_TYPE near R%dC%d in the configuration"
                          % (port, letter, info["row"], info["col"]))
            continue
        enum = letter + ".PULLMODE"
        set_values = [tiles[name][enum] for name, _ in group if enum in tiles[name]]
        if len(set_values) > 1:
            errors.append("%s: %s set in %d tiles" % (port, enum, len(set_values)))
            continue
        defaults = {tile_default(args.database, kind, enum, cache) for _, kind in group}
        defaults.discard(None)
        if not set_values and len(defaults) != 1:
            errors.append("%s: no single database default for %s" % (port, enum))
            continue
        actual = set_values[0] if set_values else next(iter(defaults))
        wanted = iobuf[port].get("PULLMODE")
        if wanted is None:
            wanted_text = "default"
            ok = actual in defaults
        else:
            wanted_text = wanted
            ok = actual == wanted
        rows.append((port, ball, check_pins.pio_site(info),
                     wanted_text, actual, "ok" if ok else "MISMATCH"))
        if not ok:
            errors.append("%s on %s: LPF asks for PULLMODE %s, configuration has %s"
                          % (port, ball, wanted_text, actual))
    if not rows:
        errors.append("no LVCMOS pin checked")
    return errors, rows


def report(errors, rows, out):
    out.write("%-20s %-5s %-14s %-8s %-8s %s\n" % ("Port", "Ball", "PIO", "LPF", "Config", ""))
    for row in rows:
        out.write("%-20s %-5s %-14s %-8s %-8s %s\n" % row)
    for text in errors:
        out.write("ERROR: " + text + "\n")
    verdict = "FAIL, %d error(s)" % len(errors) if errors else "PASS, %d pins" % len(rows)
    out.write("check_io_config: %s\n" % verdict)


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
SELF_TEST_RTL = """
module pull_pair(input wire drive, input wire select, output wire irq_n, output wire miso);
    assign irq_n = drive ? 1'b0 : 1'bz;
    assign miso  = select ? 1'bz : drive;
endmodule
"""

SELF_TEST_LPF = """
LOCATE COMP "drive"  SITE "M1";
IOBUF  PORT "drive"  IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "select" SITE "L1";
IOBUF  PORT "select" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "irq_n"  SITE "P2";
IOBUF  PORT "irq_n"  IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "miso"   SITE "P1";
IOBUF  PORT "miso"   IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
"""


def self_test(args):
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    open(os.path.join(build, "pull_pair.v"), "w").write(SELF_TEST_RTL)
    good = os.path.join(build, "good.lpf")
    open(good, "w").write(SELF_TEST_LPF)
    env = dict(os.environ, TMPDIR="/tmp")
    subprocess.run(["yosys", "-q", "-p", "read_verilog pull_pair.v; synth_ecp5 -top pull_pair "
                    "-json pull_pair.json"], cwd=build, check=True, env=env)

    def route(lpf, config):
        subprocess.run(["nextpnr-ecp5", "-q", "--85k", "--package", PACKAGE,
                        "--json", "pull_pair.json", "--lpf", lpf, "--textcfg", config],
                       cwd=build, check=True, env=env, stdout=subprocess.DEVNULL,
                       stderr=subprocess.DEVNULL)

    def verdict(lpf, config):
        errors, rows = check(argparse.Namespace(lpf=lpf, config=config, iodb=args.iodb,
                                                database=args.database))
        return errors, rows

    failures = []
    good_config = os.path.join(build, "good.config")
    route(good, good_config)
    errors, rows = verdict(good, good_config)
    if errors or len(rows) != 4:
        failures.append("good design: %s" % (errors or "%d pins" % len(rows)))

    # the LPF of the card before the pulls were named: default pull-down
    bare = os.path.join(build, "bare.lpf")
    open(bare, "w").write(SELF_TEST_LPF.replace(" PULLMODE=NONE", ""))
    bare_config = os.path.join(build, "bare.config")
    route(bare, bare_config)
    errors, _ = verdict(good, bare_config)
    if not any("irq_n" in text for text in errors) or not any("miso" in text for text in errors):
        failures.append("default pull-down not found: %s" % errors)
    errors, _ = verdict(bare, bare_config)
    if errors:
        failures.append("bare LPF against its own configuration: %s" % errors)

    # a configuration whose pin tiles are missing
    cut = os.path.join(build, "cut.config")
    with open(cut, "w") as out:
        skip = False
        for line in open(good_config):
            if line.startswith(".tile "):
                skip = "PIC" in line
            if not skip:
                out.write(line)
    errors, _ = verdict(good, cut)
    if len(errors) < 4:
        failures.append("missing pin tiles not reported: %s" % errors)

    for text in failures:
        print("SELF-TEST FAIL: " + text)
    print("check_io_config self-test: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config")
    parser.add_argument("--lpf", default=os.path.join(REPO, "constraints", "mapper.lpf"))
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--database", default=TRELLIS)
    parser.add_argument("--report")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--build", default="build/io_config_selftest")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args)
    if not args.config:
        parser.error("--config is required")
    try:
        errors, rows = check(args)
    except (OSError, ValueError, KeyError) as error:
        errors, rows = ["cannot run: %s" % error], []
    report(errors, rows, sys.stdout)
    if args.report:
        with open(args.report, "w") as out:
            report(errors, rows, out)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
