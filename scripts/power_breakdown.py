#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py   Sign-off power by kind, unit and register group
# ============================================================================

import argparse
import collections
import json
import re
import statistics
import sys
import types
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TOLERANCE_MW = 0.01

CLOCK_PORTS = ("core_clk", "pclk", "scan_clk")
CORE_CLOCK = "core_clk"
APB_CLOCK = "pclk"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "rd_out", "H", "L", "CON", "SN"}
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

FLOP = re.compile(r"^(SDFH|DFF)\w*$")
MACRO = re.compile(r"^fakeram\w*$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*$")
TIE = re.compile(r"^TIE(HI|LO)\w*$")
GATE = re.compile(r"^ICG\w*$")

# Synthesis maps each clock mux to one OA222 cell.
CLOCK_CELLS = re.compile(r"^(BUF|INV|CKINV|OA222)")
MASTER = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")

UNITS = ("u_rx0", "u_rx1", "u_rx2", "u_rx3", "u_ctx", "u_ctx.u_release_fifo", "u_buf", "u_alloc",
         "u_qm", "u_egress", "u_csr", "u_regfile", "top")
GATE_UNITS = {f"u_gate_{name}": f"u_{name}"
              for name in ("rx0", "rx1", "rx2", "rx3", "ctx", "buf", "alloc", "qm", "egress", "csr", "regfile")}
UNIT_GATES = {f"{gate}.u_icg" for gate in GATE_UNITS}
TOP_NAMES = re.compile(r"^(u_core_reset_sync|u_apb_reset_sync|u_core_clock_mux|u_apb_clock_mux|spare_g|scan_joint_|"
                       r"scan_out_gate_|\w+_port_buffer|FILLER_|PHY_EDGE_ROW_|TAP_TAPCELL_ROW_)")

# Name patterns of cells that the layout tool adds
HOLD_NAMES = re.compile(r"^hold\d+$")
REPAIR_NAMES = re.compile(r"^(rebuffer|load_slew|split|repair)\d+$")
PORT_NAMES = re.compile(r"^(input|output)\d+$")
SCAN_NAMES = re.compile(r"^(scan_joint|scan_out_gate)_\d+$")
LOGIC_NAMES = re.compile(r"^(_\d+_|remap\d+)$")
CLOCK_NAMES = re.compile(r"^(clkbuf_|skew_|balance_|\w+_port_buffer)")

KINDS = (
    ("clock_tree", "Clock tree buffers, inverters and muxes"),
    ("clock_gate", "Unit clock gates"),
    ("register_gate", "Register clock gates"),
    ("flop_clock", "Flops, clock pin (estimate)"),
    ("flop_other", "Flops, data and output"),
    ("logic", "Data logic"),
    ("hold", "Hold buffers"),
    ("repair", "Repair buffers"),
    ("port", "Port buffers"),
    ("scan", "Scan joints and output gates"),
    ("spare", "Spare cells"),
    ("tie", "Tie cells"),
    ("physical", "Fill, decap and tap"),
)
# Kinds that a design may lack, whose rows then stay out of the tables
OPTIONAL_KINDS = ("register_gate",)

# Columns of the unit table, each a kind or a set of kinds
UNIT_COLUMNS = (("clock_tree", "Clock tree"), ("clock_gate", "Clock gate"), ("register_gate", "Register gates"),
                ("flop", "Flops"), ("logic", "Data logic"), ("buffers", "Buffers"), ("other", "Other"))

# Register clock gates behind the unit gates, by group
REGISTER_GATES = (
    ("u_qm.g_attr[*].u_gate", r"u_qm\.g_attr\[\d+\]\.u_gate\.u_icg"),
    ("u_egress.g_slot[*].g_word[*].u_gate", r"u_egress\.g_slot\[\d+\]\.g_word\[\d+\]\.u_gate\.u_icg"),
    ("u_egress.g_slot[*].u_attr_gate", r"u_egress\.g_slot\[\d+\]\.u_attr_gate\.u_icg"),
    ("u_ctx.u_release_fifo.g_column[*].g_row[*].u_gate",
     r"u_ctx\.u_release_fifo\.g_column\[\d+\]\.g_row\[\d+\]\.u_gate\.u_icg"),
    ("u_rxN.g_even[*].u_gate", r"u_rx\d\.g_even\[\d+\]\.u_gate\.u_icg"),
)

# Register groups by flop name, and the count of the next largest to show. The storage behind register
# gates is found by its names in the gated design as well.
GROUPS = (
    ("u_qm.attr_store", r"u_qm\.(attr_store\[|g_attr\[\d+\]\.entry_attr\[)"),
    ("u_egress.slot_*", r"u_egress\.(slot_(data|ctx|len|sop|eop|rotation)\["
                        r"|g_slot\[\d+\]\.(g_word\[\d+\]\.word_data\[|attr_(ctx|len|sop|eop|rotation)[\[$]))"),
    ("u_ctx.u_release_fifo.store", r"u_ctx\.u_release_fifo\.(store\[|g_column\[\d+\]\.g_row\[\d+\]\.entry_cell\[)"),
    ("u_rxN.pair_data", r"u_rx\d\.pair_data\["),
    ("u_rxN.inq_data", r"u_rx\d\.inq_data\["),
    ("u_rxN.even_beat", r"u_rx\d\.(even_beat\[|g_even\[\d+\]\.half_beat\[)"),
    ("u_egress.eg_data", r"u_egress\.eg_data\["),
    ("u_qm.head_*", r"u_qm\.head_(cell|attr)\["),
    ("u_qm.second_*", r"u_qm\.second_(cell|attr)\["),
    ("u_ctx.wb_slots", r"u_ctx\.wb_slots\["),
    ("u_ctx.hold_slots", r"u_ctx\.hold_slots\["),
    ("u_ctx.order_cells", r"u_ctx\.order_cells\["),
    ("u_alloc.written_map", r"u_alloc\.written_map\["),
    ("u_alloc.free_map", r"u_alloc\.free_map\["),
)
OTHER_GROUPS = 6

