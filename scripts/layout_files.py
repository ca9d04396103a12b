"""Readers for the parts of DEF and LEF files that the project's checks use."""

import re


class LayoutError(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise LayoutError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    """Units, die, rows and components of a DEF. Each component is a dict with
    name, master, status and location (in microns, or None)."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise LayoutError(f"{path}: no UNITS DISTANCE line")
    scale = float(units.group(1))

    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not die:
        raise LayoutError(f"{path}: no rectangular DIEAREA")

    rows = []
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text, re.M):
        name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append({"name": name, "site": site, "x": int(x) / scale, "y": int(y) / scale,
                     "count_x": int(count_x), "count_y": int(count_y),
                     "step_x": int(step_x or 0) / scale, "step_y": int(step_y or 0) / scale})
    row_lines = len(re.findall(r"^\s*ROW\s", text, re.M))
    if row_lines != len(rows):
        raise LayoutError(f"{path}: {row_lines - len(rows)} ROW lines not understood")

    declared, body = section(text, "COMPONENTS", path)
    components = []
    end = 0
    pattern = re.compile(r"\s*-\s+(\S+)\s+(\S+)((?:[^;])*);", re.S)
    while True:
        match = pattern.match(body, end)
        if not match:
            break
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            status = place.group(1)
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale)
            orient = place.group(4)
        else:
            status = "UNPLACED"
            location = None
            orient = None
        components.append({"name": name.replace("\\", ""), "master": master, "status": status,
                           "location": location, "orient": orient})
        end = match.end()
    rest = body[end:].strip()
    if rest:
        line = text[:text.index(body) + end].count("\n") + 1
        raise LayoutError(f"{path}:{line}: COMPONENTS entry not understood: {rest.splitlines()[0][:80]}")
    if declared != len(components):
        raise LayoutError(f"{path}: COMPONENTS declares {declared} entries and holds {len(components)}")

    return {"scale": scale, "die": [int(value) / scale for value in die.groups()],
            "rows": rows, "components": components}


def read_lefs(paths):
    """Masters and sites of LEF files. A master has its class, its size in
    microns and its pin directions, and a site has its size."""
    masters = {}
    sites = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            lines = handle.readlines()
        macro = None
        site = None
        pin = None
        properties = False
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "PROPERTYDEFINITIONS":
                properties = True
            elif properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif keyword == "MACRO" and len(words) > 1:
                macro = words[1]
                masters[macro] = {"class": None, "size": None, "pins": {}, "lef": path}
            elif keyword == "SITE" and len(words) > 1 and macro is None and site is None:
                site = words[1]
                sites[site] = None
            elif keyword == "PIN" and macro is not None:
                pin = words[1]
                masters[macro]["pins"][pin] = None
            elif keyword == "DIRECTION" and pin is not None:
                masters[macro]["pins"][pin] = words[1]
            elif keyword == "CLASS" and macro is not None and pin is None:
                masters[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif keyword == "SIZE" and len(words) >= 4:
                try:
                    size = (float(words[1]), float(words[3]))
                except ValueError:
                    raise LayoutError(f"{path}:{number}: SIZE not understood")
                if macro is not None and pin is None:
                    masters[macro]["size"] = size
                elif site is not None:
                    sites[site] = size
            elif keyword == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif macro is not None and words[1] == macro:
                    macro = None
                elif site is not None and words[1] == site:
                    site = None
    for name, master in masters.items():
        if master["size"] is None or master["class"] is None:
            raise LayoutError(f"{master['lef']}: master {name} has no SIZE or CLASS")
    return masters, sites
