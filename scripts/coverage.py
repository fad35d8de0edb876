#!/usr/bin/env python3
# ===========================================================================
# coverage.py : RTL line coverage of the top-level cases
# ===========================================================================
"""Usage: coverage.py --rtl DIR --counts DIR --explained FILE --report FILE
                   [--minimum PERCENT] CASE...

Reads COUNTS/NAME.dat for every case file given (Verilator line coverage
written by top_tb -c) and sums the count of every coverage point over the
cases. A line of DIR/*.v belongs to the points whose line or line set holds
it, and is covered when every one of them has counted, as verilator_coverage
counts it. Runs of uncovered lines form blocks, and every block must match
one entry of the explained list by file, number of lines and the text of its
first line.

The run fails below the minimum, on a block that no entry explains, on an
entry that matches no block, on an exclusion that matches nothing, on a case
without its counts and on an unparsed line. It then repeats the analysis
with an entry added for a block that does not exist, with a minimum of 100 %
and with one explained entry left out, and fails unless each of these fails.
"""

import argparse
import collections
import glob
import os
import re
import sys

POINT = re.compile(r"^C '(.*)' (\d+)$")


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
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
                points[match.group(1)] = fields
                counts[match.group(1)] += int(match.group(2))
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


def read_sources(rtl):
    text = {}
    for path in glob.glob(os.path.join(rtl, "*.v")):
        with open(path) as handle:
            text[os.path.basename(path)] = [line.rstrip("\n") for line in handle]
    return text


# ---------------------------------------------------------------------------
# Analysis
# ---------------------------------------------------------------------------
def line_counts(rtl, text, points, counts):
    # Lowest and highest count of the points on each line, and the kinds of
    # the points that never counted
    lowest = collections.defaultdict(dict)
    highest = collections.defaultdict(dict)
    missed = collections.defaultdict(lambda: collections.defaultdict(set))
    for key, fields in points.items():
        name = os.path.basename(fields["f"])
        path = os.path.join(rtl, name)
        if name not in text or os.path.realpath(fields["f"]) != os.path.realpath(path):
            continue
        for line in line_set(fields):
            if line < 1 or line > len(text[name]):
                sys.exit(f"coverage.py: {name}:{line} lies outside the file")
            lowest[name][line] = min(lowest[name].get(line, counts[key]), counts[key])
            highest[name][line] = max(highest[name].get(line, 0), counts[key])
            if counts[key] == 0:
                missed[name][line].add(fields.get("o", fields["t"]))
    return lowest, highest, missed


def analyse(text, lowest, highest, entries, excluded, minimum):
    lowest = {name: dict(lines) for name, lines in lowest.items()}
    highest = {name: dict(lines) for name, lines in highest.items()}
    problems = []

    # Excluded regions, each from a unique first line over a number of counted lines
    dropped = collections.Counter()
    for name, size, first, _reason, number in excluded:
        where = f"exclusion on line {number}"
        if name not in text:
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
    for name in sorted(text):
        if name not in lowest and name not in dropped and \
                not any(entry[0] == name and entry[1] == 0 for entry in excluded):
            problems.append(f"{name} has no coverage point and no exclusion")

    # Blocks against the explained list
    pending = collections.defaultdict(list)
    for entry in entries:
        pending[(entry[0], entry[1], entry[2])].append(entry)
    blocks = []
    for name in sorted(lowest):
        run = []
        for line in sorted(lowest[name]) + [None]:
            if line is not None and lowest[name][line] == 0:
                run.append(line)
                continue
            if run:
                first = " ".join(text[name][run[0] - 1].split())
                key = (name, len(run), first)
                reason = pending[key].pop(0)[3] if pending[key] else None
                if reason is None:
                    problems.append(f"{name}:{run[0]}: block of {len(run)} uncovered lines "
                                    f"('{first}') not explained")
                blocks.append((name, run, reason))
                run = []
    for remaining in pending.values():
        for name, size, first, _reason, number in remaining:
            problems.append(f"explained block on line {number} ({name}, {size} lines, "
                            f"'{first}') is no longer uncovered")

    # Figures per module
    rows = []
    for name in sorted(set(lowest) | set(dropped)):
        lines = lowest.get(name, {})
        hit = sum(1 for count in lines.values() if count)
        executed = sum(1 for count in highest.get(name, {}).values() if count)
        rows.append((name[:-2], hit, executed, len(lines), dropped.get(name, 0)))
    total = sum(row[3] for row in rows)
    covered = sum(row[1] for row in rows)
    percent = 100.0 * covered / total if total else 0.0
    if total == 0:
        problems.append("no line counted")
    elif percent < minimum:
        problems.append(f"line coverage {percent:.2f} % is below {minimum:g} %")
    return rows, blocks, highest, dropped, percent, problems


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def table(rows, percent):
    lines = [f"{'module':<20} {'covered':>8} {'lines':>8} {'percent':>8} {'executed':>9} "
             f"{'excluded':>9}"]
    for module, hit, executed, size, gone in rows:
        share = 100.0 * hit / size if size else 100.0
        lines.append(f"{module:<20} {hit:>8} {size:>8} {share:>8.2f} {executed:>9} {gone:>9}")
    lines.append(f"{'total':<20} {sum(row[1] for row in rows):>8} {sum(row[3] for row in rows):>8} "
                 f"{percent:>8.2f} {sum(row[2] for row in rows):>9} "
                 f"{sum(row[4] for row in rows):>9}")
    return lines


