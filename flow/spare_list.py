# ------------------------------------------------------------------------------
# spare_list.py  spare cell list of the hand-off set
# ------------------------------------------------------------------------------
"""Lists the spare cells of a final DEF and an ungated clock leaf for each spare flop."""

import argparse
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

BUFFER = re.compile(r"^(BUF|HB|INV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDFH")
SPARE_FLOP = re.compile(r"^DFF")

ROOTS = ["core_clk=u_core_clock_mux.clk_out", "pclk=u_apb_clock_mux.clk_out"]


class Design:
    def __init__(self):
        self.units = None
        self.masters = {}
        self.places = {}
        self.net_pins = {}
        self.instance_pins = {}

    def driver(self, net):
        drivers = [instance for instance, pin in self.net_pins.get(net, ())
                   if instance in self.masters and (pin == "Y" or pin == "GCLK")]
        return drivers[0] if len(drivers) == 1 else None

    def distance(self, first, second):
        (x1, y1), (x2, y2) = self.places[first], self.places[second]
        return (abs(x1 - x2) + abs(y1 - y2)) / self.units


def fail(message):
    sys.exit(f"Error: {message}")


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

def read_def(path, pattern):
    design = Design()
    rows = []
    section = None
    net = None
    connecting = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design.units = int(line.split()[3])
                continue
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "components":
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, cell, _, x, y, orientation = match.groups()
                design.masters[name] = cell
                design.places[name] = (int(x), int(y))
                group = pattern.match(name)
                if group:
                    rows.append((group.group(1), name, cell, int(x), int(y), orientation))

            elif section == "nets":
                text = line.strip()
                if text.startswith("- "):
                    net = text.split()[1]
                    design.net_pins[net] = []
                    connecting = True
                if connecting:
                    connections, plus, _ = text.partition("+")
                    if plus:
                        connecting = False
                    for instance, pin in CONNECTION.findall(connections):
                        design.net_pins[net].append((instance, pin))
                        design.instance_pins.setdefault(instance, {})[pin] = net
                if text.endswith(";"):
                    net = None
                    connecting = False

    if design.units is None:
        fail(f"{path} has no units")
    if not rows:
        fail(f"no instance of {path} matches {pattern.pattern}")
    if not design.net_pins:
        fail(f"{path} has no nets")
    return design, rows


# ------------------------------------------------------------------------------
# Ungated clock tree
# ------------------------------------------------------------------------------

def ungated_nets(design, root):
    reached = {root}
    pending = [root]
    while pending:
        net = pending.pop()
        for instance, pin in design.net_pins[net]:
            if pin != "A" or not BUFFER.match(design.masters.get(instance, "")):
                continue
            output = design.instance_pins[instance].get("Y")
            if output and output not in reached:
                reached.add(output)
                pending.append(output)
    return reached


def is_leaf(design, net):
    for instance, pin in design.net_pins[net]:
        master = design.masters.get(instance, "")
        if pin.upper() == "CLK" and not BUFFER.match(master):
            return True
    return False


def trace_domain(design, flop, root_domains):
    net = design.instance_pins.get(flop, {}).get("CLK")
    visited = set()
    while net not in root_domains:
        if net is None or net in visited:
            fail(f"the clock of {flop} does not reach a root")
        visited.add(net)
        driver = design.driver(net)
        master = design.masters.get(driver, "")
        if BUFFER.match(master):
            net = design.instance_pins[driver].get("A")
        elif CLOCK_GATE.match(master):
            net = design.instance_pins[driver].get("CLK")
        else:
            fail(f"the clock of {flop} stops at net {net}, which no buffer, inverter or clock gate drives")
    return root_domains[net]


def nearest(design, instance, candidates):
    return min(candidates, key=lambda other: (design.distance(instance, other), other))


# ------------------------------------------------------------------------------
# Spare flop clocks
# ------------------------------------------------------------------------------