# Register gating options: group, option, load-share line, gates, unit gate, whether each gate's
# flops all load together, so that their hold muxes go
GATING = (
    ("u_qm.attr_store", "one gate per entry", "u_qm.attr_store", 256, "u_gate_qm", True),
    ("u_egress.slot_*", "one gate per word and one per slot's attributes", "u_egress.slot", 27, "u_gate_egress",
     True),
    ("u_ctx.u_release_fifo.store", "one gate per entry", "u_ctx.u_release_fifo.store", 256, "u_gate_ctx", True),
    ("u_ctx.u_release_fifo.store", "one gate per row of 16 entries", "u_ctx.u_release_fifo.store_row", 16,
     "u_gate_ctx", False),
    ("u_rxN.even_beat", "one gate per plane", "u_rxN.even_beat", 4, "u_gate_rx*", True),
)
# The clock gate wrapper instantiates ICGx2 RVT, and of the unit gates only this one was left at that cell.
REFERENCE_GATE = "u_gate_buf"

# Kinds whose internal energy per output toggle compares across Vt
COMBINATIONAL = ("clock_tree", "logic", "hold", "repair", "port")

SHARE_LINE = re.compile(r"^LOADSHARE (cycles|duty|load|gate|end)\b(.*)$")
# Hierarchy of the design in the bench, and the instance of the duty counter in each gate
BENCH_PREFIX = "rseq_tb.dut."
COUNTER_SUFFIX = ".u_duty"


class BreakdownError(Exception):
    pass


Instance = collections.namedtuple("Instance", "name cell internal switching leakage total")


# ==============================================================================
# Inputs
# ==============================================================================

def read_instances(path: Path) -> list:
    if not path.is_file():
        raise BreakdownError(f"missing power table {path}")
    instances = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed row {line.strip()!r}") from None
            if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
                raise BreakdownError(f"{path}:{number}: total is not the sum of its parts")
            instances.append(Instance(fields[0], fields[1], *values))
    if not instances:
        raise BreakdownError(f"{path}: no instance")
    return instances


def read_activity(path: Path) -> dict:
    if not path.is_file():
        raise BreakdownError(f"missing activity file {path}")
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with path.open() as lines:
        for line in lines:
            if not line.startswith("set "):
                continue
            match = entry.match(line.rstrip("\n"))
            if not match:
                raise BreakdownError(f"{path}: unparsed line {line.strip()[:80]!r}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if CORE_CLOCK not in activity:
        raise BreakdownError(f"{path}: no activity of {CORE_CLOCK}")
    return activity


def read_netlist(path: Path) -> dict:
    if not path.is_file():
        raise BreakdownError(f"missing netlist {path}")
    text = path.read_text()
    start = text.find(");", text.find("module "))
    if start < 0 or "endmodule" not in text:
        raise BreakdownError(f"{path}: no module")
    statement = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)")
    net_name = re.compile(r"\\\S+|[A-Za-z_][\w$.]*(?:\[\d+\])?")
    netlist = {}
    for text_statement in text[start + 2:text.rindex("endmodule")].split(";"):
        text_statement = text_statement.strip()
        if not text_statement or text_statement.startswith(("wire ", "input ", "output ", "inout ")):
            continue
        match = statement.match(text_statement)
        if not match:
            raise BreakdownError(f"{path}: unparsed statement {text_statement[:80]!r}")
        cell, name, pins = match.groups()
        netlist[name.lstrip("\\")] = (cell, {
            pin.group(1): [net.lstrip("\\") for net in net_name.findall(pin.group(2))]
            for pin in connection.finditer(pins)})
    return netlist


def read_report(path: Path) -> dict:
    if not path.is_file():
        raise BreakdownError(f"missing sign-off report {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    needed = ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")
    for key in needed:
        if not isinstance(figures.get(key), (int, float)):
            raise BreakdownError(f"{path}: no figure {key}")
    return figures


def read_shares(path: Path) -> dict:
    if not path.is_file():
        raise BreakdownError(f"missing load-share log {path}")
    shares = {"duty": {}, "load": {}, "gate": {}}
    ended = False
    passed = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        passed |= line.startswith("BENCH PASS")
        match = SHARE_LINE.match(line)
        if not match:
            if line.startswith("LOADSHARE"):
                raise BreakdownError(f"{path}:{number}: unparsed line {line!r}")
            continue
        kind, fields = match.group(1), match.group(2).split()
        try:
            if kind == "cycles":
                shares["core"], shares["reset"], shares["apb"] = int(fields[1]), int(fields[3]), int(fields[5])
            elif kind == "duty":
                shares["duty"][fields[0]] = (int(fields[1]), int(fields[2]))
            elif kind == "load":
                shares["load"][fields[0]] = (int(fields[1]), int(fields[2]), int(fields[3]))
            elif kind == "gate":
                counter = fields[0]
                if not (counter.startswith(BENCH_PREFIX) and counter.endswith(COUNTER_SUFFIX)):
                    raise ValueError
                gate = counter[len(BENCH_PREFIX):-len(COUNTER_SUFFIX)] + ".u_icg"
                shares["gate"][gate] = (int(fields[1]), int(fields[2]))
            else:
                ended = True
        except (IndexError, ValueError):
            raise BreakdownError(f"{path}:{number}: unparsed line {line!r}") from None
    if not passed:
        raise BreakdownError(f"{path}: the bench did not pass")
    if not ended or "core" not in shares:
        raise BreakdownError(f"{path}: the counts are incomplete")
    if set(shares["duty"]) != set(GATE_UNITS):
        raise BreakdownError(f"{path}: duty of {sorted(set(GATE_UNITS) ^ set(shares['duty']))} missing")
    return shares


# ==============================================================================
# Clock network
# ==============================================================================

def connect(netlist: dict) -> tuple:
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    return drivers, loads


def trace_clocks(netlist: dict, loads: dict) -> tuple:
    """Cells on the clock nets from the ports, each with the gate above it."""
    domain_of = {}
    leaves = set()
    sinks = collections.defaultdict(set)
    below = collections.defaultdict(set)
    pending = [(port, "root", ()) for port in CLOCK_PORTS]
    seen = set()
    while pending:
        net, domain, path = pending.pop()
        if (net, domain) in seen:
            continue
        seen.add((net, domain))
        for name, pin in loads.get(net, ()):
            cell, pins = netlist[name]
            if GATE.match(cell):
                if pin != "CLK":
                    continue
                domain_of[name] = domain
                for cell_above in path:
                    below[cell_above].add(name)
                pending += [(gated, name, ()) for gated in pins.get("GCLK", ())]
            elif FLOP.match(cell) or MACRO.match(cell):
                if pin not in ("CLK", "clk"):
                    raise BreakdownError(f"clock net {net} reaches pin {pin} of {name}")
                sinks[domain].add(name)
                if path:
                    leaves.add(path[-1])
                for cell_above in path:
                    below[cell_above].add(name)
            else:
                if not CLOCK_CELLS.match(cell):
                    raise BreakdownError(f"clock net {net} passes through {cell} {name}")
                domain_of[name] = domain
                pending += [(out, domain, path + (name,)) for out in pins.get("Y", ())]
    return domain_of, sinks, below, leaves


