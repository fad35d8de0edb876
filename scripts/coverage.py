#!/usr/bin/env python3
# ===========================================================================
# coverage.py : RTL line coverage of the top-level cases
# ===========================================================================
"""Usage: coverage.py --rtl DIR --explained FILE --report FILE [--minimum PERCENT]
                   [--self-test] CASE...

Reads DIR/../NAME.dat for every case file given (Verilator line coverage
written by top_tb -c), sums the counts of every coverage point over the
cases and over the instances of a module, and counts a source line of
DIR/*.v as covered when a point whose line set holds it has counted. Runs of
uncovered lines form blocks, and every block must match one entry of the
explained list by file, number of lines and text of its first line. The run
fails below the minimum, on a block that no entry explains, on an entry that
matches no block, on a case without its counts and on an unparsed line.
"""

import argparse
import collections
import glob
import os
import re
import sys

POINT = re.compile(r"^C '(.*)' (\d+)$")


def parse_point(key):
    fields = {}
    for item in key.split("\x01"):
        if not item:
            continue
        name, separator, value = item.partition("\x02")
        if not separator:
            raise ValueError(f"unparsed field {item!r}")
        fields[name] = value
    for name in ("f", "l", "t"):
        if name not in fields:
            raise ValueError(f"point without {name}")
    return fields


def line_set(fields):
    lines = {int(fields["l"])}
    for part in fields.get("S", fields["l"]).split(","):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def read_counts(paths):
    counts = collections.Counter()
    points = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="surrogateescape") as handle:
            for number, text in enumerate(handle, 1):
                text = text.rstrip("\n")
                if not text or text.startswith("#"):
                    continue
                match = POINT.match(text)
                if not match:
                    sys.exit(f"coverage.py: {path}:{number}: unparsed line")
                try:
                    fields = parse_point(match.group(1))
                except ValueError as error:
                    sys.exit(f"coverage.py: {path}:{number}: {error}")
                key = match.group(1)
                points[key] = fields
                counts[key] += int(match.group(2))
    return points, counts


def read_explained(path):
    entries = []
    excluded = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] not in ("uncovered", "excluded") \
                    or not fields[2].isdigit() or not fields[4].strip():
                sys.exit(f"coverage.py: {path}:{number}: want kind, file, lines, "
                         "first line and reason, separated by tabs")
            entry = (fields[1], int(fields[2]), " ".join(fields[3].split()), fields[4], number)
            (entries if fields[0] == "uncovered" else excluded).append(entry)
    return entries, excluded


def measure(rtl, points, counts, excluded):
    sources = {os.path.basename(path): path for path in glob.glob(os.path.join(rtl, "*.v"))}
    text = {}
    for name, path in sources.items():
        with open(path) as handle:
            text[name] = [line.rstrip("\n") for line in handle]

    # Lowest and highest count of the points on each line
    lowest = collections.defaultdict(dict)
    highest = collections.defaultdict(dict)
    for key, fields in points.items():
        name = os.path.basename(fields["f"])
        if name not in sources or os.path.realpath(fields["f"]) != os.path.realpath(sources[name]):
            continue
        for line in line_set(fields):
            if line < 1 or line > len(text[name]):
                sys.exit(f"coverage.py: {name}:{line} lies outside the file")
            lowest[name][line] = min(lowest[name].get(line, counts[key]), counts[key])
            highest[name][line] = max(highest[name].get(line, 0), counts[key])

    # Excluded regions, each from a unique first line over a number of counted lines
    dropped = collections.Counter()
    problems = []
    for name, size, first, _reason, number in excluded:
        where = f"exclusion on line {number}"
        if name not in sources:
            problems.append(f"{where}: no file {name}")
            continue
        if size == 0:
            if name in lowest:
                problems.append(f"{where}: {name} has coverage points")
            continue
        starts = [index + 1 for index, line in enumerate(text[name])
                  if " ".join(line.split()) == first]
        if len(starts) != 1:
            problems.append(f"{where}: '{first}' found {len(starts)} times in {name}")
            continue
        counted = [line for line in sorted(lowest.get(name, {})) if line >= starts[0]]
        if len(counted) < size or counted[0] != starts[0]:
            problems.append(f"{where}: fewer than {size} counted lines from {name}:{starts[0]}")
            continue
        for line in counted[:size]:
            del lowest[name][line]
            del highest[name][line]
            dropped[name] += 1
    return sources, text, lowest, highest, dropped, problems


def blocks_of(name, lines, text):
    blocks = []
    current = []
    for line in sorted(lines):
        if lines[line] == 0:
            current.append(line)
        elif current:
            blocks.append(current)
            current = []
    if current:
        blocks.append(current)
    return [(name, block, " ".join(text[name][block[0] - 1].split())) for block in blocks]


