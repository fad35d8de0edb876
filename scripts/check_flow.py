#!/usr/bin/env python3
# ===========================================================================
# check_flow.py : forbidden and required flow settings
# ===========================================================================
"""Usage: check_flow.py PATH...

Reads every flow script and Makefile under the given paths and fails when a
place-and-route call may pass without meeting its constraints, or when a
required setting is missing.
"""

import os
import re
import sys

FORBIDDEN = [
    (r"--lpf-allow-unconstrained", "unconstrained I/O allowed"),
    (r"--timing-allow-fail", "timing failure allowed"),
    (r"--force\b", "errors forced through"),
    (r"--ignore-loops", "combinational loops ignored"),
    (r"--no-tmdriv", "timing-driven placement off"),
]

REQUIRED = [
    (r"synth_ecp5\b[^\n]*-nowidelut", "flow/synth.tcl", "synth_ecp5 with -nowidelut"),
    (r"--85k", "flow/pnr.sh", "the 85k device"),
    (r"--package CABGA381", "flow/pnr.sh", "the CABGA381 package"),
    (r'speed=\$\{3:-8\}', "flow/pnr.sh", "speed grade 8 by default"),
    (r"--lpf ", "flow/pnr.sh", "the committed LPF"),
    (r"check_io_config\.py\" --config", "flow/pnr.sh", "the pin pulls of the routed configuration"),
    (r"TMPDIR\s*:?=\s*/tmp", "Makefile", "TMPDIR=/tmp for yosys"),
]


def files_under(paths):
    for path in paths:
        if os.path.isfile(path):
            yield path
        elif os.path.isdir(path):
            for folder, _, names in os.walk(path):
                for name in sorted(names):
                    yield os.path.join(folder, name)
        else:
            sys.exit(f"check_flow.py: {path} not found")


def main(paths):
    if not paths:
        sys.exit(__doc__)
    texts = {}
    for path in files_under(paths):
        with open(path, errors="replace") as handle:
            texts[os.path.normpath(path)] = handle.read()
    problems = []
    for path, text in texts.items():
        for pattern, meaning in FORBIDDEN:
            # an out-of-context unit run has no pins to constrain
            if "unconstrained" in pattern and "--out-of-context" in text \
                    and os.path.basename(path).startswith("ooc_"):
                continue
            if re.search(pattern, text):
                problems.append(f"{path}: {meaning} ({pattern})")
    for pattern, path, meaning in REQUIRED:
        text = texts.get(os.path.normpath(path))
        if text is None:
            problems.append(f"{path}: missing, needed for {meaning}")
        elif not re.search(pattern, text):
            problems.append(f"{path}: {meaning} not found")
    for problem in problems:
        print("check_flow: " + problem)
    print(f"check_flow: {len(texts)} files read, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