def spare_clocks(design, rows, roots):
    root_domains = {}
    leaves = {}
    for domain, root in roots:
        if root not in design.net_pins:
            fail(f"root net {root} of {domain} is not in the DEF")
        root_domains[root] = domain
        leaves[domain] = []
        for net in sorted(ungated_nets(design, root)):
            if not is_leaf(design, net):
                continue
            driver = design.driver(net)
            if driver is None or driver not in design.places:
                fail(f"ungated leaf net {net} of {domain} has no single placed driver")
            leaves[domain].append((net, driver))
        if not leaves[domain]:
            fail(f"{domain} has no ungated leaf net")

    scan_flops = [name for name, master in design.masters.items() if SCAN_FLOP.match(master)]
    if not scan_flops:
        fail("the DEF has no scan flop")

    clocks = []
    for group in sorted({row[0] for row in rows}):
        flops = [row[1] for row in rows if row[0] == group and SPARE_FLOP.match(row[2])]
        if len(flops) != 1:
            fail(f"{group} has {len(flops)} flops, not one")
        flop = flops[0]

        neighbour = nearest(design, flop, scan_flops)
        domain = trace_domain(design, neighbour, root_domains)

        drivers = {driver: net for net, driver in leaves[domain]}
        driver = nearest(design, flop, drivers)
        clocks.append((group, flop, domain, drivers[driver], driver, design.distance(flop, driver)))
    return clocks


# ------------------------------------------------------------------------------
# List
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pattern", default=r"^(spare_g\d+)_")
    parser.add_argument("--root", action="append", metavar="DOMAIN=NET",
                        help=f"clock domain and its root net (default {' '.join(ROOTS)})")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    roots = []
    for text in arguments.root or ROOTS:
        domain, separator, net = text.partition("=")
        if not separator or not domain or not net:
            fail(f"root {text} is not DOMAIN=NET")
        roots.append((domain, net))

    design, rows = read_def(arguments.def_file, re.compile(arguments.pattern))
    clocks = spare_clocks(design, rows, roots)

    groups = sorted({row[0] for row in rows})
    units = design.units
    cells = Counter(row[2] for row in rows)
    lines = [
        "# Spare cells of rseq, written by flow/spare_list.py from the final DEF",
        f"# {len(groups)} groups, {len(rows)} cells: "
        + ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items())),
        "# Inputs are tied through the group's own TIELO and TIEHI cells, outputs are open.",
        "# Location: lower left corner of the cell in um, and its orientation.",
        f"{'group':<11} {'instance':<24} {'cell':<26} {'x_um':>9} {'y_um':>9}  orient",
    ]
    for group, name, cell, x, y, orientation in sorted(rows, key=lambda row: (row[0], row[1])):
        lines.append(f"{group:<11} {name:<24} {cell:<26} {x / units:9.3f} {y / units:9.3f}  {orientation}")

    # Clock table
    domains = Counter(clock[2] for clock in clocks)
    distances = [clock[5] for clock in clocks]
    header = ("group", "flop", "domain", "ungated_leaf_net", "driver", "distance_um")
    widths = [max(len(header[column]), *(len(clock[column]) for clock in clocks)) for column in range(5)]
    lines += [
        "",
        "# Clock of each spare flop for a metal-only change, from the same DEF",
        f"# {len(clocks)} flops: "
        + ", ".join(f"{count} {domain}" for domain, count in sorted(domains.items()))
        + f", distance {min(distances):.3f} to {max(distances):.3f} um",
        "# Domain: that of the nearest scan flop, whose clock is traced through buffers and clock gates",
        "# to a root net: " + ", ".join(f"{net} ({domain})" for domain, net in roots) + ".",
        "# core_clk carries scan_clk in scan shift.",
        "# Ungated leaf net: a net that the root reaches through buffers and inverters only and that drives a",
        "# clock gate or register clock pin, the one whose driver is nearest the flop.",
        "# Distance: between the lower left corners of flop and driver, x plus y, in um.",
        "  ".join(f"{header[column]:<{widths[column]}}" for column in range(5)) + f"  {header[5]:>11}",
    ]
    for clock in clocks:
        lines.append("  ".join(f"{clock[column]:<{widths[column]}}" for column in range(5)) + f"  {clock[5]:11.3f}")

    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(groups)} spare groups, {len(rows)} cells, "
          + ", ".join(f"{count} flops on {domain}" for domain, count in sorted(domains.items())))


if __name__ == "__main__":
    main()
