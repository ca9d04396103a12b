#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

# EDGES BY INTERFACE
PIN_EDGES = [
    (r"^ring_in_", "north"),
    (r"^axi_", "north"),
    (r"^(clk|axi_clk|rst_n|axi_rst_n|irq|scan_en|test_mode)$", "north"),
    (r"^scan_(in|out)\[", "north"),
    (r"^ring_out_", "south"),
    (r"^sch[01]_", "south"),
    (r"^(req|wd|cpl)_", "west"),
    (r"^dfi[01]_", "east"),
]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def unescape(name):
    return name.replace("\\", "")


# SETTINGS
def read_settings(path):
    settings = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)\s*$", text, re.M):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    settings["_lef_names"] = re.findall(r"\$platform_dir/lef/([\w.]+\.lef)", text)
    return settings


def number(settings, name):
    if name not in settings:
        raise KeyError(f"flow settings have no value for {name}")
    return float(settings[name])


# LEF
def read_lefs(paths):
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "SIZE" and master and pin is None:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return sizes, directions


# DEF
def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|REGIONS|GROUPS|BLOCKAGES) \d+ ;(.*?)^END \1",
                             text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ValueError("DEF has no UNITS line")
    scale = float(units.group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        raise ValueError("DEF has no rectangular DIEAREA")
    design["die"] = [int(value) / scale for value in die.groups()]
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        x, y = int(x) / scale, int(y) / scale
        design["rows"].append((x, y, x + int(count_x) * int(step_x) / scale, y))
    parts = sections(text)
    for required in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if required not in parts:
            raise ValueError(f"DEF has no {required} section")

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", parts["COMPONENTS"], re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", rest)
        status = place.group(1) if place else "UNPLACED"
        location = None
        orient = None
        if place and place.group(2) is not None:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale)
            orient = place.group(4)
        components[unescape(name)] = {"master": master, "status": status,
                                      "location": location, "orient": orient}
    design["components"] = components

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", parts["PINS"], re.S | re.M):
        name, net, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        special = "+ SPECIAL" in rest
        pins[unescape(name)] = {
            "net": unescape(net),
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "special": special,
        }
    design["pins"] = pins

    nets = {}
    routed_layers = defaultdict(set)
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", parts["NETS"], re.S | re.M):
        name, body = match.groups()
        name = unescape(name)
        connection_text = body.split("+", 1)[0]
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", connection_text)]
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", body):
            routed_layers[layer].add(name)
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    supply = defaultdict(list)
    supply_vias = defaultdict(int)
    for match in re.finditer(r"^\s*- (\S+) (.*?);\s*$", parts["SPECIALNETS"], re.S | re.M):
        net = match.group(1)
        for segment in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+)(.*?)(?=\n\s*NEW|\Z)", match.group(2), re.S):
            layer, width, rest = segment.groups()
            shape = re.search(r"\+ SHAPE (\w+)", rest)
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest)
            via = re.search(r"\)\s+(\S+)\s*$", rest.strip())
            if len(points) >= 2 and int(width) > 0:
                resolved = []
                last = None
                for x, y in points:
                    x = last[0] if x == "*" else int(x) / scale
                    y = last[1] if y == "*" else int(y) / scale
                    resolved.append((x, y))
                    last = (x, y)
                supply[net].append((layer, int(width) / scale, shape.group(1) if shape else "", resolved))
            elif via:
                supply_vias[layer] += 1
    design["supply"] = supply

    design["regions"] = {}
    for match in re.finditer(r"^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)(.*?);",
                             parts.get("REGIONS", ""), re.S | re.M):
        name = match.group(1)
        design["regions"][name] = {"box": [int(value) / scale for value in match.groups()[1:5]],
                                   "type": "FENCE" if "FENCE" in match.group(6) else "GUIDE"}
    design["groups"] = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", parts.get("GROUPS", ""), re.S | re.M):
        words = match.group(2).split("+")[0].split()
        region = re.search(r"\+ REGION (\S+)", match.group(2))
        design["groups"][match.group(1)] = {"members": [unescape(word) for word in words],
                                            "region": region.group(1) if region else None}
    design["blockages"] = []
    for match in re.finditer(r"PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             parts.get("BLOCKAGES", "")):
        design["blockages"].append((match.group(1).strip(), [int(value) / scale for value in match.groups()[1:5]]))
    return design


# GEOMETRY
def core_box(design):
    rows = design["rows"]
    if not rows:
        raise ValueError("DEF has no rows")
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows))


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if ORIENT_NAMES.get(component["orient"], "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def pin_edge(location, die, tolerance=0.5):
    x, y = location
    if abs(y - die[3]) < tolerance:
        return "north"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    return "inside"


# CHECKS
def check_outline(report, design, settings, sizes, row_height):
    core = core_box(design)
    width = core[2] - core[0]
    height = core[3] - core[1] + row_height
    target = number(settings, "aspect_ratio")
    ratio = height / width
    report.check("outline", abs(ratio - target) <= 0.1,
                 f"core {width:.2f} x {height:.2f} um, height over width {ratio:.2f} against {target:.2f}")

    area = 0.0
    missing = set()
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        area += sizes[master][0] * sizes[master][1]
    utilization = area / (width * height)
    target = number(settings, "target_utilization")
    report.check("utilization", not missing and abs(utilization - target) <= 0.08,
                 f"{utilization:.3f} of the core against {target:.2f} (within 0.08)"
                 + (f", masters without a LEF size: {sorted(missing)}" if missing else ""))


def completion_and_ram_macros(design, sizes):
    macros = {name: component for name, component in design["components"].items()
              if component["master"] in ("fakeregfile_64x64", "fakeram7_256x32")}
    return ({name: c for name, c in macros.items() if c["master"] == "fakeregfile_64x64"},
            {name: c for name, c in macros.items() if c["master"] == "fakeram7_256x32"})


def check_macros(report, design, settings, sizes):
    die = design["die"]
    core = core_box(design)
    regfiles, rams = completion_and_ram_macros(design, sizes)
    report.check("macro count", len(regfiles) == 8 and len(rams) == 2,
                 f"{len(regfiles)} fakeregfile_64x64 and {len(rams)} fakeram7_256x32")
    step_x = number(settings, "macro_step_x")
    step_y = number(settings, "macro_step_y")

    off_grid = []
    unplaced = []
    for name, component in {**regfiles, **rams}.items():
        if component["status"] not in ("FIXED", "PLACED") or component["location"] is None:
            unplaced.append(name)
            continue
        x, y = component["location"]
        if abs(x / step_x - round(x / step_x)) > 1e-3 or abs(y / step_y - round(y / step_y)) > 1e-3:
            off_grid.append(name)
    report.check("macro grid", not off_grid and not unplaced,
                 f"every macro placed, x on {step_x} um and y on {step_y} um"
                 + (f"; off grid: {off_grid}" if off_grid else "") + (f"; unplaced: {unplaced}" if unplaced else ""))
    if unplaced:
        return

    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    west_quarter = core[0] + (core[2] - core[0]) / 4
    boxes = {name: macro_box(component, sizes) for name, component in regfiles.items()}
    north = [name for name, box in boxes.items() if (box[1] + box[3]) / 2 > middle_y]
    south = [name for name, box in boxes.items() if (box[1] + box[3]) / 2 <= middle_y]
    in_west = all(box[2] <= middle_x + 1e-3 and box[0] >= west_quarter for box in boxes.values())
    report.check("completion groups", len(north) == 4 and len(south) == 4 and in_west,
                 f"{len(north)} north-west and {len(south)} south-west, between the west quarter and the middle")

    channel = number(settings, "pair_pitches") * number(settings, "m9_pitch") - sizes["fakeregfile_64x64"][0]
    faults = []
    for name, box in boxes.items():
        orient = ORIENT_NAMES.get(regfiles[name]["orient"], regfiles[name]["orient"])
        partners = [other for other, other_box in boxes.items() if other != name
                    and abs(other_box[1] - box[1]) < 1e-3 and abs(abs(other_box[0] - box[0]) - (channel + box[2] - box[0])) < 0.01]
        if len(partners) != 1:
            faults.append(f"{name} has no partner across a {channel:.2f} um channel")
            continue
        is_left = boxes[partners[0]][0] > box[0]
        expected = "MY" if is_left else "R0"
        if orient != expected:
            faults.append(f"{name} is {orient}, expected {expected}")
    report.check("completion orientation", not faults,
                 f"facing pairs, left MY and right R0, channel {channel:.2f} um" + ("; " + "; ".join(faults) if faults else ""))

    faults = []
    for key, side, expected in (("map_ram_pattern", "west", "R0"), ("counter_ram_pattern", "east", "MY")):
        pattern = " ".join(settings[key])
        matched = [name for name in rams if re.search(pattern, name)]
        if len(matched) != 1:
            faults.append(f"no single RAM matches {pattern}")
            continue
        component = rams[matched[0]]
        box = macro_box(component, sizes)
        orient = ORIENT_NAMES.get(component["orient"], component["orient"])
        centre = (box[0] + box[2]) / 2
        if core[3] + number(settings, "row_height") - box[3] > step_y:
            faults.append(f"{matched[0]} top at {box[3]:.2f} is not flush with the core top")
        if (side == "west") != (centre < middle_x):
            faults.append(f"{matched[0]} is not in the {side} half")
        if orient != expected:
            faults.append(f"{matched[0]} is {orient}, expected {expected}")
    report.check("RAM places", not faults,
                 "map RAM north-west facing west, counter RAM north-east facing east" + ("; " + "; ".join(faults) if faults else ""))


def check_keepouts(report, design, settings, sizes):
    core = core_box(design)
    row_height = number(settings, "row_height")
    halo_x = number(settings, "macro_halo_x")
    halo_y = number(settings, "macro_halo_y")
    channel = number(settings, "pair_pitches") * number(settings, "m9_pitch") - sizes["fakeregfile_64x64"][0]
    boxes = [macro_box(component, sizes) for component in design["components"].values()
             if component["master"] in sizes and component["location"] is not None
             and component["master"].startswith(("fakeregfile", "fakeram"))]
    row_boxes = [(x0, y, x1, y + row_height) for x0, y, x1, _ in design["rows"]]

    def rows_in(area):
        return [row for row in row_boxes
                if overlap(row[0], row[2], area[0], area[2]) > 1e-3 and overlap(row[1], row[3], area[1], area[3]) > 1e-3]

    faults = []
    for box in boxes:
        halo = (box[0] - halo_x + 1e-3, box[1] - halo_y + 1e-3, box[2] + halo_x - 1e-3, box[3] + halo_y - 1e-3)
        if rows_in(halo):
            faults.append(f"rows within the halo of the macro at ({box[0]:.2f}, {box[1]:.2f})")
    report.check("macro halos", not faults and boxes,
                 f"no row within {halo_x} um (x) or {halo_y} um (y) of {len(boxes)} macros" + ("; " + "; ".join(faults[:5]) if faults else ""))

    obstacles = list(boxes) + [region["box"] for region in design["regions"].values()]
    faults = []
    gaps = 0
    for a in obstacles:
        edges = [(a[0] - core[0], (core[0], a[1], a[0], a[3])),
                 (core[2] - a[2], (a[2], a[1], core[2], a[3])),
                 (a[1] - core[1], (a[0], core[1], a[2], a[1])),
                 (core[3] + row_height - a[3], (a[0], a[3], a[2], core[3] + row_height))]
        for b in obstacles:
            if overlap(a[1], a[3], b[1], b[3]) > 0:
                edges.append((b[0] - a[2], (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))))
            if overlap(a[0], a[2], b[0], b[2]) > 0:
                edges.append((b[1] - a[3], (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])))
        for gap, area in edges:
            if 1e-3 < gap < channel - 1e-3:
                between = [o for o in obstacles if o is not a
                           and overlap(o[0], o[2], area[0], area[2]) > 1e-3 and overlap(o[1], o[3], area[1], area[3]) > 1e-3]
                if between:
                    continue
                gaps += 1
                inside = [row for row in rows_in(area)
                          if not any(overlap(row[0], row[2], r["box"][0], r["box"][2]) > 1e-3
                                     and overlap(row[1], row[3], r["box"][1], r["box"][3]) > 1e-3
                                     for r in design["regions"].values())]
                if inside:
                    faults.append(f"{len(inside)} rows in the {gap:.2f} um gap at ({area[0]:.2f}, {area[1]:.2f})")
    report.check("keep-outs", not faults,
                 f"{gaps} gaps narrower than the {channel:.2f} um channel hold no rows" + ("; " + "; ".join(faults[:5]) if faults else ""))


