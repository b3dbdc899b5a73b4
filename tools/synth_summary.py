#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# synth_summary.py  cell counts, Vt share and worst synthesized paths
# ------------------------------------------------------------------------------

import os
import re
import sys

CELL = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+_ASAP7_75t_(L|R|SL)|fakeram\S+)\s*$")


def kind(name):
    if name.startswith("fakeram"):
        return "macros"
    base = name.split("_ASAP7")[0]
    if re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", base):
        return "flops"
    if re.match(r"^ICG", base):
        return "clock gates"
    if re.match(r"^(BUF|HB)", base):
        return "buffers"
    if re.match(r"^(INV)", base):
        return "inverters"
    if re.match(r"^(TIE|TAP|FILL|DECAP)", base):
        return "ties"
    return "logic"


def main():
    folder = sys.argv[1]
    counts, areas, vts = {}, {}, {"L": 0, "R": 0, "SL": 0}
    with open(os.path.join(folder, "cells.rpt")) as handle:
        for line in handle:
            match = CELL.match(line)
            if not match:
                continue
            count, area, name, vt = int(match[1]), float(match[2]), match[3], match[4]
            group = kind(name)
            counts[group] = counts.get(group, 0) + count
            areas[group] = areas.get(group, 0.0) + area
            if vt:
                vts[vt] += count
    if not counts:
        sys.exit("report_synth: no cells found in cells.rpt")

    cells = sum(vts.values())
    slvt_pct = 100.0 * vts["SL"] / cells
    limit = float(os.environ.get("SLVT_MAX_PCT", "35"))
    lines = ["Synthesized cells", ""]
    lines.append(f"  {'kind':<12} {'count':>8} {'area um2':>10}")
    for group in ("logic", "inverters", "buffers", "flops", "clock gates", "ties", "macros"):
        lines.append(f"  {group:<12} {counts.get(group, 0):>8} {areas.get(group, 0.0):>10.1f}")
    lines.append(f"  {'all':<12} {sum(counts.values()):>8} {sum(areas.values()):>10.1f}")
    lines.append("")
    lines.append(f"  Vt share of standard cells: LVT {100.0 * vts['L'] / cells:.1f}%, "
                 f"RVT {100.0 * vts['R'] / cells:.1f}%, SLVT {slvt_pct:.1f}% (at most {limit:.0f}%)")
    lines.append("")
    lines.append("  Worst paths, ideal clocks and wires by fan-out before repair:")
    with open(os.path.join(folder, "paths.rpt")) as handle:
        ends = re.findall(r"^Endpoint (\S+), slack (\S+)\nStartpoint (\S+),", handle.read(), re.M)
    for end, slack, start in ends[:5]:
        lines.append(f"  {float(slack):8.1f} ps  {start} -> {end}")
    with open(os.path.join(folder, "synth.log")) as handle:
        estimate = re.search(r"\[FLOW-040\] (.*?), by an estimate", handle.read())
    if estimate:
        lines.append(f"  By the layout estimate: {estimate[1]}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(folder, "summary.rpt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    if slvt_pct > limit:
        sys.exit(f"report_synth: SLVT share {slvt_pct:.1f}% is over {limit:.0f}%")


if __name__ == "__main__":
    main()
