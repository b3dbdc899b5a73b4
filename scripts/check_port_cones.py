#!/usr/bin/env python3
# ============================================================================
# check_port_cones.py  Logic depth from late input ports to registers
# ============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import CheckError, print_table  # noqa: E402

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
ENDPOINT = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|fakeram)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7")
CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ALIAS = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
SKIP = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, path: Path):
        if not path.is_file():
            raise CheckError(f"missing netlist {path}")
        text = path.read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        if len(re.findall(r"\bmodule\b", text)) != 1:
            raise CheckError(f"{path}: expected one flat module")
        self.inputs = set()
        for bits, names in re.findall(r"\binput\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text):
            for name in (part.strip() for part in names.split(",")):
                if bits:
                    high, low = (int(value) for value in re.findall(r"\d+", bits))
                    self.inputs.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
                else:
                    self.inputs.add(name)
        self.loads = {}
        self.drives = {}
        self.masters = {}
        for master, instance, body in CELL.findall(text):
            if master in SKIP:
                continue
            pins = dict(PIN.findall(body))
            outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
            if not outputs and (PHYSICAL.match(master) or instance.startswith("spare_")):
                continue
            if not outputs and not ENDPOINT.match(master) and not master.startswith("TIE"):
                raise CheckError(f"{instance} ({master}) has no known output pin")
            self.masters[instance] = master
            self.drives[instance] = outputs
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    self.loads.setdefault(net, []).append((instance, pin))
        for target, source in ALIAS.findall(text):
            self.loads.setdefault(source, []).append((target, None))


# ============================================================================
# Cones
# ============================================================================

def cone(netlist: Netlist, source: str) -> dict:
    """Register pin to the most logic cells on a path from source to it."""
    depth = {}
    active = set()

    def walk(net, logic):
        if depth.get(net, -1) >= logic:
            return
        if net in active:
            raise CheckError(f"combinational loop through {net}")
        depth[net] = logic
        active.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if pin is None:
                walk(instance, logic)
                continue
            master = netlist.masters[instance]
            if ENDPOINT.match(master):
                key = (instance, pin)
                ends[key] = max(ends.get(key, 0), logic)
                continue
            step = 0 if BUFFER.match(master) else 1
            for output in netlist.drives[instance]:
                walk(output, logic + step)
        active.discard(net)

    ends = {}
    sys.setrecursionlimit(100000)
    walk(source, 0)
    return ends


def main() -> int:
    parser = argparse.ArgumentParser(
        description="Checks that each named input port reaches every register pin through buffers, "
                    "inverters and at most --max-logic other cells, and no clock gate enable.")
    parser.add_argument("netlist", type=Path, help="flat synthesized netlist")
    parser.add_argument("--port", action="append", required=True,
                        help="input port or bit, wildcards allowed, once for each")
    parser.add_argument("--max-logic", type=int, default=1, help="logic cells on any path (default 1)")
    parser.add_argument("--list", action="store_true", help="print every register pin reached")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        rows = []
        for pattern in args.port:
            sources = sorted(name for name in netlist.inputs if fnmatch.fnmatchcase(name, pattern))
            if not sources:
                raise CheckError(f"no input port matches {pattern}")
            ends = {}
            for source in sources:
                for key, logic in cone(netlist, source).items():
                    ends[key] = max(ends.get(key, 0), logic)
            if not ends:
                raise CheckError(f"{pattern} reaches no register")
            deepest = max(ends.values())
            enables = sorted(f"{instance}/{pin}" for (instance, pin) in ends
                             if CLOCK_GATE.match(netlist.masters[instance]))
            rows.append((f"{pattern}: register pins reached", len(ends), "", True))
            rows.append((f"{pattern}: logic cells on the deepest path", deepest, args.max_logic,
                         deepest <= args.max_logic))
            rows.append((f"{pattern}: clock gate enables reached", len(enables), 0, not enables))
            if args.list:
                for (instance, pin), logic in sorted(ends.items()):
                    print(f"{pattern}  {instance}/{pin}  {logic}")
    except CheckError as error:
        print(f"check_port_cones: {error}")
        return 2

    return 0 if print_table(rows) else 1


if __name__ == "__main__":
    sys.exit(main())
