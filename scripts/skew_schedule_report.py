#!/usr/bin/env python3
# ============================================================================
# skew_schedule_report.py  Intended and achieved SRAM clock offsets by corner
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_files import Group, in_group, read_arrivals, read_schedule  # noqa: E402
from layout_files import CheckError, plain_name  # noqa: E402

CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}


def zero_groups(entries: list) -> list:
    """Groups aimed at the mean register arrival, given as name:pattern,pattern."""
    groups = []
    for entry in entries:
        name, _, patterns = entry.partition(":")
        if not name or not patterns:
            raise CheckError(f"zero group needs name:patterns, got {entry}")
        groups.append(Group(name, [plain_name(pattern) for pattern in patterns.split(",")], 0.0,
                            "aimed at the mean register arrival"))
    return groups


def read_rows(path: Path, header: list) -> list:
    if not path.is_file():
        raise CheckError(f"missing table {path}")
    rows = []
    found = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if not found:
            if fields != header:
                raise CheckError(f"{path}:{number}: unexpected header {line}")
            found = True
            continue
        if len(fields) != len(header):
            raise CheckError(f"{path}:{number}: unparsed line {line}")
        rows.append(dict(zip(header, fields)))
    if not found or not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def read_paths(path: Path) -> dict:
    paths = {}
    for row in read_rows(path, ["group", "side", "check", "variant", "slack_ps", "startpoint", "endpoint"]):
        if row["variant"] not in ("scheduled", "removed") or row["side"] not in ("read", "write") \
                or row["check"] not in ("setup", "hold"):
            raise CheckError(f"{path}: unparsed row {row}")
        slack = None if row["slack_ps"] == "NA" else float(row["slack_ps"])
        paths[(row["group"], row["side"], row["check"], row["variant"])] = (slack, row["endpoint"])
    return paths


def read_removal(path: Path) -> dict:
    removal = {}
    for row in read_rows(path, ["group", "trunk", "offset_ps", "removed_ps", "scale"]):
        removal[row["group"]] = (row["trunk"], float(row["offset_ps"]), float(row["removed_ps"]),
                                 float(row["scale"]))
    return removal


def offsets(groups: list, sinks: list) -> tuple:
    """Mean register arrival, and per group (sinks, achieved offset, spread) or None."""
    clocked = [sink for sink in sinks if sink.arrival is not None]
    members = {group.name: [sink for sink in clocked if in_group(sink.instance, group)] for group in groups}
    grouped = {id(sink) for found in members.values() for sink in found}
    registers = [sink for sink in clocked if sink.kind == "register" and id(sink) not in grouped]
    if not registers:
        raise CheckError("no unscheduled register has an arrival")
    mean = sum(sink.arrival for sink in registers) / len(registers)
    result = {}
    for group in groups:
        found = members[group.name]
        if not found:
            result[group.name] = None
            continue
        arrivals = [sink.arrival for sink in found]
        result[group.name] = (len(found), sum(arrivals) / len(arrivals) - mean, max(arrivals) - min(arrivals))
    unclocked = [sink for sink in sinks if sink.arrival is None and any(in_group(sink.instance, group)
                                                                         for group in groups)]
    return mean, len(registers), result, unclocked


def gate_classes(groups: list, sinks: list) -> tuple:
    """Unscheduled registers behind two clock gates or more, and the rest."""
    registers = [sink for sink in sinks if sink.kind == "register" and sink.arrival is not None
                 and not any(in_group(sink.instance, group) for group in groups)]
    return [sink for sink in registers if sink.gates >= 2], [sink for sink in registers if sink.gates < 2]


def figure(value, digits=1) -> str:
    return "-" if value is None else f"{value:.{digits}f}"


