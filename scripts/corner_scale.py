#!/usr/bin/env python3
"""Ratio of the kit's standard-cell delays from TT to SS and from TT to FF."""

import gzip
import os
import re
import statistics
import sys
from pathlib import Path

LIBRARY_DIR = Path(os.environ.get("PLATFORM_DIR", "")) / "lib" / "NLDM"
FLAVOURS = ("R", "L", "SL")
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
TABLE = re.compile(
    r"(cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*"
    r"index_2\s*\(\"([^\"]*)\"\);\s*values\s*\(([^;]*)\);", re.S)
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", re.M)


def library(group, flavour, corner):
    names = sorted(LIBRARY_DIR.glob(f"asap7sc7p5t_{group}_{flavour}VT_{corner}_nldm_2*.lib*"))
    if not names:
        sys.exit(f"no {group} {flavour}VT {corner} library in {LIBRARY_DIR}")
    return names[0]


def tables(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    if not starts:
        sys.exit(f"{path}: no cells")
    found = {}
    for number, (start, cell) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        for index, match in enumerate(TABLE.finditer(text, start, end)):
            values = [float(value) for value in re.findall(r"[-0-9.eE+]+", match.group(4))]
            found[(cell, index)] = (match.group(2), match.group(3), values)
    if not found:
        sys.exit(f"{path}: no delay tables")
    return found


def ratios(group, flavour, corner):
    typical = tables(library(group, flavour, "TT"))
    other = tables(library(group, flavour, corner))
    result = []
    for key, (index_1, index_2, values) in typical.items():
        if key not in other:
            continue
        other_index_1, other_index_2, other_values = other[key]
        if (index_1, index_2) != (other_index_1, other_index_2) or len(values) != len(other_values):
            continue
        result.extend(b / a for a, b in zip(values, other_values) if a > 0)
    if not result:
        sys.exit(f"{group} {flavour}VT: no table of {corner} matches TT")
    return result


def main():
    print("corner  flavour  entries  median  p10    p90")
    for corner in ("SS", "FF"):
        every = []
        for flavour in FLAVOURS:
            found = []
            for group in GROUPS:
                found.extend(ratios(group, flavour, corner))
            every.extend(found)
            deciles = statistics.quantiles(found, n=10)
            print(f"{corner}      {flavour}VT{'':<{5 - len(flavour)}}{len(found):>8}  "
                  f"{statistics.median(found):.3f}   {deciles[0]:.3f}  {deciles[-1]:.3f}")
        deciles = statistics.quantiles(every, n=10)
        print(f"{corner}      all    {len(every):>8}  {statistics.median(every):.3f}   "
              f"{deciles[0]:.3f}  {deciles[-1]:.3f}")


if __name__ == "__main__":
    main()
