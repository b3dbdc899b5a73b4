#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_frozen.py  frozen exceptions of a sign-off configuration against a patch
# ------------------------------------------------------------------------------
"""The [frozen] except list of the level's configuration must name exactly
the routed gates that the patch removes and the registers that it adds."""

import argparse
import json
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    patch = json.loads(Path(args.patch).read_text())
    wanted = set(patch["removed"]) | set(patch["added_registers"])
    listed = set(tomllib.loads(Path(args.config).read_text()).get("frozen", {}).get("except", []))
    missing, extra = sorted(wanted - listed), sorted(listed - wanted)
    for name in missing:
        print(f"eco_frozen: {args.config} does not list {name}")
    for name in extra:
        print(f"eco_frozen: {args.config} lists {name}, which the patch neither removes nor adds")
    if missing or extra:
        sys.exit(1)
    print(f"eco_frozen: the {len(wanted)} exceptions of {args.config} match the patch")


if __name__ == "__main__":
    main()
