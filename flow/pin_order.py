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
    parser.add_argument("--middle", nargs="*", default=[], help="pins moved to the middle of their edge")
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
    for pin in arguments.middle:
        if pin not in pins:
            sys.exit(f"Error: {pin} is not a pin of {arguments.lef}")

    edges = {"left": [], "right": [], "bottom": [], "top": []}
    for pin, (x, y) in pins.items():
        distances = {"left": x, "right": width - x, "bottom": y, "top": height - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > 0.5:
            sys.exit(f"Error: pin {pin} at ({x}, {y}) is not on an edge")
        edges[edge].append((y if edge in ("left", "right") else x, pin))

    header = f"# Signal pins by edge, in order of position, written by flow/pin_order.py from the abstract of {arguments.source}"
    if arguments.middle:
        header += ", with " + ", ".join(arguments.middle) + " moved to the middle of the edge"
    lines = [header, "edge\tindex\tpin"]
    for edge, entries in edges.items():
        order = [pin for _, pin in sorted(entries)]
        for pin in arguments.middle:
            if pin in order:
                order.remove(pin)
                order.insert(len(order) // 2, pin)
        for index, pin in enumerate(order):
            lines.append(f"{edge}\t{index}\t{pin}")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{arguments.out}: " + ", ".join(f"{len(entries)} {edge}" for edge, entries in edges.items()))


if __name__ == "__main__":
    main()
