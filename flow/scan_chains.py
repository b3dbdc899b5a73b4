#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_chains.py  scan chain description traced through the final netlist
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
from layout_files import CheckError, plain_name, read_lef  # noqa: E402

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(.+)$", re.S)


def net_name(text: str) -> str:
    return plain_name(text).replace("/", ".")


# ==============================================================================
# Netlist
# ==============================================================================

def read_connections(path: Path, directions: dict):
    """Instances with their masters and pins, and the driver of each net."""
    if not path.is_file():
        raise CheckError(f"missing netlist {path}")
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+\S+.*?\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        raise CheckError(f"{path}: expected one flat module, found {len(modules)}")
    body = modules[0]
    body = body[body.index(";") + 1:body.rindex("endmodule")]

    instances = {}
    drivers = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        first = statement.split(None, 1)[0]
        if first in ("wire", "assign", "supply0", "supply1"):
            if first == "assign":
                raise CheckError(f"{path}: assign statements are not traced: {statement.strip()[:80]}")
            continue
        port = PORT.match(statement)
        if port:
            if port.group(1) == "input":
                names = [name.strip() for name in port.group(5).split(",")]
                for name in names:
                    if port.group(2):
                        low, high = sorted((int(port.group(3)), int(port.group(4))))
                        for bit in range(low, high + 1):
                            drivers[f"{name}[{bit}]"] = ("port", f"{name}[{bit}]")
                    else:
                        drivers[name] = ("port", name)
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise CheckError(f"{path}: unparsed statement: {statement.strip()[:80]}")
        master, instance, body_text = match.groups()
        instance = net_name(instance)
        pins = {}
        for pin, net in CONNECTION.findall(body_text):
            if net:
                pins[pin] = net_name(net)
        instances[instance] = (master, pins)
        if master not in directions:
            raise CheckError(f"{path}: no LEF view of master {master} ({instance})")
        for pin, net in pins.items():
            if directions[master].get(pin) == "output":
                drivers[net] = (instance, pin)
    return instances, drivers


# ==============================================================================
# Chains
# ==============================================================================

def read_stitch(path: Path) -> list:
    """(chain, length, scan_in, scan_out, flops) from the placement's stitch list."""
    if not path.is_file():
        raise CheckError(f"missing stitch list {path}")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) < 4 or not words[0].isdigit() or not words[1].isdigit():
            raise CheckError(f"{path}:{number}: unparsed chain line")
        flops = [net_name(word) for word in words[4:]]
        if int(words[1]) != len(flops):
            raise CheckError(f"{path}:{number}: chain {words[0]} states {words[1]} flops and lists {len(flops)}")
        chains.append((int(words[0]), int(words[1]), words[2], words[3], flops))
    if not chains:
        raise CheckError(f"{path}: no chain")
    return chains


def is_inverter(master: str) -> bool:
    return master.startswith(("INV", "CKINV"))


def is_buffer(master: str) -> bool:
    return master.startswith(("BUF", "HB"))


def held_by_scan_mode(net: str, instances: dict, drivers: dict) -> bool:
    """Whether a net carries scan_mode itself, through buffers and pairs of inverters."""
    inverted = False
    for _ in range(100):
        if net not in drivers:
            return False
        instance, pin = drivers[net]
        if instance == "port":
            return pin == "scan_mode" and not inverted
        master, pins = instances[instance]
        if pin != "Y" or set(pins) != {"A", "Y"}:
            return False
        if is_inverter(master):
            inverted = not inverted
        elif not is_buffer(master):
            return False
        net = pins["A"]
    return False


def trace_back(net: str, instances: dict, drivers: dict, chain: int):
    """Walk from a net to the flop or port that drives it, through buffers,
    inverters and a gate that scan_mode opens."""
    cells = []
    while True:
        if net not in drivers:
            raise CheckError(f"chain {chain}: net {net} has no driver")
        instance, pin = drivers[net]
        if instance == "port":
            return ("port", pin), cells
        master, pins = instances[instance]
        if pin == "QN" and "SI" in pins:
            return ("flop", instance), cells
        if pin == "Y" and set(pins) == {"A", "Y"} and (is_buffer(master) or is_inverter(master)):
            cells.append((instance, master))
            net = pins["A"]
            continue
        if pin == "Y" and set(pins) == {"A", "B", "Y"} and master.startswith("AND2"):
            others = [pins[side] for side in ("A", "B")
                      if not held_by_scan_mode(pins[side], instances, drivers)]
            if len(others) == 1:
                cells.append((instance, master))
                net = others[0]
                continue
        raise CheckError(f"chain {chain}: {instance} ({master}) drives the chain from pin {pin}")


