#!/usr/bin/env python3
# ===========================================================================
# stage.py : rerun a build stage when its inputs' content changes
# ===========================================================================
"""Usage: stage.py STAMP --in FILE... [--glob PATTERN...] -- COMMAND...

The stage runs COMMAND when the SHA-256 over the command line and the
content of every input differs from the one recorded in STAMP, or when STAMP
is missing. File dates are never looked at, so a checkout laid anew does not
force a rerun. A failing command leaves no stamp.
"""

import glob
import hashlib
import os
import subprocess
import sys


def main(argv):
    if "--" not in argv or len(argv) < 3:
        sys.exit(__doc__)
    split = argv.index("--")
    options, command = argv[:split], argv[split + 1:]
    if not command:
        sys.exit("stage.py: no command")
    stamp = options[0]
    inputs = []
    mode = None
    for word in options[1:]:
        if word in ("--in", "--glob"):
            mode = word
        elif mode == "--in":
            inputs.append(word)
        elif mode == "--glob":
            matched = sorted(glob.glob(word, recursive=True))
            if not matched:
                sys.exit(f"stage.py: pattern {word} matches no file")
            inputs.extend(matched)
        else:
            sys.exit(f"stage.py: unexpected argument {word}")

    digest = hashlib.sha256()
    digest.update("\0".join(command).encode())
    for path in sorted(set(inputs)):
        if not os.path.isfile(path):
            sys.exit(f"stage.py: missing input {path}")
        digest.update(b"\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(handle.read())
    key = digest.hexdigest()

    if os.path.isfile(stamp) and open(stamp).read().strip() == key:
        print(f"stage {os.path.basename(stamp)}: inputs unchanged, not rerun")
        return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    os.makedirs(os.path.dirname(os.path.abspath(stamp)), exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
