#!/usr/bin/env python3
"""Hold the share of SLVT cells in a netlist or a placed DEF to its limit."""

import argparse
import json
import re
import sys
from collections import Counter

import layout_files
import verilog_netlist

FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))
CELL_NAME = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Taps, fillers and decaps carry no logic, so they would only thin the share.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def netlist_masters(path, top_name):
    """Leaf cells of a netlist by master, with submodules expanded."""
    modules = verilog_netlist.read(path)
    top = verilog_netlist.top_module(modules, top_name)
    expanded = {}

    def count(module, trail):
        if module.name in trail:
            raise verilog_netlist.NetlistError(f"module {module.name} instantiates itself")
        if module.name in expanded:
            return expanded[module.name]
        cells = Counter()
        for instance in module.instances:
            if instance.master in modules:
                cells.update(count(modules[instance.master], trail | {module.name}))
            else:
                cells[instance.master] += 1
        expanded[module.name] = cells
        return cells

    return count(top, frozenset())


def def_masters(path):
    return Counter(component["master"] for component in layout_files.read_def(path)["components"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design_file", help="netlist (.v) or placed DEF (.def)")
    parser.add_argument("--max-slvt-percent", type=float, required=True)
    parser.add_argument("--design", default="design.json", help="names the macros, which are not counted")
    parser.add_argument("--top", help="top module of a netlist; default: the one that nothing instantiates")
    args = parser.parse_args()

    with open(args.design) as handle:
        macros = set(json.load(handle).get("macros") or [])

    if args.design_file.endswith(".def"):
        masters = def_masters(args.design_file)
    elif args.design_file.endswith((".v", ".sv")):
        masters = netlist_masters(args.design_file, args.top)
    else:
        raise ValueError(f"{args.design_file} is neither a .v netlist nor a .def")

    counts = Counter()
    physical = Counter()
    macro_count = Counter()
    unknown = Counter()
    for master, number in masters.items():
        match = CELL_NAME.search(master)
        if master in macros:
            macro_count[master] += number
        elif match and PHYSICAL_ONLY.match(master):
            physical[master] += number
        elif match:
            counts[match.group(1)] += number
        else:
            unknown[master] += number

    total = sum(counts.values())
    print(f"Threshold flavours of {args.design_file}")
    print(f"{'flavour':<8} {'cells':>8} {'share':>8}")
    for suffix, flavour in FLAVOURS:
        share = 100.0 * counts[suffix] / total if total else 0.0
        print(f"{flavour:<8} {counts[suffix]:>8} {share:>7.1f}%")
    print(f"{'total':<8} {total:>8}")
    print(f"not counted: {sum(macro_count.values())} macros, {sum(physical.values())} tap, filler and decap cells")

    failures = []
    if unknown:
        failures.append("cells of no known flavour: "
                        + ", ".join(f"{master} ({number})" for master, number in sorted(unknown.items())[:10]))
    if total == 0:
        failures.append("no standard cell found")
    slvt = 100.0 * counts["SL"] / total if total else 100.0
    if slvt > args.max_slvt_percent:
        failures.append(f"SLVT share {slvt:.1f}% is over {args.max_slvt_percent:g}%")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("VT MIX FAIL")
        return 1
    print(f"VT MIX PASS SLVT {slvt:.1f}% of {total} cells, limit {args.max_slvt_percent:g}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, verilog_netlist.NetlistError, layout_files.LayoutError) as error:
        print(f"FAIL cannot check: {error}")
        print("VT MIX FAIL")
        sys.exit(1)
