#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py    Scan shift through every chain of the netlist
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import CheckError, plain_name, print_table, read_lef  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
SIMULATE = ROOT / "tools/sim/simulate.py"
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
EXTRA_BITS = 8


# ============================================================================
# Netlist connectivity
# ============================================================================

@dataclass
class Instance:
    name: str
    master: str
    escaped: str
    pins: dict = field(default_factory=dict)


@dataclass
class Netlist:
    top: str
    ports: list
    instances: dict
    drivers: dict


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r")?\s*\)")


def net_name(text: str) -> str:
    text = text.strip()
    if text.startswith("\\"):
        base, _, rest = text.partition(" ")
        return plain_name(base) + rest.strip()
    return plain_name(text.replace(" ", ""))


def read_netlist(path: Path, cells: dict) -> Netlist:
    if not path.is_file():
        raise CheckError(f"missing netlist {path}")
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        raise CheckError(f"{path}: expected one flat module, found {len(modules)}")
    top, body = modules[0]
    header_end = body.find(";")
    ports = []
    instances = {}
    aliases = {}
    for statement in body[header_end + 1:].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            width = re.search(r"\[(\d+)\s*:\s*(\d+)\]", statement)
            names = re.sub(r"^(input|output|inout)\s*(wire\s*)?(\[[^\]]*\])?", "", statement)
            for name in names.split(","):
                ports.append((words[0], name.strip(), (int(width.group(1)), int(width.group(2))) if width else None))
            continue
        if words[0] in ("wire", "reg", "tri", "supply0", "supply1"):
            continue
        if words[0] == "assign":
            match = re.match(r"assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r")\s*$", statement)
            if match:
                aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r"^(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise CheckError(f"{path}: unparsed statement: {statement[:80]}")
        master, escaped, connections = match.group(1), match.group(2).strip(), match.group(3)
        instance = Instance(plain_name(escaped), master, escaped)
        for pin, net in CONNECTION.findall(connections):
            if net:
                instance.pins[pin] = net_name(net)
        instances[instance.name] = instance

    # A net that an assign renames is followed to its source.
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    drivers = {}
    for instance in instances.values():
        view = cells.get(instance.master)
        if view is None:
            continue
        for pin, net in instance.pins.items():
            instance.pins[pin] = resolve(net)
            if view.pins.get(pin) == "output":
                drivers[instance.pins[pin]] = (instance, pin)
    netlist = Netlist(plain_name(top), ports, instances, drivers)
    netlist.resolve = resolve
    return netlist


# ============================================================================
# Chain list
# ============================================================================

def read_chains(path: Path) -> dict:
    """Chain number to its flops from scan_in to scan_out, each with its own inversion if stated."""
    if not path.is_file():
        raise CheckError(f"missing chain list {path}")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if "\t" in line:
            fields = line.split("\t")
            if fields[0] == "chain":
                continue
            if len(fields) != 4 or fields[3] not in ("yes", "no") or not (fields[0] + fields[1]).isdigit():
                raise CheckError(f"{path}:{number}: expected chain, order, instance and inverting: {line}")
            chain, order = int(fields[0]), int(fields[1])
            chains.setdefault(chain, {})[order] = (plain_name(fields[2]), fields[3] == "yes")
            continue
        fields = line.split()
        if len(fields) < 5 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: unparsed chain line")
        chain, length = int(fields[0]), int(fields[1])
        names = fields[4:]
        if len(names) != length:
            raise CheckError(f"{path}:{number}: chain {chain} states {length} flops and lists {len(names)}")
        if fields[2] != f"scan_in[{chain}]" or fields[3] != f"scan_out[{chain}]":
            raise CheckError(f"{path}:{number}: chain {chain} ports are {fields[2]} and {fields[3]}")
        chains[chain] = {order: (plain_name(name), None) for order, name in enumerate(names)}
    result = {}
    for chain, entries in chains.items():
        orders = sorted(entries)
        if orders != list(range(len(orders))):
            raise CheckError(f"{path}: chain {chain} has gaps in its order")
        result[chain] = [entries[order] for order in orders]
    if not result:
        raise CheckError(f"{path}: no chain")
    return result


# ============================================================================
# Structural trace
# ============================================================================

