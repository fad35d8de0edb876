#!/usr/bin/env python3
# ===========================================================================
# faults.py : draw and run planted faults against the checks
# ===========================================================================
"""Usage:
  faults.py draw --count N --seed S [--files GLOB...]   add N rows to the table
  faults.py run [--only ID...] [--jobs N]              plant each row, expect its check to fail
  faults.py list

The table (tests/faults/faults.tsv) is committed before any run. A row names
the file, the text of the line it changes (the anchor, which follows the line
when it moves), the operator and the make target whose failure shows that the
fault is caught. A run fails when a row's anchor is not found, when the
planted copy is the same as the original, or when the check passes.
"""

import argparse
import concurrent.futures
import csv
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "faults", "faults.tsv")
FIELDS = ["id", "file", "occurrence", "operator", "check", "status", "anchor"]

# ---------------------------------------------------------------------------
# Operators
# ---------------------------------------------------------------------------
SWAPS = [("==", "!="), ("!=", "=="), ("<=", "<"), (">=", ">"), (" + ", " - "),
         (" - ", " + "), (" & ", " | "), (" | ", " & "), (" && ", " || "),
         (" || ", " && ")]


def op_swap_operator(line):
    # nonblocking assignment '<=' is not a comparison
    body = line.split("<=", 1)[1] if re.match(r"\s*[\w\[\]:.{}, ]+<=", line) else line
    prefix = line[:len(line) - len(body)]
    for old, new in SWAPS:
        if old in body:
            return prefix + body.replace(old, new, 1)
    return None


def op_invert_condition(line):
    match = re.search(r"\b(if|while)\s*\((.*)\)", line)
    if not match:
        return None
    return line[:match.start(2)] + "!(" + match.group(2) + ")" + line[match.end(2):]


def op_constant_off_by_one(line):
    # sized literals change value within their width, never only their width
    sized = re.search(r"(\d+)'([bdh])([0-9a-fA-F_]+)", line)
    if sized:
        width = int(sized.group(1))
        base = {"b": 2, "d": 10, "h": 16}[sized.group(2)]
        value = (int(sized.group(3).replace("_", ""), base) + 1) % (1 << width)
        text = format(value, {"b": "b", "d": "d", "h": "x"}[sized.group(2)])
        return line[:sized.start(3)] + text + line[sized.end(3):]
    plain = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", line)
    if not plain:
        return None
    return line[:plain.start(1)] + str(int(plain.group(1)) + 1) + line[plain.end(1):]


def op_invert_assignment(line):
    match = re.match(r"(\s*(?:assign\s+)?[\w\[\]:.]+\s*<?=\s*)(.+?)(;.*)$", line)
    if not match:
        return None
    return match.group(1) + "~(" + match.group(2) + ")" + match.group(3)


def op_lpf_site(line):
    match = re.search(r'(LOCATE COMP "[^"]+" SITE ")([A-Z])(\d+)(")', line)
    if not match:
        return None
    return line[:match.start(3)] + str(int(match.group(3)) % 20 + 1) + line[match.end(3):]


def op_lpf_iotype(line):
    for old, new in (("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"), ("IO_TYPE=LVCMOS18", "IO_TYPE=LVCMOS25"),
                     ("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33")):
        if old in line:
            return line.replace(old, new, 1)
    return None


def op_lpf_frequency(line):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)", line)
    if not match:
        return None
    return line[:match.start(2)] + "%g" % (float(match.group(2)) / 2) + line[match.end(2):]


def op_flow_option(line):
    for old, new in (("--lpf ", "--lpf-allow-unconstrained --lpf "), ("-nowidelut", ""),
                     ("--speed 8", "--speed 6")):
        if old in line:
            return line.replace(old, new, 1)
    return None


OPERATORS = {
    "swap-operator": op_swap_operator,
    "invert-condition": op_invert_condition,
    "constant-off-by-one": op_constant_off_by_one,
    "invert-assignment": op_invert_assignment,
    "lpf-site": op_lpf_site,
    "lpf-iotype": op_lpf_iotype,
    "lpf-frequency": op_lpf_frequency,
    "flow-option": op_flow_option,
}

RTL_OPERATORS = ["swap-operator", "invert-condition", "constant-off-by-one", "invert-assignment"]
LPF_OPERATORS = ["lpf-site", "lpf-iotype", "lpf-frequency"]
FLOW_OPERATORS = ["flow-option"]


def operators_for(path):
    if path.endswith(".lpf"):
        return LPF_OPERATORS
    if path.startswith("flow/"):
        return FLOW_OPERATORS
    return RTL_OPERATORS


