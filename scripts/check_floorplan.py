#!/usr/bin/env python3
"""Floorplan and scan targets on a placed DEF."""

import argparse
import math
import os
import re
import sys

PDK = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
DEFAULT_LEFS = [
    PDK + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
    PDK + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    PDK + "/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    PDK + "/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
]

UTILIZATION_PCT = 46.0
DIE_FROZEN = (2715.36, 1697.22)
ASPECT = 1.6
SPAN_UM = 900.0
SOUTH_PITCHES_UM = (2.40, 2.88)
SOUTH_MEAN_PITCH_UM = 2.66
PIN_GRID_UM = 0.48
SITE_UM = (0.48, 3.78)
HALO_UM = 40.0
CHANNEL_UM = 100.0
CHAINS = 8
MACROS = {"RM_IHPSG13_2P_512x32_c2_bm_bist": 7, "RM_IHPSG13_1P_512x64_c2_bm_bist": 3}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
LEGAL_ORIENTATIONS = {"N", "S", "FN", "FS"}
SPARE_REACH_UM = 360.0
SPARE_MIX = {"sg13g2_inv_2": 2, "sg13g2_buf_4": 1, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_nand3_1": 1,
             "sg13g2_and2_1": 1, "sg13g2_or2_1": 1, "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1, "sg13g2_xor2_1": 1,
             "sg13g2_mux2_1": 1, "sg13g2_sdfrbpq_1": 2, "sg13g2_tielo": 5, "sg13g2_tiehi": 1}
SPARE_SHARE_PCT = (1.0, 2.0)
SPARE_GROUP_DISTANCE_UM = 50.0
SPARE_GROUPS = [f"u_datapath.u_slice{s}.g_quantity[{q}].u_lane." for s in range(3) for q in range(3)] + [
    ("u_turn.",), ("u_regs.", "u_axi.")]
NOT_LOGIC = re.compile(r"^sg13g2_(buf|inv|tie|dly|antenna|slgcp|lgcp|fill|decap)")
OUTPUT_PINS = ("Y", "X", "Q", "L_LO", "L_HI")

results = []


def report(name, passed, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}", flush=True)


# LEF reading

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        site = None
        macro = None
        pin = None
        use = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if line.startswith("SITE"):
                site = words[1]
            elif words[0] == "SIZE" and site is not None:
                sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and site is not None and words[1:] == [site]:
                site = None
            elif line.startswith("MACRO"):
                macro = words[1]
                masters[macro] = {"class": "", "size": (0.0, 0.0), "pins": []}
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif words[0] == "CLASS" and pin is None:
                masters[macro]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
            elif words[0] == "USE" and pin is not None:
                use = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "RECT" and pin is not None and use == "SIGNAL":
                masters[macro]["pins"].append(tuple(float(value) for value in words[1:5]))
    return masters, sites


# DEF reading

def statements(section):
    for text in section.split(";"):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        if words and words[0] == "-":
            yield words[1:]