def is_inverter(master: str) -> bool:
    return master.startswith(("INV", "CKINV"))


def is_buffer(master: str) -> bool:
    return master.startswith(("BUF", "HB"))


def source_port(netlist: Netlist, net) -> str:
    """The port that drives a net through buffers and pairs of inverters, or an empty string."""
    inverted = False
    for _ in range(100):
        if net is None:
            return ""
        if net not in netlist.drivers:
            return "" if inverted else net
        instance, _ = netlist.drivers[net]
        if is_inverter(instance.master):
            inverted = not inverted
        elif not is_buffer(instance.master):
            return ""
        net = instance.pins.get("A")
    return ""


@dataclass
class Stage:
    instance: Instance
    inverters_before: int
    inverting: bool


def trace_chain(netlist: Netlist, chain: int) -> tuple:
    """Flops from scan_in to scan_out, and the inverters between the last one and scan_out."""
    net = netlist.resolve(f"scan_out[{chain}]")
    elements = []
    for _ in range(200000):
        if net == f"scan_in[{chain}]":
            break
        if net not in netlist.drivers:
            raise CheckError(f"chain {chain}: net {net} has no driver")
        instance, pin = netlist.drivers[net]
        if "SI" in instance.pins and "SE" in instance.pins:
            elements.append((instance, pin == "QN"))
            net = instance.pins["SI"]
        elif instance.master.startswith("AND2") and source_port(netlist, instance.pins.get("B")) == "scan_mode":
            net = instance.pins.get("A")
            if net is None:
                raise CheckError(f"chain {chain}: {instance.name} has no input net")
        elif is_inverter(instance.master) or is_buffer(instance.master):
            if is_inverter(instance.master):
                elements.append((None, True))
            net = instance.pins.get("A")
            if net is None:
                raise CheckError(f"chain {chain}: {instance.name} has no input net")
        else:
            raise CheckError(f"chain {chain}: {instance.name} ({instance.master}) drives the chain")
    else:
        raise CheckError(f"chain {chain}: no way back to scan_in")

    stages = []
    inverters = 0
    for instance, inverting in reversed(elements):
        if instance is None:
            inverters += 1
        else:
            stages.append(Stage(instance, inverters, inverting))
            inverters = 0
    return stages, inverters


def expected_parities(stages: list, tail: int) -> tuple:
    """Parity of each flop's QN and of scan_out against the bit entered at scan_in."""
    parity = 0
    parities = []
    for stage in stages:
        parity ^= (stage.inverters_before + stage.inverting) % 2
        parities.append((stage.instance, parity))
    return parities, parity ^ (tail % 2)


# ============================================================================
# Testbench
# ============================================================================

def hierarchical(instance: Instance, pin: str) -> str:
    name = instance.escaped
    if name.startswith("\\"):
        return f"dut.{name} .{pin}"
    return f"dut.{name}.{pin}"


def bits_literal(bits: list) -> str:
    """Verilog literal whose bit i is bits[i]."""
    return f"{len(bits)}'b" + "".join(str(bit) for bit in reversed(bits))


