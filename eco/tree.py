#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# tree.py  patched copy of the tree for a functional ECO
# ------------------------------------------------------------------------------
"""Copies the named folders, applies the patches and writes design.json with
the copied paths."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", required=True)
    parser.add_argument("--copy", action="append", default=[])
    parser.add_argument("--patch", action="append", default=[])
    parser.add_argument("--design", required=True)
    args = parser.parse_args()

    tree = Path(args.tree)
    for item in args.copy:
        target = tree / item
        if target.exists():
            shutil.rmtree(target)
        shutil.copytree(item, target)

    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(tree),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"tree: {patch} does not apply\n{result.stdout}{result.stderr}")
        print(f"tree: applied {patch}")

    # Paths of copied files move into the tree; the rest stay.
    design = json.loads(Path(args.design).read_text())
    copied = tuple(item.rstrip("/") + "/" for item in args.copy)

    def moved(path):
        return str(tree / path) if path.startswith(copied) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    (tree / "design.json").write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
