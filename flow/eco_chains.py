#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_chains.py  scan chain places of a patch's added registers
# ------------------------------------------------------------------------------
"""Each added register follows its sibling in the sibling's chain: the
register of its bus with the next lower index, or the one that --sibling
names, where a named bus maps each bit to the same bit of the sibling bus. Writes the insertion plan and the new chain description."""

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--sibling", action="append", default=[], help="REGISTER=SIBLING, names without suffix")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    registers = json.loads(Path(args.patch).read_text())["added_registers"]
    named = dict(pair.split("=", 1) for pair in args.sibling)
    header, chains = [], []
    for line in Path(args.chains).read_text().splitlines():
        if line.startswith("#"):
            header.append(line)
            continue
        index, length, scan_in, scan_out, *flops = line.split()
        chains.append([index, scan_in, scan_out, flops])
    place = {flop: (number, position) for number, chain in enumerate(chains)
             for position, flop in enumerate(chain[3])}

    plan = []
    for register in registers:
        base, suffix = register.split("$", 1) if "$" in register else (register, "")
        candidates = []
        if base in named:
            candidates = [flop for flop in place if flop == named[base] or flop.startswith(named[base] + "$")]
        else:
            match = re.match(r"^(.*)\[(\d+)\]$", base)
            bus = next((key for key in named if base.startswith(key + "[")), None)
            if not match and bus is None:
                sys.exit(f"eco_chains: no sibling rule for {register}")
            if match:
                for other in range(int(match.group(2)) - 1, -1, -1):
                    candidates.append(f"{match.group(1)}[{other}]${suffix}")
            # A bus named whole maps each bit to the same bit of its sibling bus
            if bus is not None:
                mapped = named[bus] + base[len(bus):]
                candidates += [flop for flop in place if flop.startswith(mapped + "$")]
        sibling = next((name for name in candidates if name in place), None)
        if sibling is None:
            sys.exit(f"eco_chains: no sibling in a chain for {register}")
        number, position = place[sibling]
        flops = chains[number][3]
        if position + 1 >= len(flops):
            sys.exit(f"eco_chains: the sibling {sibling} of {register} ends its chain")
        follower = flops[position + 1]
        flops.insert(position + 1, register)
        place = {flop: (n, p) for n, chain in enumerate(chains) for p, flop in enumerate(chain[3])}
        plan.append({"register": register, "sibling": sibling, "follower": follower, "chain": int(chains[number][0])})

    Path(args.plan).write_text(json.dumps(plan, indent=1) + "\n")
    with open(args.out, "w") as handle:
        for line in header:
            handle.write(line + "\n")
        for index, scan_in, scan_out, flops in chains:
            handle.write(" ".join([index, str(len(flops)), scan_in, scan_out] + flops) + "\n")
    for item in plan:
        print(f"eco_chains: {item['register']} after {item['sibling']} in chain {item['chain']}")


if __name__ == "__main__":
    main()
