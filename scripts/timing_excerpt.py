#!/usr/bin/env python3
# ============================================================================
# timing_excerpt.py  Worst endpoints of a sign-off run by path class
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

KINDS = {"setup": "max", "output setup": "max", "recovery": "max",
         "hold": "min", "output hold": "min", "removal": "min"}


class ExcerptError(Exception):
    pass


# ============================================================================
# Path classes
# ============================================================================

def is_port(pin: str) -> bool:
    return "/" not in pin


def on_apb_tree(pin: str) -> bool:
    return re.match(r"u_(regfile|apb_reset_sync)\.", pin) is not None


def path_class(start: str, end: str) -> str:
    if is_port(start) or is_port(end):
        return "port"
    if end.endswith("/SI") or end.endswith("/SE"):
        return "scan shift"
    if end.endswith("/ENA"):
        return "clock gate"
    if on_apb_tree(start) != on_apb_tree(end):
        return "crossing to APB" if on_apb_tree(end) else "crossing to core"
    if end.startswith("u_buf.u_pay_bank"):
        return "payload write"
    if start.startswith("u_ctx.") and end.startswith("u_ctx."):
        return "context loop"
    if start.startswith("u_buf.u_pay_bank") or (start.startswith("u_buf.") and end.startswith("u_egress.")):
        return "payload read"
    if "u_desc_ram" in start or "u_desc_ram" in end:
        return "descriptor chase"
    unit = end.split(".")[0].split("/")[0]
    return f"other ({unit})"


# ============================================================================
# Sign-off facts
# ============================================================================

def read_slacks(path: Path) -> list:
    if not path.is_file():
        raise ExcerptError(f"missing {path}")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[2] not in KINDS or fields[1] != KINDS[fields[2]]:
            raise ExcerptError(f"{path}:{number}: unparsed slack line")
        try:
            slack = float(fields[4])
        except ValueError:
            raise ExcerptError(f"{path}:{number}: slack is not a number")
        rows.append({"kind": fields[2], "side": fields[1], "excepted": fields[3] != "0",
                     "slack": slack, "end": fields[5], "start": fields[6]})
    if not rows:
        raise ExcerptError(f"{path}: no slack lines")
    return rows


def worst(rows: list, side: str, count: int) -> list:
    chosen = [row for row in rows if row["side"] == side]
    if not chosen:
        raise ExcerptError(f"no {side} slack lines")
    return sorted(chosen, key=lambda row: row["slack"])[:count]


def table(rows: list) -> list:
    def short(pin):
        return pin.replace("$_", " ").split(" ")[0] + ("/" + pin.split("/")[-1] if "/" in pin and "$" in pin else "")
    lines = []
    header = ("Slack (ps)", "Start", "End", "Class")
    body = [(f"{row['slack'] * 1000:+.1f}", short(row["start"]), short(row["end"]),
             path_class(row["start"], row["end"])) for row in rows]
    widths = [max(len(header[i]), *(len(line[i]) for line in body)) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for line in body:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


# ============================================================================
# Main
# ============================================================================

def main() -> int:
    parser = argparse.ArgumentParser(description="worst endpoints of a sign-off run")
    parser.add_argument("run", type=Path, help="output folder of the sign-off run")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()
    try:
        for mode in args.modes:
            for corner, side, title in (("SS", "max", "setup at SS"), ("FF", "min", "hold at FF")):
                facts = args.run / "timing" / mode / corner / "sta.tsv"
                rows = read_slacks(facts)
                print(f"Worst {args.count} {title}, mode {mode}")
                print()
                print("\n".join(table(worst(rows, side, args.count))))
                print()
    except ExcerptError as error:
        print(f"timing_excerpt: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
