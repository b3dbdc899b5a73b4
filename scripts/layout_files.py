# ============================================================================
# layout_files.py      DEF, LEF and netlist readers for the checks
# ============================================================================

import re
from dataclasses import dataclass
from pathlib import Path

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(SL|R|L)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(SL|R|L)$")
VT_NAMES = {"SL": "SLVT", "R": "RVT", "L": "LVT"}


class CheckError(Exception):
    """An input that cannot be read; the check fails."""


# ============================================================================
# Result table
# ============================================================================

def print_table(rows: list) -> bool:
    """Print rows of (check, figure, limit, passed) and return whether all pass."""
    print(f"{'check':<46} {'figure':>12} {'limit':>12}  result")
    every = True
    for check, figure, limit, passed in rows:
        every = every and passed
        print(f"{check:<46} {figure:>12} {limit:>12}  {'PASS' if passed else 'FAIL'}")
    return every


# ============================================================================
# Instance names
# ============================================================================

def plain_name(name: str) -> str:
    """Name with escapes removed and '/' as the only hierarchy separator."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    name = re.sub(r"\\(.)", r"\1", name)
    return name.replace(".", "/")


def leaf_name(name: str) -> str:
    return plain_name(name).rsplit("/", 1)[-1]


def vt_of(master: str):
    match = KIT_CELL.match(master)
    return VT_NAMES[match.group(1)] if match else None


# ============================================================================
# DEF
# ============================================================================

@dataclass
class Component:
    name: str
    master: str
    status: str
    x: int
    y: int
    orient: str


@dataclass
class Row:
    name: str
    x: int
    y: int
    orient: str
    count: int
    step: int


@dataclass
class Def:
    units: int
    components: list
    rows: list
    die: tuple


COMPONENT = re.compile(
    r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;")


def read_def(path: Path) -> Def:
    """Read UNITS, DIEAREA, ROWs and COMPONENTS; any malformed entry is an error."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing DEF {path}")
    units = None
    die = None
    rows = []
    components = []
    declared = None
    in_components = False
    statement = ""
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if in_components:
                if text.startswith("END COMPONENTS"):
                    if statement.strip():
                        raise CheckError(f"{path}:{number}: unterminated component entry")
                    in_components = False
                    continue
                statement += " " + text
                if not text.endswith(";"):
                    continue
                entry = statement.strip()[:-1].strip()
                statement = ""
                match = COMPONENT.match(entry)
                if not match:
                    raise CheckError(f"{path}:{number}: unparsed component entry: {entry[:80]}")
                name, master, rest = match.groups()
                placed = PLACEMENT.search(rest)
                if placed:
                    status, x, y, orient = placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4)
                elif "UNPLACED" in rest or not rest.strip() or "+" in rest:
                    status, x, y, orient = "UNPLACED", 0, 0, "N"
                else:
                    raise CheckError(f"{path}:{number}: unparsed component entry: {entry[:80]}")
                components.append(Component(name, master, status, x, y, orient))
                continue
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(points) < 4:
                    raise CheckError(f"{path}:{number}: unparsed DIEAREA")
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif text.startswith("ROW "):
                match = ROW.match(text)
                if not match:
                    raise CheckError(f"{path}:{number}: unparsed ROW: {text[:80]}")
                count = int(match.group(6)) * int(match.group(7))
                step = int(match.group(8) or 0)
                rows.append(Row(match.group(1), int(match.group(3)), int(match.group(4)),
                                match.group(5), count, step))
            elif text.startswith("COMPONENTS"):
                found = re.match(r"^COMPONENTS\s+(\d+)\s*;", text)
                if not found:
                    raise CheckError(f"{path}:{number}: unparsed COMPONENTS header")
                declared = int(found.group(1))
                in_components = True
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    if declared is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    if in_components:
        raise CheckError(f"{path}: COMPONENTS section not closed")
    if len(components) != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared} entries, {len(components)} read")
    return Def(units, components, rows, die)


# ============================================================================
# LEF
# ============================================================================

@dataclass
class Macro:
    name: str
    cell_class: str
    width: float
    height: float
    pins: dict


def read_lef(paths: list) -> dict:
    """MACRO name to class and SIZE, from every LEF given."""
    macros = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise CheckError(f"missing LEF {path}")
        name = None
        cell_class = ""
        size = None
        pins = {}
        pin = None
        for number, line in enumerate(path.open(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                name, cell_class, size, pins, pin = words[1], "", None, {}, None
            elif name and words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                pins[pin] = ""
            elif name and pin and words[0] == "DIRECTION" and len(words) >= 2:
                pins[pin] = words[1].lower()
            elif name and words[0] == "CLASS" and not cell_class:
                cell_class = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE":
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise CheckError(f"{path}:{number}: unparsed SIZE: {line.strip()}")
            elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                if size is None:
                    raise CheckError(f"{path}: MACRO {name} has no SIZE")
                macros[name] = Macro(name, cell_class, size[0], size[1], pins)
                name = None
        if name is not None:
            raise CheckError(f"{path}: MACRO {name} not closed")
    if not macros:
        raise CheckError("no MACRO read from the LEF files")
    return macros


# ============================================================================
# Verilog netlist
# ============================================================================

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "assign", "supply0",
                "supply1", "tri", "parameter", "localparam", "defparam", "tri0", "tri1", "wand", "wor"}
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(", re.S)


def read_netlist(path: Path) -> dict:
    """Module name to its list of (master, instance) pairs."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing netlist {path}")
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    bodies = re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S)
    if not bodies:
        raise CheckError(f"{path}: no module")
    for name, body in bodies:
        header_end = body.find(";")
        if header_end < 0:
            raise CheckError(f"{path}: module {name} has no header")
        instances = []
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in DECLARATIONS:
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise CheckError(f"{path}: module {name}: unparsed statement: {statement[:80]}")
            instances.append((match.group(1), match.group(3).strip()))
        modules[name.lstrip("\\")] = instances
    return modules


def flatten_netlist(modules: dict, top: str = None) -> list:
    """Leaf (master, path) pairs below the top, which is the one module nobody instantiates."""
    if top is None:
        used = {master for instances in modules.values() for master, _ in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise CheckError(f"netlist has {len(tops)} top modules: {' '.join(tops[:5])}")
        top = tops[0]
    leaves = []

    def walk(module, prefix):
        for master, instance in modules[module]:
            path = f"{prefix}{plain_name(instance)}"
            if master in modules:
                walk(master, path + "/")
            else:
                leaves.append((master, path))

    walk(top, "")
    return leaves
