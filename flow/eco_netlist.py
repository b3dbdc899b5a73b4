#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_netlist.py  functional patch from the routed and resynthesized netlists
# ------------------------------------------------------------------------------
"""Finds the endpoints whose logic the patched RTL changes and the gates of
the resynthesized netlist that they need.

Both netlists are simulated on the same random values of their registers,
macro outputs and input ports. A net of the new netlist whose values equal
those of a routed net (or their complement) is taken from the layout; the
gates behind the rest are added. Registers keep their names, so a changed or
new register is found by its name. Routed gates that then drive nothing are
removed."""

import argparse
import gzip
import hashlib
import fnmatch
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 4096

# ==============================================================================
# Liberty functions
# ==============================================================================


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            following = text.find("\n  cell (", start)
            body = text[start:following if following > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                block = pin.group(2)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)direction\s*:\s*\"?(\w+)", body, re.S):
                pins.setdefault(bus.group(1), (bus.group(3), None))
            sequential = bool(re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell|statetable)\s*[\(:]", body))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def compile_function(text):
    """Liberty expression into a Python one over the pin values"""
    words = []
    for token in re.findall(r"[A-Za-z_]\w*|[!*+^()]|[01]", text):
        if token[0].isalpha() or token[0] == "_":
            words.append(f"v['{token}']")
        else:
            words.append({"!": "~", "*": "&", "+": "|", "^": "^", "(": "(", ")": ")", "0": "0", "1": "FULL"}[token])
    return compile(" ".join(words), text, "eval")


# ==============================================================================
# Netlist
# ==============================================================================


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            body = statement[len(head):].strip()
            width = None
            bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body, re.S)
            if bus:
                high, low, body = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                width = (high, low)
            for name in body.split(","):
                name = unescape(name)
                if width:
                    for bit in range(min(width), max(width) + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
            continue
        if head in ("module", "endmodule", "wire", "assign") or head.startswith("endmodule"):
            if head == "assign":
                sys.exit(f"eco_netlist: {path} has an assign, which is not read")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", body, re.S):
            value = pin.group(2).strip()
            if value.startswith("{"):
                items = [unescape(item) for item in re.findall(r"\\\S+\s|[^\s,{}]+", value)]
                for bit, item in enumerate(reversed(items)):
                    pins[f"{pin.group(1)}[{bit}]"] = item
            else:
                pins[pin.group(1)] = unescape(value) if value else None
        instances[name] = (master, pins)
    return ports, instances


def direction_of(cell, pin):
    entry = cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0])
    return entry[0] if entry else "input"


class Design:
    def __init__(self, path, cells, aliases_of=None):
        self.ports, self.instances = read_netlist(path)
        self.aliases = aliases_of(self.instances) if aliases_of else {}
        self.instances = {self.aliases.get(name, name): item for name, item in self.instances.items()}
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                continue
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = direction_of(cells[master], pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)
            else:
                self.loads[port].append(("<port>", port))

    def is_source(self, name):
        master = self.instances[name][0]
        cell = self.cells.get(master)
        return cell is None or cell["sequential"] or not any(
            function is not None for direction, function in cell["pins"].values() if direction == "output")


# ==============================================================================
# Simulation
# ==============================================================================

FULL = (1 << WIDTH) - 1


