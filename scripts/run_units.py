#!/usr/bin/env python3
# ===========================================================================
# run_units.py : run the unit benches side by side
# ===========================================================================
"""Usage: run_units.py --build DIR [--jobs N] [--only MODULE]

Every tb/<bench>/run.sh is a unit bench. It takes its build folder as the
first argument (also given as OUT_DIR), reads RTL_DIR and exits non-zero on a
failure. Its '# covers:' line names the RTL modules it exercises, which
--only selects by.
"""

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIMEOUT = 600


def benches():
    found = []
    scripts = sorted(glob.glob(os.path.join(ROOT, "tb", "*", "run.sh")))
    # in a checkout only committed benches count, so work in progress is left out
    top = subprocess.run(["git", "rev-parse", "--show-toplevel"], cwd=ROOT, capture_output=True,
                         text=True).stdout.strip()
    listed = subprocess.run(["git", "ls-files", "tb"], cwd=ROOT, capture_output=True, text=True)
    if top and os.path.realpath(top) == os.path.realpath(ROOT) and listed.returncode == 0:
        tracked = {os.path.join(ROOT, path) for path in listed.stdout.split()}
        scripts = [script for script in scripts if script in tracked]
    for script in scripts:
        name = os.path.basename(os.path.dirname(script))
        if name == "top":
            continue
        text = open(script).read()
        match = re.search(r"^# covers:(.*)$", text, re.M)
        if not match:
            sys.exit(f"run_units.py: {script} has no '# covers:' line")
        found.append((name, script, match.group(1).split()))
    return found


def has_misses(name):
    with open(os.path.join(ROOT, "tests", "known_misses.txt")) as handle:
        return any(line.split("\t")[0] == name for line in handle
                   if line.strip() and not line.startswith("#"))


def run(bench, build):
    name, script, _ = bench
    out = os.path.join(build, name)
    os.makedirs(out, exist_ok=True)
    env = dict(os.environ, OUT_DIR=out, RTL_DIR=os.path.join(ROOT, "rtl"))
    started = time.time()
    command = ["sh", script, out]
    # a bench with listed misses is held against them case by case
    if has_misses(name):
        command = ["python3", os.path.join(ROOT, "scripts", "expect.py"), name, "--"] + command
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True,
                                timeout=TIMEOUT)
        status = result.returncode
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        status = "timeout"
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
    with open(os.path.join(out, "bench.log"), "w") as handle:
        handle.write(output)
    return name, status, time.time() - started, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only")
    args = parser.parse_args()
    selected = benches()
    if args.only:
        selected = [bench for bench in selected if args.only in bench[2]]
        if not selected:
            print(f"run_units.py: no bench covers {args.only}")
            return 1
    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs // 2)) as pool:
        for name, status, seconds, output in pool.map(lambda bench: run(bench, args.build), selected):
            if status == 0:
                passed += 1
                print(f"unit {name}: pass ({seconds:.0f} s)")
            else:
                failed += 1
                print(f"unit {name}: FAIL ({status}, {seconds:.0f} s)")
                print("\n".join(output.rstrip().split("\n")[-25:]))
    print(f"units: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
