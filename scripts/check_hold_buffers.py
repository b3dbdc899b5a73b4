#!/usr/bin/env python3
# ============================================================================
# check_hold_buffers.py  Hold-buffer area against standard-cell area
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import (CheckError, PHYSICAL_ONLY, leaf_name, print_table,  # noqa: E402
                          read_def, read_lef)


def main() -> int:
    parser = argparse.ArgumentParser(
        description="Area of the buffers that hold repair inserted, as a share of the "
                    "standard-cell area (taps, fillers, decaps and macros left out).")
    parser.add_argument("design", type=Path, help="DEF after hold repair")
    parser.add_argument("--lef", type=Path, action="append", required=True,
                        help="cell LEF, once for each file (every Vt used)")
    parser.add_argument("--prefix", action="append", default=None,
                        help="leaf-name prefix of a hold buffer, followed by its number (default hold)")
    parser.add_argument("--max-pct", type=float, default=10.0, help="limit in percent (default 10)")
    args = parser.parse_args()
    prefixes = args.prefix or ["hold"]

    # The repair step numbers its buffers (hold12), which keeps RTL registers
    # such as hold_bitmap out of the count.
    hold_name = re.compile("^(" + "|".join(re.escape(prefix) for prefix in prefixes) + r")\d+$")

    try:
        design = read_def(args.design)
        macros = read_lef(args.lef)
    except CheckError as error:
        print(f"check_hold_buffers: {error}")
        return 2

    # Cell and hold-buffer area
    cell_area = 0.0
    hold_area = 0.0
    cell_count = 0
    hold_masters = Counter()
    missing = Counter()
    for component in design.components:
        macro = macros.get(component.master)
        if macro is None:
            missing[component.master] += 1
            continue
        if macro.cell_class.startswith(("BLOCK", "PAD", "RING", "COVER")):
            continue
        if PHYSICAL_ONLY.match(component.master) or macro.cell_class in ("CORE SPACER", "CORE WELLTAP"):
            continue
        area = macro.width * macro.height
        cell_area += area
        cell_count += 1
        if hold_name.match(leaf_name(component.name)):
            hold_area += area
            hold_masters[component.master] += 1

    # Masters without a LEF view are only acceptable for macros read elsewhere.
    unknown = {master: count for master, count in missing.items() if "_ASAP7_75t_" in master}
    for master, count in missing.items():
        print(f"no LEF view: {master} ({count}){'' if master in unknown else ', taken as a macro'}")
    if unknown:
        print("check_hold_buffers: standard cells without a LEF view")
        return 2
    if cell_count == 0:
        print("check_hold_buffers: no standard cell found")
        return 2

    hold_count = sum(hold_masters.values())
    print(f"design: {args.design}")
    print(f"standard cells: {cell_count}, {cell_area:.3f} um2 (taps, fillers, decaps and macros left out)")
    print(f"hold buffers (leaf name {' or '.join(p + 'N' for p in prefixes)}): "
          f"{hold_count}, {hold_area:.3f} um2")
    for master, count in hold_masters.most_common(6):
        print(f"  {master:<28} {count:>7}")

    share = 100.0 * hold_area / cell_area
    passed = print_table([("hold-buffer area of cell area (%)", f"{share:.2f}",
                           f"{args.max_pct:.2f}", share <= args.max_pct)])
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