def random_word(key):
    """Values of one source: half even, a quarter mostly low, a quarter mostly high."""
    words = []
    counter = 0
    while len(words) < 6:
        digest = hashlib.sha256(f"{key}/{counter}".encode()).digest()
        words.append(int.from_bytes(digest * (WIDTH // 256), "little") & FULL)
        counter += 1
    half = WIDTH // 2
    quarter = WIDTH // 4
    even = words[0] & ((1 << half) - 1)
    low = (words[1] & words[2] & words[3]) & ((1 << quarter) - 1)
    high = (words[4] | words[5]) & ((1 << quarter) - 1)
    return even | (low << half) | (high << (half + quarter))


def simulate(design, compiled):
    values = {"1'b0": 0, "1'b1": FULL}
    for port, direction in design.ports.items():
        if direction == "input":
            values[port] = random_word(f"port:{port}")
    pending = []
    for name, (master, pins) in design.instances.items():
        if master not in design.cells:
            continue
        if design.is_source(name):
            for pin, net in pins.items():
                if net is not None and direction_of(design.cells[master], pin) == "output":
                    values[net] = random_word(f"source:{name}/{pin}")
        else:
            pending.append(name)

    # Gates in order of their inputs
    waiting = {}
    users = defaultdict(list)
    ready = []
    for name in pending:
        master, pins = design.instances[name]
        inputs = [net for pin, net in pins.items()
                  if net is not None and direction_of(design.cells[master], pin) != "output"]
        missing = [net for net in inputs if net not in values]
        waiting[name] = len(set(missing))
        for net in set(missing):
            users[net].append(name)
        if not missing:
            ready.append(name)
    done = 0
    while ready:
        name = ready.pop()
        master, pins = design.instances[name]
        cell = design.cells[master]
        pin_values = {pin: values.get(net, 0) for pin, net in pins.items() if net is not None}
        for pin, (direction, function) in cell["pins"].items():
            if direction != "output" or pins.get(pin) is None:
                continue
            for input_pin in cell["pins"]:
                pin_values.setdefault(input_pin, 0)
            result = eval(compiled[(master, pin)], {"FULL": FULL}, {"v": pin_values}) & FULL
            net = pins[pin]
            values[net] = result
            for user in users.pop(net, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        done += 1
    if done != len(pending):
        sys.exit(f"eco_netlist: {len(pending) - done} gates are in a loop or lack an input")
    return values


def compile_all(cells):
    compiled = {}
    for master, cell in cells.items():
        for pin, (direction, function) in cell["pins"].items():
            if direction == "output" and function:
                compiled[(master, pin)] = compile_function(function)
    return compiled


# ==============================================================================
# Endpoints
# ==============================================================================


def endpoints(design):
    """Data inputs of registers, clock gates and macros, and output ports"""
    points = {}
    for name, (master, pins) in design.instances.items():
        cell = design.cells.get(master)
        if cell is None or not design.is_source(name):
            continue
        for pin, net in pins.items():
            direction = direction_of(cell, pin)
            if direction == "output" or pin in ("CLK", "SE", "SI", "clk") or net is None:
                continue
            points[(name, pin)] = net
    for port, direction in design.ports.items():
        if direction == "output":
            points[("<port>", port)] = port
    return points


# ==============================================================================
# Patch
# ==============================================================================


def weak(word):
    ones = bin(word).count("1")
    return ones < 24 or ones > WIDTH - 24


def check_patch(routed, patched, patch, compiled, routed_points, patched_points, changed):
    """The routed netlist with the patch applied gives the new values at every
    endpoint of the resynthesized one."""
    instances = {name: (master, dict(pins)) for name, (master, pins) in routed.instances.items()
                 if name not in set(patch["removed"])}

    def net_of(reference):
        kind, value = reference
        if kind == "old":
            return value
        if kind == "pin":
            return f"pin:{value}"
        return f"new:{value}"

    for cell in patch["cells"]:
        instances[cell["name"]] = (cell["master"], {pin: net_of(ref) for pin, ref in cell["pins"].items()})
    for inverter in patch["inverters"]:
        instances[inverter["name"]] = (inverter["master"], {"A": inverter["input"], "Y": f"new:{inverter['output']}"})
    for item in patch["reconnect"]:
        instances[item["instance"]][1][item["pin"]] = net_of(item["net"])
    for cell in patch["cells"]:
        for pin, ref in cell["pins"].items():
            if ref[0] == "pin":
                owner, owner_pin = ref[1].rsplit("/", 1)
                instances[owner][1][owner_pin] = f"pin:{ref[1]}"

    design = Design.__new__(Design)
    design.ports, design.instances, design.cells = routed.ports, instances, routed.cells
    design.driver, design.loads = {}, defaultdict(list)
    values = simulate(design, compiled)
    patched_values = simulate(patched, compiled)
    misses = 0
    for point in patched_points:
        if point[0] == "<port>" and point not in changed and point not in routed_points:
            continue
        name, pin = point
        net = point[1] if name == "<port>" else instances.get(name, (None, {}))[1].get(pin)
        if point in changed or point in routed_points:
            if net is None or values.get(net) != patched_values[patched_points[point]]:
                if name == "<port>" and point not in changed:
                    continue
                misses += 1
                print(f"eco_netlist: patched layout differs at {name}/{pin}")
    if misses:
        sys.exit(f"eco_netlist: the patched layout differs at {misses} endpoints")
    print(f"eco_netlist: the patched layout equals the new netlist at all {len(patched_points)} endpoints "
          f"on {WIDTH} random values")


def verilog_expression(function, pins, name_of):
    words = []
    for token in re.findall(r"[A-Za-z_]\w*|[!*+^()]|[01]", function):
        if token[0].isalpha() or token[0] == "_":
            words.append(name_of(pins.get(token)))
        else:
            words.append({"!": "~", "*": "&", "+": "|", "^": "^", "(": "(", ")": ")", "0": "1'b0", "1": "1'b1"}[token])
    return " ".join(words)


def prove_claims(routed, patched, cells, claims, folder):
    """Proves each claim of the patch by SAT on the two cones: a cut point
    equals its routed net, and a multiplexed endpoint equals its select of
    the new value and the routed logic. Returns the claims that fail."""
    if not claims:
        return []
    folder.mkdir(parents=True, exist_ok=True)
    lines, inputs, emitted = [], set(), {}

    def wire(text):
        return "w_" + re.sub(r"[^A-Za-z0-9_]", "_", text)

    def emit(design, side, net):
        key = (side, net)
        if key in emitted:
            return emitted[key]
        if net in ("1'b0", "1'b1"):
            return net
        driver = design.driver.get(net)
        if driver is None or driver[0] == "<port>" or design.is_source(driver[0]):
            source = wire(f"s/{driver[0]}/{driver[1]}" if driver and driver[0] != "<port>" else
                          f"p/{net}" if driver else f"u/{side}/{net}")
            inputs.add(source)
            emitted[key] = source
            return source
        name = wire(f"{side}/{net}")
        emitted[key] = name
        master, pins = design.instances[driver[0]]
        function = cells[master]["pins"][driver[1]][1]
        expression = verilog_expression(function, pins, lambda other: emit(design, side, other) if other else "1'b0")
        lines.append(f"  assign {name} = {expression};")
        return name

    outputs = []
    for index, claim in enumerate(claims):
        if claim[0] == "match":
            _, new_net, old_net, straight = claim
            left = emit(patched, "n", new_net)
            right = emit(routed, "o", old_net)
            outputs.append(f"  assign d_{index} = {left} ^ {'' if straight else '~'}{right};")
        else:
            _, point, new_net, terms, value, old_net = claim
            select = " & ".join(f"{'' if straight else '~'}{emit(patched, 'n', net)}" for net, straight in terms)
            chosen = f"{'' if value[1] else '~'}{emit(patched, 'n', value[0])}"
            outputs.append(f"  assign d_{index} = {emit(patched, 'n', new_net)} ^ "
                           f"((({select}) & {chosen}) | (~({select}) & {emit(routed, 'o', old_net)}));")
    ports = sorted(inputs) + [f"d_{index}" for index in range(len(claims))]
    text = ["module claims (" + ", ".join(ports) + ");"]
    text += [f"  input {name};" for name in sorted(inputs)]
    text += [f"  output d_{index};" for index in range(len(claims))]
    text += [f"  wire {name};" for name in sorted({line.split()[1] for line in lines})]
    text += lines + outputs + ["endmodule", ""]
    (folder / "claims.v").write_text("\n".join(text))
    script = ["read_verilog claims.v", "hierarchy -top claims"]
    script += [f"sat -prove d_{index} 0" for index in range(len(claims))]
    (folder / "claims.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-s", "claims.ys"], cwd=folder, capture_output=True, text=True,
                            env={**os.environ, "TMPDIR": "/tmp"})
    (folder / "claims.log").write_text(result.stdout + result.stderr)
    verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)", result.stdout)
    if result.returncode != 0 or len(verdicts) != len(claims):
        sys.exit(f"eco_netlist: the claim proofs did not run to the end, see {folder / 'claims.log'}")
    return [claim for claim, verdict in zip(claims, verdicts) if "FAIL" in verdict]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--inverter", default="INVx2_ASAP7_75t_R")
    parser.add_argument("--ignore", action="append", default=[],
                        help="output ports that the layout adds or rewires, as patterns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    compiled = compile_all(cells)
    routed = Design(args.routed, cells)

    # A register whose reset or enable the patch changes gets another cell
    # suffix from synthesis, though the flop is the same. It keeps its routed
    # name, so it stays a register of the layout and only its D cone changes.
    def base_of(name):
        return name.split("$", 1)[0]

    routed_by_base = defaultdict(list)
    for name, (master, _) in routed.instances.items():
        if "$" in name and cells.get(master, {}).get("sequential"):
            routed_by_base[base_of(name)].append(name)

    def aliases_of(instances):
        patched_by_base = defaultdict(list)
        for name, (master, _) in instances.items():
            if "$" in name and cells.get(master, {}).get("sequential"):
                patched_by_base[base_of(name)].append(name)
        aliases = {}
        for base, names in patched_by_base.items():
            matches = routed_by_base.get(base, [])
            if len(names) == 1 and len(matches) == 1 and names[0] not in routed.instances:
                aliases[names[0]] = matches[0]
        return aliases

    patched = Design(args.patched, cells, aliases_of)
    for name, routed_name in sorted(patched.aliases.items()):
        print(f"eco_netlist: register {name} keeps its routed name {routed_name}")
    unknown = {master for master, _ in patched.instances.values() if master not in cells}
    if unknown:
        sys.exit(f"eco_netlist: no Liberty for {sorted(unknown)[:5]}")

    routed_values = simulate(routed, compiled)
    patched_values = simulate(patched, compiled)

    # Routed nets by value, the plainest driver first: logic, then buffers,
    # then delay cells
    def rank(net):
        name, pin = routed.driver.get(net, ("<none>", None))
        if name == "<port>":
            return 0
        master = routed.instances.get(name, ("",))[0]
        if master.startswith(("HB", "BUF")) or "clknet" in net:
            return 2 if master.startswith("BUF") else 3
        return 1

    by_value = {}
    for net in sorted(routed_values, key=lambda item: (rank(item), item)):
        word = routed_values[net]
        if weak(word) or rank(net) == 3:
            continue
        by_value.setdefault(word, net)

    # Changed endpoints
    routed_points = endpoints(routed)
    patched_points = endpoints(patched)
    changed = []
    for point, net in sorted(patched_points.items()):
        if point[0] == "<port>" and any(fnmatch.fnmatchcase(point[1], pattern) for pattern in args.ignore):
            continue
        old_net = routed_points.get(point)
        if old_net is None or routed_values.get(old_net) != patched_values[net]:
            changed.append(point)

    # An endpoint whose new value differs only on rare inputs, such as a
    # clock gate enable with one more term, looks unchanged on random values.
    # An endpoint that looks unchanged but whose cone reads other registers or
    # ports than its routed cone is proved equal to it by SAT, and one that
    # fails counts as changed.
    index_of = {}

    def support(design):
        memo = {}

        def of(net):
            if net in memo:
                return memo[net]
            driver = design.driver.get(net)
            if driver is None or net in ("1'b0", "1'b1"):
                mask = 0
            elif driver[0] == "<port>" or design.is_source(driver[0]):
                key = f"{driver[0]}/{driver[1]}" if driver[0] != "<port>" else f"<port>/{net}"
                mask = 1 << index_of.setdefault(key, len(index_of))
            else:
                memo[net] = 0
                master, pins = design.instances[driver[0]]
                mask = 0
                for pin, other in pins.items():
                    if other is not None and direction_of(design.cells[master], pin) != "output":
                        mask |= of(other)
            memo[net] = mask
            return mask
        return of

    sys.setrecursionlimit(100000)
    routed_support, patched_support = support(routed), support(patched)
    suspects = [point for point in sorted(patched_points) if point not in changed and point in routed_points
                and point[0] != "<port>"
                and routed_support(routed_points[point]) != patched_support(patched_points[point])]
    disproved = prove_claims(routed, patched, cells,
                             [("match", patched_points[point], routed_points[point], True) for point in suspects],
                             Path(args.out).parent / "unchanged")
    found = {(claim[1], claim[2]) for claim in disproved}
    rare = [point for point in suspects if (patched_points[point], routed_points[point]) in found]
    print(f"eco_netlist: {len(suspects)} endpoints left unchanged by random values read other sources, "
          f"proved by SAT: {len(rare)} of them changed")
    changed = sorted(changed + rare)
    added_registers = sorted({name for name, pin in changed if name not in routed.instances and name != "<port>"})

    # Cut points and multiplexers are found by simulation and then proved one
    # by one; a claim that fails is barred and the patch is found again.
    def build(banned, banned_points):
        claims = []
        # Cones of the changed endpoints, cut where the layout has the value
        new_cells = {}
        inverted = {}
        net_map = {}

        def take(net):
            if net in net_map:
                return net_map[net]
            word = patched_values[net]
            driver = patched.driver.get(net)
            if driver and driver[0] in added_registers:
                net_map[net] = ("new", net)
                return net_map[net]
            if driver and driver[0] != "<port>" and patched.is_source(driver[0]) and driver[0] in routed.instances:
                # A register or macro of both: its own output pin in the layout
                old = routed.instances[driver[0]][1].get(driver[1])
                net_map[net] = ("old", old) if old else ("pin", f"{driver[0]}/{driver[1]}")
                return net_map[net]
            if driver and driver[0] == "<port>":
                net_map[net] = ("old", net)
                return net_map[net]
            if word in by_value and net not in banned:
                net_map[net] = ("old", by_value[word])
                claims.append(("match", net, by_value[word], True))
                return net_map[net]
            complement = FULL ^ word
            if complement in by_value and net not in banned:
                source = by_value[complement]
                claims.append(("match", net, source, False))
                inverted.setdefault(source, f"{args.prefix}_inv_{len(inverted)}")
                net_map[net] = ("new", f"{args.prefix}_invnet_{inverted[source]}")
                return net_map[net]
            if driver is None:
                sys.exit(f"eco_netlist: net {net} has no driver")
            net_map[net] = ("new", net)
            add_cell(driver[0])
            return net_map[net]

        def add_cell(name):
            if name in new_cells:
                return
            master, pins = patched.instances[name]
            new_cells[name] = None
            references = {}
            for pin, other in pins.items():
                if other is None:
                    continue
                if direction_of(cells[master], pin) == "output":
                    references[pin] = ("new", other)
                elif name in added_registers:
                    continue
                else:
                    references[pin] = take(other)
            new_cells[name] = (master, references)

        for name in added_registers:
            add_cell(name)
        # An endpoint that differs only while a select of one or two shallow nets
        # is high, and then takes another shallow net, keeps its routed logic
        # behind a multiplexer, so that its routed paths gain one gate and no
        # more. Shallow nets lie at most two gates after a register or port.
        depth = {}

        def depth_of(net):
            if net in depth:
                return depth[net]
            depth[net] = 99
            driver = patched.driver.get(net)
            if not driver or driver[0] == "<port>" or patched.is_source(driver[0]):
                depth[net] = 0
                return 0
            master, pins = patched.instances[driver[0]]
            inputs = [other for pin, other in pins.items()
                      if other is not None and direction_of(cells[master], pin) != "output"]
            depth[net] = 1 + max((depth_of(other) for other in inputs), default=0)
            return depth[net]

        def shallow_cone(net):
            seen, stack = set(), [net]
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                driver = patched.driver.get(current)
                if not driver or driver[0] == "<port>" or patched.is_source(driver[0]):
                    continue
                master, pins = patched.instances[driver[0]]
                for pin, other in pins.items():
                    if other is not None and direction_of(cells[master], pin) != "output":
                        stack.append(other)
            return sorted(item for item in seen if item != net and depth_of(item) <= 2 and item in patched_values)

        def signal(net, straight):
            return take(net) if straight else inverted_reference(net)

        def inverted_reference(net):
            name = f"{args.prefix}_rect_inv_{net}"
            if name not in new_cells:
                new_cells[name] = ("INVx1_ASAP7_75t_R", {"A": take(net), "Y": ("new", f"rect_{net}_n")})
            return ("new", f"rect_{net}_n")

        def select_reference(terms):
            if len(terms) == 1:
                return signal(*terms[0]), signal(terms[0][0], not terms[0][1])
            key = "_".join(f"{net}{int(straight)}" for net, straight in terms)
            name = f"{args.prefix}_rect_sel_{key}"
            if name not in new_cells:
                new_cells[name] = ("AND2x2_ASAP7_75t_R", {"A": signal(*terms[0]), "B": signal(*terms[1]),
                                                          "Y": ("new", f"rect_sel_{key}")})
                new_cells[name + "_n"] = ("INVx1_ASAP7_75t_R", {"A": ("new", f"rect_sel_{key}"),
                                                                 "Y": ("new", f"rect_sel_{key}_n")})
            return ("new", f"rect_sel_{key}"), ("new", f"rect_sel_{key}_n")

        def rectify(point):
            old_net = routed_points.get(point)
            if old_net is None or point[0] == "<port>" or point in banned_points:
                return None
            new_net = patched_points[point]
            new_word, old_word = patched_values[new_net], routed_values[old_net]
            difference = new_word ^ old_word
            candidates = shallow_cone(new_net)
            words = [(net, straight, patched_values[net] if straight else FULL ^ patched_values[net])
                     for net in candidates for straight in (True, False)]
            selects = [((net, straight),) for net, straight, _ in words]
            selects += [((first[0], first[1]), (second[0], second[1]))
                        for index, first in enumerate(words) for second in words[index + 2:]]
            for terms in selects:
                mask = FULL
                for net, straight in terms:
                    mask &= patched_values[net] if straight else FULL ^ patched_values[net]
                if weak(mask) or difference & (FULL ^ mask):
                    continue
                for net, straight, word in words:
                    if (word ^ new_word) & mask:
                        continue
                    chosen, other = select_reference(list(terms))
                    name = f"{args.prefix}_rect_{point[0]}_{point[1]}"
                    output = ("new", f"rect_{point[0]}_{point[1]}")
                    new_cells[name] = ("AO22x1_ASAP7_75t_R", {"A1": chosen, "A2": signal(net, straight), "B1": other,
                                                              "B2": ("old", old_net), "Y": output})
                    claims.append(("select", point, new_net, terms, (net, straight), old_net))
                    return output
            return None

        reconnect = []
        rectified = 0
        for point in changed:
            name, pin = point
            source = rectify(point)
            if source is None:
                source = take(patched_points[point])
            else:
                rectified += 1
            reconnect.append({"instance": name, "pin": pin, "net": source})

        return new_cells, inverted, reconnect, rectified, claims

    banned, banned_points = set(), set()
    for attempt in range(6):
        new_cells, inverted, reconnect, rectified, claims = build(banned, banned_points)
        failed = prove_claims(routed, patched, cells, claims, Path(args.out).parent / "claims")
        print(f"eco_netlist: attempt {attempt + 1}: {len(claims)} claims, {len(failed)} disproved")
        if not failed:
            break
        for claim in failed:
            if claim[0] == "match":
                banned.add(claim[1])
            else:
                banned_points.add(claim[1])
    else:
        sys.exit("eco_netlist: claims still fail after six attempts")

    # Routed gates left without a load
    dropped_loads = defaultdict(int)
    for point in changed:
        old_net = routed_points.get(point)
        if old_net is not None:
            dropped_loads[old_net] += 1
    removed = set()
    used = defaultdict(int)
    for entry in list(new_cells.values()) + [None]:
        if entry is None:
            continue
        for reference in entry[1].values():
            if reference and reference[0] == "old":
                used[reference[1]] += 1
    for source in inverted:
        used[source] += 1
    for item in reconnect:
        if item["net"][0] == "old":
            used[item["net"][1]] += 1
    stack = list(dropped_loads)
    remaining = {net: len(routed.loads.get(net, [])) - count for net, count in dropped_loads.items()}
    while stack:
        net = stack.pop()
        if remaining.get(net, 1) > 0 or used.get(net) or net in routed.ports:
            continue
        driver = routed.driver.get(net)
        if not driver or driver[0] == "<port>" or routed.is_source(driver[0]) or driver[0] in removed:
            continue
        removed.add(driver[0])
        master, pins = routed.instances[driver[0]]
        for pin, other in pins.items():
            if other is None or direction_of(cells[master], pin) == "output":
                continue
            remaining[other] = remaining.get(other, len(routed.loads.get(other, []))) - 1
            stack.append(other)

    # Added nets get plain names, since some come from register names.
    def plain(reference):
        kind, value = reference
        return (kind, re.sub(r"[^A-Za-z0-9_]", "_", value)) if kind == "new" else reference

    for name, entry in list(new_cells.items()):
        new_cells[name] = (entry[0], {pin: plain(ref) for pin, ref in entry[1].items()})
    for item in reconnect:
        item["net"] = plain(item["net"])

    patch = {
        "added_registers": added_registers,
        "changed_endpoints": [f"{name}/{pin}" for name, pin in changed],
        "cells": [{"name": f"{args.prefix}_{index}" if name not in added_registers else name,
                   "source": name, "master": master,
                   "pins": {pin: reference for pin, reference in pins.items() if reference is not None}}
                  for index, (name, (master, pins)) in enumerate(sorted(new_cells.items()))],
        "inverters": [{"name": name, "master": args.inverter, "input": source,
                       "output": f"{args.prefix}_invnet_{name}"} for source, name in sorted(inverted.items())],
        "reconnect": reconnect,
        "removed": sorted(removed),
    }
    check_patch(routed, patched, patch, compiled, routed_points, patched_points, changed)
    Path(args.out).write_text(json.dumps(patch, indent=1) + "\n")
    print(f"eco_netlist: {rectified} endpoints kept their routed logic behind a multiplexer")
    print(f"eco_netlist: {len(changed)} endpoints changed, {len(added_registers)} registers added, "
          f"{len(new_cells)} cells and {len(inverted)} inverters added, {len(removed)} routed cells removed")
    for point in changed:
        print(f"  changed {point[0]}/{point[1]}")


if __name__ == "__main__":
    main()
