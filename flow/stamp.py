#!/usr/bin/env python3
"""Content stamp for make.

Rewrites the stamp file only when the hash of the named inputs changes, so a
rule that depends on the stamp reruns on a change of content, never of date.
Prints the stamp path for use inside $(call stamp,...).
"""
import hashlib
import os
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP FILE...")
    stamp = sys.argv[1]
    digest = hashlib.sha256()
    for path in sorted(set(sys.argv[2:])):
        digest.update(path.encode() + b"\0")
        try:
            with open(path, "rb") as handle:
                digest.update(handle.read())
        except OSError:
            # hash a missing input as its name so the rule runs and reports it
            digest.update(b"<missing>")
    value = digest.hexdigest() + "\n"
    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != value:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(value)
    print(stamp)


if __name__ == "__main__":
    main()
