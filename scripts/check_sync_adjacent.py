#!/usr/bin/env python3
# ============================================================================
# check_sync_adjacent.py  Placement of each synchronizer's two flops
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import CheckError, plain_name, print_table, read_def, read_lef  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_(SL|R|L)$")


# ============================================================================
# RTL hierarchy
# ============================================================================

def strip_comments(text: str) -> str:
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_modules(rtl_dirs: list) -> dict:
    modules = {}
    for rtl_dir in rtl_dirs:
        if not rtl_dir.is_dir():
            raise CheckError(f"missing RTL folder {rtl_dir}")
        for path in sorted(rtl_dir.glob("*.sv")) + sorted(rtl_dir.glob("*.v")):
            text = strip_comments(path.read_text())
            for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
                modules[name] = body
    if not modules:
        raise CheckError(f"no module in {' '.join(str(path) for path in rtl_dirs)}")
    return modules


def instances_of(body: str, known: set) -> list:
    found = []
    pattern = re.compile(r"(?m)^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(")
    for child, instance in pattern.findall(body):
        if child in known:
            found.append((child, instance))
    return found


def synchronizer_paths(modules: dict, top: str, sync_modules: list) -> list:
    """(path, module) of every synchronizer instance below the top."""
    if top not in modules:
        raise CheckError(f"top module {top} not in the RTL")
    known = set(modules)
    paths = []

    def walk(module, prefix):
        for child, instance in instances_of(modules[module], known):
            path = f"{prefix}{instance}"
            if child in sync_modules:
                paths.append((path, child))
            else:
                walk(child, path + "/")

    walk(top, "")
    return paths


def sync_stages(body: str, module: str) -> tuple:
    """First and second flop of a two-flop synchronizer, from its always_ff blocks."""
    assigned = {}
    for block in re.findall(r"\balways_ff\b(.*?)\bend\s*(?=always_ff|assign|logic|endmodule|\w+_ASAP7_\w+|$)", body + " endmodule",
                            flags=re.S):
        for target, value in re.findall(r"(\w+)\s*<=\s*([^;]+);", block):
            assigned[target] = value.strip()
    pairs = [(value, target) for target, value in assigned.items() if value in assigned]
    if len(pairs) != 1:
        raise CheckError(f"{module}: expected one flop feeding another, found {len(pairs)}")
    return pairs[0]


# ============================================================================
# Placement
# ============================================================================

def find_flop(components: list, path: str) -> list:
    matches = []
    for component in components:
        if not SEQUENTIAL.match(component.master):
            continue
        name = component.plain
        if name == path or (name.startswith(path) and name[len(path)] in "$[_" and
                            re.match(r"^(\$|_reg\b|\[0\])", name[len(path):])):
            matches.append(component)
    return matches


def main() -> int:
    parser = argparse.ArgumentParser(
        description="Both flops of every synchronizer placed side by side: centres within "
                    "a distance in x, in the same or a neighbouring row.")
    parser.add_argument("design", type=Path, help="placed or routed DEF")
    parser.add_argument("--lef", type=Path, action="append", required=True,
                        help="cell LEF, once for each file (every Vt used)")
    parser.add_argument("--rtl", type=Path, action="append", default=None,
                        help="RTL folder, once for each (default rtl)")
    parser.add_argument("--top", default="rseq")
    parser.add_argument("--sync-module", action="append", default=None,
                        help="synchronizer module (default rseq_sync and rseq_reset_sync)")
    parser.add_argument("--max-dx", type=float, default=2.0, help="um between centres in x (default 2)")
    parser.add_argument("--max-rows", type=int, default=1, help="rows apart (default 1)")
    args = parser.parse_args()
    sync_modules = args.sync_module or ["rseq_sync", "rseq_reset_sync"]
    rtl_dirs = args.rtl or [Path(__file__).resolve().parents[1] / "rtl"]

    try:
        modules = read_modules(rtl_dirs)
        for module in sync_modules:
            if module not in modules:
                raise CheckError(f"synchronizer module {module} not in the RTL")
        stages = {module: sync_stages(modules[module], module) for module in sync_modules}
        synchronizers = synchronizer_paths(modules, args.top, sync_modules)
        if not synchronizers:
            raise CheckError(f"no synchronizer below {args.top}")
        design = read_def(args.design)
        cells = read_lef(args.lef)
    except CheckError as error:
        print(f"check_sync_adjacent: {error}")
        return 2

    for component in design.components:
        component.plain = plain_name(component.name)
    row_of = {y: index for index, y in enumerate(sorted({row.y for row in design.rows}))}
    if not row_of:
        print("check_sync_adjacent: the DEF has no ROW")
        return 2

    # Each pair
    rows = []
    problems = []
    for path, module in synchronizers:
        first, second = stages[module]
        placed = []
        for stage in (first, second):
            flops = find_flop(design.components, f"{path}/{stage}")
            if len(flops) != 1:
                problems.append(f"{path}/{stage}: {len(flops)} flops found")
                break
            flop = flops[0]
            if flop.status == "UNPLACED":
                problems.append(f"{path}/{stage}: not placed")
                break
            if flop.master not in cells:
                problems.append(f"{path}/{stage}: no LEF view of {flop.master}")
                break
            if flop.y not in row_of:
                problems.append(f"{path}/{stage}: not on a row (y {flop.y})")
                break
            width = cells[flop.master].width * design.units
            placed.append((flop.x + width / 2.0, row_of[flop.y]))
        if len(placed) != 2:
            rows.append((f"{path} ({first}, {second})", "missing", "", False))
            continue
        dx = abs(placed[0][0] - placed[1][0]) / design.units
        drow = abs(placed[0][1] - placed[1][1])
        passed = dx <= args.max_dx and drow <= args.max_rows
        rows.append((f"{path} ({first}, {second})", f"{dx:.2f} um, {drow}",
                     f"{args.max_dx:.2f} um, {args.max_rows}", passed))

    print(f"design: {args.design}")
    print(f"synchronizers in the RTL below {args.top}: {len(synchronizers)}; "
          f"figure is the distance of the centres in x and the rows apart")
    passed = print_table(rows)
    for problem in problems:
        print(f"check_sync_adjacent: {problem}")
    return 0 if passed and not problems else 1


if __name__ == "__main__":
    sys.exit(main())
