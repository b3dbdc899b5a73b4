#!/usr/bin/env python3
# ============================================================================
# check_vt_share.py    SLVT share of the standard cells
# ============================================================================

import argparse
import fnmatch
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import (CheckError, PHYSICAL_ONLY, flatten_netlist, print_table,  # noqa: E402
                          read_def, read_netlist, vt_of)


def masters_of(path: Path) -> list:
    if path.suffix == ".def":
        return [component.master for component in read_def(path).components]
    if path.suffix in (".v", ".sv", ".vg"):
        return [master for master, _ in flatten_netlist(read_netlist(path))]
    raise CheckError(f"{path}: expected a .def or a Verilog netlist")


def main() -> int:
    parser = argparse.ArgumentParser(
        description="SLVT cells as a share of all standard cells, counted by master name. "
                    "Taps, fillers and decaps are left out, as are the SRAM macros.")
    parser.add_argument("design", type=Path, help="placed or routed DEF, or a Verilog netlist")
    parser.add_argument("--max-pct", type=float, default=35.0, help="limit in percent (default 35)")
    parser.add_argument("--macro", action="append", default=None,
                        help="glob of macro masters to leave out (default fakeram*)")
    args = parser.parse_args()
    macro_patterns = args.macro or ["fakeram*"]

    try:
        masters = masters_of(args.design)
    except CheckError as error:
        print(f"check_vt_share: {error}")
        return 2

    # Classify every master
    counts = Counter()
    left_out = Counter()
    unknown = Counter()
    for master in masters:
        if PHYSICAL_ONLY.match(master):
            left_out["taps, fillers, decaps"] += 1
        elif vt_of(master):
            counts[vt_of(master)] += 1
        elif any(fnmatch.fnmatch(master, pattern) for pattern in macro_patterns):
            left_out["macros"] += 1
        else:
            unknown[master] += 1

    cells = sum(counts.values())
    print(f"design: {args.design}")
    print(f"counted: {cells} standard cells by master suffix "
          f"(SLVT {counts['SLVT']}, RVT {counts['RVT']}, LVT {counts['LVT']})")
    print("left out: " + (", ".join(f"{kind} {count}" for kind, count in sorted(left_out.items())) or "none"))
    if unknown:
        for master, count in unknown.most_common(10):
            print(f"check_vt_share: unknown master {master} ({count})")
        return 2
    if cells == 0:
        print("check_vt_share: no standard cell found")
        return 2

    share = 100.0 * counts["SLVT"] / cells
    passed = print_table([("SLVT share of standard cells (%)", f"{share:.1f}",
                           f"{args.max_pct:.1f}", share <= args.max_pct)])
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