# ==============================================================================
# Kinds and units
# ==============================================================================

def kind_of(instance: Instance, clock_cells: dict) -> str:
    name, cell = instance.name, instance.cell
    if MACRO.match(cell):
        return "macro"
    if PHYSICAL.match(cell):
        return "physical"
    if name.startswith("spare_g"):
        return "spare"
    if GATE.match(cell):
        if name in UNIT_GATES:
            return "clock_gate"
        if gate_group(name):
            return "register_gate"
        raise BreakdownError(f"cannot classify clock gate {name} ({cell})")
    if name in clock_cells:
        return "clock_tree"
    if CLOCK_NAMES.match(name):
        raise BreakdownError(f"{name} is named as a clock cell but drives no clock net")
    if TIE.match(cell):
        return "tie"
    if FLOP.match(cell):
        return "flop"
    if HOLD_NAMES.match(name):
        return "hold"
    if REPAIR_NAMES.match(name):
        return "repair"
    if PORT_NAMES.match(name):
        return "port"
    if SCAN_NAMES.match(name):
        return "scan"
    if LOGIC_NAMES.match(name) or name.startswith("u_"):
        return "logic"
    raise BreakdownError(f"cannot classify {name} ({cell})")


def gate_group(name: str):
    for group, pattern in REGISTER_GATES:
        if re.fullmatch(pattern, name):
            return group
    return None


def named_unit(name: str):
    if name.startswith("u_ctx.u_release_fifo."):
        return "u_ctx.u_release_fifo"
    head = name.split(".")[0]
    if head in GATE_UNITS:
        return GATE_UNITS[head]
    if head in UNITS:
        return head
    if TOP_NAMES.match(name):
        return "top"
    if head.startswith("u_"):
        raise BreakdownError(f"{name} is in no known unit")
    return None


def assign_units(netlist: dict, drivers: dict, loads: dict) -> tuple:
    """Unit of each instance: by name, else by most of its loads' units, else by most of its drivers'."""
    units = {name: named_unit(name) for name in netlist}
    methods = collections.Counter(by_name=sum(unit is not None for unit in units.values()))
    fanout = {name: [load for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets
                     for load, _ in loads.get(net, ())]
              for name, (_, pins) in netlist.items()}
    fanin = {name: [drivers[net] for pin, nets in pins.items() if pin not in OUTPUT_PINS for net in nets
                    if net in drivers]
             for name, (_, pins) in netlist.items()}

    def vote(start: str, neighbours: dict, visiting: set) -> None:
        stack = [start]
        while stack:
            name = stack[-1]
            open_neighbours = [other for other in neighbours[name]
                               if units[other] is None and other not in visiting]
            if open_neighbours:
                visiting.update(open_neighbours)
                stack += open_neighbours
                continue
            stack.pop()
            counts = collections.Counter(units[other] for other in neighbours[name] if units[other])
            if units[name] is None and counts:
                best = max(counts.values())
                units[name] = min(unit for unit, count in counts.items() if count == best)

    for method, neighbours in (("by_loads", fanout), ("by_drivers", fanin)):
        visiting = set()
        before = sum(unit is None for unit in units.values())
        for name in netlist:
            if units[name] is None:
                visiting.add(name)
                vote(name, neighbours, visiting)
        methods[method] = before - sum(unit is None for unit in units.values())
    methods["unassigned"] = sum(unit is None for unit in units.values())
    for name, unit in units.items():
        if unit is None:
            units[name] = "top"
    return units, methods


# ==============================================================================
# Flop clock pins
# ==============================================================================

def clock_pin_energy(flops: list, activity: dict) -> tuple:
    """Internal energy per clock toggle of each flop master, from flops whose D and QN never toggle."""
    samples = collections.defaultdict(list)
    for instance in flops:
        clock, data, output = (activity.get(f"{instance.name}.{pin}") for pin in ("CLK", "D", "QN"))
        if clock is None or data is None or output is None:
            raise BreakdownError(f"no activity on the pins of flop {instance.name}")
        if data[0] == 0 and output[0] == 0 and clock[0] > 0:
            samples[instance.cell].append(instance.internal / clock[0])
    if not samples:
        raise BreakdownError("no flop with a static D and QN to take the clock pin energy from")
    energy = {cell: statistics.median(values) for cell, values in samples.items()}
    return energy, {cell: len(values) for cell, values in samples.items()}


def split_flops(flops: list, activity: dict, energy: dict) -> tuple:
    fallback = energy.get("SDFHx1_ASAP7_75t_R", statistics.median(energy.values()))
    clock_part = {}
    capped = 0
    borrowed = collections.Counter()
    for instance in flops:
        per_toggle = energy.get(instance.cell)
        if per_toggle is None:
            borrowed[instance.cell] += 1
            per_toggle = fallback
        part = per_toggle * activity[f"{instance.name}.CLK"][0]
        if part > instance.internal:
            capped += 1
            part = instance.internal
        clock_part[instance.name] = part
    return clock_part, capped, borrowed


# ==============================================================================
# Tables
# ==============================================================================

