#!/usr/bin/env python3
# ============================================================================
# model_arc_diff.py  Port arcs of two timing models compared
# ============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(')
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')


def read_arcs(path: Path) -> dict:
    """(port group, related pin, timing type, table) to the largest first entry over the group's pins.

    The first entry of a table is the arc at the smallest transition and load."""
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt") as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise SystemExit(f"model_arc_diff: cannot read {path}: {error}")
    arcs = {}
    pin = related = kind = table = None
    values = []
    for line in lines:
        match = PIN.match(line)
        if match:
            pin = re.sub(r"\[\d+\]", "[*]", match.group(1))
            related = kind = None
            continue
        match = RELATED.match(line)
        if match:
            related = match.group(1)
            continue
        match = TYPE.match(line)
        if match:
            kind = match.group(1)
            continue
        match = TABLE.match(line)
        if match:
            table = match.group(1)
            values = []
            continue
        if table is not None:
            values.extend(float(number) for number in NUMBER.findall(line.split("values", 1)[-1])
                          if "values" in line or line.lstrip().startswith('"'))
            if line.rstrip().endswith("}"):
                if pin is None or related is None or kind is None or not values:
                    raise SystemExit(f"model_arc_diff: {path}: table {table} outside a timing group of a pin")
                key = (pin, related, kind, table)
                arcs[key] = max(arcs.get(key, values[0]), values[0])
                table = None
    if not arcs:
        raise SystemExit(f"model_arc_diff: {path}: no timing arc")
    return arcs


def main() -> int:
    parser = argparse.ArgumentParser(description="Each port group's arcs at the smallest transition and load in "
                                                 "two Liberty models, the worst pin of the group, and the change")
    parser.add_argument("old", type=Path)
    parser.add_argument("new", type=Path)
    args = parser.parse_args()

    old = read_arcs(args.old)
    new = read_arcs(args.new)
    missing = sorted(set(old) ^ set(new))
    print(f"{'port':<18} {'related':<10} {'arc':<14} {'table':<15} {'old':>9} {'new':>9} {'change':>8}")
    for key in sorted(set(old) & set(new)):
        pin, related, kind, table = key
        print(f"{pin:<18} {related:<10} {kind:<14} {table:<15} {old[key]:>9.1f} {new[key]:>9.1f} "
              f"{new[key] - old[key]:>+8.1f}")
    for key in missing:
        print(f"only in {'the old' if key in old else 'the new'} model: {' '.join(key)}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
