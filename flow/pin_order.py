#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pin_order.py  order of the signal pins along each edge, from an abstract
# ------------------------------------------------------------------------------
"""Writes the signal pins of an abstract by edge, in order of position along the edge."""

import argparse
import re
import sys

PIN = re.compile(r"^\s*PIN (\S+)\s*$")
RECT = re.compile(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--source", required=True, help="name of the abstract's release, for the header")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    width = height = None
    pins = {}
    name = None
    use = None
    with open(arguments.lef) as stream:
        for line in stream:
            match = SIZE.match(line)
            if match and width is None:
                width, height = float(match.group(1)), float(match.group(2))
                continue
            match = PIN.match(line)
            if match:
                name, use = match.group(1), None
                continue
            if name is None:
                continue
            if "USE POWER" in line or "USE GROUND" in line:
                use = "supply"
            match = RECT.search(line)
            if match and use != "supply" and name not in pins:
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
            if line.strip() == f"END {name}":
                name = None
    if width is None:
        sys.exit(f"Error: {arguments.lef} has no SIZE")
    if not pins:
        sys.exit(f"Error: {arguments.lef} has no signal pin")

    edges = {"left": [], "right": [], "bottom": [], "top": []}
    for pin, (x, y) in pins.items():
        distances = {"left": x, "right": width - x, "bottom": y, "top": height - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > 0.5:
            sys.exit(f"Error: pin {pin} at ({x}, {y}) is not on an edge")
        edges[edge].append((y if edge in ("left", "right") else x, pin))

    lines = [f"# Signal pins by edge, in order of position, written by flow/pin_order.py from the abstract of {arguments.source}",
             "edge\tindex\tpin"]
    for edge, entries in edges.items():
        for index, (_, pin) in enumerate(sorted(entries)):
            lines.append(f"{edge}\t{index}\t{pin}")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{arguments.out}: " + ", ".join(f"{len(entries)} {edge}" for edge, entries in edges.items()))


if __name__ == "__main__":
    main()
