#!/usr/bin/env python3
# ============================================================================
# check_views.py       hand-off views against the final layout
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import (CheckError, PHYSICAL_ONLY, flatten_netlist, plain_name,  # noqa: E402
                          print_table, read_def, read_netlist)


@dataclass
class Pin:
    direction: str = ""
    use: str = "signal"
    shapes: set = field(default_factory=set)


def listed(names, limit=5) -> str:
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return " ".join(names[:limit]) + more


# ============================================================================
# DEF pins
# ============================================================================

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_def_pins(path: Path):
    """Design name and pins of a DEF, each pin with its absolute shapes in database units."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing DEF {path}")
    design = None
    pins = {}
    declared = None
    statement = ""
    in_pins = False
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not in_pins:
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("PINS "):
                    found = re.match(r"^PINS\s+(\d+)\s*;", text)
                    if not found:
                        raise CheckError(f"{path}:{number}: unparsed PINS header")
                    declared = int(found.group(1))
                    in_pins = True
                continue
            if text.startswith("END PINS"):
                if statement.strip():
                    raise CheckError(f"{path}:{number}: unterminated pin entry")
                break
            statement += " " + text
            if not text.endswith(";"):
                continue
            pins.update([def_pin(statement, path, number)])
            statement = ""
    if design is None:
        raise CheckError(f"{path}: no DESIGN statement")
    if declared is None:
        raise CheckError(f"{path}: no PINS section")
    if len(pins) != declared:
        raise CheckError(f"{path}: PINS declares {declared} entries, {len(pins)} read")
    return design, pins


def def_pin(statement: str, path: Path, number: int):
    words = statement.strip()[:-1].split("+")
    head = words[0].split()
    if len(head) != 2 or head[0] != "-":
        raise CheckError(f"{path}:{number}: unparsed pin entry: {statement.strip()[:80]}")
    name = plain_name(head[1]).replace("/", ".")
    pin = Pin()
    shapes = []
    places = []
    for word in words[1:]:
        parts = word.split()
        if not parts:
            continue
        if parts[0] == "DIRECTION":
            pin.direction = parts[1].lower()
        elif parts[0] == "USE":
            pin.use = parts[1].lower()
        elif parts[0] == "LAYER":
            numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(parts[2:]))]
            if len(numbers) != 4:
                raise CheckError(f"{path}:{number}: pin {name}: unparsed LAYER shape")
            shapes.append((parts[1], numbers))
        elif parts[0] in ("PLACED", "FIXED", "COVER"):
            found = re.match(r"^\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)$", " ".join(parts[1:]))
            if not found or found.group(3) not in ORIENTATIONS:
                raise CheckError(f"{path}:{number}: pin {name}: unparsed placement")
            places.append((int(found.group(1)), int(found.group(2)), found.group(3)))
        elif parts[0] in ("NET", "SPECIAL", "PORT"):
            continue
        else:
            raise CheckError(f"{path}:{number}: pin {name}: unknown keyword {parts[0]}")
    if len(places) != 1:
        raise CheckError(f"{path}:{number}: pin {name} has {len(places)} placements, one expected")
    x, y, orient = places[0]
    turn = ORIENTATIONS[orient]
    for layer, (x1, y1, x2, y2) in shapes:
        (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
        pin.shapes.add((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return name, pin


# ============================================================================
# Abstract LEF
# ============================================================================

@dataclass
class Abstract:
    name: str
    cell_class: str
    size: tuple
    origin: tuple
    pins: dict


def read_abstract(path: Path, units: int) -> Abstract:
    """The one MACRO of an abstract LEF, its pin shapes in database units of the DEF."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing LEF {path}")
    macros = []
    name = pin = layer = None
    in_port = in_obs = False
    for number, line in enumerate(path.open(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            name = words[1]
            macros.append(Abstract(name, "", None, (0.0, 0.0), {}))
        elif name is None:
            continue
        elif key == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif key == "OBS":
            in_obs = True
        elif in_obs:
            if key == "END":
                in_obs = False
        elif key == "PIN":
            pin = plain_name(words[1]).replace("/", ".")
            macros[-1].pins[pin] = Pin()
        elif key == "CLASS" and pin is None:
            macros[-1].cell_class = " ".join(words[1:])
        elif key == "SIZE":
            try:
                macros[-1].size = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: unparsed SIZE")
        elif key == "ORIGIN":
            macros[-1].origin = (float(words[1]), float(words[2]))
        elif pin is not None:
            if key == "DIRECTION":
                macros[-1].pins[pin].direction = words[1].lower()
            elif key == "USE":
                macros[-1].pins[pin].use = words[1].lower()
            elif key == "PORT":
                in_port = True
            elif key == "LAYER" and in_port:
                layer = words[1]
            elif key == "RECT" and in_port:
                try:
                    x1, y1, x2, y2 = (round(float(value) * units) for value in words[-4:])
                except ValueError:
                    raise CheckError(f"{path}:{number}: unparsed RECT")
                macros[-1].pins[pin].shapes.add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif key == "END" and in_port:
                in_port = False
            elif key == "END" and len(words) > 1 and plain_name(words[1]).replace("/", ".") == pin:
                pin = None
    if name is not None:
        raise CheckError(f"{path}: MACRO {name} not closed")
    if len(macros) != 1:
        raise CheckError(f"{path}: {len(macros)} MACROs, one expected")
    if macros[0].size is None:
        raise CheckError(f"{path}: MACRO {macros[0].name} has no SIZE")
    return macros[0]


def check_lef(args) -> list:
    layout = read_def(args.def_file)
    design, def_pins = read_def_pins(args.def_file)
    abstract = read_abstract(args.lef, layout.units)
    if layout.die is None:
        raise CheckError(f"{args.def_file}: no DIEAREA")
    units = layout.units
    die_width = (layout.die[2] - layout.die[0]) / units
    die_height = (layout.die[3] - layout.die[1]) / units

    rows = [("macro name is the DEF's design", abstract.name, design, abstract.name == design),
            ("macro class", abstract.cell_class, "BLOCK", abstract.cell_class == "BLOCK"),
            ("width (um)", f"{abstract.size[0]:.3f}", f"{die_width:.3f}",
             abs(abstract.size[0] - die_width) < 0.5 / units),
            ("height (um)", f"{abstract.size[1]:.3f}", f"{die_height:.3f}",
             abs(abstract.size[1] - die_height) < 0.5 / units)]
    # The abstract counts from its origin, the DEF from the die's corner.
    shift_x = round(abstract.origin[0] * units) + layout.die[0]
    shift_y = round(abstract.origin[1] * units) + layout.die[1]

    missing = set(def_pins) - set(abstract.pins)
    extra = set(abstract.pins) - set(def_pins)
    rows.append(("DEF pins missing from the LEF", str(len(missing)), "0", not missing))
    rows.append(("LEF pins not in the DEF", str(len(extra)), "0", not extra))
    for label, names in (("missing", missing), ("extra", extra)):
        if names:
            print(f"{label}: {listed(names)}")

    direction = [name for name in set(def_pins) & set(abstract.pins)
                 if (def_pins[name].direction, def_pins[name].use) !=
                    (abstract.pins[name].direction, abstract.pins[name].use)]
    rows.append(("pins of another direction or use", str(len(direction)), "0", not direction))
    if direction:
        print(f"direction or use: {listed(direction)}")

    moved = []
    for name in set(def_pins) & set(abstract.pins):
        placed = {(layer, x1 - shift_x, y1 - shift_y, x2 - shift_x, y2 - shift_y)
                  for layer, x1, y1, x2, y2 in def_pins[name].shapes}
        if placed != abstract.pins[name].shapes:
            moved.append(name)
    rows.append(("pins whose shapes differ", str(len(moved)), "0", not moved))
    if moved:
        print(f"shapes differ: {listed(moved)}")
    print(f"pins: {len(def_pins)} in the DEF, {len(abstract.pins)} in the LEF")
    return rows


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(path: Path):
    """Nested groups of a Liberty file as (kind, name, attributes, children)."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing Liberty file {path}")
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}: unbalanced closing brace")
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] != ";":
                if tokens[end] in "{}":
                    raise CheckError(f"{path}: attribute {token} not ended by ';'")
                end += 1
            stack[-1][2][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            arguments = " ".join(value.strip('"') for value in tokens[position + 2:end] if value != ",")
            after = tokens[end + 1] if end + 1 < len(tokens) else ""
            if after == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = end + 2
            else:
                position = end + 2 if after == ";" else end + 1
        elif token == ";":
            position += 1
        else:
            raise CheckError(f"{path}: unparsed Liberty text near '{token}'")
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups not closed")
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups, one expected")
    return libraries[0]


def liberty_pins(path: Path):
    """Cell name, its signal pins with directions, and its supply pins."""
    library = liberty_groups(path)
    types = {}
    for group in library[3]:
        if group[0] == "type":
            try:
                types[group[1]] = (int(group[2]["bit_from"]), int(group[2]["bit_to"]))
            except (KeyError, ValueError):
                raise CheckError(f"{path}: type {group[1]} without bit_from and bit_to")
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, one expected")
    cell = cells[0]
    pins = {}
    supplies = set()
    for group in cell[3]:
        if group[0] == "pg_pin":
            supplies.add(group[1])
        elif group[0] == "pin":
            pins[group[1]] = group[2].get("direction", "")
        elif group[0] == "bus":
            kind = group[2].get("bus_type")
            if kind not in types:
                raise CheckError(f"{path}: bus {group[1]} of unknown type {kind}")
            low, high = sorted(types[kind])
            for bit in range(low, high + 1):
                pins[f"{group[1]}[{bit}]"] = group[2].get("direction", "")
            for member in group[3]:
                if member[0] == "pin":
                    if member[1] not in pins:
                        raise CheckError(f"{path}: pin {member[1]} lies outside bus {group[1]}")
                    pins[member[1]] = member[2].get("direction", pins[member[1]])
    return cell[1], pins, supplies


PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.S)


def netlist_ports(path: Path):
    """Top module name and its ports with directions, bit by bit."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing netlist {path}")
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = read_netlist(path)
    used = {master for instances in modules.values() for master, _ in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"{path}: {len(tops)} top modules")
    top = tops[0]
    body = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    ports = {}
    for statement in body.group(1).split(";"):
        found = PORT.match(statement)
        if not found:
            continue
        direction, high, low, names = found.groups()
        for name in (word.strip().lstrip("\\") for word in names.split(",")):
            if high is None:
                ports[name] = direction
            else:
                first, last = sorted((int(high), int(low)))
                for bit in range(first, last + 1):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise CheckError(f"{path}: module {top} has no ports")
    return top, ports


def check_liberty(args) -> list:
    top, ports = netlist_ports(args.netlist)
    rows = []
    for path in args.lib:
        cell, pins, supplies = liberty_pins(path)
        label = Path(path).name
        missing = set(ports) - set(pins) - supplies
        extra = set(pins) - set(ports)
        turned = [name for name in set(ports) & set(pins) if ports[name] != pins[name]]
        rows += [(f"{label}: cell is the netlist's top", cell, top, cell == top),
                 (f"{label}: ports without a pin", str(len(missing)), "0", not missing),
                 (f"{label}: pins without a port", str(len(extra)), "0", not extra),
                 (f"{label}: pins of another direction", str(len(turned)), "0", not turned)]
        for text, names in (("no pin", missing), ("no port", extra), ("direction", turned)):
            if names:
                print(f"{label}: {text}: {listed(names)}")
        print(f"{label}: {len(pins)} signal pins, supplies {' '.join(sorted(supplies)) or 'none'}")
    print(f"{args.netlist}: module {top}, {len(ports)} port bits")
    return rows


# ============================================================================
# GDS
# ============================================================================

def check_gds(args) -> list:
    try:
        import klayout.db as db
    except ImportError:
        raise CheckError("the klayout module is not found; run with $PYTHON_EXE")
    if not Path(args.gds).is_file():
        raise CheckError(f"missing layout {args.gds}")
    abstract = read_abstract(args.lef, 1000)
    layout = db.Layout()
    try:
        layout.read(str(args.gds))
    except RuntimeError as error:
        raise CheckError(f"{args.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    rows = [("top cells", str(len(tops)), "1", len(tops) == 1)]
    if len(tops) != 1:
        print(f"top cells: {listed(tops)}")
        return rows
    top = layout.top_cell()
    box = top.dbbox()
    left, bottom = (-value or 0.0 for value in abstract.origin)
    right, upper = left + abstract.size[0], bottom + abstract.size[1]
    tolerance = layout.dbu / 2
    rows += [("top cell is the LEF macro", top.name, abstract.name, top.name == abstract.name),
             ("box left (um)", f"{box.left:.3f}", f"{left:.3f}", abs(box.left - left) < tolerance),
             ("box bottom (um)", f"{box.bottom:.3f}", f"{bottom:.3f}", abs(box.bottom - bottom) < tolerance),
             ("box right (um)", f"{box.right:.3f}", f"{right:.3f}", abs(box.right - right) < tolerance),
             ("box top (um)", f"{box.top:.3f}", f"{upper:.3f}", abs(box.top - upper) < tolerance)]
    return rows


# ============================================================================
# Netlist against the DEF
# ============================================================================

def check_netlist(args) -> list:
    layout = read_def(args.def_file)
    design, def_pins = read_def_pins(args.def_file)
    placed = Counter()
    for component in layout.components:
        placed[plain_name(component.name)] = component.master
    if len(placed) != len(layout.components):
        raise CheckError(f"{args.def_file}: component names repeat")
    physical = {name for name, master in placed.items() if PHYSICAL_ONLY.match(master)}

    rows = []
    for path, with_physical in ((args.netlist, True), (args.logical, False)):
        if path is None:
            continue
        label = Path(path).name
        leaves = flatten_netlist(read_netlist(path))
        cells = {}
        for master, name in leaves:
            if name in cells:
                raise CheckError(f"{path}: instance {name} repeats")
            cells[name] = master
        expected = set(placed) if with_physical else set(placed) - physical
        missing = expected - set(cells)
        extra = set(cells) - expected
        swapped = [name for name in expected & set(cells) if cells[name] != placed[name]]
        top, ports = netlist_ports(path)
        pin_names = {name for name, pin in def_pins.items()
                     if with_physical or pin.use not in ("power", "ground")}
        rows += [(f"{label}: module is the DEF's design", top, design, top == design),
                 (f"{label}: DEF instances missing", str(len(missing)), "0", not missing),
                 (f"{label}: instances not in the DEF", str(len(extra)), "0", not extra),
                 (f"{label}: instances of another master", str(len(swapped)), "0", not swapped),
                 (f"{label}: ports unlike the DEF pins", str(len(set(ports) ^ pin_names)), "0",
                  set(ports) == pin_names)]
        for text, names in (("missing", missing), ("extra", extra), ("other master", swapped),
                            ("port or pin alone", set(ports) ^ pin_names)):
            if names:
                print(f"{label}: {text}: {listed(names)}")
        print(f"{label}: {len(cells)} instances against {len(expected)} in the DEF")
    if not rows:
        raise CheckError("no netlist given")
    return rows


# ============================================================================
# Outline
# ============================================================================

def die_polygon(path: Path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing DEF {path}")
    units = None
    with path.open() as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", text)]
                if units is None:
                    raise CheckError(f"{path}: DIEAREA before UNITS")
                return units, list(zip(points[0::2], points[1::2]))
            elif text.startswith("COMPONENTS"):
                break
    raise CheckError(f"{path}: no DIEAREA")


def check_outline(args) -> list:
    units, points = die_polygon(args.def_file)
    if len(points) == 2:
        points = [points[0], (points[1][0], points[0][1]), points[1], (points[0][0], points[1][1])]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    rectangle = len(points) == 4 and len(xs) == 2 and len(ys) == 2
    width = (xs[-1] - xs[0]) / units
    height = (ys[-1] - ys[0]) / units
    aspect = height / width if width else 0.0
    print(f"die {width:.3f} x {height:.3f} um, {len(points)} corners")
    return [("die is a rectangle", "yes" if rectangle else "no", "yes", rectangle),
            ("height over width", f"{aspect:.4f}", f"{args.aspect} +/- {args.tolerance}",
             abs(aspect - args.aspect) <= args.tolerance)]


# ============================================================================
# Command line
# ============================================================================

def main() -> int:
    parser = argparse.ArgumentParser(description="Check a hand-off view against the final layout.")
    views = parser.add_subparsers(dest="view", required=True)

    lef = views.add_parser("lef", help="abstract size and pins against the final DEF")
    lef.add_argument("--lef", type=Path, required=True)
    lef.add_argument("--def", dest="def_file", type=Path, required=True)
    lef.set_defaults(check=check_lef)

    liberty = views.add_parser("liberty", help="timing model pins against the netlist's ports")
    liberty.add_argument("--lib", type=Path, action="append", required=True)
    liberty.add_argument("--netlist", type=Path, required=True)
    liberty.set_defaults(check=check_liberty)

    gds = views.add_parser("gds", help="top cell and box of the layout against the abstract")
    gds.add_argument("--gds", type=Path, required=True)
    gds.add_argument("--lef", type=Path, required=True)
    gds.set_defaults(check=check_gds)

    netlist = views.add_parser("netlist", help="netlists against the DEF's instances and pins")
    netlist.add_argument("--def", dest="def_file", type=Path, required=True)
    netlist.add_argument("--netlist", type=Path, help="netlist with the physical-only cells")
    netlist.add_argument("--logical", type=Path, help="netlist without the physical-only cells")
    netlist.set_defaults(check=check_netlist)

    outline = views.add_parser("outline", help="die outline against the height-to-width goal")
    outline.add_argument("--def", dest="def_file", type=Path, required=True)
    outline.add_argument("--aspect", type=float, default=1.3)
    outline.add_argument("--tolerance", type=float, default=0.01)
    outline.set_defaults(check=check_outline)

    args = parser.parse_args()
    try:
        rows = args.check(args)
    except CheckError as error:
        print(f"check_views {args.view}: {error}")
        return 2
    return 0 if print_table(rows) else 1


if __name__ == "__main__":
    sys.exit(main())