def write_testbench(path: Path, netlist: Netlist, chains: dict, expected: dict, seed: int) -> int:
    generator = random.Random(seed)
    longest = max(len(stages) for stages in chains.values())
    total = 2 * longest + EXTRA_BITS

    lines = ["// Scan shift testbench, written by scripts/scan_shift_sim.py", "`timescale 1ns/1ps", "",
             "module scan_shift_tb;", ""]
    connections = []
    fixed = {"scan_mode": "1'b1", "scan_en": "1'b1", "core_rst_n": "1'b1", "presetn": "1'b1"}
    for direction, name, width in netlist.ports:
        size = f"[{width[0]}:{width[1]}] " if width else ""
        if name in ("scan_clk", "scan_in"):
            lines.append(f"  logic {size}{name};")
        elif direction == "input":
            lines.append(f"  wire {size}{name} = {fixed.get(name, '0')};")
        else:
            lines.append(f"  wire {size}{name};")
        connections.append(f"    .{name}({name})")
    lines += ["", f"  {netlist.top} dut (", ",\n".join(connections), "  );", ""]

    # Each chain: its pattern, a model of what entered each flop, the QN
    # parities, and every flop's QN gathered into one vector
    for chain, stages in sorted(chains.items()):
        length = len(stages)
        pattern = [generator.randint(0, 1) for _ in range(length + EXTRA_BITS)]
        parities = [parity for _, parity in expected[chain]["stages"]]
        probes = [hierarchical(instance, "QN") for instance, _ in expected[chain]["stages"]]
        lines.append(f"  localparam logic [{len(pattern) - 1}:0] PATTERN_{chain} = {bits_literal(pattern)};")
        lines.append(f"  localparam logic [{length - 1}:0] PARITY_{chain} = {bits_literal(parities)};")
        lines.append(f"  localparam logic OUTPUT_PARITY_{chain} = 1'b{expected[chain]['output']};")
        lines.append(f"  logic [{length}:0] model_{chain};")
        lines.append(f"  wire [{length - 1}:0] flops_{chain} = {{")
        lines.append(",\n".join(f"    {probe}" for probe in reversed(probes)))
        lines.append("  };")
        lines.append("")

    lines += ["  int failures = 0;", "", "  task automatic report(input int chain, input int edge_count,",
              "                      input logic [65535:0] seen, input logic [65535:0] wanted, input int length);",
              "    for (int position = 0; position < length; position++) begin",
              "      if (seen[position] !== wanted[position]) begin",
              "        failures++;",
              "        $error(\"chain %0d edge %0d: flop %0d of the list has QN %b, expected %b\",",
              "               chain, edge_count, position, seen[position], wanted[position]);",
              "        return;",
              "      end",
              "    end",
              "  endtask", ""]

    lines += ["  initial begin", "    scan_clk = 1'b0;", "    scan_in = '0;", "    #20;",
              f"    for (int edge_count = 1; edge_count <= {total}; edge_count++) begin"]
    for chain, stages in sorted(chains.items()):
        width = len(stages) + EXTRA_BITS
        lines.append(f"      scan_in[{chain}] = edge_count <= {width} ? PATTERN_{chain}[edge_count - 1] : 1'b0;")
    lines += ["      #5 scan_clk = 1'b1;"]
    for chain, stages in sorted(chains.items()):
        lines.append(f"      model_{chain} = {{model_{chain}[{len(stages) - 1}:0], scan_in[{chain}]}};")
    lines += ["      #4;"]
    for chain, stages in sorted(chains.items()):
        length = len(stages)
        lines += [f"      if (edge_count >= {length}) begin",
                  f"        if (scan_out[{chain}] !== (model_{chain}[{length - 1}] ^ OUTPUT_PARITY_{chain})) begin",
                  "          failures++;",
                  f"          $error(\"chain {chain} edge %0d: scan_out %b, expected %b\", edge_count,",
                  f"                 scan_out[{chain}], model_{chain}[{length - 1}] ^ OUTPUT_PARITY_{chain});",
                  "        end",
                  f"        if (flops_{chain} !== (model_{chain}[{length - 1}:0] ^ PARITY_{chain})) begin",
                  f"          report({chain}, edge_count, flops_{chain}, model_{chain}[{length - 1}:0] ^ PARITY_{chain},"
                  f" {length});",
                  "        end",
                  "      end"]
    lines += ["      #1 scan_clk = 1'b0;", "    end",
              "    if (failures == 0) $display(\"SCAN SHIFT PASS\");",
              "    else $error(\"SCAN SHIFT FAIL: %0d mismatches\", failures);",
              "    $finish;", "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))
    return total


# ============================================================================
# Main
# ============================================================================

def make_netlist(layout: Path, build: Path, lefs: list) -> Path:
    """Verilog of a DEF, written by openroad."""
    target = build / "scan_netlist.v"
    script = build / "write_netlist.tcl"
    script.write_text("\n".join([f"read_lef {lef}" for lef in lefs] +
                                [f"read_def {layout}", f"write_verilog {target}", ""]))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", str(script)],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
    (build / "write_netlist.log").write_text(run.stdout)
    if run.returncode != 0 or not target.is_file():
        raise CheckError(f"openroad could not write a netlist of {layout}")
    return target


def main() -> int:
    parser = argparse.ArgumentParser(
        description="Shift a random pattern of chain length plus eight bits through every scan "
                    "chain and check it at scan_out and at every flop on the way.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="scan-stitched flat netlist")
    source.add_argument("--layout", type=Path, help="scan-stitched DEF, turned into a netlist first")
    parser.add_argument("--chains", type=Path, required=True, help="chain list of the stitching step")
    parser.add_argument("--lef", type=Path, action="append", help="LEF with pin directions (default the kit's)")
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/scan")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)

    lefs = args.lef or [KIT_LEF / "asap7_tech_1x_201209.lef"] + \
        [KIT_LEF / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + \
        [KIT_LEF / f"{macro}.lef" for macro in ("fakeram7_128x64", "fakeram_256x128", "fakeram7_256x32")]

    # Structure
    try:
        cells = read_lef([lef for lef in lefs if "tech" not in lef.name])
        chains = read_chains(args.chains)
        netlist_path = args.netlist or make_netlist(args.layout, args.build, lefs)
        netlist = read_netlist(netlist_path, cells)
        expected = {}
        problems = []
        for chain, entries in sorted(chains.items()):
            stages, tail = trace_chain(netlist, chain)
            traced = [stage.instance.name for stage in stages]
            listed = [name for name, _ in entries]
            first_difference = next((index for index, (a, b) in enumerate(zip(traced, listed)) if a != b), None)
            if len(traced) != len(listed) or first_difference is not None:
                where = first_difference if first_difference is not None else min(len(traced), len(listed))
                problems.append(f"chain {chain}: the netlist and the list part at position {where} "
                                f"({traced[where] if where < len(traced) else 'end'} against "
                                f"{listed[where] if where < len(listed) else 'end'})")
            for (_, stated), stage in zip(entries, stages):
                if stated is not None and stated != stage.inverting:
                    problems.append(f"chain {chain}: {stage.instance.name} is listed with the wrong polarity")

            # The expected values follow the list's order, so a list that
            # parts from the netlist also fails in simulation.
            by_name = {stage.instance.name: stage for stage in stages}
            ordered = []
            for name, stated in entries:
                if name in by_name:
                    ordered.append(by_name[name])
                elif name in netlist.instances:
                    ordered.append(Stage(netlist.instances[name], 0, True if stated is None else stated))
                else:
                    raise CheckError(f"chain {chain}: {name} is not in the netlist")
            parities, output = expected_parities(ordered, tail)
            expected[chain] = {"stages": parities, "output": output}
        for problem in problems:
            print(f"scan_shift_sim: {problem}")
        testbench = args.build / "scan_shift_tb.sv"
        edges = write_testbench(testbench, netlist, chains, expected, args.seed)
    except CheckError as error:
        print(f"scan_shift_sim: {error}")
        return 2

    # Simulation
    command = [sys.executable, str(SIMULATE), str(netlist_path), str(testbench), "--top", "scan_shift_tb",
               "--build", str(args.build / "sim"), "--gate", "--seed", str(args.seed)]
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    errors = [line for line in run.stdout.splitlines() if "ERROR" in line or "error" in line]
    simulated = run.returncode == 0 and "SCAN SHIFT PASS" in run.stdout and not errors
    lengths = [len(entries) for entries in chains.values()]
    print(f"netlist: {netlist_path}")
    print(f"chains: {len(chains)}, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, "
          f"{edges} scan_clk edges")
    counted = re.search(r"SCAN SHIFT FAIL: (\d+) mismatches", run.stdout)
    mismatches = counted.group(1) if counted else ("0" if simulated else "-")
    parted = len({problem.split(":")[0] for problem in problems})
    print_table([("chains that part from the list", str(parted), "0", not problems),
                 ("shift mismatches in simulation", mismatches, "0", simulated)])
    for line in errors[:10]:
        print(f"  {line.strip()}")
    if "SCAN SHIFT" not in run.stdout:
        print("scan_shift_sim: the simulation gave no result, see " + str(args.build / "sim/sim.log"))
        print("\n".join(run.stdout.splitlines()[-5:]))
    return 0 if simulated and not problems else 1


if __name__ == "__main__":
    sys.exit(main())
