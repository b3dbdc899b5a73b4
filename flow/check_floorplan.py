#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py  placed design against the floorplan and scan targets
# ------------------------------------------------------------------------------
"""Hold a placed DEF, the scan chain list and the flow settings to the targets.

Exits with 1 and one line per miss when any target is missed.
"""

import argparse
import fnmatch
import glob
import os
import re
import sys

UTILIZATION_TOLERANCE = 3.0
ASPECT_TOLERANCE = 0.01
CHAIN_SPREAD = 0.02
FLUSH = 0.1

# DEF names of the orientations that the floorplan uses
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def read_settings(paths):
    """Settings of one or more make includes, later files over earlier ones."""
    settings = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for line in text.splitlines():
            match = re.match(r"^(?:export\s+)?(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match[1]] = re.sub(r"\s+", " ", match[2])
    for name in settings:
        for _ in range(5):
            settings[name] = re.sub(r"\$\((\w+)\)", lambda ref: settings.get(ref[1], ""), settings[name])
    return settings


def pin_sides(settings):
    """PIN_SIDES: pairs of a port pattern and its edge, the first match counting."""
    sides = []
    for entry in settings.get("PIN_SIDES", "").split():
        pattern, _, side = entry.rpartition(":")
        if side not in ("west", "east", "south", "north") or not pattern:
            sys.exit(f"check_floorplan: unreadable PIN_SIDES entry {entry}")
        sides.append((pattern, side))
    if not sides:
        sys.exit("check_floorplan: the settings give no PIN_SIDES")
    return sides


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
    design["drivers"] = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section[1].split(";"):
            name = re.match(r"\s*-\s+(\S*_clock_mux\.clk_out)\s", entry)
            driver = re.search(r"\(\s*(\S+)\s+Y\s*\)", entry)
            if name and driver:
                design["drivers"][name[1].replace("\\", "")] = driver[1].replace("\\", "")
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


def columns_plan(settings, core_box, payload, context, slots, descriptors):
    """Lanes in two columns west of centre, payload rows of four flush with the east edge."""
    misses = []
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
    misses += facing_pairs(payload, "payload", float(settings["PAYLOAD_CHANNEL"]))
    for lane in range(4):
        want = "MY" if lane < 2 else "R0"
        for name, orient, _ in [context.get(lane, ("", want, None))] + \
                               [slots.get(2 * lane + k, ("", want, None)) for k in (0, 1)]:
            if name and orient != want:
                misses.append(f"{name} is {orient}, expected {want}")
    for name, orient, _ in descriptors:
        if orient != "R0":
            misses.append(f"{name} is {orient}, expected R0")
    return misses


def facing_pairs(banks, kind, channel):
    """Bank 2q mirrored, bank 2q+1 not, facing one channel of the given width at the same height."""
    misses = []
    for pair in range(len(banks) // 2):
        if 2 * pair in banks and 2 * pair + 1 in banks:
            west, east = banks[2 * pair][2], banks[2 * pair + 1][2]
            if abs(east[0] - west[2] - channel) > FLUSH or abs(east[1] - west[1]) > FLUSH:
                misses.append(f"{kind} banks {2 * pair} and {2 * pair + 1} do not face one channel")
    return misses


def rows_plan(settings, core_box, payload, context, slots, descriptors):
    """Lane banks in two rows of six under the receiver strip, payload groups flush with the south edge."""
    misses = []
    for index, (name, orient, box) in payload.items():
        want = "MY" if index % 2 == 0 else "R0"
        if orient != want:
            misses.append(f"{name} is {orient}, expected {want}")
        if abs(box[1] - core_box[1]) > FLUSH:
            misses.append(f"{name} is not flush with the south edge")
    for group, edge in ((range(0, 4), "west"), (range(4, 8), "east")):
        present = [payload[index][2] for index in group if index in payload]
        if not present:
            continue
        gap = min(box[0] for box in present) - core_box[0] if edge == "west" else \
            core_box[2] - max(box[2] for box in present)
        if abs(gap) > FLUSH:
            misses.append(f"payload banks {group[0]} to {group[-1]} are not flush with the {edge} edge")
    misses += facing_pairs(payload, "payload", float(settings["PAYLOAD_CHANNEL"]))

    # Row r holds lanes 2r and 2r+1, each lane's slot, context and slot banks
    # side by side, as three mirrored pairs facing their channels.
    channel = float(settings["WIDE_LANE_CHANNEL"])
    strip = float(settings["WIDE_RECEIVER_STRIP"])
    row_tops = []
    for row in (0, 1):
        order = []
        for lane in (2 * row, 2 * row + 1):
            order += [slots.get(2 * lane), context.get(lane), slots.get(2 * lane + 1)]
        if None in order:
            misses.append(f"lane row {row} is incomplete")
            continue
        order_by_x = sorted(order, key=lambda entry: entry[2][0])
        if [entry[0] for entry in order_by_x] != [entry[0] for entry in order]:
            misses.append(f"lane row {row} is not in the order slot, context, slot of lane {2 * row}, "
                          f"then of lane {2 * row + 1}")
        if max(entry[2][1] for entry in order) - min(entry[2][1] for entry in order) > FLUSH:
            misses.append(f"lane row {row} is not level")
        pairs = {}
        for position, entry in enumerate(order):
            pairs[position] = entry
            want = "MY" if position % 2 == 0 else "R0"
            if entry[1] != want:
                misses.append(f"{entry[0]} is {entry[1]}, expected {want}")
        misses += facing_pairs(pairs, f"lane row {row}", channel)
        row_tops.append(max(entry[2][3] for entry in order))
    if len(row_tops) == 2:
        if row_tops[0] < row_tops[1]:
            misses.append("lanes 0 and 1 are not in the north row")
        if abs(core_box[3] - row_tops[0] - strip) > 0.3:
            misses.append(f"the lane rows stand {core_box[3] - row_tops[0]:.2f} um below the north edge, "
                          f"expected {strip}")
    lanes = [entry for entry in list(context.values()) + list(slots.values())]
    if lanes and descriptors:
        lanes_east = max(entry[2][2] for entry in lanes)
        for name, _, box in descriptors:
            if box[0] < lanes_east - FLUSH or box[1] < min(entry[2][1] for entry in lanes) - FLUSH or \
               box[3] > max(entry[2][3] for entry in lanes) + FLUSH:
                misses.append(f"{name} is not beside the lane rows at their east end")
    return misses


def pin_order(settings, pins, edges):
    """Order along the edges: planes west to east and each together, egress compact round eg_ready."""
    misses = []
    north = sorted((x, name) for name, (_, x, _) in pins.items() if edges[name] == "north")
    planes = [int(re.match(r"^fab(\d+)_", name)[1]) if name.startswith("fab") else None for _, name in north]
    runs = [plane for index, plane in enumerate(planes) if index == 0 or plane != planes[index - 1]]
    fabric_runs = [plane for plane in runs if plane is not None]
    if fabric_runs != sorted(set(fabric_runs)):
        misses.append("the north edge is not plane 0 to plane 3 from west to east, each plane's pins together")
    egress = sorted((x, name) for name, (_, x, _) in pins.items() if name.startswith("eg_"))
    if egress:
        tracks = float(settings.get("WIDE_EGRESS_PIN_TRACKS", "2"))
        span = egress[-1][0] - egress[0][0]
        if span > (len(egress) - 1) * tracks * 0.048 + 0.05:
            misses.append(f"egress pins span {span:.2f} um, more than their pitch gives")
        names = [name for _, name in egress]
        index = names.index("eg_ready") if "eg_ready" in names else -len(names)
        if abs(index - (len(egress) - 1) / 2) > 1:
            misses.append(f"eg_ready is not in the middle of the {len(egress)} egress pins")
    clocks = [pins[name] for name in ("core_clk", "pclk", "scan_clk") if name in pins]
    if len(clocks) == 3:
        reach = max(abs(a[1] - b[1]) + abs(a[2] - b[2]) for a in clocks for b in clocks)
        if reach > 2.0:
            misses.append(f"the clock pins stand {reach:.2f} um apart")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--chains", help="scan chain list of the placement stage")
    parser.add_argument("--config", action="append",
                        help="make include with the targets, repeated for a variant over the base settings")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()
    chains_file = args.chains or os.path.join(os.path.dirname(args.def_file), "scan_chains.txt")

    settings = read_settings(args.config or ["flow/config.mk"])
    sides = pin_sides(settings)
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

    # Macro arrangement of the plan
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
    descriptors = [(name, ORIENTATIONS.get(orient, orient), box)
                   for name, (master, orient, box) in macros.items() if master == "fakeram7_256x32"]
    if len(payload) != 8 or len(context) != 4 or len(slots) != 8 or len(macros) != 21:
        misses.append(f"found {len(payload)} payload, {len(context)} context, {len(slots)} slot banks "
                      f"and {len(macros)} macros in all")
    plan = settings.get("FLOORPLAN_PLAN", "columns")
    if plan == "columns":
        misses += columns_plan(settings, core_box, payload, context, slots, descriptors)
    elif plan == "rows":
        misses += rows_plan(settings, core_box, payload, context, slots, descriptors)
    else:
        sys.exit(f"check_floorplan: unknown FLOORPLAN_PLAN {plan}")

    # Pin sides and layers
    die = tuple(value / unit for value in design["die"])
    top_layer = settings["MAX_ROUTING_LAYER"]
    layer_number = lambda layer: int(layer[1:]) if re.match(r"^M\d+$", layer) else 99
    edges = {}
    pins = {}
    for pin, (layer, x, y) in sorted(design["pins"].items()):
        x, y = x / unit, y / unit
        pins[pin] = (layer, x, y)
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        edges[pin] = side
        for pattern, want in sides:
            if fnmatch.fnmatchcase(pin, pattern):
                if side != want:
                    misses.append(f"pin {pin} is on the {side} side, expected {want}")
                break
        else:
            misses.append(f"pin {pin} has no side assigned")
        if layer_number(layer) > layer_number(top_layer):
            misses.append(f"pin {pin} is on {layer}, above {top_layer}")

    if plan == "rows":
        misses += pin_order(settings, pins, edges)

    # Clock muxes beside the clock pins
    if settings.get("CLOCK_MUX_REACH"):
        reach = float(settings["CLOCK_MUX_REACH"])
        clock_pins = [pins[name] for name in ("core_clk", "pclk", "scan_clk") if name in pins]
        if len(design["drivers"]) != 2 or not clock_pins:
            misses.append(f"found {len(design['drivers'])} clock mux outputs and {len(clock_pins)} clock pins")
        for net, driver in sorted(design["drivers"].items()):
            if driver not in design["components"] or not clock_pins:
                continue
            _, x, y, _ = design["components"][driver]
            distance = min(abs(x / unit - pin[1]) + abs(y / unit - pin[2]) for pin in clock_pins)
            if distance > reach:
                misses.append(f"the driver of {net} stands {distance:.1f} um from the clock pins, over {reach}")

    # Die
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    if "DIE_AREA_MAX" in settings and die_area > float(settings["DIE_AREA_MAX"]):
        misses.append(f"die {die_area:.0f} um2, above {settings['DIE_AREA_MAX']} um2")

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
          f"die {(die[2] - die[0]) * (die[3] - die[1]):.0f} um2, "
          f"{len(macros)} macros, {len(design['pins'])} pins, {len(chains)} chains of {min(lengths, default=0)} "
          f"to {max(lengths, default=0)} flops")
    for miss in misses:
        print(f"miss: {miss}")
    if misses:
        sys.exit(1)
    print("floorplan and scan targets met")


if __name__ == "__main__":
    main()
