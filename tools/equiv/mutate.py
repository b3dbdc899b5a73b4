#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# mutate.py  netlist copy with one gate's function changed
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", required=True, help="library cell to replace")
    parser.add_argument("--to", required=True, help="cell of the same pins that replaces it")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    instance = re.compile(r"^(\s*)" + re.escape(args.cell) + r"(\s+)(\S+)(\s*\()", re.M)
    match = instance.search(text)
    if not match:
        sys.exit(f"mutate: no instance of {args.cell} in {args.netlist}")

    text = text[:match.start()] + match.group(1) + args.to + match.group(2) + match.group(3) \
        + match.group(4) + text[match.end():]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"mutate: {match.group(3)} changed from {args.cell} to {args.to}")


if __name__ == "__main__":
    main()
