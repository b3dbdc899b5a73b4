# ============================================================================
# kit_models.py        Cell models of every Vt for the simulator
# ============================================================================

import os
import re
from pathlib import Path

KIT_VERILOG = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"
VT_SUFFIXES = ("R", "L", "SL")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")

BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+)(.*?)^\s*end\1\b[^\n]*\n", re.S | re.M)


SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_R$")
STORAGE_OUTPUT = re.compile(r"\bbuf\s*\(\s*(QN?)\s*,")


def write_cell_models(target: Path, kit_verilog: Path = KIT_VERILOG) -> Path:
    """Write one file with every RVT model renamed for each Vt, and each UDP once.

    Flop and latch outputs get 1 ps of delay. Without specify blocks every
    cell switches in zero time, and a flop behind a deeper clock branch would
    then see its neighbour's new value within the same time step.
    """
    sources = sorted((kit_verilog / "stdcell").glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise FileNotFoundError(f"no cell models in {kit_verilog / 'stdcell'}")

    primitives = {}
    modules = {}
    for source in sources:
        text = source.read_text()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            else:
                modules.setdefault(name, match.group(0))
    if not modules:
        raise ValueError("cell models hold no module")

    lines = ["// Cell models of the kit, renamed for each Vt by tools/sim/kit_models.py",
             "`timescale 1ns/1ps"]
    lines += primitives.values()
    for suffix in VT_SUFFIXES:
        lines.append("`celldefine")
        for name, body in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                continue
            renamed = name[: -len("R")] + suffix
            if SEQUENTIAL.match(name):
                body = STORAGE_OUTPUT.sub(r"buf #(0.001) (\1,", body)
            lines.append(re.sub(rf"\b{name}\b", renamed, body, count=1))
        lines.append("`endcelldefine")

    # Physical-only cells carry no logic, so an empty module stands for each.
    for suffix in VT_SUFFIXES:
        for stem in ("TAPCELL_ASAP7_75t", "TAPCELL_WITH_FILLER_ASAP7_75t", "FILLER_ASAP7_75t",
                     "FILLERxp5_ASAP7_75t", "DECAPx1_ASAP7_75t", "DECAPx2_ASAP7_75t",
                     "DECAPx4_ASAP7_75t", "DECAPx6_ASAP7_75t", "DECAPx10_ASAP7_75t"):
            name = f"{stem}_{suffix}"
            if name not in modules:
                lines.append(f"module {name} ();\nendmodule")

    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("\n".join(lines) + "\n")
    return target


def macro_models(root: Path, kit_verilog: Path = KIT_VERILOG) -> list:
    """Behavioral models of the three SRAM macros."""
    models = [root / "macros/fakeram7_128x64.sv",
              kit_verilog / "fakeram_256x128.v",
              kit_verilog / "fakeram7_256x32.v"]
    for model in models:
        if not model.is_file():
            raise FileNotFoundError(f"missing macro model {model}")
    return models
