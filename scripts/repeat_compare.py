"""Compare a stage's output files from two runs, byte for byte.

Usage: repeat_compare.py STAGE FIRST_DIR SECOND_DIR NAME...

Prints one line per file and a last line 'repeat: STAGE: PASS' when every
file is present in both folders and equal, else 'repeat: STAGE: FAIL'
with the reason, and exits 1. SPEF files are compared without their
*DATE line, which holds the time of writing.
"""

import hashlib
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        if path.endswith(".spef"):
            for line in stream:
                if not line.startswith(b"*DATE "):
                    hasher.update(line)
        else:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def main(argv):
    if len(argv) < 5:
        stage = argv[1] if len(argv) > 1 else "?"
        print(f"repeat: {stage}: FAIL, usage: repeat_compare.py STAGE FIRST_DIR SECOND_DIR NAME...")
        return 1
    stage, first, second, names = argv[1], argv[2], argv[3], argv[4:]
    faults = []
    for name in names:
        paths = [os.path.join(folder, name) for folder in (first, second)]
        missing = [path for path in paths if not os.path.isfile(path)]
        if missing:
            faults.append(f"{name} missing")
            print(f"repeat: {stage}: {name}: missing {' '.join(missing)}")
            continue
        sums = [digest(path) for path in paths]
        same = sums[0] == sums[1]
        print(f"repeat: {stage}: {name}: {'same' if same else 'differs'} ({sums[0][:12]} {sums[1][:12]})")
        if not same:
            faults.append(f"{name} differs")
    if faults:
        print(f"repeat: {stage}: FAIL, {', '.join(faults)}")
        return 1
    print(f"repeat: {stage}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