def main() -> int:
    parser = argparse.ArgumentParser(
        description="Reports each SRAM clock group's intended and achieved offset at every corner, and the "
                    "worst paths beside each group with the schedule and with the offsets removed.")
    parser.add_argument("--schedule", type=Path, required=True, help="skew schedule table")
    parser.add_argument("--zero-group", action="append", default=[],
                        help="name:pattern,pattern of a group aimed at the mean register arrival")
    parser.add_argument("--work", type=Path, required=True, help="folder of the corner tables")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--intent-corner", default="slow", help="corner at which the intent is held")
    parser.add_argument("--tolerance", type=float, default=20.0, help="ps from the intent")
    parser.add_argument("--max-offset", type=float, default=150.0, help="ps, largest offset at any corner")
    parser.add_argument("--gated-tolerance", type=float, default=10.0,
                        help="ps between the mean arrivals of the gated and the free registers")
    parser.add_argument("--gated-corners", nargs="+", default=["slow", "fast"],
                        help="corners at which the gated registers are held to the free ones")
    parser.add_argument("--layout", default="", help="name of the layout in the report")
    parser.add_argument("--out", type=Path, required=True, help="report file")
    args = parser.parse_args()

    lines = []
    faults = []
    try:
        groups = read_schedule(args.schedule) + zero_groups(args.zero_group)
        if args.intent_corner not in args.corners:
            raise CheckError(f"the intent corner {args.intent_corner} is not among the corners")
        tables = {}
        for corner in args.corners:
            sinks = read_arrivals(args.work / f"arrivals_{corner}.tsv")
            tables[corner] = (offsets(groups, sinks), read_paths(args.work / f"paths_{corner}.tsv"),
                              read_removal(args.work / f"removal_{corner}.tsv"), sinks)
    except CheckError as error:
        print(f"skew_schedule_report: {error}")
        return 2

    # Offsets
    lines.append(f"Skew schedule of rseq, intended against achieved offsets{(', ' + args.layout) if args.layout else ''}")
    lines.append("Offset: mean latest rise arrival at the group's SRAM clock pins less the mean over the "
                 "registers of core_clk, extracted parasitics.")
    for corner in args.corners:
        mean, count, _, _ = tables[corner][0]
        lines.append(f"  {CORNER_NAMES.get(corner, corner)}: mean register arrival {mean:.1f} ps over {count} registers")
    lines.append("")
    header = f"{'group':<12} {'sinks':>5} {'intent':>7}"
    for corner in args.corners:
        name = CORNER_NAMES.get(corner, corner)
        header += f" {name + ' offset':>10} {name + ' spread':>10}"
    lines.append(header + "  result")
    for group in groups:
        row = f"{group.name:<12}"
        passed = abs(group.intent) <= args.max_offset
        sinks_count = None
        cells = ""
        for corner in args.corners:
            found = tables[corner][0][2][group.name]
            if found is None:
                faults.append(f"{group.name}: no sink with an arrival at {corner}")
                passed = False
                cells += f" {'-':>10} {'-':>10}"
                continue
            sinks_count, achieved, spread = found
            cells += f" {achieved:>10.1f} {spread:>10.1f}"
            if abs(achieved) > args.max_offset:
                faults.append(f"{group.name}: offset {achieved:.1f} ps at {corner} is beyond {args.max_offset:.0f} ps")
                passed = False
            if corner == args.intent_corner and abs(achieved - group.intent) > args.tolerance:
                faults.append(f"{group.name}: offset {achieved:.1f} ps at {corner} is "
                              f"{abs(achieved - group.intent):.1f} ps from its intent {group.intent:.1f} ps")
                passed = False
        row += f" {figure(sinks_count, 0):>5} {group.intent:>7.1f}" + cells
        lines.append(row + f"  {'PASS' if passed else 'FAIL'}")
    for corner in args.corners:
        for sink in tables[corner][0][3]:
            faults.append(f"no arrival at scheduled sink {sink.instance}/{sink.pin} at {corner}")
    lines.append(f"Limits: within {args.tolerance:.0f} ps of the intent at {CORNER_NAMES.get(args.intent_corner)}, "
                 f"no offset beyond {args.max_offset:.0f} ps at any corner.")
    lines.append("")

    # Register clock gates
    lines.append("Registers behind a register clock gate, which sits behind its unit's gate, against the free "
                 "registers of core_clk (behind one gate or none), mean latest rise arrival in ps.")
    lines.append(f"{'corner':<6} {'gated':>6} {'mean':>7} {'free':>6} {'mean':>7} {'difference':>10}  result")
    for corner in args.corners:
        gated, free = gate_classes(groups, tables[corner][3])
        if not gated or not free:
            faults.append(f"no {'gated' if not gated else 'free'} register with an arrival at {corner}")
            continue
        gated_mean = sum(sink.arrival for sink in gated) / len(gated)
        free_mean = sum(sink.arrival for sink in free) / len(free)
        difference = gated_mean - free_mean
        held = corner in args.gated_corners
        passed = not held or abs(difference) <= args.gated_tolerance
        if not passed:
            faults.append(f"gated registers {difference:.1f} ps from the free ones at {corner}")
        lines.append(f"{CORNER_NAMES.get(corner, corner):<6} {len(gated):>6} {gated_mean:>7.1f} {len(free):>6} "
                     f"{free_mean:>7.1f} {difference:>10.1f}  {('PASS' if passed else 'FAIL') if held else '-'}")
    lines.append(f"Limit: within {args.gated_tolerance:.0f} ps at "
                 f"{', '.join(CORNER_NAMES.get(corner, corner) for corner in args.gated_corners)}.")
    lines.append("")

    # Paths beside each group
    lines.append("Worst slack (ps) of the paths out of each group (read) and into it (write), with the schedule "
                 "and with every group's clock moved onto the mean register arrival.")
    lines.append(f"{'group':<12} {'side':<6} {'check':<6} {'corner':<6} {'scheduled':>10} {'removed':>10} "
                 f"{'bought':>8}  endpoint with the schedule")
    for group in groups:
        for side in ("read", "write"):
            for check in ("setup", "hold"):
                for corner in args.corners:
                    if check == "setup" and corner != args.intent_corner:
                        continue
                    paths = tables[corner][1]
                    scheduled = paths.get((group.name, side, check, "scheduled"))
                    removed = paths.get((group.name, side, check, "removed"))
                    if scheduled is None or removed is None or scheduled[0] is None or removed[0] is None:
                        faults.append(f"{group.name}: no {side} {check} path at {corner}")
                        continue
                    bought = scheduled[0] - removed[0]
                    lines.append(f"{group.name:<12} {side:<6} {check:<6} {CORNER_NAMES.get(corner, corner):<6} "
                                 f"{scheduled[0]:>10.1f} {removed[0]:>10.1f} {bought:>8.1f}  {plain_name(scheduled[1])}")
    lines.append("")
    lines.append("Removal: each group's trunk buffer is derated until the group sits on the mean register "
                 "arrival; every net keeps its extracted parasitics.")
    lines.append(f"{'group':<12} {'corner':<6} {'trunk':<16} {'offset':>8} {'after':>8} {'scale':>7}")
    for group in groups:
        for corner in args.corners:
            entry = tables[corner][2].get(group.name)
            if entry is None:
                faults.append(f"{group.name}: no removal at {corner}")
                continue
            trunk, before, after, scale = entry
            lines.append(f"{group.name:<12} {CORNER_NAMES.get(corner, corner):<6} {trunk:<16} {before:>8.1f} "
                         f"{after:>8.1f} {scale:>7.3f}")
            if abs(after) > 1.0:
                faults.append(f"{group.name}: removal left {after:.1f} ps at {corner}")
    lines.append("")
    for fault in faults:
        lines.append(f"FAIL {fault}")
    lines.append("skew schedule: PASS" if not faults else "skew schedule: FAIL")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"skew_schedule_report: wrote {args.out}")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