def check_fences(report, design, settings):
    core = core_box(design)
    row_height = number(settings, "row_height")
    depth = number(settings, "ring_fence_depth")
    faults = []
    for region, stage, edge in (("ring_north", "u_ring_north", "north"), ("ring_south", "u_ring_south", "south")):
        if region not in design["regions"]:
            faults.append(f"no region {region}")
            continue
        box = design["regions"][region]["box"]
        if design["regions"][region]["type"] != "FENCE":
            faults.append(f"{region} is not a fence")
        reach = (core[3] + row_height - box[1]) if edge == "north" else (box[3] - core[1])
        if reach > depth + 1e-3:
            faults.append(f"{region} reaches {reach:.2f} um from the {edge} edge")
        group = design["groups"].get(region)
        flops = [name for name, c in design["components"].items()
                 if name.startswith(stage + ".") or name.startswith(stage + "/")]
        flops = [name for name in flops if re.match(r"^S?DFF|^SDFH", design["components"][name]["master"])]
        members = set(group["members"]) if group else set()
        strays = [name for name in members - set(flops)
                  if re.match(r"^S?DFF|^SDFH", design["components"].get(name, {}).get("master", ""))]
        if not flops or not set(flops) <= members or strays:
            faults.append(f"{region} holds {len(members & set(flops))} of the {len(flops)} {stage} flops"
                          + (f" and other flops such as {strays[0]}" if strays else ""))
        outside = [name for name in flops if design["components"][name]["location"] is not None
                   and design["components"][name]["status"] != "UNPLACED"
                   and not (box[0] - 1e-3 <= design["components"][name]["location"][0] <= box[2]
                            and box[1] - 1e-3 <= design["components"][name]["location"][1] <= box[3])]
        if outside:
            faults.append(f"{len(outside)} {stage} flops lie outside {region}")
    report.check("ring fences", not faults,
                 f"ring stage flops fenced within {depth} um of the north and south edges" + ("; " + "; ".join(faults) if faults else ""))


