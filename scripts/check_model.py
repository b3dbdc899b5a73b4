#!/usr/bin/env python3
# ============================================================================
# check_model.py       Liberty model of the block against flat timing
# ============================================================================

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import CheckError  # noqa: E402

# Nominal voltage and temperature of the kit's corners
CORNERS = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}

LATE_CHECKS = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
EARLY_CHECKS = ("hold_rising", "hold_falling", "removal_rising", "removal_falling")
CLOCKED_DELAYS = ("rising_edge", "falling_edge")


# ============================================================================
# Liberty reader
# ============================================================================

@dataclass
class Group:
    kind: str
    name: str
    attributes: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)

    def children(self, kind: str) -> list:
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text: str, path: Path):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise CheckError(f"{path}: unreadable text at offset {position}")
            return
        position = match.end()
        comment, string, symbol, _, word = match.groups()
        if comment is not None or match.group(4) is not None:
            continue
        if string is not None:
            yield string[1:-1]
        elif symbol is not None:
            yield symbol
        elif word is not None:
            yield word
        else:
            return


def read_liberty(path: Path) -> Group:
    """Groups and simple attributes; complex attributes such as values() are kept as lists."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing Liberty file {path}")
    stream = list(tokens(path.read_text(), path))
    index = 0

    def expect(symbol):
        nonlocal index
        if index >= len(stream) or stream[index] != symbol:
            found = stream[index] if index < len(stream) else "end of file"
            raise CheckError(f"{path}: expected '{symbol}', found '{found}'")
        index += 1

    def body(group):
        nonlocal index
        while index < len(stream) and stream[index] != "}":
            key = stream[index]
            index += 1
            if index >= len(stream):
                raise CheckError(f"{path}: file ends inside {group.kind}")
            if stream[index] == ":":
                index += 1
                group.attributes[key] = stream[index]
                index += 1
                expect(";")
            elif stream[index] == "(":
                index += 1
                arguments = []
                while stream[index] != ")":
                    if stream[index] != ",":
                        arguments.append(stream[index])
                    index += 1
                index += 1
                if index < len(stream) and stream[index] == "{":
                    index += 1
                    child = Group(key, arguments[0] if arguments else "")
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(key, arguments)
                    if index < len(stream) and stream[index] == ";":
                        index += 1
            else:
                raise CheckError(f"{path}: unparsed statement at '{key}'")

    if not stream or stream[0] != "library":
        raise CheckError(f"{path}: no library group")
    root = Group("file", "")
    body(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: expected one library group")
    return libraries[0]


# ============================================================================
# Tables of the timing sessions
# ============================================================================

def read_table(path: Path, header: list) -> list:
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing table {path}")
    rows = []
    found_header = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if not found_header:
            if fields != header:
                raise CheckError(f"{path}:{number}: unexpected header {line}")
            found_header = True
            continue
        if len(fields) != len(header):
            raise CheckError(f"{path}:{number}: unparsed line {line}")
        rows.append(dict(zip(header, fields)))
    if not found_header:
        raise CheckError(f"{path}: no header line")
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def read_ports(path: Path) -> list:
    rows = read_table(path, ["port", "direction", "late", "early"])
    for row in rows:
        if row["direction"] not in ("input", "output", "clock") or row["late"] not in "01" \
                or row["early"] not in "01":
            raise CheckError(f"{path}: unparsed row {row}")
    return rows


def read_slacks(path: Path) -> dict:
    slacks = {}
    for row in read_table(path, ["port", "direction", "check", "slack_ps", "endpoint"]):
        if row["check"] not in ("setup", "hold") or row["direction"] not in ("input", "output"):
            raise CheckError(f"{path}: unparsed row {row}")
        if row["slack_ps"] == "NA":
            value = None
        else:
            try:
                value = float(row["slack_ps"])
            except ValueError:
                raise CheckError(f"{path}: unparsed slack {row['slack_ps']}")
        slacks[(row["port"], row["check"])] = value
    return slacks


# ============================================================================
# Checks
# ============================================================================

def number(text: str, what: str) -> float:
    try:
        return float(text)
    except (TypeError, ValueError):
        raise CheckError(f"{what} is not a number: {text}")


def check_liberty(library: Group, design: str, mode: str, corner: str, ports: list) -> list:
    """Faults of the model's contents, as text."""
    faults = []
    wanted_name = f"{design}_{mode}_{corner}"
    if library.name != wanted_name:
        faults.append(f"library is {library.name}, expected {wanted_name}")
    voltage, temperature = CORNERS[corner]
    found_voltage = number(library.attributes.get("nom_voltage"), "nom_voltage")
    found_temperature = number(library.attributes.get("nom_temperature"), "nom_temperature")
    if abs(found_voltage - voltage) > 1e-3 or abs(found_temperature - temperature) > 1e-3:
        faults.append(f"library is at {found_voltage} V and {found_temperature} C, "
                      f"the {corner} corner is at {voltage} V and {temperature} C")

    cells = [cell for cell in library.children("cell") if cell.name == design]
    if len(cells) != 1:
        return faults + [f"no single cell {design}"]
    cell = cells[0]

    supplies = {pin.name: pin.attributes.get("pg_type") for pin in cell.children("pg_pin")}
    for supply, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        if supplies.get(supply) != kind:
            faults.append(f"supply pin {supply} missing or not {kind}")

    pins = {pin.name: pin for pin in cell.children("pin")}
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins[pin.name] = pin
    expected = {row["port"] for row in ports}
    for name in sorted(set(pins) - expected):
        faults.append(f"pin {name} is no port of the layout")
    for row in ports:
        name = row["port"]
        pin = pins.get(name)
        if pin is None:
            faults.append(f"port {name} has no pin")
            continue
        direction = "input" if row["direction"] == "clock" else row["direction"]
        if pin.attributes.get("direction") != direction:
            faults.append(f"pin {name} is not an {direction}")
        if "capacitance" not in pin.attributes:
            faults.append(f"pin {name} has no capacitance")
        if "max_transition" not in pin.attributes:
            faults.append(f"pin {name} has no max_transition")
        if direction == "output" and "max_capacitance" not in pin.attributes:
            faults.append(f"output {name} has no max_capacitance")
        kinds = {timing.attributes.get("timing_type") for timing in pin.children("timing")}
        if row["direction"] == "clock":
            if pin.attributes.get("clock") != "true":
                faults.append(f"clock {name} is not marked as a clock")
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if kind not in kinds:
                    faults.append(f"clock {name} has no {kind}")
            continue
        if direction == "input":
            if row["late"] == "1" and not kinds & set(LATE_CHECKS):
                faults.append(f"input {name} is timed late in the layout but has no setup arc")
            if row["early"] == "1" and not kinds & set(EARLY_CHECKS):
                faults.append(f"input {name} is timed early in the layout but has no hold arc")
        elif (row["late"] == "1" or row["early"] == "1") and not kinds & set(CLOCKED_DELAYS):
            faults.append(f"output {name} is timed in the layout but has no clock-to-output arc")
    return faults


