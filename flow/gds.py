#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds.py  GDS of the routed block, merged with the cell layouts
# ------------------------------------------------------------------------------

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db


def lefdef_layer_map(technology: Path) -> str:
    """The layer map of the technology file's LEF/DEF reader."""
    root = ElementTree.parse(technology).getroot()
    found = root.find("./reader-options/lefdef/layer-map")
    if found is None or not found.text:
        sys.exit(f"gds: no LEF/DEF layer map in {technology}")
    return found.text


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--technology", type=Path, required=True, help="KLayout .lyt")
    parser.add_argument("--lef", type=Path, action="append", required=True)
    parser.add_argument("--gds", type=Path, action="append", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells without layout")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # ==========================================================================
    # Routed block
    # ==========================================================================

    # LEF files are given by absolute path, since the technology file's own
    # paths count from the DEF's folder and lose the vias elsewhere.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = ""
    config.layer_map = db.LayerMap.from_string(lefdef_layer_map(args.technology).replace("layer_map(", "").rstrip(")").replace("';'", "\n").strip("'"))
    config.read_lef_with_def = False
    config.lef_files = [str(path.resolve()) for path in args.lef]
    config.produce_cell_outlines = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.top_cell()

    # ==========================================================================
    # Cell layouts
    # ==========================================================================

    # The cells that the DEF placed are LEF views; each is replaced by its
    # layout, and stays an instance.
    macros = set()
    for lef in args.lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read_text(), flags=re.M))
    placed = {layout.cell(index).name for index in top.each_child_cell()} & macros
    for gds in args.gds:
        library = db.Layout()
        library.read(str(gds))
        for cell in library.each_cell():
            if cell.name not in placed:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            placed.discard(cell.name)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = sorted(name for name in placed if not (allowed and allowed.match(name)))
    if missing:
        print(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")
        return 1
    for name in sorted(placed):
        print(f"gds: {name} kept as its LEF view, without a layout")

    # No dates in the stream, so that the same layout gives the same checksum
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(str(args.out), save)
    print(f"gds: wrote {args.out} ({layout.cells()} cells, top {top.name})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
