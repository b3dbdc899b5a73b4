#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# stamp.py  content stamp of a stage's inputs
# ------------------------------------------------------------------------------
"""Write STAMP with the hashes of the given files and settings.

The file is rewritten only when its content changes, so make redoes a stage
when what it reads changes, not when a file is merely touched.
"""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--vars", nargs="*", default=[], help="settings read from the environment")
    args = parser.parse_args()

    lines = []
    for name in sorted(set(args.files)):
        try:
            with open(name, "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()
        except OSError as error:
            sys.exit(f"stamp: {error}")
        lines.append(f"{digest}  {name}")
    for name in args.vars:
        if name not in os.environ:
            sys.exit(f"stamp: setting {name} is not defined")
        lines.append(f"{name} = {os.environ[name]}")
    text = "\n".join(lines) + "\n"

    try:
        with open(args.stamp) as handle:
            if handle.read() == text:
                return
    except OSError:
        pass
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
