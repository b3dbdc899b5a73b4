#!/usr/bin/env python3
# ============================================================================
# fourstate.py         Four-state reset simulation of RTL or netlist
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_models  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
TESTBENCH = Path(__file__).resolve().parent / "fourstate_tb.sv"
RESULT = re.compile(r"FOURSTATE (PASS|FAIL)")
UNKNOWN = re.compile(r"unknown (core|APB) output")


def read_file_list(path: Path, root: Path) -> list:
    files = []
    for line in path.read_text().splitlines():
        line = re.sub(r"(//|#).*", "", line).strip()
        if not line:
            continue
        if line.startswith(("-", "+")):
            raise ValueError(f"{path}: option in file list: {line}")
        entry = Path(line)
        if not entry.is_absolute():
            entry = root / entry
        if not entry.is_file():
            raise FileNotFoundError(f"{path}: missing source {line}")
        files.append(entry)
    return files


def main() -> int:
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the top level.")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--rtl-list", type=Path, default=ROOT / "rtl/files.f",
                        help="RTL file list (default rtl/files.f)")
    source.add_argument("--netlist", type=Path, help="gate-level netlist, run with the kit's cell models")
    parser.add_argument("--root", type=Path, default=ROOT,
                        help="folder that the file list's paths start from (default the checkout)")
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/fourstate",
                        help="working folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    build = args.build / ("gate" if args.netlist else "rtl")
    build.mkdir(parents=True, exist_ok=True)

    # Sources
    try:
        sources = []
        options = []
        if args.netlist:
            if not args.netlist.is_file():
                raise FileNotFoundError(f"missing netlist {args.netlist}")
            sources.append(args.netlist.resolve())
            sources += kit_models.macro_models(args.root)
            sources.append(kit_models.write_cell_models(build / "cells.v"))
            options.append("-nospecify")
        else:
            sources += read_file_list(args.rtl_list, args.root)
            sources += kit_models.macro_models(args.root)
            sources.append(kit_models.write_cell_models(build / "cells.v"))
        sources.append(TESTBENCH)
    except (OSError, ValueError) as error:
        print(f"fourstate: {error}")
        return 2

    file_list = build / "files.f"
    file_list.write_text("\n".join(str(path) for path in sources) + "\n")

    # Simulation
    command = ["poppy", "sim", "-f", str(file_list), "--top", "fourstate_tb",
               "--seed", str(args.seed), "--threads", str(args.threads)] + options
    log_path = build / "sim.log"
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=args.timeout)
    except FileNotFoundError:
        print("fourstate: simulator not found")
        return 2
    except subprocess.TimeoutExpired:
        print(f"fourstate: simulation passed its {args.timeout} s limit")
        return 2
    log_path.write_text(run.stdout)

    # Result
    results = RESULT.findall(run.stdout)
    unknown = len(UNKNOWN.findall(run.stdout))
    samples = re.search(r"(\d+) core and (\d+) APB cycles", run.stdout)
    verdict = "PASS" if run.returncode == 0 and results == ["PASS"] and unknown == 0 else "FAIL"

    view = "netlist" if args.netlist else "RTL"
    print(f"{'check':<32} {'figure':>8} {'limit':>8}  result")
    figure = str(unknown) if results else "-"
    print(f"{'unknown control outputs (' + view + ')':<32} {figure:>8} {0:>8}  {verdict}")
    if samples:
        print(f"cycles checked: {samples.group(1)} core_clk, {samples.group(2)} pclk")
    messages = [line.strip() for line in run.stdout.splitlines() if "ERROR" in line or "error" in line]
    for line in messages[:10]:
        print(f"  {line}")
    if not results:
        print("fourstate: no result line in the simulation log")
    print(f"log: {log_path}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