def check_pins(report, design, settings):
    die = design["die"]
    allowed = set(settings.get("horizontal_pin_layers", [])) | set(settings.get("vertical_pin_layers", []))
    wrong = []
    unplaced = []
    bad_layer = []
    counts = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["location"] is None:
            unplaced.append(name)
            continue
        expected = next((edge for pattern, edge in PIN_EDGES if re.search(pattern, name)), None)
        edge = pin_edge(pin["location"], die)
        if expected is None:
            wrong.append(f"{name} belongs to no interface")
        elif edge != expected:
            wrong.append(f"{name} on {edge}, expected {expected}")
        if name.startswith("dfi"):
            half = "north" if pin["location"][1] >= (die[1] + die[3]) / 2 else "south"
            wanted = "north" if name.startswith("dfi0_") else "south"
            if half != wanted:
                wrong.append(f"{name} on the {half} half of the east edge")
        if pin["layer"] not in allowed:
            bad_layer.append(f"{name} on {pin['layer']}")
        counts[expected] += 1
    if not counts:
        wrong.append("the DEF has no signal pins")
    report.check("pin sides", not wrong and not unplaced,
                 f"{sum(counts.values())} pins, " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items()))
                 + ("; " + "; ".join(wrong[:5]) if wrong else "") + (f"; unplaced: {unplaced[:5]}" if unplaced else ""))
    report.check("pin layers", not bad_layer, f"signal pins on {sorted(allowed)}" + ("; " + "; ".join(bad_layer[:5]) if bad_layer else ""))

    faults = []
    ring_in = {name[len("ring_in_"):]: pin for name, pin in design["pins"].items() if name.startswith("ring_in_")}
    ring_out = {name[len("ring_out_"):]: pin for name, pin in design["pins"].items() if name.startswith("ring_out_")}
    if set(ring_in) != set(ring_out) or not ring_in:
        faults.append("ring_in and ring_out bits differ")
    else:
        for bit, pin in ring_in.items():
            other = ring_out[bit]
            if pin["location"] is None or other["location"] is None or abs(pin["location"][0] - other["location"][0]) > 1e-3:
                faults.append(f"bit {bit} does not share its x position")
                break
        xs = [pin["location"][0] for pin in ring_in.values() if pin["location"]]
        span = max(xs) - min(xs)
        centre = (max(xs) + min(xs)) / 2
        if not 40.0 <= span <= 60.0:
            faults.append(f"ring pins span {span:.1f} um")
        if abs(centre - (die[0] + die[2]) / 2) > 0.1 * (die[2] - die[0]):
            faults.append(f"ring pins centred at {centre:.1f} um")
    report.check("ring pins", not faults, "ring_in and ring_out bits at equal x, over 40 to 60 um mid-edge"
                 + ("; " + "; ".join(faults) if faults else ""))


