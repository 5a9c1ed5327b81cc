#!/usr/bin/env python3
"""Floorplan and scan check of hre."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*set ::env\((\w+)\)\s+(.*?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[match.group(1)] = value
    return settings


def read_lef(paths):
    """Masters with class, size, pins (direction, use, signal pin boxes) and obstructions."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        in_port = False
        in_obstruction = False
        layer = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "size": (0.0, 0.0), "pins": {}, "obstructions": []}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "boxes": []}
                    master["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "PORT":
                    in_port = True
                elif in_port and words[0] == "LAYER":
                    layer = words[1]
                elif in_port and words[0] == "RECT":
                    pin["boxes"].append((layer, *map(float, words[1:5])))
                elif words[0] == "OBS":
                    in_obstruction = True
                elif in_obstruction and words[0] == "LAYER":
                    layer = words[1]
                elif in_obstruction and words[0] == "RECT":
                    master["obstructions"].append((layer, *map(float, words[1:5])))
                elif words[0] == "END":
                    if in_port:
                        in_port = False
                    elif in_obstruction:
                        in_obstruction = False
                    elif pin is not None and len(words) > 1:
                        pin = None
                    elif len(words) > 1 and words[1] in masters:
                        master = None
    return masters


def read_spacing(path):
    """Spacing rules of each layer of a technology LEF: (least width, spacing) steps."""
    rules = defaultdict(list)
    layer = None
    table = False
    quoted = False
    with open(path) as file:
        for line in file:
            inside = quoted or '"' in line
            quoted ^= line.count('"') % 2 == 1
            words = line.split("#")[0].split()
            if inside or not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and words[0] == "SPACING" and len(words) == 3:
                rules[layer].append((0.0, float(words[1])))
            elif layer and words[0] == "SPACINGTABLE":
                table = True
            elif table and words[0] == "WIDTH":
                rules[layer].append((float(words[1]), max(float(word) for word in words[2:] if word != ";")))
            if table and words[-1] == ";":
                table = False
    return rules


def spacing_for(steps, width):
    """Spacing that a shape of this width needs from its neighbours."""
    return max((spacing for least, spacing in steps if least <= width + 1e-9), default=0.0)


def def_statements(path, section):
    """Statements of one DEF section, each a list of words."""
    inside = False
    words = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " "):
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            words.extend(stripped.split())
            if words and words[-1] == ";":
                yield words
                words = []


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "die": None, "units": 1000.0}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = tuple(float(words[i]) for i in (2, 3, 6, 7))
            elif words[0] == "ROW":
                design["rows"].append((words[1], float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] == "COMPONENTS":
                break
    units = design["units"]
    design["die"] = tuple(value / units for value in design["die"])
    design["rows"] = [(name, x / units, y / units, count, step / units) for name, x, y, count, step in design["rows"]]
    for words in def_statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (float(words[at + 2]) / units, float(words[at + 3]) / units, words[at + 5], status)
        design["components"][name] = {"master": master, "place": place}
    for words in def_statements(path, "PINS"):
        pin = {"net": None, "layers": [], "place": None, "use": "SIGNAL"}
        for i, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[i + 1]
            elif word == "USE":
                pin["use"] = words[i + 1]
            elif word == "LAYER":
                pin["layers"].append(words[i + 1])
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (float(words[i + 2]) / units, float(words[i + 3]) / units)
        design["pins"][words[1]] = pin
    for words in def_statements(path, "BLOCKAGES"):
        if words[1] == "PLACEMENT" and "PARTIAL" in words:
            at = words.index("RECT")
            box = tuple(float(words[i]) / units for i in (at + 2, at + 3, at + 6, at + 7))
            design["blockages"].append((float(words[words.index("PARTIAL") + 1]), box))
    return design


def read_nets(path):
    """Connections of every net: a list of (component, pin), PIN for a port."""
    nets = {}
    for words in def_statements(path, "NETS"):
        members = []
        i = 2
        while i < len(words):
            if words[i] == "(":
                members.append((words[i + 1], words[i + 2]))
                i += 4
            elif words[i] == "+":
                break
            else:
                i += 1
        nets[words[1]] = members
    return nets


class Check:
    def __init__(self):
        self.failures = 0

    def judge(self, name, faults, detail=""):
        if faults:
            self.failures += 1
            print(f"FAIL {name}: {len(faults)} faults")
            for fault in faults[:10]:
                print(f"       {fault}")
        else:
            print(f"PASS {name}{': ' + detail if detail else ''}")


def macro_index(name):
    match = re.search(r"\\?\[(\d+)\\?\]", name) or re.search(r"(\d+)\D*$", name)
    return int(match.group(1)) if match else 0


def box_of(component, masters):
    x, y, orient, _ = component["place"]
    width, height = masters[component["master"]]["size"]
    if ORIENTS[orient] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def signal_side(master, orient):
    """Edge of the placed macro that holds its signal pins, and where its clk pin lies."""
    width, height = master["size"]
    xs = [(box[1] + box[3]) / 2 for pin in master["pins"].values() if pin["use"] == "SIGNAL" for box in pin["boxes"]]
    side = "left" if sum(xs) / len(xs) < width / 2 else "right"
    clock = master["pins"]["clk"]["boxes"][0]
    clock_end = "top" if (clock[2] + clock[4]) / 2 > height / 2 else "bottom"
    name = ORIENTS[orient]
    if name in ("MY", "R180"):
        side = "right" if side == "left" else "left"
    if name in ("MX", "R180"):
        clock_end = "bottom" if clock_end == "top" else "top"
    return side, clock_end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan step")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    print(f"check: reading {len(lefs)} LEF files, {args.floorplan} and {args.placed}")
    masters = read_lef(lefs)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    check = Check()

    # Core from the rows
    rows = placed["rows"]
    core = (min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[1] + r[3] * r[4] for r in rows), max(r[2] for r in rows) + masters_row_height(masters, settings))
    die = placed["die"]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    print(f"check: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {core_width:.3f} x {core_height:.3f} um")

    # Utilization at floorplan: netlist cells and macros over the core
    cell_area = 0.0
    macro_area = 0.0
    for component in floorplan["components"].values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif "WELLTAP" not in master["class"] and "ENDCAP" not in master["class"]:
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    target = float(settings["CORE_UTILIZATION"])
    tolerance = float(settings["CORE_UTILIZATION_TOLERANCE"])
    faults = [] if abs(utilization - target) <= tolerance else [f"{utilization:.2f}% against {target}% +- {tolerance}"]
    check.judge("utilization", faults, f"{utilization:.2f}% at floorplan (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), target {target}% +- {tolerance}")

    # Aspect ratio of die and core
    faults = []
    for name, width, height in (("die", die[2] - die[0], die[3] - die[1]), ("core", core_width, core_height)):
        ratio = height / width
        if abs(ratio / float(settings["CORE_ASPECT_RATIO"]) - 1) > 0.01:
            faults.append(f"{name} height over width {ratio:.4f}")
    check.judge("aspect ratio", faults, "die and core within 1% of 4:3")

    # Macros: roles, orientations, channels, grid
    components = placed["components"]
    macros = {name: c for name, c in components.items() if masters[c["master"]]["class"].startswith("BLOCK")}
    roles = {role: sorted((n for n, c in macros.items() if c["master"] == settings[role]), key=lambda n: (macro_index(n), n))
             for role in ("BUFFER_MACRO", "RANGE_MACRO", "STATE_MACRO", "NAME_MACRO")}
    faults = []
    buffers = roles["BUFFER_MACRO"]
    if len(buffers) != int(settings["BUFFER_MACROS"]):
        faults.append(f"{len(buffers)} buffer macros")
    boxes = {name: box_of(c, masters) for name, c in macros.items() if c["place"]}
    for name, component in macros.items():
        if component["place"] is None or component["place"][3] != "FIXED":
            faults.append(f"{name} is not fixed")
            continue
        x, y = component["place"][0], component["place"][1]
        if abs(x * 1000 - round(x * 1000)) > 1e-6 or abs(y * 1000 - round(y * 1000)) > 1e-6:
            faults.append(f"{name} off the 1 nm grid")
        box = boxes[name]
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append(f"{name} outside the core")
        for other, other_box in boxes.items():
            if other < name and box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                faults.append(f"{name} overlaps {other}")
    channel = float(settings["CHANNEL_WIDTH"])
    widths = []
    if len(buffers) == 16:
        for row, first, expect in (("north", 0, ("R180", "MX")), ("south", 8, ("MY", "R0"))):
            for west_index in (0, 1, 4, 5):
                west, east = buffers[first + west_index], buffers[first + west_index + 2]
                for member, orient, side in ((west, expect[0], "right"), (east, expect[1], "left")):
                    placed_orient = ORIENTS[macros[member]["place"][2]]
                    pins, clock_end = signal_side(masters[macros[member]["master"]], macros[member]["place"][2])
                    if placed_orient != orient:
                        faults.append(f"{member}: orientation {placed_orient}, expected {orient}")
                    if pins != side:
                        faults.append(f"{member}: pins face {pins}, away from the channel")
                    if clock_end != ("bottom" if row == "north" else "top"):
                        faults.append(f"{member}: clock pin away from the band")
                width = boxes[east][0] - boxes[west][2]
                widths.append(width)
                if abs(width - channel) > 0.05:
                    faults.append(f"channel {west} to {east}: {width:.3f} um, expected {channel}")
    for role, expect in (("RANGE_MACRO", "MY"), ("STATE_MACRO", "R0"), ("NAME_MACRO", "MY")):
        for member in roles[role]:
            if ORIENTS[macros[member]["place"][2]] != expect:
                faults.append(f"{member}: orientation {ORIENTS[macros[member]['place'][2]]}, expected {expect}")
    check.judge("macros", faults, f"{len(macros)} macros, orientations as planned, channels {min(widths):.3f} to {max(widths):.3f} um" if widths else "")

    # Back-to-back pairs: apart by their obstructions' spacing, and within the row halos
    # Rows are cut back 2 um from every macro, so a gap of 4 um or less holds no row. The
    # middle gap is measured on the placed macros of each row.
    halo_x, halo_y = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
    row_height = masters_row_height(masters, settings)
    spacing = read_spacing(os.environ["TECH_LEF"])
    obstructions = masters[settings["BUFFER_MACRO"]]["obstructions"]
    needed = max((spacing_for(spacing[layer], min(x2 - x1, y2 - y1)) for layer, x1, y1, x2, y2 in obstructions), default=0.0)
    widest = 2 * halo_x
    least_middle = float(settings["MIN_ROW_WIDTH"]) + 2 * halo_x
    faults = []
    if not obstructions:
        faults.append(f"{settings['BUFFER_MACRO']} has no obstructions in its LEF")
    back_gaps = []
    middles = {}
    if len(buffers) == 16:
        for row, first in (("north", 0), ("south", 8)):
            order = [buffers[first + index] for index in (0, 2, 1, 3, 4, 6, 5, 7)]
            for west, east in ((order[1], order[2]), (order[5], order[6])):
                low, high = boxes[west][2], boxes[east][0]
                pair = f"buffer macros {macro_index(west)} and {macro_index(east)}"
                back_gaps.append(high - low)
                if high - low < needed - 1e-6:
                    faults.append(f"{pair}: gap {high - low:.3f} um, under the {needed:.3f} um that their obstructions need")
                if high - low > widest + 1e-6:
                    faults.append(f"{pair}: gap {high - low:.3f} um, over the {widest:.3f} um that the row halos cover")
                bottom = min(boxes[west][1], boxes[east][1])
                top = max(boxes[west][3], boxes[east][3])
                for name, x, y, count, step in rows:
                    if x < high - 1e-6 and low + 1e-6 < x + count * step and y < top - 1e-6 and bottom + 1e-6 < y + row_height:
                        faults.append(f"row {name} in the gap between {pair}")
            low, high = boxes[order[3]][2], boxes[order[4]][0]
            middles[row] = (low, high)
            if high - low < least_middle - 1e-6:
                faults.append(f"{row} middle gap {low:.3f} to {high:.3f} um, {high - low:.3f} um wide, under {least_middle:.3f}")
    detail = ""
    if back_gaps:
        detail = (f"back-to-back {min(back_gaps):.3f} to {max(back_gaps):.3f} um ({needed:.3f} to {widest:.3f} allowed) with no row; middle "
                  + ", ".join(f"{row} {low:.3f} to {high:.3f} ({high - low:.3f} um)" for row, (low, high) in middles.items())
                  + f", at least {least_middle:.3f}")
    check.judge("macro gaps", faults, detail)

    # Data-flow order in the band
    faults = []
    if roles["RANGE_MACRO"] and roles["STATE_MACRO"] and roles["NAME_MACRO"]:
        range_box = boxes[roles["RANGE_MACRO"][0]]
        state_west = min(boxes[n][0] for n in roles["STATE_MACRO"])
        name_box = boxes[roles["NAME_MACRO"][0]]
        if not range_box[2] < state_west < name_box[0]:
            faults.append("band macros out of order: range list, context state, SNI queue from west to east")
        if name_box[2] < core[0] + 0.75 * core_width:
            faults.append("SNI queue macro not near the east edge")
    # Units side by side in the order (joined by +) stand south to north instead
    groups = [group.split("+") for group in settings["UNIT_ORDER"].split()]
    centers = {}
    for unit in [unit for group in groups for unit in group]:
        places = [c["place"] for n, c in components.items() if n.startswith(unit + ".") and c["place"] and c["master"].startswith("SDF")]
        if places:
            centers[unit] = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
        else:
            faults.append(f"no scan flop of {unit}")
    known = [[u for u in group if u in centers] for group in groups]
    known = [group for group in known if group]
    for west_group, east_group in zip(known, known[1:]):
        for west in west_group:
            for east in east_group:
                if centers[west][0] >= centers[east][0]:
                    faults.append(f"{west} (mean x {centers[west][0]:.1f}) is not west of {east} (mean x {centers[east][0]:.1f})")
    for group in known:
        for south, north in zip(group, group[1:]):
            if centers[south][1] >= centers[north][1]:
                faults.append(f"{south} (mean y {centers[south][1]:.1f}) is not south of {north} (mean y {centers[north][1]:.1f})")
    order = ", ".join(f"{u} {centers[u][0]:.0f}" for group in known for u in group)
    check.judge("band order", faults, f"macros west to east as planned; unit registers at mean x: {order} um")

    # Keep-outs: rows and cells clear of every macro's halo, no row too short for a tap
    faults = []
    for name, x, y, count, step in rows:
        width = count * step
        if width < float(settings["MIN_ROW_WIDTH"]) - 1e-6:
            faults.append(f"row {name} is {width:.2f} um wide")
        for macro, box in boxes.items():
            if x < box[2] + halo_x - 1e-3 and box[0] - halo_x + 1e-3 < x + width and y < box[3] + halo_y - 1e-3 and box[1] - halo_y + 1e-3 < y + row_height:
                faults.append(f"row {name} inside the halo of {macro}")
    cells = 0
    for name, component in components.items():
        if name in macros or component["place"] is None:
            continue
        cells += 1
        cell = box_of(component, masters)
        for macro, box in boxes.items():
            if cell[0] < box[2] + halo_x - 1e-3 and box[0] - halo_x + 1e-3 < cell[2] and cell[1] < box[3] + halo_y - 1e-3 and box[1] - halo_y + 1e-3 < cell[3]:
                faults.append(f"cell {name} inside the halo of {macro}")
    check.judge("keep-outs", faults, f"{len(rows)} rows and {cells} cells clear of {halo_x} x {halo_y} um halos")

    # Low-density region around the range-merge unit
    faults = []
    if not floorplan["blockages"]:
        faults.append("the floorplan has no partial placement blockage")
    for limit, region in floorplan["blockages"]:
        area = (region[2] - region[0]) * (region[3] - region[1])
        for box in boxes.values():
            area -= max(0.0, min(box[2], region[2]) - max(box[0], region[0])) * max(0.0, min(box[3], region[3]) - max(box[1], region[1]))
        used = 0.0
        members = 0
        inside = 0
        for name, component in components.items():
            if name in macros or component["place"] is None:
                continue
            width, height = masters[component["master"]]["size"]
            center_x, center_y = component["place"][0] + width / 2, component["place"][1] + height / 2
            within = region[0] < center_x < region[2] and region[1] < center_y < region[3]
            if within:
                used += width * height
            if name.startswith(settings["MERGE_UNIT"] + "."):
                members += 1
                inside += within
        density = 100.0 * used / area
        if density > limit:
            faults.append(f"density {density:.1f}% over {limit}%")
        if members and inside < members / 2:
            faults.append(f"only {inside} of {members} range-merge cells in the region")
        if not members:
            faults.append(f"no cell of {settings['MERGE_UNIT']} found")
        detail = f"density {density:.1f}% (limit {limit:.0f}%), {inside} of {members} range-merge cells inside"
    check.judge("low-density region", faults, detail if floorplan["blockages"] else "")

    # Pins: sides by prefix, within the band or the north row's placed middle gap less its
    # halos, clocks near the gap's middle, on allowed layers
    band = (max(boxes[n][3] for n in buffers[8:]), min(boxes[n][1] for n in buffers[:8])) if len(buffers) == 16 else (core[1], core[3])
    gap = middles.get("north", (core[0], core[2]))
    span = gap
    clock_half = float(settings["CLOCK_PIN_SPAN"]) / 2
    clock_span = ((gap[0] + gap[1]) / 2 - clock_half, (gap[0] + gap[1]) / 2 + clock_half)
    outside = []
    layers = [f"M{i}" for i in range(1, int(settings["MAX_ROUTING_LAYER"][1:]) + 1)]
    sides = {"rec_": "west", "vrd_": "west", "sni_": "east", "csr_": "north", "scan_": "north",
             "core_clk": "north", "ctl_clk": "north", "core_rst_n": "north", "ctl_rst_n": "north"}
    faults = []
    counts = defaultdict(int)
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        prefix = next((p for p in sides if name.startswith(p)), None)
        if prefix is None:
            faults.append(f"{name}: no side planned")
            continue
        if pin["place"] is None:
            faults.append(f"{name} is not placed")
            continue
        x, y = pin["place"]
        edge = min((("west", abs(x - die[0])), ("east", abs(die[2] - x)), ("south", abs(y - die[1])), ("north", abs(die[3] - y))), key=lambda e: e[1])[0]
        counts[sides[prefix]] += 1
        if edge != sides[prefix]:
            faults.append(f"{name} on the {edge} edge, planned {sides[prefix]}")
        elif edge in ("west", "east") and not band[0] <= y <= band[1]:
            faults.append(f"{name} at y {y:.2f}, outside the band {band[0]:.2f} to {band[1]:.2f}")
        elif edge == "north" and not span[0] - 1e-6 <= x <= span[1] + 1e-6:
            outside.append(f"{name} at x {x:.3f}")
        if prefix in ("core_clk", "ctl_clk") and not clock_span[0] - 1e-6 <= x <= clock_span[1] + 1e-6:
            faults.append(f"{name} at x {x:.3f}, outside the clock span {clock_span[0]:.3f} to {clock_span[1]:.3f}")
        for layer in pin["layers"]:
            if layer not in layers:
                faults.append(f"{name} on {layer}")
    if outside:
        faults.insert(0, f"{len(outside)} north pins outside the north span {span[0]:.3f} to {span[1]:.3f}, first {outside[0]}")

    # Pins where the pin table puts them, which release 1.0 set
    moved = []
    with open(settings["PIN_TABLE"]) as table:
        rows = [line.strip().split(",") for line in table if line.strip() and not line.startswith(("#", "pin,"))]
    for name, direction, side, layer, position in rows:
        pin = placed["pins"].get(name)
        if pin is None or pin["place"] is None:
            faults.append(f"{name} of the pin table is not placed")
            continue
        x, y = pin["place"]
        along = x - die[0] if side in ("north", "south") else y - die[1]
        if abs(along - float(position)) > 0.0005 or layer not in pin["layers"]:
            moved.append(f"{name} at {along:.3f} on {'/'.join(pin['layers'])}, table {position} on {layer}")
    if moved:
        faults.insert(0, f"{len(moved)} pins off the pin table {settings['PIN_TABLE']}, first {moved[0]}")
    if len(rows) != sum(counts.values()):
        faults.append(f"{len(rows)} pins in the pin table, {sum(counts.values())} placed")
    check.judge("pins", faults, ", ".join(f"{side} {count}" for side, count in sorted(counts.items()))
                + f", at the pin table's places, north within {span[0]:.3f} to {span[1]:.3f}, clocks within {clock_span[0]:.3f} to {clock_span[1]:.3f}, layers {layers[0]} to {layers[-1]}")

    # Routing layers of the flow
    faults = []
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        if settings[key] not in layers:
            faults.append(f"{key} is {settings[key]}")
    check.judge("routing layers", faults, f"signals {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, clocks from {settings['MIN_CLK_ROUTING_LAYER']}")

    # Scan chains traced through the placed netlist
    print("check: tracing the scan chains")
    nets = read_nets(args.placed)
    net_of = {}
    for net, members in nets.items():
        for member in members:
            net_of[member] = net

    def driver(net):
        for component, pin in nets.get(net, []):
            if component == "PIN":
                return ("PIN", pin)
            if masters[components[component]["master"]]["pins"][pin]["direction"] == "OUTPUT":
                return (component, pin)
        return None

    def clock_root(component):
        net = net_of.get((component, "CLK"))
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]]["master"]
            pin = "CLK" if master.startswith("ICG") else "A"
            if not re.match(r"(ICG|BUF|INV|CKINV|HB)", master):
                return None
            net = net_of.get((source[0], pin))
        return None

    def scan_loads(net):
        """Scan inputs and scan_out ports behind a net, through buffers and inverters."""
        step, ports = [], []
        pending = [net]
        while pending:
            for component, pin in nets.get(pending.pop(), []):
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        ports.append(pin)
                    continue
                master = components[component]["master"]
                if (pin == "SI" and master.startswith("SDF")) or (pin == "D" and master == settings["LOCKUP_CELL"]):
                    step.append((component, pin))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", master):
                    pending.append(net_of.get((component, "Y")))
        return step, ports

    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDF")}
    excluded = [n for n, c in components.items() if any(fnmatch.fnmatchcase(n, p) for p in settings["SCAN_EXCLUDE"].split())]
    faults = []
    lengths = []
    seen = set()
    lockups = 0
    for chain in range(int(settings["SCAN_CHAINS"])):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        previous = None
        length = 0
        end = None
        for _ in range(len(scan_flops) + 16):
            step, ports = scan_loads(net)
            if ports and not step:
                end = ports[0]
                break
            if len(step) != 1:
                faults.append(f"chain {chain}: net {net} leads to {len(step)} scan inputs")
                break
            component, pin = step[0]
            master = components[component]["master"]
            if master == settings["LOCKUP_CELL"]:
                lockups += 1
                net = net_of.get((component, "Q"))
                continue
            if component in seen:
                faults.append(f"chain {chain}: {component} met twice")
                break
            seen.add(component)
            root = clock_root(component)
            if previous is not None and root != previous:
                if not any(components[c]["master"] == settings["LOCKUP_CELL"] for c, p in nets.get(net, [])):
                    faults.append(f"chain {chain}: clock changes from {previous} to {root} at {component} without a lockup latch")
            previous = root
            length += 1
            net = net_of.get((component, "QN"))
        if end != f"scan_out[{chain}]":
            faults.append(f"chain {chain}: ends at {end}")
        if previous != settings["SCAN_CLOCK"]:
            faults.append(f"chain {chain}: last flop on {previous}")
        lengths.append(length)
    if seen != scan_flops:
        faults.append(f"{len(scan_flops - seen)} scan flops in no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)}")
    for name in excluded:
        if name in seen:
            faults.append(f"{name} is in a chain")
    if not excluded:
        faults.append(f"no flop matches {settings['SCAN_EXCLUDE']}")
    check.judge("scan chains", faults, f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {lockups} lockup latches, {len(excluded)} synchronizer flops outside" if lengths else "")

    # Scan enable buffered
    faults = []
    enable = net_of.get(("PIN", settings["SCAN_ENABLE"]))
    fanout = len(nets.get(enable, [])) - 1
    if fanout > int(settings["MAX_FANOUT"]):
        faults.append(f"the scan enable port drives {fanout} pins")
    check.judge("scan enable", faults, f"port drives {fanout} pins, limit {settings['MAX_FANOUT']}")

    print(f"check: {'FAIL' if check.failures else 'PASS'}, {check.failures} checks failed")
    return 1 if check.failures else 0


def masters_row_height(masters, settings):
    return masters[settings["TAP_CELL_NAME"]]["size"][1]


if __name__ == "__main__":
    sys.exit(main())