def rst_table(header: list, rows: list) -> str:
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        line = "  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths)))
        lines.append(line.rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def mw(value: float, places: int = 3) -> str:
    return f"{value * 1e3:.{places}f}"


def percent(value: float, places: int = 1) -> str:
    return f"{100 * value:.{places}f} %"


def emit(title: str, header: list, rows: list) -> None:
    print(f".. {title}")
    print()
    print(rst_table(header, rows))
    print()


# ==============================================================================
# Analysis
# ==============================================================================

def read_run(folder: Path) -> types.SimpleNamespace:
    return types.SimpleNamespace(instances=read_instances(folder / "power/instances.tsv"),
                                 activity=read_activity(folder / "activity/activity.tcl"),
                                 netlist=read_netlist(folder / "layout/final.v"),
                                 figures=read_report(folder / "report.json"))


def analyse(run: types.SimpleNamespace) -> types.SimpleNamespace:
    """Kinds, units and clock network of a run, with every sum held to the report."""
    instances, activity, netlist, figures = run.instances, run.activity, run.netlist, run.figures
    by_name = {instance.name: instance for instance in instances}
    logical = {instance.name for instance in instances if not PHYSICAL.match(instance.cell)}
    if logical != set(netlist):
        missing = sorted(logical ^ set(netlist))
        raise BreakdownError(f"{len(missing)} instances differ between the power table and the netlist, "
                             f"such as {missing[0]}")

    for gate in list(GATE_UNITS) + [REFERENCE_GATE]:
        if f"{gate}.u_icg" not in by_name:
            raise BreakdownError(f"no instance {gate}.u_icg in the power table")
        for pin in ("CLK", "GCLK"):
            if f"{gate}.u_icg.{pin}" not in activity:
                raise BreakdownError(f"no activity on {gate}.u_icg.{pin}")

    drivers, loads = connect(netlist)
    domain_of, sinks, below, leaves = trace_clocks(netlist, loads)
    clock_cells = {name: domain for name, domain in domain_of.items() if not GATE.match(netlist[name][0])}
    units, methods = assign_units(netlist, drivers, loads)
    kinds = {instance.name: kind_of(instance, clock_cells) for instance in instances}

    # register gates
    register_gates = {name: gate_group(name) for name, kind in kinds.items() if kind == "register_gate"}
    for name in register_gates:
        if domain_of.get(name) not in UNIT_GATES:
            raise BreakdownError(f"register clock gate {name} is not clocked by a unit gate")
        for pin in ("CLK", "GCLK"):
            if f"{name}.{pin}" not in activity:
                raise BreakdownError(f"no activity on {name}.{pin}")

    flops = [instance for instance in instances if kinds[instance.name] == "flop"]
    energy, samples = clock_pin_energy(flops, activity)
    clock_part, capped, borrowed = split_flops(flops, activity, energy)

    # ------------------------------------------------------------------------
    # Totals against the report
    # ------------------------------------------------------------------------

    macros = [instance for instance in instances if kinds[instance.name] == "macro"]
    macro_total = sum(instance.total for instance in macros)
    table_total = sum(instance.total for instance in instances)
    cell_total = table_total - macro_total
    added = figures["macro_power_mw"] / 1e3 - macro_total
    for key, column in (("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
                        ("leakage_power_mw", "leakage")):
        column_sum = sum(getattr(instance, column) for instance in instances)
        if abs(column_sum * 1e3 - figures[key]) > TOLERANCE_MW:
            raise BreakdownError(f"the table's {column} power {column_sum * 1e3:.3f} mW differs from "
                                 f"the report's {figures[key]:.3f} mW")
    if abs((figures["power_mw"] - figures["macro_power_mw"]) - cell_total * 1e3) > TOLERANCE_MW:
        raise BreakdownError("power_mw less macro_power_mw is not the table's standard-cell power")

    # The timer's own groups: clock network cells and sequential cells
    clock_network = sum(instance.total for instance in instances
                        if kinds[instance.name] in ("clock_tree", "clock_gate", "register_gate"))
    sequential = sum(instance.total for instance in instances if kinds[instance.name] == "flop")
    for key, value in (("clock_power_mw", clock_network), ("sequential_power_mw", sequential)):
        if key in figures and abs(figures[key] - value * 1e3) > TOLERANCE_MW:
            raise BreakdownError(f"the report's {key} {figures[key]:.3f} differs from the traced "
                                 f"{value * 1e3:.3f} mW")

    # ------------------------------------------------------------------------
    # By kind
    # ------------------------------------------------------------------------

    parts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for instance in instances:
        kind = kinds[instance.name]
        if kind == "flop":
            clock = clock_part[instance.name]
            parts["flop_clock"][0] += 1
            parts["flop_clock"][1] += clock
            parts["flop_other"][1] += instance.internal - clock
            parts["flop_other"][2] += instance.switching
            parts["flop_other"][3] += instance.leakage
            continue
        part = parts[kind]
        part[0] += 1
        part[1] += instance.internal
        part[2] += instance.switching
        part[3] += instance.leakage
    kind_sum = sum(sum(parts[kind][1:]) for kind, _ in KINDS)
    if abs(kind_sum - cell_total) * 1e3 > TOLERANCE_MW:
        raise BreakdownError(f"the kinds sum to {kind_sum * 1e3:.3f} mW, not {cell_total * 1e3:.3f} mW")

    # ------------------------------------------------------------------------
    # By unit
    # ------------------------------------------------------------------------

    # A clock cell is shared out by the sinks below it, and a cell above a unit gate is the clock root's.
    shares_of = {}
    for name in clock_cells:
        reached = below[name]
        if any(sink in UNIT_GATES for sink in reached) or not reached:
            shares_of[name] = {"top": 1.0}
            continue
        counts = collections.Counter(units[sink] for sink in reached)
        shares_of[name] = {unit: count / len(reached) for unit, count in counts.items()}

    unit_power = {unit: collections.Counter() for unit in UNITS}
    unit_cells = collections.Counter()
    for instance in instances:
        kind = kinds[instance.name]
        if kind == "macro":
            continue
        column = {"hold": "buffers", "repair": "buffers", "port": "buffers",
                  "scan": "other", "spare": "other", "tie": "other", "physical": "other"}.get(kind, kind)
        if kind == "clock_tree":
            for unit, share in shares_of[instance.name].items():
                unit_power[unit][column] += share * instance.total
            unit_cells[max(shares_of[instance.name], key=shares_of[instance.name].get)] += 1
            continue
        unit = units.get(instance.name, "top")
        unit_power[unit][column] += instance.total
        unit_cells[unit] += kind != "physical"
    unit_sum = sum(sum(power.values()) for power in unit_power.values())
    if abs(unit_sum - cell_total) * 1e3 > TOLERANCE_MW:
        raise BreakdownError(f"the units sum to {unit_sum * 1e3:.3f} mW, not {cell_total * 1e3:.3f} mW")

    return types.SimpleNamespace(
        instances=instances, activity=activity, netlist=netlist, figures=figures, by_name=by_name,
        drivers=drivers, loads=loads, sinks=sinks, leaves=leaves, clock_cells=clock_cells, units=units,
        methods=methods, kinds=kinds, register_gates=register_gates, flops=flops, energy=energy,
        samples=samples, clock_part=clock_part, capped=capped, borrowed=borrowed, macros=macros,
        macro_total=macro_total, table_total=table_total, cell_total=cell_total, added=added, parts=parts,
        unit_power=unit_power, unit_cells=unit_cells)


# ==============================================================================
# Summary of a run and comparison of two
# ==============================================================================

def summarize(analysis: types.SimpleNamespace) -> dict:
    return {
        "figure": {"standard_cells": (0, analysis.cell_total), "sram_figures": (0, analysis.added)},
        "kind": {kind: (analysis.parts[kind][0], sum(analysis.parts[kind][1:])) for kind, _ in KINDS},
        "unit": {unit: (analysis.unit_cells[unit], sum(analysis.unit_power[unit].values())) for unit in UNITS},
    }


def write_summary(path: Path, summary: dict, command: str) -> None:
    lines = [f"# Generated by {command}",
             "# Standard-cell power of one sign-off run by kind and by unit",
             "section\tname\tcells\twatts"]
    for section in ("figure", "kind", "unit"):
        lines += [f"{section}\t{name}\t{cells}\t{watts!r}" for name, (cells, watts) in summary[section].items()]
    path.write_text("\n".join(lines) + "\n")


def read_summary(path: Path) -> dict:
    if not path.is_file():
        raise BreakdownError(f"missing summary {path}")
    summary = {"figure": {}, "kind": {}, "unit": {}}
    lines = path.read_text().splitlines()
    if len(lines) < 3 or lines[2] != "section\tname\tcells\twatts":
        raise BreakdownError(f"{path}: no summary header")
    for number, line in enumerate(lines[3:], start=4):
        fields = line.split("\t")
        try:
            if len(fields) != 4 or fields[0] not in summary:
                raise ValueError
            summary[fields[0]][fields[1]] = (int(fields[2]), float(fields[3]))
        except ValueError:
            raise BreakdownError(f"{path}:{number}: unparsed line {line!r}") from None
    expected = {"figure": {"standard_cells", "sram_figures"}, "kind": {kind for kind, _ in KINDS}, "unit": set(UNITS)}
    for section, names in expected.items():
        if set(summary[section]) != names:
            raise BreakdownError(f"{path}: {section} rows {sorted(names ^ set(summary[section]))} missing or unknown")
    cell_total = summary["figure"]["standard_cells"][1]
    for section in ("kind", "unit"):
        section_sum = sum(watts for _, watts in summary[section].values())
        if abs(section_sum - cell_total) * 1e3 > TOLERANCE_MW:
            raise BreakdownError(f"{path}: the {section} rows sum to {section_sum * 1e3:.3f} mW, "
                                 f"not {cell_total * 1e3:.3f} mW")
    return summary


def compare(old: dict, new: dict, old_name: str, new_name: str) -> None:
    header = ["Old cells", "New cells", "Old mW", "New mW", "Change mW"]

    def line(label: str, old_entry: tuple, new_entry: tuple, counted: bool = True) -> list:
        counts = [old_entry[0], new_entry[0]] if counted else ["", ""]
        change = round((new_entry[1] - old_entry[1]) * 1e3, 3) + 0.0
        return [label, *counts, mw(old_entry[1]), mw(new_entry[1]), f"{change:+.3f}"]

    def totals(summary: dict, section: str) -> tuple:
        return (sum(cells for cells, _ in summary[section].values()), summary["figure"]["standard_cells"][1])

    def block(summary: dict) -> tuple:
        return (0, summary["figure"]["standard_cells"][1] + summary["figure"]["sram_figures"][1])

    rows = []
    for kind, label in KINDS:
        if kind in OPTIONAL_KINDS and not old["kind"][kind][0] and not new["kind"][kind][0]:
            continue
        rows.append(line(label, old["kind"][kind], new["kind"][kind], kind != "flop_other"))
    rows.append(line("Standard cells", totals(old, "kind"), totals(new, "kind")))
    rows.append(line("SRAM figures added as power.macro_mw", old["figure"]["sram_figures"],
                     new["figure"]["sram_figures"], False))
    rows.append(line("Block at the SRAM figures", block(old), block(new), False))
    emit(f"Standard cells by kind, old {old_name}, new {new_name}", ["Kind", *header], rows)

    rows = [line(unit, old["unit"][unit], new["unit"][unit]) for unit in UNITS]
    rows.append(line("Standard cells", totals(old, "unit"), totals(new, "unit")))
    emit(f"Standard cells by unit, old {old_name}, new {new_name}", ["Unit", *header], rows)


def summary_of(source: Path) -> dict:
    """Summary of a sign-off folder, or one saved by --summary."""
    if source.is_dir():
        return summarize(analyse(read_run(source)))
    return read_summary(source)


# ==============================================================================
# Breakdown
# ==============================================================================

def main() -> int:
    parser = argparse.ArgumentParser(description="Print the power of a sign-off run by kind, unit and register "
                                                 "group as reStructuredText tables.")
    parser.add_argument("--run", type=Path, default=ROOT / "build/signoff/rseq",
                        help="sign-off output folder of the block (default build/signoff/rseq)")
    parser.add_argument("--shares", type=Path, default=ROOT / "build/power/load_shares/sim.log",
                        help="log of make load-shares")
    parser.add_argument("--compare", type=Path, metavar="OLD",
                        help="print the standard cells of --run by kind and unit beside those of OLD, a sign-off "
                             "folder or a file written by --summary, instead of the breakdown")
    parser.add_argument("--summary", type=Path, metavar="FILE",
                        help="write the kind and unit totals of --run to FILE for a later --compare, and stop")
    args = parser.parse_args()

    try:
        if args.summary:
            write_summary(args.summary, summarize(analyse(read_run(args.run))),
                          f"scripts/power_breakdown.py --run {args.run} --summary {args.summary}")
        elif args.compare:
            compare(summary_of(args.compare), summary_of(args.run), str(args.compare), str(args.run))
        else:
            shares = read_shares(args.shares)
            report(analyse(read_run(args.run)), shares)
    except BreakdownError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    return 0


def report(analysis: types.SimpleNamespace, shares: dict) -> None:
    instances, activity, netlist, figures = (analysis.instances, analysis.activity, analysis.netlist,
                                             analysis.figures)
    by_name, kinds, units, flops = analysis.by_name, analysis.kinds, analysis.units, analysis.flops
    clock_part, sinks, clock_cells = analysis.clock_part, analysis.sinks, analysis.clock_cells
    cell_total, macros, register_gates = analysis.cell_total, analysis.macros, analysis.register_gates

    core_toggles = activity[CORE_CLOCK][0]
    apb_toggles = activity[APB_CLOCK][0]
    frequency = core_toggles / 2

    # ------------------------------------------------------------------------
    # Reading of the total
    # ------------------------------------------------------------------------

    rows = []
    for cell in sorted({instance.cell for instance in macros}):
        group = [instance for instance in macros if instance.cell == cell]
        rows.append([f"SRAM models, {cell} x {len(group)}", mw(sum(i.total for i in group), 2)])
    rows += [["SRAM figures added as power.macro_mw", mw(analysis.added, 2)],
             ["Standard cells", mw(cell_total, 2)],
             ["power_mw", f"{figures['power_mw']:.2f}"],
             ["Block at the SRAM figures (standard cells and power.macro_mw)", mw(cell_total + analysis.added, 2)]]
    emit("Reading of power_mw", ["Part", "mW"], rows)

    # ------------------------------------------------------------------------
    # By kind
    # ------------------------------------------------------------------------

    parts = analysis.parts
    rows = []
    for kind, label in KINDS:
        count, internal, switching, leakage = parts[kind]
        if kind in OPTIONAL_KINDS and not count:
            continue
        total = internal + switching + leakage
        rows.append([label, count if kind != "flop_other" else "", mw(internal), mw(switching), mw(leakage),
                     mw(total), percent(total / cell_total)])
    totals = [sum(parts[kind][column] for kind, _ in KINDS) for column in range(1, 4)]
    rows.append(["Standard cells", sum(parts[kind][0] for kind, _ in KINDS), *(mw(value) for value in totals),
                 mw(sum(totals)), percent(1)])
    macro_parts = parts["macro"]
    rows.append(["SRAM models", macro_parts[0], mw(macro_parts[1]), mw(macro_parts[2]), mw(macro_parts[3]),
                 mw(sum(macro_parts[1:])), ""])
    rows.append(["Table total", len(instances), *(mw(sum(getattr(i, column) for i in instances))
                                                  for column in ("internal", "switching", "leakage")),
                 mw(analysis.table_total), ""])
    emit("Standard cells by kind", ["Kind", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW",
                                    "Share"], rows)

    rows = []
    for cell in sorted({instance.cell for instance in flops}):
        group = [instance for instance in flops if instance.cell == cell]
        taken = analysis.energy.get(cell)
        rows.append([cell, len(group), analysis.samples.get(cell, 0),
                     f"{taken * 1e15:.3f}" if taken else "(SDFHx1 RVT)",
                     mw(sum(clock_part[i.name] for i in group)), mw(sum(i.internal for i in group))])
    emit(f"Clock pin energy of the flops ({analysis.capped} flops capped at their internal power, "
         f"{sum(analysis.borrowed.values())} without a static sample of their own master)",
         ["Master", "Flops", "Static flops", "fJ per clock toggle", "Clock pin mW", "Internal mW"], rows)

    # ------------------------------------------------------------------------
    # By unit
    # ------------------------------------------------------------------------

    unit_power, unit_cells, methods = analysis.unit_power, analysis.unit_cells, analysis.methods
    columns = [column for column, _ in UNIT_COLUMNS if column != "register_gate" or register_gates]
    unit_sum = sum(sum(power.values()) for power in unit_power.values())
    rows = [[unit, unit_cells[unit], *(mw(unit_power[unit][column]) for column in columns),
             mw(sum(unit_power[unit].values())), percent(sum(unit_power[unit].values()) / cell_total)]
            for unit in UNITS]
    rows.append(["Standard cells", sum(unit_cells.values()),
                 *(mw(sum(power[column] for power in unit_power.values())) for column in columns),
                 mw(unit_sum), percent(1)])
    emit("Unit of each netlist instance", ["Found", "Instances"],
         [["By its name", methods["by_name"]], ["By most of its loads", methods["by_loads"]],
          ["By most of its drivers", methods["by_drivers"]], ["None (counted as top)", methods["unassigned"]],
          ["Clock tree cells, shared out by their sinks instead", len(clock_cells)]])
    emit("Standard cells by unit (cells other than fill, decap and tap)",
         ["Unit", "Cells", *(dict(UNIT_COLUMNS)[column] for column in columns), "Total mW", "Share"], rows)

    # ------------------------------------------------------------------------
    # Register groups
    # ------------------------------------------------------------------------

    group_of = {}
    patterns = [(group, re.compile(pattern)) for group, pattern in GROUPS]
    for instance in flops:
        for group, pattern in patterns:
            if pattern.match(instance.name):
                group_of[instance.name] = group
                break
        else:
            group_of[instance.name] = re.sub(r"u_rx\d", "u_rxN", re.split(r"[\[$]", instance.name)[0])
    members = collections.defaultdict(list)
    for instance in flops:
        members[group_of[instance.name]].append(instance)
    named = [group for group, _ in GROUPS]
    others = sorted((group for group in members if group not in named),
                    key=lambda group: -sum(i.total for i in members[group]))[:OTHER_GROUPS]

    rows = []
    for group in named + others:
        group_flops = members.get(group)
        if not group_flops:
            raise BreakdownError(f"no flop of register group {group}")
        total = sum(instance.total for instance in group_flops)
        clock = sum(clock_part[instance.name] for instance in group_flops)
        rate = statistics.mean(activity[f"{instance.name}.CLK"][0] for instance in group_flops) / core_toggles
        rows.append([group, len(group_flops), mw(total), f"{total / len(group_flops) * 1e6:.3f}", mw(clock),
                     percent(rate)])
    all_flops = sum(instance.total for instance in flops)
    rows.append(["All flops", len(flops), mw(all_flops), f"{all_flops / len(flops) * 1e6:.3f}",
                 mw(sum(clock_part.values())), ""])
    emit("Register groups", ["Group", "Flops", "Total mW", "uW per flop", "Clock pin mW", "Clock duty"], rows)

    # ------------------------------------------------------------------------
    # Largest consumers
    # ------------------------------------------------------------------------

    consumers = collections.Counter()
    for group in members:
        consumers[f"flops of {group}"] = sum(instance.total for instance in members[group])
    labels = [("clock_tree", "clock tree"), ("logic", "data logic"), ("buffers", "buffers")]
    if register_gates:
        labels.append(("register_gate", "register gates"))
    for unit, power in unit_power.items():
        for column, label in labels:
            consumers[f"{label} of {unit}"] = power[column]
    rows = [[label, mw(power), percent(power / cell_total)] for label, power in consumers.most_common(12)]
    emit("Largest consumers", ["Consumer", "mW", "Share"], rows)

    # ------------------------------------------------------------------------
    # Duty of the unit gates
    # ------------------------------------------------------------------------

    rows = []
    duty = {}
    for gate in GATE_UNITS:
        high, cycles = shares["duty"][gate]
        duty[gate] = high / cycles
        pin = activity[f"{gate}.u_icg.GCLK"]
        reference = apb_toggles if gate == "u_gate_regfile" else core_toggles
        rows.append([gate, cycles, high, percent(duty[gate], 2), percent(pin[0] / reference, 2),
                     f"{100 * (pin[0] / reference - duty[gate]):+.2f}"])
    emit("Enable duty of the unit gates", ["Gate", "Cycles", "Enabled", "Duty", "Gated clock toggles",
                                           "Difference (points)"], rows)

    # ------------------------------------------------------------------------
    # Register gates
    # ------------------------------------------------------------------------

    if register_gates:
        register_gate_tables(analysis, shares)

    # ------------------------------------------------------------------------
    # Load shares
    # ------------------------------------------------------------------------

    cycles = shares["core"]
    rows = []
    for group, (entries, loads_summed, any_load) in shares["load"].items():
        unit = group.split(".")[0].replace("N", "*")
        gate_duty = statistics.mean(value for name, value in duty.items()
                                    if re.fullmatch(unit.replace("u_", "u_gate_").replace("*", r"\d"), name))
        rows.append([group, entries, percent(loads_summed / entries / cycles, 2), percent(any_load / cycles, 2),
                     percent(gate_duty, 1)])
    emit(f"Load shares over {cycles} core cycles ({shares['reset']} in reset)",
         ["Group", "Entries", "Mean share per entry", "Share with any load", "Unit gate duty"], rows)

    # ------------------------------------------------------------------------
    # Register gating
    # ------------------------------------------------------------------------

    # The leaf buffers of a gate's tree scale with its sinks, and the levels above them are kept.
    tree_power = collections.Counter()
    leaf_power = collections.Counter()
    for name, domain in clock_cells.items():
        tree_power[domain] += by_name[name].total
        if name in analysis.leaves:
            leaf_power[domain] += by_name[name].total
    per_sink = {gate: leaf_power[gate] / len(sinks[gate]) for gate in sinks if gate != "root" and sinks[gate]}

    reference_gate = by_name[f"{REFERENCE_GATE}.u_icg"]
    gate_energy = reference_gate.internal / activity[f"{REFERENCE_GATE}.u_icg.CLK"][0]

    # Once the storage has its register gates, the estimate no longer applies.
    if not register_gates:
        rows = []
        for group, option, share_line, gates, gate, whole in GATING:
            entries, loads_summed, _ = shares["load"][share_line]
            share = loads_summed / entries / cycles
            group_flops = members[group]
            clock_now = sum(clock_part[instance.name] for instance in group_flops)
            gate_names = [name for name in GATE_UNITS if re.fullmatch(gate.replace("*", r"\w+"), name)]
            if not all(f"{name}.u_icg" in per_sink for name in gate_names):
                raise BreakdownError(f"no clock sink below {gate}")
            unit_duty = statistics.mean(duty[name] for name in gate_names)
            tree_sink = statistics.mean(per_sink[f"{name}.u_icg"] for name in gate_names)
            ratio = share / unit_duty
            flop_saving = clock_now * (1 - ratio)
            tree_saving = tree_sink * (len(group_flops) * (1 - ratio) - gates)
            gate_cost = gates * (gate_energy * 2 * frequency * unit_duty + reference_gate.leakage)
            holds = (hold_muxes(group_flops, netlist, analysis.drivers, analysis.loads, by_name) if whole
                     else 0.0)
            net = flop_saving + tree_saving - gate_cost + holds
            rows.append([f"{group}, {option}", len(group_flops), gates, percent(share, 2), percent(unit_duty, 1),
                         mw(clock_now), mw(flop_saving), mw(tree_saving), mw(gate_cost), mw(holds), mw(net)])
        emit(f"Register gating at the measured load shares (gate: {reference_gate.cell}, "
             f"{gate_energy * 1e15:.3f} fJ per clock toggle)",
             ["Option", "Flops", "Gates", "Load share", "Unit duty", "Clock pin now", "Flop saving",
              "Tree saving", "Gate cost", "Hold muxes", "Net mW"], rows)

    rows = []
    for gate in sorted(gate for gate in per_sink if gate in UNIT_GATES):
        rows.append([gate.split(".")[0], len(sinks[gate]), mw(tree_power[gate]), mw(leaf_power[gate]),
                     f"{per_sink[gate] * 1e9:.1f}"])
    emit("Clock tree below each unit gate", ["Gate", "Sinks", "Tree mW", "Leaf buffers mW", "Leaf nW per sink"],
         rows)

    rows = []
    for gate in GATE_UNITS:
        instance = by_name[f"{gate}.u_icg"]
        toggles = activity[f"{gate}.u_icg.CLK"][0]
        rows.append([gate, instance.cell, f"{instance.internal / toggles * 1e15:.3f}", mw(instance.total, 4)])
    emit("Unit gates in the table", ["Gate", "Cell", "fJ per clock toggle", "Total mW"], rows)

    # ------------------------------------------------------------------------
    # Threshold voltage
    # ------------------------------------------------------------------------

    vt_swap(instances, kinds, activity, netlist)


def register_gate_tables(analysis: types.SimpleNamespace, shares: dict) -> None:
    """Power below the register gates by group, and their enable duty in the bench and the activity."""
    activity, by_name, clock_cells = analysis.activity, analysis.by_name, analysis.clock_cells
    core_toggles = activity[CORE_CLOCK][0]
    groups = collections.defaultdict(list)
    for name, group in analysis.register_gates.items():
        groups[group].append(name)

    measured = set(shares["gate"]) - UNIT_GATES
    if measured != set(analysis.register_gates):
        differ = sorted(measured ^ set(analysis.register_gates))
        raise BreakdownError(f"{len(differ)} register gates differ between the load-share log and the netlist, "
                             f"such as {differ[0]}")

    power_rows = []
    duty_rows = []
    for group, _ in REGISTER_GATES:
        gates = sorted(groups.get(group, ()))
        if not gates:
            raise BreakdownError(f"no register gate of group {group}")
        members = set(gates)
        gate_power = sum(by_name[name].total for name in gates)
        tree = sum(by_name[name].total for name, domain in clock_cells.items() if domain in members)
        group_flops = [by_name[sink] for name in gates for sink in sorted(analysis.sinks[name])]
        if not group_flops or any(analysis.kinds[flop.name] != "flop" for flop in group_flops):
            raise BreakdownError(f"the register gates {group} clock no flops or other sinks than flops")
        clock = sum(analysis.clock_part[flop.name] for flop in group_flops)
        flop_power = sum(flop.total for flop in group_flops)
        holds = hold_muxes(group_flops, analysis.netlist, analysis.drivers, analysis.loads, by_name)
        power_rows.append([group, len(gates), len(group_flops), mw(gate_power), mw(tree), mw(clock),
                           mw(flop_power), mw(holds), mw(gate_power + tree + flop_power)])

        bench = [shares["gate"][name][0] / shares["core"] for name in gates]
        toggles = [activity[f"{name}.GCLK"][0] / core_toggles for name in gates]
        difference = max((toggle - duty for toggle, duty in zip(toggles, bench)), key=abs)
        duty_rows.append([group, len(gates), percent(statistics.mean(bench), 2), percent(max(bench), 2),
                          percent(statistics.mean(toggles), 2), percent(max(toggles), 2),
                          f"{100 * difference:+.2f}"])

    emit("Register gates by group, with the clock tree and flops below them",
         ["Gate group", "Gates", "Flops", "Gates mW", "Tree mW", "Clock pin mW", "Flops mW", "Hold muxes mW",
          "Total mW"], power_rows)
    emit(f"Enable duty of the register gates over {shares['core']} core cycles, beside their gated clock "
         f"toggles over those of {CORE_CLOCK}",
         ["Gate group", "Gates", "Mean duty", "Largest duty", "Mean toggles", "Largest toggles",
          "Largest difference (points)"], duty_rows)


def hold_muxes(group_flops: list, netlist: dict, drivers: dict, loads: dict, by_name: dict) -> float:
    """Power of the cells that feed a flop's D and take its own output back."""
    power = 0.0
    for instance in group_flops:
        pins = netlist[instance.name][1]
        data = pins.get("D", [None])[0]
        driver = drivers.get(data)
        if driver is None:
            continue
        own = set(pins.get("QN", ()))
        for load, _ in loads.get(next(iter(own), ""), ()):
            if netlist[load][0].startswith("INV"):
                own.update(netlist[load][1].get("Y", ()))
        inputs = {net for pin, nets in netlist[driver][1].items() if pin not in OUTPUT_PINS for net in nets}
        if inputs & own and len(loads.get(data, ())) == 1:
            power += by_name[driver].total
    return power


def vt_swap(instances: list, kinds: dict, activity: dict, netlist: dict) -> None:
    """What a swap of every SLVT cell to LVT or RVT of the same master would save."""
    energy = collections.defaultdict(list)
    leakage = collections.defaultdict(list)
    for instance in instances:
        match = MASTER.match(instance.cell)
        if not match or kinds[instance.name] in ("macro", "physical"):
            continue
        base, vt = match.groups()
        leakage[(base, vt)].append(instance.leakage)
        outputs = [pin for pin in netlist.get(instance.name, ("", {}))[1] if pin in OUTPUT_PINS]
        toggles = sum(activity.get(f"{instance.name}.{pin}", (0, 0))[0] for pin in outputs)
        if toggles > 1e7 and kinds[instance.name] in COMBINATIONAL:
            energy[(base, vt)].append(instance.internal / toggles)

    def ratios(table: dict, target: str) -> tuple:
        found = {}
        for (base, vt), values in table.items():
            if vt == "SL" and (base, target) in table:
                found[base] = statistics.median(table[(base, target)]) / statistics.median(values)
        if not found:
            raise BreakdownError(f"no master in both SLVT and {VT_NAMES[target]}")
        return found, statistics.median(found.values())

    rows = []
    summary = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    factors = {target: (ratios(energy, target), ratios(leakage, target)) for target in ("L", "R")}
    for instance in instances:
        match = MASTER.match(instance.cell)
        if not match or match.group(2) != "SL" or kinds[instance.name] in ("macro", "physical"):
            continue
        base = match.group(1)
        kind = "flop" if kinds[instance.name] == "flop" else kinds[instance.name]
        entry = summary[kind]
        entry[0] += 1
        entry[1] += instance.internal
        entry[2] += instance.leakage
        for offset, target in ((3, "L"), (5, "R")):
            (energy_ratio, energy_default), (leak_ratio, leak_default) = factors[target]
            entry[offset] += instance.internal * (1 - energy_ratio.get(base, energy_default))
            entry[offset + 1] += instance.leakage * (1 - leak_ratio.get(base, leak_default))
    labels = dict(KINDS)
    labels["flop"] = "Flops"
    total = [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for kind in [kind for kind, _ in KINDS] + ["flop"]:
        if kind not in summary:
            continue
        entry = summary[kind]
        total = [a + b for a, b in zip(total, entry)]
        rows.append([labels[kind], entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3] + entry[4]),
                     mw(entry[5] + entry[6])])
    rows.append(["All SLVT cells", total[0], mw(total[1]), mw(total[2]), mw(total[3] + total[4]),
                 mw(total[5] + total[6])])
    emit("SLVT cells and the saving of a swap to LVT or RVT (upper bounds, timing not checked)",
         ["Kind", "Cells", "Internal mW", "Leakage mW", "Saving as LVT", "Saving as RVT"], rows)

    rows = []
    for target in ("L", "R"):
        (energy_ratio, energy_default), (leak_ratio, leak_default) = factors[target]
        rows.append([VT_NAMES[target], len(energy_ratio), f"{energy_default:.2f}", len(leak_ratio),
                     f"{leak_default:.3f}"])
    emit("Ratios to SLVT of the same master (median over masters)",
         ["Vt", "Masters (internal)", "Internal ratio", "Masters (leakage)", "Leakage ratio"], rows)


if __name__ == "__main__":
    sys.exit(main())