def write_report(path, rtl, cases, rows, blocks, text, highest, missed, excluded, percent,
                 problems):
    with open(path, "w") as out:
        out.write(f"Line coverage of {os.path.abspath(rtl)}, {len(cases)} cases\n\n")
        out.write("\n".join(table(rows, percent)) + "\n\n")
        out.write("Uncovered blocks (never: no point counted, partly: some points counted, then "
                  "the kinds of the points that never counted)\n\n")
        for name, block, reason in blocks:
            out.write(f"{name}:{block[0]}-{block[-1]} "
                      f"{'explained: ' + reason if reason else 'NOT EXPLAINED'}\n")
            for line in block:
                state = "partly" if highest[name][line] else "never "
                kinds = ",".join(sorted(missed[name][line]))
                out.write(f"    {line:5d} {state} {kinds:<18} {text[name][line - 1].strip()}\n")
        out.write("\nExcluded\n\n")
        for name, size, first, reason, _number in excluded:
            out.write(f"    {name}, {size} lines from '{first}': {reason}\n")
        out.write("\nCases\n\n")
        for case in cases:
            out.write(f"    {case}\n")
        out.write("\nProblems\n\n")
        for problem in problems or ["none"]:
            out.write(f"    {problem}\n")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--counts", required=True)
    parser.add_argument("--explained", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--minimum", type=float, default=90.0)
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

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

    text = read_sources(args.rtl)
    points, counts = read_counts(paths)
    entries, excluded = read_explained(args.explained)
    lowest, highest_all, missed = line_counts(args.rtl, text, points, counts)
    rows, blocks, highest, _dropped, percent, problems = analyse(
        text, lowest, highest_all, entries, excluded, args.minimum)
    write_report(args.report, args.rtl, cases, rows, blocks, text, highest, missed, excluded,
                 percent, problems)

    print("\n".join(table(rows, percent)))
    print(f"coverage: {sum(row[1] for row in rows)} of {sum(row[3] for row in rows)} lines, "
          f"{percent:.2f} % (minimum {args.minimum:g} %), {len(blocks)} uncovered blocks, "
          f"{sum(row[4] for row in rows)} lines excluded, report in {args.report}")
    for problem in problems:
        print(f"coverage: ERROR {problem}")

    # The same analysis must fail on a list with an entry too few or too
    # many, and on a minimum of 100 %.
    variants = [("an entry for a block that does not exist",
                 entries + [(sorted(text)[0], 999, "no such line", "none", 0)], args.minimum),
                ("a minimum of 100 %", entries, 100.0)]
    if entries:
        variants.append(("an explained block left out", entries[1:], args.minimum))
    for label, variant, minimum in variants:
        failed = analyse(text, lowest, highest_all, variant, excluded, minimum)[5]
        if not failed:
            problems.append(f"self-test: the check passes with {label}")
        else:
            print(f"coverage: self-test with {label} fails as it must")

    print(f"coverage: {'PASS' if not problems else 'FAIL'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
