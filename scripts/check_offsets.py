#!/usr/bin/env python3
# ============================================================================
# check_offsets.py     Scheduled clock offsets, intended against achieved
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_files import in_group, read_arrivals, read_schedule  # noqa: E402
from layout_files import CheckError  # noqa: E402


def main() -> int:
    parser = argparse.ArgumentParser(
        description="Achieved offset of each schedule group: mean clock arrival of its sinks "
                    "less the mean arrival of the unscheduled registers.")
    parser.add_argument("--schedule", type=Path, required=True, help="skew schedule table")
    parser.add_argument("--arrivals", type=Path, required=True, help="arrival table of clock_report.tcl")
    parser.add_argument("--tolerance", type=float, default=20.0, help="ps from the intent")
    parser.add_argument("--max-offset", type=float, default=150.0, help="ps, largest offset allowed")
    args = parser.parse_args()

    try:
        groups = read_schedule(args.schedule)
        sinks = read_arrivals(args.arrivals)
    except CheckError as error:
        print(f"check_offsets: {error}")
        return 2

    unclocked = [sink for sink in sinks if sink.arrival is None]
    sinks = [sink for sink in sinks if sink.arrival is not None]
    members = {group.name: [sink for sink in sinks if in_group(sink.instance, group)] for group in groups}
    scheduled = {id(sink) for found in members.values() for sink in found}
    unscheduled = [sink for sink in sinks if sink.kind == "register" and id(sink) not in scheduled]
    if not unscheduled:
        print("check_offsets: no unscheduled register")
        return 2
    reference = sum(sink.arrival for sink in unscheduled) / len(unscheduled)

    # Each group
    print(f"arrivals: {args.arrivals}; reference is the mean of {len(unscheduled)} unscheduled "
          f"registers, {reference:.1f} ps")
    print(f"{'group':<24} {'sinks':>5} {'intended':>9} {'achieved':>9} {'error':>7} {'spread':>7}  result")
    every = True
    for group in groups:
        found = members[group.name]
        if not found:
            print(f"{group.name:<24} {0:>5} {group.intent:>9.1f} {'-':>9} {'-':>7} {'-':>7}  FAIL")
            every = False
            continue
        arrivals = [sink.arrival for sink in found]
        achieved = sum(arrivals) / len(arrivals) - reference
        error = achieved - group.intent
        spread = max(arrivals) - min(arrivals)
        passed = (abs(error) <= args.tolerance and abs(achieved) <= args.max_offset
                  and abs(group.intent) <= args.max_offset)
        every = every and passed
        print(f"{group.name:<24} {len(found):>5} {group.intent:>9.1f} {achieved:>9.1f} {error:>7.1f} "
              f"{spread:>7.1f}  {'PASS' if passed else 'FAIL'}")
    missing = [sink for sink in unclocked if any(in_group(sink.instance, group) for group in groups)]
    for sink in missing:
        print(f"no arrival at scheduled sink {sink.instance}/{sink.pin}")
        every = False
    print(f"limits: within {args.tolerance:.0f} ps of the intent, no offset beyond {args.max_offset:.0f} ps")
    return 0 if every else 1


if __name__ == "__main__":
    sys.exit(main())