def run(args):
    cases = [os.path.splitext(os.path.basename(case))[0] for case in args.cases]
    if not cases:
        sys.exit("coverage.py: no case given")
    paths = [os.path.join(args.counts, case + ".dat") for case in cases]
    missing = [path for path in paths if not os.path.isfile(path)]
    for path in missing:
        print(f"coverage: ERROR no counts in {path}")
    if missing:
        print("coverage: FAIL")
        return 1

    points, counts = read_counts(paths)
    entries, excluded = read_explained(args.explained)
    sources, text, lines, highest, dropped, problems = measure(args.rtl, points, counts, excluded)
    for name in sorted(sources):
        if name not in lines and name not in dropped and \
                not any(entry[0] == name and entry[1] == 0 for entry in excluded):
            problems.append(f"{name} has no coverage point and no exclusion")

    # Blocks against the explained list
    pending = collections.defaultdict(list)
    for entry in entries:
        pending[(entry[0], entry[1], entry[2])].append(entry)
    report = []
    for name in sorted(lines):
        for _, block, first in blocks_of(name, lines[name], text):
            key = (name, len(block), first)
            reason = pending[key].pop(0)[3] if pending[key] else None
            if reason is None:
                problems.append(f"{name}:{block[0]}: block of {len(block)} uncovered lines "
                                f"('{first}') not explained")
            report.append((name, block, reason))
    for remaining in pending.values():
        for name, size, first, _reason, number in remaining:
            problems.append(f"explained block on line {number} of {args.explained} "
                            f"({name}, {size} lines, '{first}') is no longer uncovered")

    # Figures per module
    rows = []
    for name in sorted(set(lines) | set(dropped)):
        file_lines = lines.get(name, {})
        hit = sum(1 for count in file_lines.values() if count)
        run_lines = sum(1 for count in highest.get(name, {}).values() if count)
        rows.append((name[:-2], hit, run_lines, len(file_lines), dropped.get(name, 0)))
    total = sum(row[3] for row in rows)
    covered = sum(row[1] for row in rows)
    executed = sum(row[2] for row in rows)
    percent = 100.0 * covered / total if total else 0.0
    if total == 0:
        problems.append("no line counted")
    elif percent < args.minimum:
        problems.append(f"line coverage {percent:.2f} % is below {args.minimum:g} %")

    table = [f"{'module':<20} {'covered':>8} {'lines':>8} {'percent':>8} {'executed':>9} "
             f"{'excluded':>9}"]
    for module, hit, run_lines, size, gone in rows:
        share = 100.0 * hit / size if size else 100.0
        table.append(f"{module:<20} {hit:>8} {size:>8} {share:>8.2f} {run_lines:>9} {gone:>9}")
    table.append(f"{'total':<20} {covered:>8} {total:>8} {percent:>8.2f} {executed:>9} "
                 f"{sum(dropped.values()):>9}")

    with open(args.report, "w") as out:
        out.write(f"Line coverage of {os.path.abspath(args.rtl)}, {len(cases)} cases\n\n")
        out.write("\n".join(table) + "\n\n")
        out.write("Uncovered blocks (never: no point counted, partly: some points counted)\n\n")
        for name, block, reason in report:
            out.write(f"{name}:{block[0]}-{block[-1]} "
                      f"{'explained: ' + reason if reason else 'NOT EXPLAINED'}\n")
            for line in block:
                state = "partly" if highest[name][line] else "never "
                out.write(f"    {line:5d} {state}  {text[name][line - 1].strip()}\n")
        out.write("\nExcluded\n\n")
        for name, size, first, reason, _number in excluded:
            out.write(f"    {name}, {size} lines from '{first}': {reason}\n")
        out.write("\nCases\n\n")
        for case in cases:
            out.write(f"    {case}\n")
        out.write("\nProblems\n\n")
        for problem in problems or ["none"]:
            out.write(f"    {problem}\n")

    print("\n".join(table))
    print(f"coverage: {covered} of {total} lines, {percent:.2f} % (minimum {args.minimum:g} %), "
          f"{executed} lines executed, {len(report)} uncovered blocks, "
          f"{sum(dropped.values())} lines excluded, report in {args.report}")
    for problem in problems:
        print(f"coverage: ERROR {problem}")
    print(f"coverage: {'PASS' if not problems else 'FAIL'}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--counts", required=True)
    parser.add_argument("--explained", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--minimum", type=float, default=90.0)
    parser.add_argument("cases", nargs="*")
    return run(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
