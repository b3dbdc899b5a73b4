#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_release.py  final layout against its hand-off manifest
# ------------------------------------------------------------------------------
"""Compare the checksums of a final DEF and GDS with those of a hand-off manifest.

Exits with 1 on a difference, and with 2 when a file or a manifest line is missing.
"""

import argparse
import hashlib
import re
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--manifest", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--gds", required=True, type=Path)
    args = parser.parse_args()

    try:
        text = args.manifest.read_text()
    except OSError as error:
        print(f"check_release: {error}")
        return 2
    def_line = re.search(r"^layout DEF\s+sha256\s+([0-9a-f]{64})\s*$", text, re.M)
    gds_line = re.search(r"^" + re.escape(args.gds.name) + r"\s+\d+\s+([0-9a-f]{64})\s", text, re.M)
    run_line = re.search(r"^layout run\s+(\S+)", text, re.M)
    if not def_line or not gds_line:
        print(f"check_release: {args.manifest} has no layout DEF or {args.gds.name} checksum")
        return 2

    status = 0
    for kind, path, want in (("DEF", args.def_file, def_line[1]), ("GDS", args.gds, gds_line[1])):
        if not path.is_file():
            print(f"check_release: no {kind} at {path}")
            return 2
        have = sha256(path)
        verdict = "equal" if have == want else "DIFFERENT"
        print(f"{kind:<4} {path}  sha256 {have[:16]}...  manifest {want[:16]}...  {verdict}")
        if have != want:
            status = 1
    run = run_line[1] if run_line else "?"
    print(f"final layout {'equals' if status == 0 else 'differs from'} layout run {run} of {args.manifest}")
    return status


if __name__ == "__main__":
    sys.exit(main())
