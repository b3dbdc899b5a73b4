#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py  placed design against the floorplan and scan targets
# ------------------------------------------------------------------------------
"""Hold a placed DEF, the scan chain list and the flow settings to the targets.

Exits with 1 and one line per miss when any target is missed.
"""

import argparse
import glob
import os
import re
import sys

UTILIZATION_TOLERANCE = 3.0
ASPECT_TOLERANCE = 0.01
CHAIN_SPREAD = 0.02
FLUSH = 0.1

PIN_SIDES = [
    (r"^fab\d+_", "west"),
    (r"^eg_", "east"),
    (r"^(apb_|core_clk$|pclk$|scan_clk$|core_rst_n$|presetn$|scan_mode$|scan_en$)", "south"),
    (r"^scan_(in|out)\[", "north"),
]

# DEF names of the orientations that the floorplan uses
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match[1]] = match[2]
    return settings


def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "lef", "*.lef")):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "units": 1000.0}
    with open(path) as handle:
        text = handle.read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count * step))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"check_floorplan: {path} has no COMPONENTS section")
    for entry in section[1].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x), int(y), orient)
        elif entry.strip().startswith("-"):
            sys.exit(f"check_floorplan: unplaced or unread component: {entry.strip()[:80]}")
    design["blockages"] = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section[1]):
            design["blockages"].append(tuple(int(value) for value in match.groups()))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"check_floorplan: {path} has no PINS section")
    for entry in section[1].split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not layer or not place:
            sys.exit(f"check_floorplan: pin {name[1]} has no layer or place")
        design["pins"][name[1].replace("\\", "")] = (layer[1], int(place[2]), int(place[3]))
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--chains", help="scan chain list of the placement stage")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()
    chains_file = args.chains or os.path.join(os.path.dirname(args.def_file), "scan_chains.txt")

    settings = read_settings(args.config)
    sizes = read_lef_sizes(args.platform)
    design = read_def(args.def_file)
    unit = design["units"]
    misses = []

    # Outline and utilization
    rows = design["rows"]
    if not rows:
        sys.exit("check_floorplan: no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows))
    row_height = sizes["TAPCELL_ASAP7_75t_R"][1]
    core_width = (core[2] - core[0]) / unit
    core_height = (core[3] - core[1]) / unit + row_height
    aspect = core_height / core_width
    target_aspect = float(settings["CORE_ASPECT_RATIO"])
    if abs(aspect - target_aspect) > ASPECT_TOLERANCE:
        misses.append(f"aspect ratio {aspect:.3f}, target {target_aspect}")

    area = 0.0
    macros = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            sys.exit(f"check_floorplan: no LEF size for {master}")
        width, height = sizes[master]
        area += width * height
        if master.startswith("fakeram"):
            if orient in ("N", "FN", "S", "FS"):
                box = (x / unit, y / unit, x / unit + width, y / unit + height)
            else:
                box = (x / unit, y / unit, x / unit + height, y / unit + width)
            macros[name] = (master, orient, box)
    utilization = 100.0 * area / (core_width * core_height)
    target = float(settings["CORE_UTILIZATION"])
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        misses.append(f"utilization {utilization:.1f}%, target {target:.0f}%")

    # Macro keep-outs: flush with the core edge, within both halos of another
    # macro, or a gap that holds tapped rows
    core_box = (core[0] / unit, core[1] / unit, core[2] / unit, core[3] / unit + row_height)
    halo = float(settings["MACRO_HALO"])
    least_gap = float(settings["MIN_TAP_ROW"]) + 2 * halo
    blockages = [tuple(value / unit for value in box) for box in design["blockages"]]

    def blocked(x0, y0, x1, y1):
        """Whether placement blockages cover the strip, so that it holds wires only."""
        return any(b[0] <= x0 + 0.001 and b[1] <= y0 + 0.001 and b[2] >= x1 - 0.001 and b[3] >= y1 - 0.001
                   for b in blockages)

    for name, (_, _, box) in sorted(macros.items()):
        edges = (box[0] - core_box[0], core_box[2] - box[2], box[1] - core_box[1], core_box[3] - box[3])
        strips = ((core_box[0], box[1], box[0], box[3]), (box[2], box[1], core_box[2], box[3]),
                  (box[0], core_box[1], box[2], box[1]), (box[0], box[3], box[2], core_box[3]))
        if min(edges) < -0.001:
            misses.append(f"{name} leaves the core")
        for gap, strip in zip(edges, strips):
            if FLUSH < gap < least_gap and not blocked(*strip):
                misses.append(f"{name} stands {gap:.2f} um from a core edge")
        for other, (_, _, other_box) in macros.items():
            if other <= name:
                continue
            overlap_x = min(box[2], other_box[2]) - max(box[0], other_box[0])
            overlap_y = min(box[3], other_box[3]) - max(box[1], other_box[1])
            if overlap_x > 0.001 and overlap_y > 0.001:
                misses.append(f"{name} overlaps {other}")
            elif (overlap_y > 0.001 and 2 * halo < -overlap_x < least_gap) or \
                 (overlap_x > 0.001 and 2 * halo < -overlap_y < least_gap):
                misses.append(f"{name} and {other} stand closer than {least_gap:.2f} um")

    inside_halo = 0
    for name, (master, x, y, _) in design["components"].items():
        if master.startswith("fakeram"):
            continue
        width, height = sizes[master]
        cell = (x / unit, y / unit, x / unit + width, y / unit + height)
        for _, _, box in macros.values():
            if cell[0] < box[2] + halo - 0.001 and cell[2] > box[0] - halo + 0.001 and \
               cell[1] < box[3] + halo - 0.001 and cell[3] > box[1] - halo + 0.001:
                inside_halo += 1
                break
    if inside_halo:
        misses.append(f"{inside_halo} cells inside a macro halo of {halo} um")

    # Macro orientation: mirrored pairs facing their channels
    def bank(pattern):
        found = {}
        for name, (_, orient, box) in macros.items():
            match = re.search(pattern + r"(\d+)", name)
            if match:
                found[int(match[1])] = (name, ORIENTATIONS.get(orient, orient), box)
        return found

    payload = bank("pay_bank")
    context = bank("ctx_bank")
    slots = bank("slot_bank")
    if len(payload) != 8 or len(context) != 4 or len(slots) != 8 or len(macros) != 21:
        misses.append(f"found {len(payload)} payload, {len(context)} context, {len(slots)} slot banks "
                      f"and {len(macros)} macros in all")
    for index, (name, orient, box) in payload.items():
        want = "MY" if index % 2 == 0 else "R0"
        if orient != want:
            misses.append(f"{name} is {orient}, expected {want}")
        # The rows of four are wider than half the core once the die follows
        # the smaller cell area, so each bank's centre is held to the east half.
        if (box[0] + box[2]) / 2 < (core_box[0] + core_box[2]) / 2:
            misses.append(f"{name} is not in the east half")
    for row in (range(0, 4), range(4, 8)):
        present = [index for index in row if index in payload]
        if present and abs(core_box[2] - max(payload[index][2][2] for index in present)) > FLUSH:
            misses.append(f"payload banks {row[0]} to {row[-1]} are not flush with the east edge")
    for pair in range(4):
        if 2 * pair in payload and 2 * pair + 1 in payload:
            west, east = payload[2 * pair][2], payload[2 * pair + 1][2]
            if abs(east[0] - west[2] - float(settings["PAYLOAD_CHANNEL"])) > FLUSH or abs(east[1] - west[1]) > FLUSH:
                misses.append(f"payload banks {2 * pair} and {2 * pair + 1} do not face one channel")
    for lane in range(4):
        want = "MY" if lane < 2 else "R0"
        for name, orient, _ in [context.get(lane, ("", want, None))] + \
                               [slots.get(2 * lane + k, ("", want, None)) for k in (0, 1)]:
            if name and orient != want:
                misses.append(f"{name} is {orient}, expected {want}")
    for name, (master, orient, _) in macros.items():
        if master == "fakeram7_256x32" and ORIENTATIONS.get(orient) != "R0":
            misses.append(f"{name} is {ORIENTATIONS.get(orient, orient)}, expected R0")

    # Pin sides and layers
    die = tuple(value / unit for value in design["die"])
    top_layer = settings["MAX_ROUTING_LAYER"]
    layer_number = lambda layer: int(layer[1:]) if re.match(r"^M\d+$", layer) else 99
    for pin, (layer, x, y) in sorted(design["pins"].items()):
        x, y = x / unit, y / unit
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        for pattern, want in PIN_SIDES:
            if re.search(pattern, pin):
                if side != want:
                    misses.append(f"pin {pin} is on the {side} side, expected {want}")
                break
        else:
            misses.append(f"pin {pin} has no side assigned")
        if layer_number(layer) > layer_number(top_layer):
            misses.append(f"pin {pin} is on {layer}, above {top_layer}")

    # Routing layers
    if settings.get("MIN_ROUTING_LAYER") not in ("M1", "M2") or top_layer != "M7":
        misses.append(f"signal layers {settings.get('MIN_ROUTING_LAYER')} to {top_layer}, expected up to M7")

    # Scan chains
    chains = []
    try:
        with open(chains_file) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                words = line.split()
                if int(words[1]) != len(words) - 4:
                    misses.append(f"chain {words[0]} lists {len(words) - 4} flops, not {words[1]}")
                chains.append(words[4:])
    except OSError as error:
        sys.exit(f"check_floorplan: {error}")
    count = int(settings["SCAN_CHAINS"])
    if len(chains) != count:
        misses.append(f"{len(chains)} scan chains, expected {count}")
    lengths = [len(chain) for chain in chains]
    if lengths and (max(lengths) - min(lengths)) > CHAIN_SPREAD * sum(lengths) / len(lengths):
        misses.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by over {CHAIN_SPREAD:.0%}")
    stitched = [name for chain in chains for name in chain]
    scan_flops = {name for name, (master, *_) in design["components"].items() if master.startswith("SDFH")}
    if len(stitched) != len(set(stitched)):
        misses.append("a flop stands in two chains")
    if set(stitched) != scan_flops:
        missing = len(scan_flops - set(stitched))
        extra = len(set(stitched) - scan_flops)
        misses.append(f"{missing} scan flops in no chain, {extra} chain entries that are no scan flop")
    for chain in chains:
        if chain and re.search(r"_sync\.", chain[-1]):
            misses.append(f"a chain ends on the synchronizer flop {chain[-1]}")

    print(f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}, utilization {utilization:.1f}%, "
          f"{len(macros)} macros, {len(design['pins'])} pins, {len(chains)} chains of {min(lengths, default=0)} "
          f"to {max(lengths, default=0)} flops")
    for miss in misses:
        print(f"miss: {miss}")
    if misses:
        sys.exit(1)
    print("floorplan and scan targets met")


if __name__ == "__main__":
    main()
