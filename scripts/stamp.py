#!/usr/bin/env python3
# =============================================================================
# stamp.py
# Content hash of a stage's inputs, rewritten only on change
# =============================================================================

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE | =TEXT] ...")
    stamp = sys.argv[1]
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        if item.startswith("="):
            digest.update(item.encode())
            continue
        if not os.path.isfile(item):
            sys.exit(f"stamp.py: missing input {item}")
        digest.update(item.encode())
        with open(item, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    value = digest.hexdigest() + "\n"

    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != value:
        os.makedirs(os.path.dirname(os.path.abspath(stamp)), exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(value)
        print(f"stamp.py: {os.path.basename(stamp)} changed")


if __name__ == "__main__":
    main()