def check_for(path):
    if path.endswith(".lpf"):
        return "check-constraints"
    if path.startswith("flow/"):
        return "check-flow"
    unit = os.path.splitext(os.path.basename(path))[0]
    return "test-unit-" + unit


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
def read_table():
    if not os.path.isfile(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        rows = list(csv.DictReader((line for line in handle if not line.startswith("#")),
                                   delimiter="\t"))
    for row in rows:
        if set(row) != set(FIELDS) or any(row[field] is None for field in FIELDS):
            sys.exit(f"faults.py: unparsed row in {TABLE}: {row}")
    return rows


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        handle.write("# Planted faults, drawn by scripts/faults.py draw. Rows are only added.\n")
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def is_code(line):
    text = line.strip()
    return text and not text.startswith(("//", "#", "*", "`", "/*"))


def draw(args):
    rows = read_table()
    used = {(row["file"], row["anchor"], row["occurrence"]) for row in rows}
    files = []
    for pattern in args.files:
        files.extend(sorted(glob.glob(os.path.join(ROOT, pattern))))
    if not files:
        sys.exit("faults.py: no files to draw from")
    rng = random.Random(args.seed)
    next_id = max([int(row["id"][1:]) for row in rows] + [0]) + 1
    added = 0
    attempts = 0
    while added < args.count:
        attempts += 1
        if attempts > 10000:
            sys.exit("faults.py: could not draw enough faults")
        path = rng.choice(files)
        relative = os.path.relpath(path, ROOT)
        lines = open(path).read().split("\n")
        number = rng.randrange(len(lines))
        line = lines[number]
        if not is_code(line):
            continue
        operator = rng.choice(operators_for(relative))
        if OPERATORS[operator](line) in (None, line):
            continue
        anchor = line.strip()
        occurrence = sum(1 for other in lines[:number] if other.strip() == anchor)
        key = (relative, anchor, str(occurrence))
        if key in used:
            continue
        used.add(key)
        rows.append({"id": "F%03d" % next_id, "file": relative, "occurrence": str(occurrence),
                     "operator": operator, "check": check_for(relative), "status": "active",
                     "anchor": anchor})
        print(f"F{next_id:03d} {relative}:{number + 1} {operator}: {anchor}")
        next_id += 1
        added += 1
    write_table(rows)


def plant(row, tree):
    path = os.path.join(tree, row["file"])
    if not os.path.isfile(path):
        return f"file {row['file']} not found"
    lines = open(path).read().split("\n")
    hits = [index for index, line in enumerate(lines) if line.strip() == row["anchor"]]
    occurrence = int(row["occurrence"])
    if len(hits) <= occurrence:
        return f"anchor not found in {row['file']}: {row['anchor']}"
    index = hits[occurrence]
    changed = OPERATORS[row["operator"]](lines[index])
    if changed is None or changed == lines[index]:
        return f"operator {row['operator']} does not apply to: {row['anchor']}"
    lines[index] = changed
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None


def copy_tree(tree):
    listed = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                            capture_output=True, text=True, check=True).stdout.split()
    for relative in listed:
        source = os.path.join(ROOT, relative)
        if not os.path.isfile(source):
            continue
        target = os.path.join(tree, relative)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)


def run_check(tree, check, log):
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(["make", "-C", tree, check, "BUILD=" + os.path.join(tree, "build")],
                                stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, time.time() - started


def run_row(row, build):
    tree = os.path.join(build, "faults", row["id"])
    shutil.rmtree(tree, ignore_errors=True)
    copy_tree(tree)
    problem = plant(row, tree)
    if problem:
        return row, "error", problem, 0.0
    status, seconds = run_check(tree, row["check"], os.path.join(build, "faults", row["id"] + ".log"))
    return row, "survived" if status == 0 else "caught", "", seconds


def run(args):
    rows = [row for row in read_table() if row["status"] == "active"]
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    if len(rows) < 3:
        print("faults.py: fewer than three active faults", file=sys.stderr)
        return 1
    build = os.path.abspath(os.environ.get("BUILD", os.path.join(ROOT, "build")))
    os.makedirs(os.path.join(build, "faults"), exist_ok=True)

    # A check that fails on the unchanged design would catch every fault for
    # the wrong reason, so each check must first pass on a clean copy.
    baseline = os.path.join(build, "faults", "baseline")
    shutil.rmtree(baseline, ignore_errors=True)
    copy_tree(baseline)
    failures = 0
    checks = sorted({row["check"] for row in rows})
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = pool.map(lambda check: (check, run_check(
            baseline, check, os.path.join(build, "faults", "baseline-" + check + ".log"))), checks)
        for check, (status, seconds) in results:
            if status != 0:
                print(f"baseline {check}: FAILED on the unchanged design ({seconds:.0f} s)")
                failures += 1
            else:
                print(f"baseline {check}: passes ({seconds:.0f} s)")
    if failures:
        print(f"faults: 0 passed, {len(rows)} failed")
        return 1

    caught = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for row, verdict, problem, seconds in pool.map(lambda row: run_row(row, build), rows):
            if verdict == "error":
                print(f"{row['id']} ERROR {problem}")
                failures += 1
            elif verdict == "survived":
                print(f"{row['id']} SURVIVED {row['operator']} in {row['file']} "
                      f"({row['check']} passed, {seconds:.0f} s)")
                failures += 1
            else:
                print(f"{row['id']} caught {row['operator']} in {row['file']} "
                      f"by {row['check']} ({seconds:.0f} s)")
                caught += 1
    print(f"faults: {caught} passed, {failures} failed")
    return 1 if failures else 0


def list_rows(args):
    for row in read_table():
        print("\t".join(row[field] for field in FIELDS))


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    p_draw = sub.add_parser("draw")
    p_draw.add_argument("--count", type=int, required=True)
    p_draw.add_argument("--seed", type=int, required=True)
    p_draw.add_argument("--files", nargs="+", default=["rtl/*.v"])
    p_run = sub.add_parser("run")
    p_run.add_argument("--only", nargs="*")
    p_run.add_argument("--jobs", type=int, default=2)
    sub.add_parser("list")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    if args.command == "run":
        return run(args)
    list_rows(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
