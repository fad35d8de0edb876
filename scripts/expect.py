#!/usr/bin/env python3
# ===========================================================================
# expect.py : run a suite and hold its failures against the listed misses
# ===========================================================================
"""Usage: expect.py SUITE -- COMMAND...

Runs COMMAND, reads its case lines ('PASS name...' or 'FAIL name...') and
compares the failures with the misses listed for SUITE in
tests/known_misses.txt. The suite passes only when every failing case is a
listed miss, every listed miss still fails, and the command produced at least
one case line. A crash or time-out of the command with no failing case line
is a failure.
"""

import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIST = os.path.join(ROOT, "tests", "known_misses.txt")
CASE = re.compile(r"^\s*(PASS|FAIL|pass|fail)\s+([\w.\[\]/-]+?):?(\s|$)")


def listed(suite):
    misses = {}
    with open(LIST) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[2].strip():
                sys.exit(f"expect.py: {LIST}:{number}: want suite, case and reason")
            if fields[0] == suite:
                misses[fields[1]] = fields[2]
    return misses


def main(argv):
    if len(argv) < 3 or argv[1] != "--":
        sys.exit(__doc__)
    suite, command = argv[0], argv[2:]
    misses = listed(suite)
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    results = {}
    for line in process.stdout:
        sys.stdout.write(line)
        match = CASE.match(line)
        if match:
            results[match.group(2)] = match.group(1).upper()
    status = process.wait()

    problems = []
    if not results:
        problems.append("no case line in the output")
    failing = {name for name, verdict in results.items() if verdict == "FAIL"}
    for name in sorted(failing - set(misses)):
        problems.append(f"{name} failed and is not a listed miss")
    for name in sorted(set(misses) - failing):
        state = "passed" if results.get(name) == "PASS" else "did not run"
        problems.append(f"{name} is a listed miss but {state}; update tests/known_misses.txt")
    if status != 0 and not failing:
        problems.append(f"command exited with {status} without a failing case")

    for name in sorted(failing & set(misses)):
        print(f"{suite}: known miss {name}: {misses[name]}")
    for problem in problems:
        print(f"{suite}: ERROR {problem}")
    passed = sum(1 for verdict in results.values() if verdict == "PASS")
    print(f"{suite}: {passed} cases passed, {len(failing & set(misses))} listed misses, "
          f"{len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
