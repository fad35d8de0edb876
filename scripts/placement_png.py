#!/usr/bin/env python3
# ===========================================================================
# placement_png.py : small PNG of a placed and routed design
# ===========================================================================
"""Usage: placement_png.py --config mapper.config [--netlist routed.json] --out FILE.png

With a routed netlist (nextpnr --write), every placed cell is drawn at its
site in the colour of its top-level unit. With only the textual configuration
(nextpnr --textcfg), each logic tile is shaded by the number of LUTs it uses
and block RAM and I/O tiles are marked.
"""

import argparse
import collections
import json
import re
import struct
import sys
import zlib

SCALE = 5
UNIT_COLOURS = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (255, 250, 200), (128, 0, 0),
    (170, 255, 195), (128, 128, 0), (255, 215, 180), (0, 0, 128), (128, 128, 128),
    (255, 255, 255), (90, 60, 20), (0, 200, 120), (200, 0, 120), (100, 100, 255),
]

# Units of the RTL files that have one instance
FILE_UNITS = {"flow_engine": "flow_engine", "rate_rom": "flow_engine", "ingress": "ingress",
              "scheduler": "scheduler", "sched_bucket": "scheduler", "sched_ram": "scheduler",
              "sched_place": "scheduler", "sched_link_ram": "scheduler",
              "queue_manager": "queue_manager", "qm_fifo": "queue_manager",
              "secded72": "queue_manager", "sram_ctrl": "sram_ctrl", "line_rx": "line_rx",
              "line_tx": "line_tx", "encapsulator": "encapsulator", "demapper": "demapper",
              "flow_stats": "flow_stats", "host_if": "host_if", "spi_slave": "host_if",
              "mdio_master": "mdio_master", "clock_reset": "clocks"}

# Names that yosys makes up after a neighbouring net, whose prefix can belong
# to another unit. A single suffix after an RTL net name is kept, because the
# cell then drives or reads that net.
MADE_UP = re.compile(r"_(TRELLIS_[A-Z0-9]+|LUT4|CCU2C|PFUMX|L6MUX21|DPR16X4|DP16KD)_")
ONE_SUFFIX = re.compile(r"_(TRELLIS_FF|LUT4|CCU2C|PFUMX|L6MUX21)_[A-Z0-9]+(_\d+)?$")


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(sum(pixels[y * width:(y + 1) * width], ()))
                   for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def tiles_from_config(path):
    tiles = collections.defaultdict(lambda: [0, 0, 0])
    current = None
    size = [0, 0]
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\.tile \w*?R(\d+)C(\d+):(\w+)", line)
            if match:
                row, column, kind = int(match.group(1)), int(match.group(2)), match.group(3)
                size = [max(size[0], row + 1), max(size[1], column + 1)]
                current = (row, column)
                if kind.startswith("MIB_EBR") or kind.startswith("EBR"):
                    tiles[current][1] += 1
                if kind.startswith(("PIC", "PIO")):
                    tiles[current][2] += 1
                continue
            if current and re.match(r"word: SLICE[A-D]\.K[01]\.INIT", line):
                tiles[current][0] += 1
    if not tiles:
        sys.exit(f"placement_png.py: no tiles in {path}")
    return tiles, size


def draw_config(path):
    tiles, (rows, columns) = tiles_from_config(path)
    width, height = columns * SCALE, rows * SCALE
    pixels = [(16, 16, 24)] * (width * height)
    for (row, column), (luts, ebr, io) in tiles.items():
        if luts:
            level = min(255, 60 + luts * 24)
            colour = (level, level, 90)
        elif ebr:
            colour = (220, 40, 40)
        elif io:
            colour = (40, 120, 230)
        else:
            continue
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[(row * SCALE + dy) * width + column * SCALE + dx] = colour
    return width, height, pixels, None


def draw_netlist(path, config):
    _, (rows, columns) = tiles_from_config(config)
    width, height = columns * SCALE, rows * SCALE
    pixels = [(16, 16, 24)] * (width * height)
    netlist = json.load(open(path))
    module = next(iter(netlist["modules"].values()))
    units = {}
    sites = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        unit, reliable = unit_of(name, cell)
        colour = units.setdefault(unit, UNIT_COLOURS[len(units) % len(UNIT_COLOURS)])
        column, row = int(match.group(1)), int(match.group(2))
        if reliable:
            sites[unit].append((column, row))
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                x, y = column * SCALE + dx, row * SCALE + dy
                if x < width and y < height:
                    pixels[y * width + x] = colour
    return width, height, pixels, (units, sites)


def unit_of(name, cell):
    """Unit of a cell, and whether it is known from an RTL name or from the
    source line of a file with one instance rather than guessed."""
    base = ONE_SUFFIX.sub("", name.split("$")[0])
    prefix = base.split(".")[0] if "." in base else "top"
    if prefix.startswith("g_bus_stage"):
        prefix = "bus slices"
    if not MADE_UP.search(base):
        return prefix, True
    files = re.findall(r"/rtl/(\w+)\.v:", cell.get("attributes", {}).get("src", ""))
    if files and files[0] in FILE_UNITS:
        return FILE_UNITS[files[0]], True
    return prefix, False


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.netlist:
        width, height, pixels, units = draw_netlist(args.netlist, args.config)
    else:
        width, height, pixels, units = draw_config(args.config)
    write_png(args.out, width, height, pixels)
    print(f"placement_png: {width} x {height} pixels written to {args.out}")
    if units:
        units, sites = units
        # Extent of each unit over the cells whose unit is known, the middle
        # 80 % in each direction, in tile columns and rows
        print(f"  {'unit':24s} {'colour':16s} {'cells':>6s} {'columns':>9s} {'rows':>9s}")
        for unit, colour in sorted(units.items()):
            places = sites.get(unit, [])
            if places:
                columns = [place[0] for place in places]
                rows = [place[1] for place in places]
                extent = (f"{percentile(columns, 0.1):4d}-{percentile(columns, 0.9):<4d} "
                          f"{percentile(rows, 0.1):4d}-{percentile(rows, 0.9):<4d}")
            else:
                extent = f"{'-':>9s} {'-':>9s}"
            print(f"  {unit:24s} rgb{str(colour):13s} {len(places):6d} {extent}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
