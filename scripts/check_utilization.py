#!/usr/bin/env python3
"""Hold the utilization of the core (standard cells, taps and macros over the
core area) in a placed DEF to a target range."""

import argparse
import sys
from collections import Counter

import layout_files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--min-percent", type=float, required=True)
    parser.add_argument("--max-percent", type=float, required=True)
    args = parser.parse_args()

    masters, sites = layout_files.read_lefs(args.lef)
    design = layout_files.read_def(args.def_file)
    if not design["rows"]:
        raise ValueError(f"{args.def_file} has no rows")

    # CORE
    # The core is the box around the rows, each row as tall as its site.
    boxes = []
    for row in design["rows"]:
        if sites.get(row["site"]) is None:
            raise ValueError(f"site {row['site']} of row {row['name']} is in no LEF")
        width, height = sites[row["site"]]
        boxes.append((row["x"], row["y"], row["x"] + (row["count_x"] - 1) * row["step_x"] + width,
                      row["y"] + (row["count_y"] - 1) * row["step_y"] + height))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # CELLS BY KIND
    areas = Counter()
    counts = Counter()
    missing = Counter()
    unplaced = 0
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            missing[component["master"]] += 1
            continue
        kind = master["class"]
        if kind.startswith("BLOCK"):
            kind = "macros"
        elif kind == "CORE SPACER":
            kind = "fillers and decaps"
        elif kind == "CORE WELLTAP":
            kind = "taps"
        elif kind.startswith("CORE") or kind.startswith("ENDCAP"):
            kind = "standard cells"
        else:
            kind = f"class {kind}"
        width, height = master["size"]
        areas[kind] += width * height
        counts[kind] += 1
        if component["status"] == "UNPLACED":
            unplaced += 1

    used = areas["standard cells"] + areas["taps"] + areas["macros"]
    utilization = 100.0 * used / core_area
    free = core_area - areas["macros"]
    density = 100.0 * (areas["standard cells"] + areas["taps"]) / free if free > 0 else float("inf")

    print(f"Utilization of {args.def_file}")
    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.2f} um2")
    print(f"{'kind':<20} {'count':>8} {'area um2':>11}")
    for kind in sorted(counts):
        print(f"{kind:<20} {counts[kind]:>8} {areas[kind]:>11.2f}")
    print(f"utilization {utilization:.1f}% (cells, taps and macros over the core)")
    print(f"cell density {density:.1f}% (cells and taps over the core less the macros)")

    failures = []
    if missing:
        failures.append("masters in no LEF: " + ", ".join(f"{name} ({count})" for name, count in sorted(missing.items())[:5]))
    other = [kind for kind in counts if kind.startswith("class ")]
    if other:
        failures.append(f"components of unexpected LEF classes: {', '.join(other)}")
    if unplaced:
        failures.append(f"{unplaced} components are not placed")
    if not args.min_percent <= utilization <= args.max_percent:
        failures.append(f"utilization {utilization:.1f}% is outside {args.min_percent:g} to {args.max_percent:g}%")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("UTILIZATION FAIL")
        return 1
    print(f"UTILIZATION PASS {utilization:.1f}% within {args.min_percent:g} to {args.max_percent:g}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, layout_files.LayoutError) as error:
        print(f"FAIL cannot check: {error}")
        print("UTILIZATION FAIL")
        sys.exit(1)
