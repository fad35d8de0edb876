#!/usr/bin/env python3
# ===========================================================================
# verdict.py : judge one rumur verifier run
# ===========================================================================

"""verdict.py NAME LOG EXIT_CODE [EXPECTED]

Without EXPECTED the run passes only when the verifier exits with 0 and
reports no error. With EXPECTED (a regular expression) the run passes only
when the verifier reports an error whose description matches it. A time-out,
a crash or a log without the final state count is a failure in both cases.
Prints one summary line.
"""

import re
import sys


def main(argv):
    if len(argv) not in (4, 5):
        sys.exit(__doc__)
    name, log, code = argv[1], argv[2], int(argv[3])
    expected = argv[4] if len(argv) == 5 else None

    try:
        with open(log, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        print(f"{name:34s} FAIL  no log ({error.strerror})")
        return 1

    count = re.search(r"(\d+) states, (\d+) rules fired in (\d+)s", text)
    figures = f"{int(count.group(1)):>10,d} states {int(count.group(3)):>4d} s" if count else "      no state count"
    found = re.search(r"The following is the error trace for the error:\s*\n\s*(.*)", text)
    reason = found.group(1).strip() if found else ""

    if code == 124:
        verdict = "FAIL  time-out"
    elif count is None:
        verdict = f"FAIL  undecided (exit code {code})"
    elif expected is None:
        if code == 0 and "No error found" in text:
            verdict = "pass  no error"
        else:
            verdict = f"FAIL  {reason or 'exit code %d' % code}"
    else:
        if code == 1 and found and re.search(expected, reason, re.IGNORECASE):
            verdict = f"pass  caught: {reason}"
        elif code == 0:
            verdict = "FAIL  not caught"
        else:
            verdict = f"FAIL  wrong failure: {reason or 'exit code %d' % code}"

    print(f"{name:34s} {figures}  {verdict}")
    return 0 if verdict.startswith("pass") else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