def check_layers(report, design, settings, sizes):
    low, high = settings["signal_layers"].split("-")
    layer_number = lambda layer: int(layer[1:])
    report.check("signal layer range", layer_number(low) >= 1 and layer_number(high) <= 7,
                 f"signal routing on {low} to {high}, within M1 to M7")
    upper = sorted(name for layer in ("M8", "M9") for name in design["routed_layers"].get(layer, set()))
    report.check("signal wires", not upper, "no signal wire on M8 or M9" + (f"; found on {upper[:5]}" if upper else ""))

    faults = []
    straps = defaultdict(lambda: defaultdict(list))
    for net, segments in design["supply"].items():
        for layer, width, shape, points in segments:
            length = max(abs(points[-1][0] - points[0][0]), abs(points[-1][1] - points[0][1]))
            if layer in ("M8", "M9", "M1", "M2"):
                if layer in ("M8", "M9") and shape == "STRIPE":
                    straps[layer][net].append((width, points))
                continue
            if shape != "DRCFILL" or length > 2.0:
                faults.append(f"{net} has a {shape or 'plain'} wire of {length:.2f} um on {layer}")
    nets = sorted(design["supply"])
    if nets != ["VDD", "VSS"]:
        faults.append(f"supply nets are {nets}")
    for layer, horizontal in (("M8", True), ("M9", False)):
        for net in ("VDD", "VSS"):
            shapes = straps[layer].get(net, [])
            if not shapes:
                faults.append(f"no {layer} strap of {net}")
            for _, points in shapes:
                if (abs(points[0][1] - points[-1][1]) < 1e-3) != horizontal:
                    faults.append(f"{layer} strap of {net} runs the wrong way")
                    break
    report.check("supply layers", not faults, "straps on M8 (horizontal) and M9 (vertical), M3 to M7 only via stacks"
                 + ("; " + "; ".join(faults[:5]) if faults else ""))

    faults = []
    for name, component in design["components"].items():
        if not component["master"].startswith(("fakeregfile", "fakeram")) or component["location"] is None:
            continue
        box = macro_box(component, sizes)
        for net in ("VDD", "VSS"):
            covered = False
            for width, points in straps["M9"].get(net, []):
                x = points[0][0]
                low_y = min(p[1] for p in points)
                high_y = max(p[1] for p in points)
                if box[0] <= x - width / 2 and x + width / 2 <= box[2] and low_y <= box[1] and high_y >= box[3]:
                    covered = True
                    break
            if not covered:
                faults.append(f"{name} has no M9 {net} strap over it")
    report.check("macro straps", not faults, "an M9 strap of each supply over every macro"
                 + ("; " + "; ".join(faults[:5]) if faults else ""))