def trace_chain(chain: tuple, instances: dict, drivers: dict) -> dict:
    index, length, scan_in, scan_out, flops = chain
    joints = []
    buffers = 0
    inverters = 0
    for position, flop in enumerate(flops):
        if flop not in instances:
            raise CheckError(f"chain {index}: flop {flop} is not in the netlist")
        master, pins = instances[flop]
        if "SI" not in pins:
            raise CheckError(f"chain {index}: {flop} ({master}) has no SI connection")
        source, cells = trace_back(pins["SI"], instances, drivers, index)
        expected = ("port", scan_in) if position == 0 else ("flop", flops[position - 1])
        if source != expected:
            raise CheckError(f"chain {index}: SI of {flop} comes from {source[1]}, the stitch list says {expected[1]}")
        for name, cell_master in cells:
            if is_inverter(cell_master):
                inverters += 1
            if name.startswith("scan_joint"):
                joints.append((position, name))
            elif is_buffer(cell_master):
                buffers += 1
            elif not is_inverter(cell_master):
                raise CheckError(f"chain {index}: {name} ({cell_master}) stands inside the chain")

    source, cells = trace_back(scan_out, instances, drivers, index)
    if source != ("flop", flops[-1]):
        raise CheckError(f"chain {index}: {scan_out} comes from {source[1]}, the stitch list says {flops[-1]}")
    inverters += sum(1 for _, cell_master in cells if is_inverter(cell_master))
    buffers += sum(1 for _, cell_master in cells if is_buffer(cell_master))
    gates = [name for name, cell_master in cells if cell_master.startswith("AND2")]
    return {"chain": index, "length": length, "scan_in": scan_in, "scan_out": scan_out, "flops": flops,
            "joints": joints, "buffers": buffers, "inversions": length + inverters,
            "gate": gates[0] if gates else "none"}


# ==============================================================================
# Description
# ==============================================================================

def write_description(path: Path, traced: list, stitch: Path, netlist: Path):
    total = sum(entry["length"] for entry in traced)
    lines = [
        f"# rseq scan chains, written by flow/scan_chains.py from {stitch.name} and {netlist.name}",
        "# Shift: scan_mode = 1, scan_en = 1, scan_clk. Each SDFH flop passes QN to the next SI,",
        "# so a chain of odd length delivers scan_in inverted at scan_out. A chain that ends on a",
        "# gate passes its last flop to scan_out only in scan mode, and holds the port low outside it.",
        "",
        f"chains  {len(traced)}",
        f"flops   {total}",
        "",
        f"{'chain':<6} {'scan_in':<12} {'scan_out':<13} {'length':>6} {'buffers':>7} {'joints':>6}  "
        f"{'output':<9} gate",
    ]
    for entry in traced:
        polarity = "inverted" if entry["inversions"] % 2 else "true"
        lines.append(f"{entry['chain']:<6} {entry['scan_in']:<12} {entry['scan_out']:<13} {entry['length']:>6} "
                     f"{entry['buffers']:>7} {len(entry['joints']):>6}  {polarity:<9} {entry['gate']}")
    lines += ["", "# Joints: buffers where a chain changes clock domain, before the flop at the position given",
              f"{'chain':<6} {'position':>8}  joint"]
    for entry in traced:
        for position, name in entry["joints"]:
            lines.append(f"{entry['chain']:<6} {position:>8}  {name}")
    lines += ["", "# Order: position 0 is next to scan_in", f"{'chain':<6} {'position':>8}  flop"]
    for entry in traced:
        for position, flop in enumerate(entry["flops"]):
            lines.append(f"{entry['chain']:<6} {position:>8}  {flop}")
    path.write_text("\n".join(lines) + "\n")


def main() -> int:
    parser = argparse.ArgumentParser(description="Trace every scan chain of the stitch list through the final "
                                                 "netlist and write the chains' description.")
    parser.add_argument("--chains", type=Path, required=True, help="stitch list of the placement")
    parser.add_argument("--netlist", type=Path, required=True, help="final netlist without physical-only cells")
    parser.add_argument("--lef", type=Path, action="append", required=True, help="cell and macro LEF views")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        directions = {name: macro.pins for name, macro in read_lef(args.lef).items()}
        instances, drivers = read_connections(args.netlist, directions)
        traced = [trace_chain(chain, instances, drivers) for chain in read_stitch(args.chains)]
    except CheckError as error:
        print(f"scan_chains: {error}")
        return 1

    write_description(args.out, traced, args.chains, args.netlist)
    lengths = [entry["length"] for entry in traced]
    print(f"scan_chains: {len(traced)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, "
          f"{sum(len(entry['joints']) for entry in traced)} joints, traced through {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