def compare_slacks(flat: dict, model: dict, tolerance: float, constant: set = frozenset()) -> tuple:
    """Rows of (port, check, flat, model, difference, passed) and the faults."""
    rows = []
    faults = []
    timed_ports = {port for port, _ in set(flat) | set(model)}
    for port in sorted(constant - timed_ports):
        faults.append(f"{port}: held constant in this mode, but missing from both tables")
    for key in sorted(set(flat) | set(model)):
        port, check = key
        if key not in flat or key not in model:
            faults.append(f"{port} {check}: timed in one run only")
            continue
        flat_slack, model_slack = flat[key], model[key]
        if port in constant:
            # A port held by the mode's case analysis has no path in either run.
            passed = flat_slack is None and model_slack is None
            if not passed:
                faults.append(f"{port} {check}: held constant in this mode, but timed")
            rows.append((port, check, flat_slack, model_slack, None, passed))
            continue
        if flat_slack is None or model_slack is None:
            faults.append(f"{port} {check}: no path in the {'flat' if flat_slack is None else 'model'} run")
            rows.append((port, check, flat_slack, model_slack, None, False))
            continue
        difference = model_slack - flat_slack
        passed = abs(difference) <= tolerance
        if not passed:
            faults.append(f"{port} {check}: model {model_slack:.2f} ps against flat {flat_slack:.2f} ps")
        rows.append((port, check, flat_slack, model_slack, difference, passed))
    return rows, faults


def figure(value) -> str:
    return "-" if value is None else f"{value:.2f}"


def main() -> int:
    parser = argparse.ArgumentParser(
        description="Checks each mode and corner's Liberty model for the ports and arcs that the layout "
                    "times, and compares the port path slacks of the test top timed with the model and "
                    "flat with the block's netlist and parasitics.")
    parser.add_argument("--views", type=Path, required=True, help="folder of the models")
    parser.add_argument("--work", type=Path, help="folder of the timing tables; default VIEWS/model")
    parser.add_argument("--design", default="rseq")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps between model and flat slack")
    parser.add_argument("--constant", action="append", default=[], metavar="MODE:PORT",
                        help="a port that the mode holds constant, so that it has no path")
    args = parser.parse_args()
    constant = {}
    for entry in args.constant:
        mode, _, port = entry.partition(":")
        if not port:
            print(f"check_model: --constant needs MODE:PORT, got {entry}")
            return 2
        constant.setdefault(mode, set()).add(port)
    work = args.work or args.views / "model"

    every = True
    print(f"{'mode':<7} {'corner':<8} {'port':<16} {'check':<6} {'flat':>9} {'model':>9} {'diff':>7}  result")
    for mode in args.modes:
        for corner in args.corners:
            if corner not in CORNERS:
                print(f"check_model: unknown corner {corner}")
                return 2
            try:
                ports = read_ports(work / f"arcs_{mode}_{corner}.tsv")
                library = read_liberty(args.views / f"{args.design}_{mode}_{corner}.lib")
                flat = read_slacks(work / f"ports_{mode}_{corner}_flat.tsv")
                model = read_slacks(work / f"ports_{mode}_{corner}_model.tsv")
                faults = check_liberty(library, args.design, mode, corner, ports)
            except CheckError as error:
                print(f"check_model: {error}")
                return 2
            rows, slack_faults = compare_slacks(flat, model, args.tolerance, constant.get(mode, set()))
            for port, check, flat_slack, model_slack, difference, passed in rows:
                print(f"{mode:<7} {corner:<8} {port:<16} {check:<6} {figure(flat_slack):>9} "
                      f"{figure(model_slack):>9} {figure(difference):>7}  {'PASS' if passed else 'FAIL'}")
            faults += slack_faults
            for fault in faults[:20]:
                print(f"{mode} {corner}: {fault}")
            if len(faults) > 20:
                print(f"{mode} {corner}: and {len(faults) - 20} more faults")
            every = every and not faults
    print(f"limit: model and flat slack within {args.tolerance:.1f} ps; every timed port has its pin and arcs")
    print("check_model: PASS" if every else "check_model: FAIL")
    return 0 if every else 1


if __name__ == "__main__":
    sys.exit(main())
