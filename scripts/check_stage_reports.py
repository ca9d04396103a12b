#!/usr/bin/env python3

import argparse
import os
import re
import sys

# A missing log, report or end line fails as well, so a check that did not
# run never passes.
FAILURES = [
    ("unconstrained endpoint", r"There (?:is|are) \d+ unconstrained endpoints?"),
    ("unclocked register", r"There (?:is|are) \d+ unclocked register"),
    ("port without a delay", r"There (?:is|are) \d+ (?:input|output) ports? missing"),
    ("constraint that matches nothing", r"\[WARNING STA-\d+\] .* not found"),
    ("constraint that does nothing", r"\[WARNING STA-\d+\] .* does nothing"),
    ("power grid", r"\[(?:WARNING|ERROR) PSM-\d+\]"),
    ("placement", r"\[ERROR DPL-\d+\]"),
    ("error", r"^(?:\[ERROR |Error: )"),
]
MODES = ("func", "shift")


class Findings:
    def __init__(self):
        self.failures = []

    def fail(self, where, what):
        self.failures.append(f"{where}: {what}")
        print(f"FAIL {where}: {what}")

    def passed(self, where, what):
        print(f"ok   {where}: {what}")


def scan(path, findings):
    """Fail on each message that names one of the faults."""
    if not os.path.isfile(path):
        findings.fail(path, "missing")
        return ""
    text = open(path, errors="replace").read()
    hits = 0
    for number, line in enumerate(text.splitlines(), 1):
        for kind, pattern in FAILURES:
            if re.search(pattern, line):
                findings.fail(f"{path}:{number}", f"{kind}: {line.strip()}")
                hits += 1
    if not hits:
        findings.passed(path, "no fault reported")
    return text


def need(path, text, line, findings):
    if re.search(rf"^{re.escape(line)}$", text, re.M):
        findings.passed(path, line)
    else:
        findings.fail(path, f"no line '{line}', so the check did not finish")


def lef_blocks(paths):
    """Width and height in um of each CLASS BLOCK macro, and the manufacturing grid."""
    sizes, grid = {}, None
    for path in paths:
        text = open(path).read()
        found = re.search(r"MANUFACTURINGGRID\s+([\d.]+)", text)
        if found:
            grid = float(found.group(1))
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            if re.search(r"CLASS\s+BLOCK", macro.group(2)):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes, grid


def check_macros(def_path, sizes, grid, expected, findings):
    """Each macro is placed or fixed, on the grid, inside the die and clear of the others."""
    if not os.path.isfile(def_path):
        findings.fail(def_path, "missing")
        return
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    boxes = []
    for entry in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components, re.S | re.M):
        name, master, rest = entry.groups()
        if master not in sizes:
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if not place:
            findings.fail(def_path, f"macro {name} is not placed")
            continue
        x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
        width, height = sizes[master]
        if place.group(4) in ("W", "E", "FW", "FE"):
            width, height = height, width
        units = round(grid * scale)
        if int(place.group(2)) % units or int(place.group(3)) % units:
            findings.fail(def_path, f"macro {name} at ({x}, {y}) is off the {grid} um grid")
        if x < die[0] or y < die[1] or x + width > die[2] or y + height > die[3]:
            findings.fail(def_path, f"macro {name} leaves the die")
        boxes.append((name, x, y, x + width, y + height))
    for index, first in enumerate(boxes):
        for second in boxes[index + 1:]:
            if first[1] < second[3] and second[1] < first[3] and first[2] < second[4] and second[2] < first[4]:
                findings.fail(def_path, f"macros {first[0]} and {second[0]} overlap")
    if len(boxes) != expected:
        findings.fail(def_path, f"{len(boxes)} macros found, {expected} expected")
    else:
        findings.passed(def_path, f"{len(boxes)} macros placed, on grid, inside the die, apart")


def main():
    parser = argparse.ArgumentParser(description="Hold the logs and reports of the CI stages to the faults that stop CI.")
    parser.add_argument("--pnr", required=True, help="folder of the stage databases, logs/ and reports/ in it")
    parser.add_argument("--lef", action="append", default=[], help="technology and macro LEF")
    parser.add_argument("--macros", type=int, required=True, help="number of macros in the design")
    parser.add_argument("--checked", required=True, help="the stage whose constraints and supplies were checked")
    parser.add_argument("stages", nargs="+")
    args = parser.parse_args()

    findings = Findings()
    sizes, grid = lef_blocks(args.lef)
    if not sizes or grid is None:
        findings.fail("LEF", "no macro sizes or manufacturing grid")

    for stage in args.stages:
        scan(os.path.join(args.pnr, "logs", f"{stage}.log"), findings)
        if sizes and grid:
            check_macros(os.path.join(args.pnr, f"{stage}.def"), sizes, grid, args.macros, findings)

    stage = args.checked
    for mode in MODES:
        log = os.path.join(args.pnr, "logs", f"checks_{stage}_{mode}.log")
        report = os.path.join(args.pnr, "reports", f"{stage}_{mode}.check_setup.rpt")
        scan(log, findings)
        need(report, scan(report, findings), f"END check_setup {stage} {mode}", findings)
    log = os.path.join(args.pnr, "logs", f"checks_{stage}_func.log")
    text = open(log).read() if os.path.isfile(log) else ""
    for net in ("VDD", "VSS"):
        need(log, text, f"[INFO PSM-0040] All shapes on net {net} are connected.", findings)

    if findings.failures:
        print(f"{len(findings.failures)} faults in the stage reports")
        sys.exit(1)
    print("stage reports clean")


if __name__ == "__main__":
    main()
