# ------------------------------------------------------------------------------
# spare_list.py  spare cell list of the hand-off set
# ------------------------------------------------------------------------------
"""Lists the spare cells of a final DEF: group, instance, cell, place."""

import argparse
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pattern", default=r"^(spare_g\d+)_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pattern = re.compile(arguments.pattern)
    units = None
    rows = []
    with open(arguments.def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                continue
            match = COMPONENT.match(line)
            if not match or not pattern.match(match.group(1)):
                continue
            name, cell, _, x, y, orientation = match.groups()
            rows.append((pattern.match(name).group(1), name, cell, int(x), int(y), orientation))
    if units is None:
        sys.exit(f"Error: {arguments.def_file} has no units")
    if not rows:
        sys.exit(f"Error: no instance of {arguments.def_file} matches {arguments.pattern}")

    groups = sorted({row[0] for row in rows})
    cells = Counter(row[2] for row in rows)
    lines = [
        "# Spare cells of rseq, written by flow/spare_list.py from the final DEF",
        f"# {len(groups)} groups, {len(rows)} cells: "
        + ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items())),
        "# Inputs are tied through the group's own TIELO and TIEHI cells, outputs are open.",
        "# Location: lower left corner of the cell in um, and its orientation.",
        f"{'group':<11} {'instance':<24} {'cell':<26} {'x_um':>9} {'y_um':>9}  orient",
    ]
    for group, name, cell, x, y, orientation in sorted(rows, key=lambda row: (row[0], row[1])):
        lines.append(f"{group:<11} {name:<24} {cell:<26} {x / units:9.3f} {y / units:9.3f}  {orientation}")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(groups)} spare groups, {len(rows)} cells")


if __name__ == "__main__":
    main()
