#!/usr/bin/env python3
# ============================================================================
# simulate.py          Simulator call for the sign-off scripts
# ============================================================================

import argparse
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_models  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]


def main() -> int:
    parser = argparse.ArgumentParser(description="Compile and run one testbench in four states.")
    parser.add_argument("sources", type=Path, nargs="+", help="design files, then the testbench last")
    parser.add_argument("--top", required=True)
    parser.add_argument("--build", type=Path, required=True, help="working folder")
    parser.add_argument("--gate", action="store_true",
                        help="gate level: add the kit's cell and SRAM models, without specify blocks")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    args.build.mkdir(parents=True, exist_ok=True)
    sources = [path.resolve() for path in args.sources]
    options = []
    try:
        for path in sources:
            if not path.is_file():
                raise FileNotFoundError(f"missing source {path}")
        if args.gate:
            sources = sources[:-1] + kit_models.macro_models(ROOT) + \
                [kit_models.write_cell_models(args.build / "cells.v")] + sources[-1:]
            options.append("-nospecify")
    except OSError as error:
        print(f"simulate: {error}")
        return 2

    file_list = args.build / "files.f"
    file_list.write_text("\n".join(str(path) for path in sources) + "\n")
    command = ["poppy", "sim", "-f", str(file_list), "--top", args.top, "--seed", str(args.seed),
               "--threads", str(args.threads)] + options
    log_path = args.build / "sim.log"
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=args.timeout)
    except FileNotFoundError:
        print("simulate: simulator not found")
        return 2
    except subprocess.TimeoutExpired:
        print(f"simulate: passed its {args.timeout} s limit")
        return 2
    log_path.write_text(run.stdout)
    sys.stdout.write(run.stdout)
    return run.returncode


if __name__ == "__main__":
    sys.exit(main())
