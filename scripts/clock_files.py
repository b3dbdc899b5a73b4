# ============================================================================
# clock_files.py       Arrival, port-register and skew-schedule tables
# ============================================================================

import fnmatch
import os
import re
import subprocess
from dataclasses import dataclass
from pathlib import Path

from layout_files import CheckError, plain_name

SCRIPTS = Path(__file__).resolve().parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
MACROS = ("fakeram7_128x64", "fakeram_256x128", "fakeram7_256x32")


@dataclass
class Sink:
    instance: str
    pin: str
    kind: str
    master: str
    arrival: float = None
    gates: int = 0
    nearest_gate: str = "-"


@dataclass
class Group:
    name: str
    patterns: list
    intent: float
    reason: str


def read_arrivals(path: Path) -> list:
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing arrival table {path}")
    sinks = []
    header = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != ["instance", "pin", "kind", "master", "arrival_ps", "gates", "nearest_gate"]:
                raise CheckError(f"{path}:{number}: unexpected header {line}")
            header = fields
            continue
        if len(fields) != 7 or fields[2] not in ("register", "macro") or not fields[5].isdigit():
            raise CheckError(f"{path}:{number}: unparsed line {line}")
        if fields[4] == "NA":
            arrival = None
        else:
            try:
                arrival = float(fields[4])
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed arrival {fields[4]}")
        sinks.append(Sink(plain_name(fields[0]), fields[1], fields[2], fields[3], arrival, int(fields[5]),
                          plain_name(fields[6])))
    if header is None:
        raise CheckError(f"{path}: no header line")
    if not sinks:
        raise CheckError(f"{path}: no sink")
    return sinks


def read_port_registers(path: Path, max_levels: int = None) -> dict:
    """Instance to the ports it faces, within a number of logic levels if given."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing port-register table {path}")
    registers = {}
    header = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != ["instance", "port", "direction", "levels"]:
                raise CheckError(f"{path}:{number}: unexpected header {line}")
            header = fields
            continue
        if len(fields) != 4 or fields[2] not in ("input", "output") or not fields[3].isdigit():
            raise CheckError(f"{path}:{number}: unparsed line {line}")
        if max_levels is None or int(fields[3]) <= max_levels:
            registers.setdefault(plain_name(fields[0]), []).append(fields[1])
    if header is None:
        raise CheckError(f"{path}: no header line")
    return registers


def read_schedule(path: Path) -> list:
    """Groups of the skew schedule: name, instance patterns, intended offset in ps, reason."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing skew schedule {path}")
    groups = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if fields[0] == "group":
            continue
        if len(fields) != 4 or not fields[1] or not fields[3]:
            raise CheckError(f"{path}:{number}: expected group, pattern, offset and reason: {line}")
        try:
            intent = float(fields[2])
        except ValueError:
            raise CheckError(f"{path}:{number}: offset is not a number: {fields[2]}")
        patterns = [plain_name(pattern) for pattern in fields[1].split()]
        groups.append(Group(fields[0], patterns, intent, fields[3]))
    if not groups:
        raise CheckError(f"{path}: no group")
    return groups


def in_group(instance: str, group: Group) -> bool:
    return any(fnmatch.fnmatchcase(instance, pattern) for pattern in group.patterns)


def kit_views() -> tuple:
    """Technology, cell and macro LEFs, and the slow Liberty of every Vt and macro."""
    lefs = [KIT / "lef/asap7_tech_1x_201209.lef"]
    lefs += [KIT / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [KIT / f"lef/{macro}.lef" for macro in MACROS]
    libs = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA"):
            found = sorted((KIT / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib.gz"))
            if not found:
                raise CheckError(f"no {group} {vt} slow Liberty in {KIT / 'lib/NLDM'}")
            libs.append(found[0])
        libs.append(KIT / f"lib/NLDM/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    libs += [KIT / f"lib/NLDM/{macro}.lib" for macro in MACROS]
    for path in lefs + libs:
        if not path.is_file():
            raise CheckError(f"missing kit view {path}")
    return lefs, libs


def run_clock_report(layout: Path, sdc: Path, out_dir: Path, spef: Path = None, clock: str = "core_clk",
                     lefs: list = None, libs: list = None, skip_ports: str = "", threads: int = 2,
                     timeout: int = 1800) -> tuple:
    """Run clock_report.tcl in openroad and return the two tables it writes."""
    default_lefs, default_libs = kit_views()
    out_dir.mkdir(parents=True, exist_ok=True)
    for stale in ("arrivals.tsv", "port_registers.tsv"):
        (out_dir / stale).unlink(missing_ok=True)
    for path in [layout, sdc] + ([spef] if spef else []):
        if not Path(path).is_file():
            raise CheckError(f"missing input {path}")
    environment = dict(os.environ)
    environment.update({
        "CLOCK_REPORT_LEFS": " ".join(str(path) for path in (lefs or default_lefs)),
        "CLOCK_REPORT_LIBS": " ".join(str(path) for path in (libs or default_libs)),
        "CLOCK_REPORT_SDC": str(sdc),
        "CLOCK_REPORT_SPEF": str(spef or ""),
        "CLOCK_REPORT_CLOCK": clock,
        "CLOCK_REPORT_SKIP_PORTS": skip_ports,
        "CLOCK_REPORT_OUT": str(out_dir),
        "CLOCK_REPORT_DEF": str(layout) if str(layout).endswith(".def") else "",
        "CLOCK_REPORT_ODB": str(layout) if str(layout).endswith(".odb") else "",
    })
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
               str(SCRIPTS / "clock_report.tcl")]
    log_path = out_dir / "clock_report.log"
    try:
        with log_path.open("w") as log:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                 timeout=timeout)
    except FileNotFoundError:
        raise CheckError("openroad not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"clock report passed its {timeout} s limit, see {log_path}")
    log_text = log_path.read_text()
    if run.returncode != 0 or re.search(r"^(Error|\[ERROR)", log_text, re.M):
        tail = "\n".join(log_text.splitlines()[-5:])
        raise CheckError(f"clock report failed (exit {run.returncode}), see {log_path}\n{tail}")
    return out_dir / "arrivals.tsv", out_dir / "port_registers.tsv"