# SCAN CHAINS
def check_chains(report, design, settings, directions, chain_report):
    components = design["components"]
    loads_by_net = defaultdict(list)
    driver_by_net = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net
            if owner == "PIN":
                port = design["pins"].get(pin)
                if port is not None and net_of.get(("PORT", pin)) is None:
                    net_of[("PORT", pin)] = net
                continue
            master = components.get(owner, {}).get("master")
            direction = directions.get(master, {}).get(pin)
            if direction == "OUTPUT":
                driver_by_net[net] = (owner, pin)
            else:
                loads_by_net[net].append((owner, pin))
    port_nets = defaultdict(list)
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                port_nets[pin].append(net)

    def clock_root(net, depth=0):
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                return pin
        if depth > 64 or net not in driver_by_net:
            return None
        owner, _ = driver_by_net[net]
        master = components[owner]["master"]
        if master.startswith("ICG"):
            return clock_root(net_of.get((owner, "CLK")), depth + 1)
        if re.match(r"^(BUF|INV|HB|CKINV)", master):
            return clock_root(net_of.get((owner, "A")), depth + 1)
        return None

    def buffered_from_port(net, depth=0):
        """The port that drives a net through buffers only, or None."""
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                return pin
        if depth > 64 or net not in driver_by_net:
            return None
        owner, _ = driver_by_net[net]
        if re.match(r"^(BUF|HB)", components[owner]["master"]):
            return buffered_from_port(net_of.get((owner, "A")), depth + 1)
        return None

    def next_elements(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in design["nets"].get(current, []):
                if owner == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin))
                    continue
                master = components[owner]["master"]
                if master.startswith("SDFH") and pin == "SI":
                    found.append(("flop", owner))
                elif master.startswith("DLL") and pin == "D":
                    found.append(("latch", owner))
                elif master.startswith("AND2") and pin == "A":
                    if buffered_from_port(net_of.get((owner, "B"))) == "scan_en":
                        found.append(("gate", owner))
                elif re.match(r"^(BUF|INV|HB)", master) and pin == "A":
                    output = net_of.get((owner, "Y"))
                    if output:
                        queue.append(output)
        return found

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    count = int(number(settings, "scan_chain_count"))
    lengths = []
    visited = set()
    faults = []
    lockups = 0
    for chain in range(count):
        port = f"scan_in[{chain}]"
        nets = port_nets.get(port, [])
        if len(nets) != 1:
            faults.append(f"{port} is not connected")
            lengths.append(0)
            continue
        net = nets[0]
        length = 0
        previous_clock = None
        latch_pending = False
        last = None
        gated = False
        while True:
            elements = next_elements(net)
            if len(elements) != 1:
                faults.append(f"chain {chain} forks or stops after {last or port} ({len(elements)} successors)")
                break
            kind, name = elements[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {name}")
                if not gated:
                    faults.append(f"chain {chain} reaches {name} without an AND gate with scan_en")
                if last and re.search(" ".join(settings["synchronizer_pattern"]), last):
                    faults.append(f"chain {chain} ends on the synchronizer flop {last}")
                break
            if kind == "gate":
                if gated:
                    faults.append(f"chain {chain} passes a second scan_en gate at {name}")
                gated = True
                net = net_of.get((name, "Y"))
                continue
            if kind == "latch":
                latch_pending = True
                lockups += 1
                net = net_of.get((name, "Q"))
                continue
            if name in visited:
                faults.append(f"chain {chain} meets {name} a second time")
                break
            visited.add(name)
            clock = clock_root(net_of.get((name, "CLK")))
            if clock is None:
                faults.append(f"{name} has no traceable clock")
            if previous_clock is not None and clock != previous_clock and not latch_pending:
                faults.append(f"chain {chain} passes from {previous_clock} to {clock} at {name} without a lockup latch")
            previous_clock = clock
            latch_pending = False
            length += 1
            last = name
            net = net_of.get((name, "QN"))
            if net is None:
                faults.append(f"{name} output is open")
                break
        lengths.append(length)

    missing = scan_flops - visited
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    balanced = lengths and max(lengths) - min(lengths) <= 1
    report.check("scan chains", not faults and balanced and len(lengths) == count,
                 f"{len(lengths)} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops, "
                 f"{sum(lengths)} of {len(scan_flops)} scan flops, {lockups} lockup latches"
                 + ("; " + "; ".join(faults[:5]) if faults else ""))

    if chain_report is None:
        return
    if not os.path.exists(chain_report):
        report.check("chain report", False, f"{chain_report} is missing")
        return
    reported = {}
    with open(chain_report) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) .* flops (\d+) ", line)
            if match:
                reported[int(match.group(1))] = int(match.group(2))
    expected = {chain: length for chain, length in enumerate(lengths)}
    report.check("chain report", reported == expected,
                 f"{chain_report} lists {len(reported)} chains that match the traced lengths" if reported == expected
                 else f"{chain_report} lists {reported}, traced {expected}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--chains", help="scan chain report of the stitch stage; default beside the DEF")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                                                             os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")))
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.settings)
    lef_paths = [os.path.join(args.platform, "lef", name) for name in settings["_lef_names"]]
    lef_paths += [os.path.join(args.platform, "lef", f"{master}.lef") for master in settings.get("macro_masters", [])]
    absent = [path for path in lef_paths if not os.path.exists(path)]
    if absent or not lef_paths:
        print(f"FAIL libraries: missing LEF files {absent}")
        return 1
    sizes, directions = read_lefs(lef_paths)
    design = read_def(args.def_file)
    chains = args.chains or os.path.join(os.path.dirname(args.def_file), "reports", "4_scan_chains.rpt")
    print(f"Checking {args.def_file} against {args.settings}")

    row_height = number(settings, "row_height")
    check_outline(report, design, settings, sizes, row_height)
    check_macros(report, design, settings, sizes)
    check_keepouts(report, design, settings, sizes)
    check_fences(report, design, settings)
    check_pins(report, design, settings)
    check_layers(report, design, settings, sizes)
    check_chains(report, design, settings, directions, chains)

    print(f"{'FLOORPLAN CHECK PASS' if report.failures == 0 else f'FLOORPLAN CHECK FAIL ({report.failures} failed)'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL input: {error}")
        sys.exit(1)