def points(words):
    found = []
    for index, word in enumerate(words):
        if word == "(":
            found.append((words[index + 1], words[index + 2]))
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"text": text}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    design["scale"] = scale
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups()) if die else None
    design["rows"] = [
        (match.group(1), int(match.group(2)) / scale, int(match.group(3)) / scale,
         int(match.group(4)), int(match.group(5)))
        for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)",
                                 text, re.M)
    ]

    def section(name):
        match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
        return match.group(1) if match else ""

    design["components"] = {}
    for words in statements(section("COMPONENTS")):
        component = {"master": words[1], "place": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["place"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                component["orient"] = words[index + 5]
            elif word == "HALO":
                at = index + 1
                if words[at] == "SOFT":
                    at += 1
                component["halo"] = tuple(int(value) / scale for value in words[at:at + 4])
        design["components"][words[0].replace("\\", "")] = component

    design["pins"] = {}
    for words in statements(section("PINS")):
        pin = {"net": words[words.index("NET") + 1] if "NET" in words else None, "place": None, "layers": [],
               "supply": "POWER" in words or "GROUND" in words}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
        design["pins"][words[0].replace("\\", "")] = pin

    design["nets"] = {}
    for words in statements(section("NETS")):
        connections = []
        for index, word in enumerate(words):
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                connections.append((words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")))
            if word in ("+", "ROUTED"):
                break
        design["nets"][words[0]] = connections

    design["blockages"] = []
    for words in statements(section("BLOCKAGES")):
        design["blockages"].append(words)
    design["special"] = section("SPECIALNETS")
    design["vias"] = section("VIAS")
    design["routed"] = section("NETS")
    return design


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + width, y + height)


def pin_edge(component, masters):
    """Edge of the placed macro that holds its signal pins."""
    width, height = masters[component["master"]]["size"]
    rectangles = masters[component["master"]]["pins"]
    if not rectangles:
        return None
    middle_x = sum((r[0] + r[2]) / 2 for r in rectangles) / len(rectangles)
    middle_y = sum((r[1] + r[3]) / 2 for r in rectangles) / len(rectangles)
    gaps = {"S": middle_y, "N": height - middle_y, "W": middle_x, "E": width - middle_x}
    edge = min(gaps, key=gaps.get)
    turn = {
        "N": {"S": "S", "N": "N", "W": "W", "E": "E"},
        "S": {"S": "N", "N": "S", "W": "E", "E": "W"},
        "FN": {"S": "S", "N": "N", "W": "E", "E": "W"},
        "FS": {"S": "N", "N": "S", "W": "W", "E": "E"},
    }
    return turn.get(component["orient"], {}).get(edge)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Outline and utilization

def placed_area(source, masters):
    cells = 0.0
    macros = 0.0
    for component in source["components"].values():
        master = masters.get(component["master"])
        if master is None:
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif master["class"] == "CORE":
            cells += area
    return cells, macros


def check_outline(design, masters, sites, floorplan, level=None):
    x0, y0, x1, y1 = design["die"]
    width = x1 - x0
    height = y1 - y0
    aspect = width / height
    source = floorplan if floorplan else design
    stage = "floorplan" if floorplan else "placed design"
    if level is not None:
        check_level_outline(width, height, level)
        check_level_utilization(source, masters, stage, level)
        return
    frozen = abs(width - DIE_FROZEN[0]) < 0.01 and abs(height - DIE_FROZEN[1]) < 0.01
    report("outline", width > height and abs(aspect - ASPECT) <= 0.02 and frozen,
           f"die {width:.2f} x {height:.2f} um, {aspect:.3f}:1, long edge {'south' if width > height else 'west'}, "
           f"frozen at {DIE_FROZEN[0]:.2f} x {DIE_FROZEN[1]:.2f} um")

    rows = source["rows"]
    if not rows:
        report("utilization", False, "the DEF has no rows, so the core area is unknown")
        return
    left = min(row[1] for row in rows)
    bottom = min(row[2] for row in rows)
    right = max(row[1] + row[3] * sites[row[0]][0] for row in rows)
    top = max(row[2] + row[4] * sites[row[0]][1] for row in rows)
    core = (right - left) * (top - bottom)
    cells, macros = placed_area(source, masters)
    utilization = 100.0 * (cells + macros) / core
    report("utilization", abs(utilization - UTILIZATION_PCT) <= 2.0,
           f"{utilization:.1f}% at the {stage} ({cells:.0f} um2 of cells and {macros:.0f} um2 of macros "
           f"in a core of {right - left:.1f} x {top - bottom:.1f} um), target {UTILIZATION_PCT:.0f}%")


# Outline and utilization of a level

def check_level_outline(width, height, level):
    aspect = width / height
    area = width * height
    limit = level["die_max_area"]
    limit_text = f"at most {limit:.0f}" if limit is not None else "no outline_die_max_area in the level's settings"
    if level.get("limits"):
        limit = level["limits_die_area"]
        limit_text = (f"at most {limit:.0f} by {level['limits']}" if limit is not None
                      else f"no die_area_um2 goal in {level['limits']}")
    shape = [level[name] for name in ("core_rows", "core_sites", "core_margin_x", "core_margin_y")]
    if None in shape:
        matched = False
        wanted_text = "core_rows, core_sites or the core margins not set"
    else:
        rows, columns, margin_x, margin_y = shape
        wanted = (columns * SITE_UM[0] + 2 * margin_x, rows * SITE_UM[1] + 2 * margin_y)
        matched = abs(width - wanted[0]) < 0.01 and abs(height - wanted[1]) < 0.01
        wanted_text = f"{wanted[0]:.2f} x {wanted[1]:.2f} um from {rows:.0f} rows of {columns:.0f} sites"
    # A level may turn the outline, width over height below 1, with the
    # long edges west and east
    wanted_aspect = level["aspect"]
    ratio_text = f"{aspect:.3f}:1"
    if wanted_aspect is None:
        shaped = False
        ratio_text += " (the level's floorplan_aspect is not a positive number)"
    elif wanted_aspect >= 1.0:
        shaped = width > height and abs(aspect - wanted_aspect) <= 0.02
    else:
        shaped = height > width and abs(height / width - 1.0 / wanted_aspect) <= 0.02
        ratio_text += f", height {height / width:.3f} times the width (wanted {1.0 / wanted_aspect:.3f})"
    report("outline", shaped and limit is not None and area <= limit and matched,
           f"die {width:.2f} x {height:.2f} um, {ratio_text}, long edge {'south' if width > height else 'west'}, "
           f"{area:.0f} um2 ({limit_text}), wanted {wanted_text}")


def check_level_utilization(source, masters, stage, level):
    # Take the core inside the margins, because a full row of macros at the
    # north edge cuts away the top rows and the rows' bounding box shrinks.
    margin_x = level["core_margin_x"]
    margin_y = level["core_margin_y"]
    if source["die"] is None or margin_x is None or margin_y is None:
        report("utilization", False, f"the {stage} has no die or the core margins are not set, so the core area is unknown")
        return
    x0, y0, x1, y1 = source["die"]
    width = x1 - x0 - 2 * margin_x
    height = y1 - y0 - 2 * margin_y
    cells, macros = placed_area(source, masters)
    utilization = 100.0 * (cells + macros) / (width * height)
    target = level["utilization"]
    text = (f"{utilization:.1f}% at the {stage} ({cells:.0f} um2 of cells and {macros:.0f} um2 of macros "
            f"in a core of {width:.1f} x {height:.1f} um), ")
    if target is None:
        report("utilization", False, text + "no target, as the level's settings give no floorplan_utilization "
               "between 0 and 1")
        return
    report("utilization", abs(utilization - 100.0 * target) <= 2.0, text + f"target {100.0 * target:.0f}%")


# Macros, halos and channels

def check_macros(design, masters, halo=HALO_UM, channel=CHANNEL_UM, wanted=MACROS):
    core_rows = design["rows"]
    placed = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    counts = {}
    for component in placed.values():
        counts[component["master"]] = counts.get(component["master"], 0) + 1
    report("macro_count", counts == wanted,
           ", ".join(f"{count} of {master}" for master, count in sorted(counts.items())) or "no macros")
    unplaced = sorted(name for name, component in placed.items() if component["place"] is None)
    report("macro_placed", not unplaced, f"{len(unplaced)} macros unplaced" + (": " + ", ".join(unplaced) if unplaced else ""))
    placed = {name: component for name, component in placed.items() if component["place"] is not None}

    bad = [f"{name} {component['orient']}" for name, component in placed.items()
           if component["orient"] not in LEGAL_ORIENTATIONS]
    report("macro_orientation", not bad and bool(placed),
           f"{len(bad)} macros turn their pin edge upright" + (": " + ", ".join(bad) if bad else ""))

    x0, y0, x1, y1 = design["die"]
    if core_rows:
        x0 = min(row[1] for row in core_rows)
        y0 = min(row[2] for row in core_rows)
    boxes = {name: box_of(component, masters) for name, component in placed.items()}
    outside = [name for name, box in boxes.items()
               if box[0] < design["die"][0] or box[1] < design["die"][1]
               or box[2] > design["die"][2] or box[3] > design["die"][3]]
    names = sorted(boxes)
    touching = [f"{a} and {b}" for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    report("macro_overlap", not outside and not touching,
           f"{len(outside)} macros outside the die, {len(touching)} overlapping pairs"
           + (": " + ", ".join(outside + touching) if outside or touching else ""))

    if halo is None:
        report("macro_halo", False, "the level's macro_halo is not a number, so the halo target is unknown")
    else:
        short_halos = []
        for name, component in placed.items():
            if component["halo"] is None or min(component["halo"]) < halo:
                short_halos.append(f"{name} {component['halo']}")
        report("macro_halo", not short_halos and bool(placed),
               f"{len(short_halos)} macros lack a {halo:.0f} um halo on every side"
               + (": " + ", ".join(short_halos) if short_halos else ""))

    narrow = []
    for name, component in placed.items():
        edge = pin_edge(component, masters)
        box = boxes[name]
        if edge not in ("N", "S"):
            narrow.append(f"{name} pins face {edge}")
            continue
        if edge == "S":
            limit = design["die"][1]
            for other, face in boxes.items():
                if other != name and face[0] < box[2] and box[0] < face[2] and face[3] <= box[1]:
                    limit = max(limit, face[3])
            room = box[1] - limit
        else:
            limit = design["die"][3]
            for other, face in boxes.items():
                if other != name and face[0] < box[2] and box[0] < face[2] and face[1] >= box[3]:
                    limit = min(limit, face[1])
            room = limit - box[3]
        if channel is not None and room < channel:
            narrow.append(f"{name} pins face {edge} onto {room:.1f} um")
    if channel is None:
        report("macro_channels", False, "no channel target, as the level's settings give no macro_channel_min")
    else:
        report("macro_channels", not narrow and bool(placed),
               f"{len(narrow)} macros have less than {channel:.0f} um of logic room facing their pins"
               + (": " + ", ".join(narrow) if narrow else ""))

    soft = [words for words in design["blockages"] if words and words[0] == "PLACEMENT"
            and ("SOFT" in words or "PARTIAL" in words)]
    report("channel_blockages", len(soft) > 0, f"{len(soft)} soft placement blockages at the channel mouths")


# Pins

def pin_order():
    order = ["fe_valid"]
    for bucket in range(3):
        for button in range(4):
            order.append(("fe_button", 64 * bucket + 16 * button))
        for quantity in range(3):
            order.append(("fe_residual", 48 * bucket + 16 * quantity))
    order.append("fe_residual_valid")
    return order


def expected_south(descending):
    names = []
    for item in pin_order():
        if isinstance(item, str):
            names.append(item)
        else:
            bus, base = item
            bits = range(base + 15, base - 1, -1) if descending else range(base, base + 16)
            names.extend(f"{bus}[{bit}]" for bit in bits)
    return names


def check_pins(design, level=None):
    x0, y0, x1, y1 = design["die"]
    signals = {name: pin for name, pin in design["pins"].items() if not pin["supply"]}
    sides = {}
    unplaced = []
    for name, pin in signals.items():
        if pin["place"] is None:
            unplaced.append(name)
            continue
        x, y = pin["place"]
        gaps = {"S": y - y0, "N": y1 - y, "W": x - x0, "E": x1 - x}
        edge = min(gaps, key=gaps.get)
        sides[name] = edge if gaps[edge] <= 5.0 else "inside"
    report("pins_placed", not unplaced and len(signals) > 0,
           f"{len(signals)} signal pins, {len(unplaced)} unplaced" + (": " + ", ".join(unplaced[:8]) if unplaced else ""))

    south_names = set(expected_south(False))
    wrong = [f"{name} {side}" for name, side in sorted(sides.items())
             if side != ("S" if name in south_names else "W")]
    missing = sorted(south_names - set(signals))
    report("pin_sides", not wrong and not missing,
           f"{len(wrong)} pins off their edge, {len(missing)} front-end pins missing"
           + (": " + ", ".join((wrong + missing)[:8]) if wrong or missing else ""))

    south = sorted((signals[name]["place"][0], name) for name, side in sides.items() if side == "S")
    actual = [name for _, name in south]
    matched = actual in (expected_south(False), expected_south(True))
    if matched:
        text = f"{len(actual)} south pins in the front end's order"
    else:
        target = expected_south(False)
        first = next((index for index, (a, b) in enumerate(zip(actual, target)) if a != b),
                     min(len(actual), len(target)))
        text = (f"{len(actual)} south pins of {len(target)}, first out of order at position {first}: "
                f"{actual[first] if first < len(actual) else 'none'} where {target[first] if first < len(target) else 'none'} belongs")
    report("south_order", matched, text)

    # A level may put the span's center elsewhere, as the floorplan does, at
    # south_span_center from the core's west edge
    if south and level is not None and level["south_span_center_set"]:
        span = south[-1][0] - south[0][0]
        middle = (south[-1][0] + south[0][0]) / 2
        center = level["south_span_center"]
        margin = level["core_margin_x"]
        if center is None or margin is None:
            report("south_span", False, f"{span:.1f} um wide (at most {SPAN_UM:.0f}), but the level's "
                   "south_span_center or core_margin_x is not a number, so the center's place is unknown")
        else:
            wanted = x0 + margin + center
            offset = middle - wanted
            report("south_span", span <= SPAN_UM and abs(offset) <= 2.66,
                   f"{span:.1f} um wide (at most {SPAN_UM:.0f}), center {offset:+.2f} um from the level's "
                   f"{wanted:.2f} um ({center:g} um from the core's west edge)")
    elif south:
        span = south[-1][0] - south[0][0]
        middle = (south[-1][0] + south[0][0]) / 2
        offset = middle - (x0 + x1) / 2
        report("south_span", span <= SPAN_UM and abs(offset) <= 2.66,
               f"{span:.1f} um wide (at most {SPAN_UM:.0f}), center {offset:+.2f} um from the edge's middle")
    else:
        report("south_span", False, "no pins on the south edge")

    # Check the pitch of the south pins on the track grid
    places = [x for x, _ in south]
    gaps = [right - left for left, right in zip(places, places[1:])]
    odd = [f"{gap:.2f} after {south[index][1]}" for index, gap in enumerate(gaps)
           if min(abs(gap - pitch) for pitch in SOUTH_PITCHES_UM) > 0.005]
    off_grid = [name for x, name in south if abs(x / PIN_GRID_UM - round(x / PIN_GRID_UM)) > 0.005]
    mean = sum(gaps) / len(gaps) if gaps else 0.0
    report("south_pitch", bool(gaps) and not odd and not off_grid and abs(mean - SOUTH_MEAN_PITCH_UM) <= 0.02,
           f"mean {mean:.3f} um (wanted {SOUTH_MEAN_PITCH_UM}), {len(odd)} gaps other than "
           f"{' or '.join(f'{pitch:.2f}' for pitch in SOUTH_PITCHES_UM)}, {len(off_grid)} pins off the {PIN_GRID_UM} um grid"
           + (": " + ", ".join((odd + off_grid)[:8]) if odd or off_grid else ""))

    # Supply pins may use TopMetal1, signal pins stay on the signal layers
    high = [f"{name} {layer}" for name, pin in signals.items() for layer in pin["layers"]
            if layer not in SIGNAL_LAYERS]
    report("pin_layers", not high, f"{len(high)} signal pin shapes above Metal5" + (": " + ", ".join(high[:8]) if high else ""))


# Layers

def check_layers(design, settings, level=None):
    shapes = 0
    for part in ("special", "vias", "routed"):
        shapes += len(re.findall(r"\bTopMetal2\b|\bTopVia2\b", design[part]))
    report("no_topmetal2", shapes == 0, f"{shapes} TopMetal2 shapes or vias in the block")

    if not settings:
        report("routing_layers", False, "no flow settings given, so the routing layers are unknown")
        return
    text = ""
    for path in settings:
        with open(path) as handle:
            text += "\n".join(line.split("#")[0] for line in handle.read().splitlines()) + "\n"
    pairs = re.findall(r"(?:signal_layers|-signal)\s+(\w+)-(\w+)", text)
    lowest = [low for low, _ in pairs] + re.findall(r"(?:MIN_ROUTING_LAYER\s*\??=\s*|-min_routing_layer\s+)(\w+)", text)
    highest = [high for _, high in pairs] + re.findall(r"(?:MAX_ROUTING_LAYER\s*\??=\s*|-max_routing_layer\s+)(\w+)", text)
    named = re.findall(r"\bTopMetal2\b", text)
    passed = lowest and highest and set(lowest) == {"Metal1"} and set(highest) == {"Metal5"} and not named
    report("routing_layers", bool(passed),
           f"signals from {','.join(sorted(set(lowest))) or 'unset'} to {','.join(sorted(set(highest))) or 'unset'}, "
           f"{len(named)} settings name TopMetal2")

    targets = [
        ("floorplan_utilization", lambda value: abs(float(value) - UTILIZATION_PCT / 100) < 1e-6, f"{UTILIZATION_PCT / 100:.2f}"),
        ("floorplan_aspect", lambda value: abs(float(value) - ASPECT) < 1e-6, f"{ASPECT}"),
        ("macro_halo", lambda value: float(value) >= HALO_UM, f"at least {HALO_UM:.0f}"),
        ("south_span", lambda value: float(value) <= SPAN_UM, f"at most {SPAN_UM:.0f}"),
        ("scan_chain_count", lambda value: int(value) == CHAINS, f"{CHAINS}"),
        ("spare_reach", lambda value: float(value) == SPARE_REACH_UM, f"{SPARE_REACH_UM:.0f}"),
    ]
    if level is None:
        for name, test, wanted in targets:
            found = re.findall(rf"^\s*set\s+{name}\s+(\S+)", text, re.M)
            try:
                passed = bool(found) and all(test(value) for value in found)
            except ValueError:
                passed = False
            report(f"setting/{name}", passed, f"{', '.join(found) or 'not set'} (wanted {wanted})")
        return

    # Judge the value in effect, the last one set, against the level's own targets
    utilization = level["utilization"]
    halo = level["halo"]
    reach = level["reach"]
    own = {
        "spare_reach": (
            lambda value: reach is not None and float(value) == reach,
            f"the level's {reach:.0f}" if reach is not None else "a number in the level's settings"),
        "floorplan_utilization": (
            lambda value: utilization is not None and abs(float(value) - utilization) < 1e-6,
            f"the level's {utilization:.2f}" if utilization is not None
            else "a fraction between 0 and 1 in the level's settings"),
        "macro_halo": (
            lambda value: halo is not None and float(value) >= halo,
            f"at least {halo:.0f}" if halo is not None else "at least the level's, which is not a number"),
    }
    if level["aspect_own"]:
        own["floorplan_aspect"] = (
            lambda value: abs(float(value) - ASPECT) < 1e-6 or abs(float(value) - 1.0 / ASPECT) < 1e-6,
            f"{ASPECT} or, turned, {1.0 / ASPECT:g}")
    effective = {name: (value, path) for name, value, path in level["settings"]}
    for name, test, wanted in targets:
        test, wanted = own.get(name, (test, wanted))
        value, path = effective.get(name, (None, None))
        try:
            passed = value is not None and test(value)
        except ValueError:
            passed = False
        report(f"setting/{name}", passed, f"{value + ' in ' + path if value is not None else 'not set'} (wanted {wanted})")


# Scan chains

def check_chains(design):
    flops = {name for name, component in design["components"].items()
             if re.match(r"sg13g2_sdf", component["master"]) and not name.startswith("spare_")}
    plain = sorted(name for name, component in design["components"].items()
                   if re.match(r"sg13g2_df", component["master"]))
    report("scan_flops", not plain and bool(flops),
           f"{len(flops)} scan flops, {len(plain)} plain flops" + (": " + ", ".join(plain[:5]) if plain else ""))

    drivers = {}
    loads = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            loads.setdefault(net, []).append((instance, pin))
            if (instance == "PIN" and pin.startswith("scan_in")) or (instance != "PIN" and pin in ("Q", "X", "Y")):
                drivers[(instance, pin)] = net

    def master(instance):
        return design["components"].get(instance, {}).get("master", "")

    # Follow a net through buffers and inverters to the scan inputs it reaches
    def next_stops(net):
        stops = []
        pending = [(net, False)]
        visited = set()
        while pending:
            net, inverted = pending.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for instance, pin in loads.get(net, []):
                if pin == "SCD" or (instance == "PIN" and pin.startswith("scan_out")):
                    stops.append((instance, pin, inverted))
                elif pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate\w+)_\d", master(instance)):
                    output = "Y" if "_inv_" in master(instance) else "X"
                    pending.append((drivers.get((instance, output)), inverted ^ (output == "Y")))
        return stops

    lengths = []
    broken = []
    inverted_chains = []
    seen = set()
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        net = drivers.get(("PIN", start))
        count = 0
        inversions = 0
        finished = False
        while count <= len(flops):
            stops = next_stops(net)
            if len(stops) != 1:
                problem = "ends" if not stops else "branches to " + ", ".join(f"{i}/{p}" for i, p, _ in stops[:3])
                broken.append(f"{start} {problem} after {count} flops")
                break
            instance, pin, inverted = stops[0]
            inversions += inverted
            if instance == "PIN":
                finished = pin == end
                if not finished:
                    broken.append(f"{start} reaches {pin} after {count} flops")
                break
            if instance in seen:
                broken.append(f"{start} meets {instance} a second time")
                break
            seen.add(instance)
            count += 1
            net = drivers.get((instance, "Q"))
        lengths.append(count)
        if inversions % 2:
            inverted_chains.append(f"{start} inverts")
    report("chains_traced", not broken and not inverted_chains,
           f"{CHAINS - len(broken)} of {CHAINS} chains run from scan_in to scan_out, "
           f"{len(inverted_chains)} invert their data"
           + (": " + ", ".join(broken + inverted_chains) if broken or inverted_chains else ""))
    spread = max(lengths) - min(lengths) if lengths else 0
    report("chains_balanced", spread <= 1 and sum(lengths) == len(flops) and not broken and bool(flops),
           f"lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} of {len(flops)} scan flops in chains")


# Spare cells

def check_spares(design, masters, flop_clock=None, reach_limit=SPARE_REACH_UM):
    components = design["components"]

    def center(component):
        width, height = masters.get(component["master"], {"size": (0.0, 0.0)})["size"]
        return (component["place"][0] + width / 2, component["place"][1] + height / 2)

    clusters = {}
    for name, component in components.items():
        match = re.match(r"spare_(c\d+)_", name)
        if match and component["place"]:
            clusters.setdefault(match.group(1), []).append(name)
    logic = [center(component) for name, component in components.items()
             if component["place"] and not name.startswith("spare_") and component["master"] in masters
             and masters[component["master"]]["class"].startswith("CORE") and not NOT_LOGIC.match(component["master"])]
    if not clusters or not logic:
        report("spare_clusters", False, f"{len(clusters)} spare clusters and {len(logic)} logic cells found")
        return

    # Mix of each cluster
    wrong = []
    for cluster, names in sorted(clusters.items()):
        mix = {}
        for name in names:
            mix[components[name]["master"]] = mix.get(components[name]["master"], 0) + 1
        if mix != SPARE_MIX:
            wrong.append(cluster)
    report("spare_mix", not wrong, f"{len(clusters) - len(wrong)} of {len(clusters)} clusters hold the planned mix"
           + (": wrong in " + ", ".join(wrong[:8]) if wrong else ""))

    # Count against the tiles that hold logic
    rows = design["rows"]
    site_width, site_height = 0.48, 3.78
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] * site_width for row in rows), max(row[2] + site_height for row in rows)) if rows else None
    if core is None:
        report("spare_count", False, "the DEF has no rows, so the tiles are unknown")
    else:
        columns = math.ceil((core[2] - core[0]) / reach_limit)
        tile_rows = math.ceil((core[3] - core[1]) / reach_limit)
        width = (core[2] - core[0]) / columns
        height = (core[3] - core[1]) / tile_rows
        tiles = {(min(columns - 1, int((x - core[0]) // width)), min(tile_rows - 1, int((y - core[1]) // height)))
                 for x, y in logic}
        wanted = len(tiles) + len(SPARE_GROUPS)
        report("spare_count", len(clusters) >= wanted,
               f"{len(clusters)} clusters, at least one for each of {len(tiles)} tiles with logic and "
               f"{len(SPARE_GROUPS)} late-change groups")
    cells = [name for name, component in components.items()
             if component["master"] in masters and masters[component["master"]]["class"].startswith("CORE")
             and not re.match(r"sg13g2_(fill|decap)", component["master"])]
    spares = [name for names in clusters.values() for name in names
              if not re.match(r"sg13g2_tie", components[name]["master"])]
    share = 100.0 * len(spares) / len(cells) if cells else 0.0
    report("spare_share", SPARE_SHARE_PCT[0] <= share <= SPARE_SHARE_PCT[1],
           f"{len(spares)} spare gates and flops are {share:.2f}% of {len(cells)} standard cells "
           f"(wanted {SPARE_SHARE_PCT[0]:.0f}% to {SPARE_SHARE_PCT[1]:.0f}%)")

    # Reach of every logic cell and flop
    points = {}
    for cluster, names in clusters.items():
        centers = [center(components[name]) for name in names]
        points[cluster] = (sum(x for x, _ in centers) / len(centers), sum(y for _, y in centers) / len(centers))
    reach = max(min(abs(x - px) + abs(y - py) for px, py in points.values()) for x, y in logic)
    report("spare_reach", reach <= reach_limit,
           f"every one of {len(logic)} logic cells and flops lies within {reach:.0f} um of a cluster "
           f"(at most {reach_limit:.0f})")

    # A cluster at each late-change group
    far = []
    for group in SPARE_GROUPS:
        prefixes = group if isinstance(group, tuple) else (group,)
        members = [center(component) for name, component in components.items()
                   if name.startswith(prefixes) and component["place"] and component["master"] in masters
                   and not NOT_LOGIC.match(component["master"])]
        if not members:
            far.append(f"{prefixes[0]} has no cells")
            continue
        x = sum(point[0] for point in members) / len(members)
        y = sum(point[1] for point in members) / len(members)
        # A middle over no row, as over a macro row, is judged at the middle of the group's larger part
        if core is not None and not any(row[1] <= x <= row[1] + row[3] * site_width and row[2] <= y <= row[2] + site_height
                                        for row in rows):
            below = [point for point in members if point[1] < y]
            above = [point for point in members if point[1] >= y]
            part = below if len(below) >= len(above) else above
            x = sum(point[0] for point in part) / len(part)
            y = sum(point[1] for point in part) / len(part)
        distance = min(abs(x - px) + abs(y - py) for px, py in points.values())
        if distance > SPARE_GROUP_DISTANCE_UM:
            far.append(f"{prefixes[0]} {distance:.0f} um")
    report("spare_groups", not far, f"{len(SPARE_GROUPS) - len(far)} of {len(SPARE_GROUPS)} late-change groups have "
           f"a cluster within {SPARE_GROUP_DISTANCE_UM:.0f} um of their middle" + (": " + ", ".join(far) if far else ""))

    # Inputs tied within the cluster, outputs open, clocks on a clock net
    pins = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins[(instance, pin)] = net
    loads = {}
    by_instance = {}
    for (instance, pin), net in pins.items():
        loads.setdefault(net, []).append((instance, pin))
        by_instance.setdefault(instance, []).append((pin, net))
    bad = []
    for cluster, names in clusters.items():
        ties = {pins.get((name, "L_LO")) for name in names} | {pins.get((name, "L_HI")) for name in names}
        ties.discard(None)
        for net in ties:
            if len(loads.get(net, [])) - 1 > 8:
                bad.append(f"{net} ties {len(loads[net]) - 1} pins")
        for name in names:
            if re.match(r"sg13g2_tie", components[name]["master"]):
                continue
            for pin, net in by_instance.get(name, []):
                if pin in OUTPUT_PINS:
                    if len(loads[net]) > 1:
                        bad.append(f"{name}/{pin} drives {net}")
                elif pin == "CLK" and flop_clock:
                    if not clock_net(net, loads.get(net, []), components, flop_clock):
                        bad.append(f"{name}/{pin} on {net}, not on the tree of {flop_clock}")
                elif net not in ties:
                    bad.append(f"{name}/{pin} on {net}")
    clocks = f"clock pins on the tree of {flop_clock}" if flop_clock else "clock pins included"
    report("spare_ties", not bad, f"every spare input, {clocks}, is tied in its cluster, and every output "
           "is open" + (": " + ", ".join(sorted(bad)[:8]) if bad else ""))


def clock_net(net, connections, components, clock):
    # Take a net for the clock's when its port or a buffer of its tree drives it
    for instance, pin in connections:
        if instance == "PIN" and pin == clock:
            return True
        master = components.get(instance, {}).get("master", "")
        if pin in ("X", "Y", "GCLK") and re.match(r"sg13g2_(buf|inv|slgcp|lgcp)", master) and clock in net:
            return True
    return False


# Settings of a level

def read_settings(paths):
    found = []
    for path in paths:
        with open(path) as handle:
            for line in handle.read().splitlines():
                match = re.match(r"^\s*set\s+(\w+)\s+(\S+)", line.split("#")[0])
                if match:
                    found.append((match.group(1), match.group(2), path))
    return found


def number(value, whole=False):
    try:
        result = float(value)
    except (TypeError, ValueError):
        return None
    if whole and not result.is_integer():
        return None
    return result


def level_targets(level_paths, settings):
    # Read the base's files sorted and the level's last, in order, as the flow does
    own_paths = [os.path.realpath(path) for path in level_paths]
    base = sorted(path for path in settings if os.path.realpath(path) not in own_paths)
    files = base + list(level_paths)
    found = read_settings(files)
    own = {name: value for name, value, path in found if path in level_paths}
    effective = {name: value for name, value, _ in found}

    utilization = number(own.get("floorplan_utilization"))
    if utilization is not None and not 0.0 < utilization < 1.0:
        utilization = None
    aspect = number(own["floorplan_aspect"]) if "floorplan_aspect" in own else ASPECT
    if aspect is not None and aspect <= 0.0:
        aspect = None
    return {
        "files": files,
        "settings": found,
        "utilization": utilization,
        "aspect": aspect,
        "aspect_own": "floorplan_aspect" in own,
        "south_span_center": number(effective.get("south_span_center")),
        "south_span_center_set": "south_span_center" in effective,
        "halo": number(own["macro_halo"]) if "macro_halo" in own else HALO_UM,
        "channel": number(own.get("macro_channel_min")),
        "reach": number(own["spare_reach"]) if "spare_reach" in own else SPARE_REACH_UM,
        "die_max_area": number(own.get("outline_die_max_area")),
        "core_rows": number(effective.get("core_rows"), whole=True),
        "core_sites": number(effective.get("core_sites"), whole=True),
        "core_margin_x": number(effective.get("core_margin_x")),
        "core_margin_y": number(effective.get("core_margin_y")),
        "trajectory_macro": effective.get("trajectory_macro_master"),
    }


def die_area_goal(path):
    # Read the die area goal of a limits file, none if it is missing
    import tomllib
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2" and isinstance(goal.get("max"), (int, float)):
            return float(goal["max"])
    return None


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF, scan chains stitched")
    parser.add_argument("--floorplan", help="DEF at the floorplan, for utilization")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and the two SRAMs)")
    parser.add_argument("--settings", action="extend", nargs="+", default=[], help="flow settings that set the routing layers")
    parser.add_argument("--level", nargs="+", help="settings of a level with an outline of its own, read after the base's, "
                        "whose targets replace the base's")
    parser.add_argument("--limits", help="the level's limits, whose die_area_um2 goal bounds the die in place of "
                        "the settings' outline_die_max_area")
    arguments = parser.parse_args()

    print(f"Reading {arguments.def_path}", flush=True)
    settings = arguments.settings
    level = None
    if arguments.level:
        print(f"Taking the outline's targets from {' '.join(arguments.level)}", flush=True)
        level = level_targets(arguments.level, arguments.settings)
        level["limits"] = arguments.limits
        level["limits_die_area"] = die_area_goal(arguments.limits) if arguments.limits else None
        settings = level["files"]
    # A level whose trajectory entries lie in another macro counts that one
    wanted = MACROS
    lefs = DEFAULT_LEFS
    if level and level["trajectory_macro"]:
        trajectory = level["trajectory_macro"]
        wanted = {"RM_IHPSG13_2P_512x32_c2_bm_bist": 7, trajectory: 3}
        lefs = DEFAULT_LEFS[:3] + [f"{PDK}/sg13g2_sram/lef/{trajectory}.lef"]
    masters, sites = read_lefs(arguments.lef or lefs)
    design = read_def(arguments.def_path)
    floorplan = read_def(arguments.floorplan) if arguments.floorplan else None
    if design["die"] is None:
        report("die", False, "the DEF has no DIEAREA rectangle")
    else:
        check_outline(design, masters, sites, floorplan, level)
        if level is None:
            check_macros(design, masters)
        else:
            check_macros(design, masters, level["halo"], level["channel"], wanted)
        check_pins(design, level)
    check_layers(design, settings, level)
    check_chains(design)
    flop_clock = None
    for name, value, _ in read_settings(settings):
        if name == "spare_flop_clock":
            flop_clock = value if value not in ("{}", '""') else None
    check_spares(design, masters, flop_clock, level["reach"] if level else SPARE_REACH_UM)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
