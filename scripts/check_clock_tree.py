#!/usr/bin/env python3
"""Measure insertion delay and skew of each clock, and of all clocks as one
skew group, from the clock arrivals that scripts/clock_arrivals.tcl writes."""

import argparse
import re
import statistics
import sys
from collections import defaultdict

NUMBER = re.compile(r"^-?\d+(\.\d*)?([eE][-+]?\d+)?$")


def read_arrivals(path):
    """Sinks of one corner: (clock, pin, master, late_ps, early_ps)."""
    scale = None
    corner = None
    sinks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "unit_seconds" and len(words) == 2 and NUMBER.match(words[1]):
                scale = float(words[1]) / 1e-12
            elif words[0] == "corner" and len(words) == 2:
                corner = words[1]
            elif words[0] == "sink" and len(words) >= 6:
                clock, master, late, early = words[1], words[-3], words[-2], words[-1]
                pin = " ".join(words[2:-3])
                if clock == "-":
                    sinks.append((None, pin, master, None, None))
                elif NUMBER.match(late) and NUMBER.match(early):
                    sinks.append((clock, pin, master, float(late), float(early)))
                else:
                    raise ValueError(f"{path}:{number}: arrival not a number: {line.strip()}")
            else:
                raise ValueError(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    if scale is None:
        raise ValueError(f"{path}: no unit_seconds line")
    if not sinks:
        raise ValueError(f"{path}: no sink")
    sinks = [(clock, pin, master, late * scale if late is not None else None,
              early * scale if early is not None else None) for clock, pin, master, late, early in sinks]
    return corner or path, sinks


def spread(sinks):
    late = [sink[3] for sink in sinks]
    early = [sink[4] for sink in sinks]
    slowest = max(sinks, key=lambda sink: sink[3])
    fastest = min(sinks, key=lambda sink: sink[3])
    return {"count": len(sinks), "min": min(late), "mean": statistics.fmean(late), "max": max(late),
            "skew": max(late) - min(late), "early_min": min(early),
            "slowest": slowest[1], "fastest": fastest[1]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", nargs="+", help="one file for each corner")
    parser.add_argument("--clock", action="append", required=True, help="each clock of the skew group")
    parser.add_argument("--max-skew-ps", type=float, required=True,
                        help="largest spread of late arrivals at the registers, for each clock and for the group")
    parser.add_argument("--max-insertion-ps", type=float, help="largest late arrival at a register")
    parser.add_argument("--macro", action="append", default=[],
                        help="macro master, whose clock pins are reported apart and not held to the skew")
    args = parser.parse_args()

    failures = []
    for path in args.arrivals:
        corner, sinks = read_arrivals(path)
        unclocked = [sink[1] for sink in sinks if sink[0] is None]
        foreign = sorted({sink[0] for sink in sinks if sink[0] is not None and sink[0] not in args.clock})
        registers = [sink for sink in sinks if sink[0] in args.clock and sink[2] not in args.macro]
        macros = [sink for sink in sinks if sink[0] in args.clock and sink[2] in args.macro]

        print(f"Clock arrivals at the {corner} corner, {path}")
        print(f"{'clock':<10} {'sinks':>6} {'min ps':>8} {'mean ps':>8} {'max ps':>8} {'skew ps':>8}")
        groups = [(clock, [sink for sink in registers if sink[0] == clock]) for clock in args.clock]
        groups.append(("group", registers))
        for name, members in groups:
            if not members:
                failures.append(f"{corner}: {name} reaches no register")
                print(f"{name:<10} {0:>6}")
                continue
            figures = spread(members)
            print(f"{name:<10} {figures['count']:>6} {figures['min']:>8.1f} {figures['mean']:>8.1f} "
                  f"{figures['max']:>8.1f} {figures['skew']:>8.1f}")
            if figures["skew"] > args.max_skew_ps:
                failures.append(f"{corner}: {name} skew {figures['skew']:.1f} ps is over {args.max_skew_ps:g} ps "
                                f"({figures['fastest']} to {figures['slowest']})")
            if args.max_insertion_ps is not None and figures["max"] > args.max_insertion_ps:
                failures.append(f"{corner}: {name} insertion delay {figures['max']:.1f} ps is over "
                                f"{args.max_insertion_ps:g} ps at {figures['slowest']}")

        if macros and registers:
            mean = statistics.fmean(sink[3] for sink in registers)
            print(f"macro clock pins against the mean register arrival of {mean:.1f} ps")
            for clock, pin, master, late, early in sorted(macros, key=lambda sink: sink[1]):
                print(f"  {pin:<56} {late:>8.1f} {late - mean:>+8.1f}")
        if unclocked:
            failures.append(f"{corner}: {len(unclocked)} clock pins that no clock reaches, such as {unclocked[0]}")
        if foreign:
            failures.append(f"{corner}: clocks outside the group reach registers: {', '.join(foreign)}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("CLOCK TREE FAIL")
        return 1
    print(f"CLOCK TREE PASS skew within {args.max_skew_ps:g} ps"
          + (f", insertion within {args.max_insertion_ps:g} ps" if args.max_insertion_ps is not None else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL cannot check: {error}")
        print("CLOCK TREE FAIL")
        sys.exit(1)
