#!/usr/bin/env python3
"""Prove a layout netlist equal to a gate-level golden netlist, register by
register (eqcheck's mode strict), such as an ECO layout against the synthesis
of its patched RTL.

Both netlists lose the scan outputs, and scan_en is held at 0. Scan lockup
latches exist only in the layout, where they pass the chain from one clock's
registers to the other's. With scan_en at 0 no flop reads its SI pin, so each
named lockup latch is replaced by a constant 0 on its output, after a check
that the output reaches only SI pins, through buffers and inverters. A latch
whose output reaches anything else stops the job."""

import argparse
import fnmatch
import json
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from run_job import CLOCKS, HELD, INSERTED_OUTPUTS, TOP, copy_netlist, run, show_differences  # noqa: E402

# Cells that pass a value on unchanged or inverted, through which a lockup's
# output may reach the SI pins.
PASSING = re.compile(r"^(BUF|HB|INV)")
LATCHES = re.compile(r"^(DLL|DHL)")
OUTPUT_PINS = {"Y", "Q", "QN"}

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def instances(text):
    """(master, name, {pin: net}, start, end) for each cell instance."""
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        yield master, name, dict(CONNECTION.findall(body)), match.start(), match.end()


def cut_lockups(path, patterns):
    """Replace each lockup latch that matches a pattern by a constant 0 on its
    output, once its output is seen to reach only SI pins."""
    text = open(path).read()
    cells = list(instances(text))
    loads = {}
    for master, name, pins, _, _ in cells:
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((master, name, pin, pins))
    lockups = [cell for cell in cells if any(fnmatch.fnmatchcase(cell[1], pattern) for pattern in patterns)]
    if not lockups:
        sys.exit(f"{path}: no instance matches {' '.join(patterns)}")
    for master, name, pins, start, end in sorted(lockups, key=lambda cell: -cell[3]):
        if not LATCHES.match(master) or "Q" not in pins:
            sys.exit(f"{path}: {name} ({master}) is not a latch with an output Q")
        net = pins["Q"]
        seen, queue, reached = {net}, [net], 0
        while queue:
            current = queue.pop()
            for load_master, load_name, pin, load_pins in loads.get(current, []):
                if pin == "SI":
                    reached += 1
                elif PASSING.match(load_master):
                    for out_pin in OUTPUT_PINS & set(load_pins):
                        if load_pins[out_pin] not in seen:
                            seen.add(load_pins[out_pin])
                            queue.append(load_pins[out_pin])
                else:
                    sys.exit(f"{path}: {name} reaches {load_name}/{pin} ({load_master}), which is not an SI pin")
        if reached == 0:
            sys.exit(f"{path}: {name} reaches no SI pin")
        text = text[:start] + f"  assign {net} = 1'b0;" + text[end:]
        print(f"{name}: output {net} reaches {reached} SI pins only, and is taken as 0")
    open(path, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--golden", required=True, help="the gate-level golden, such as a synthesis")
    parser.add_argument("--netlist", required=True, help="the layout netlist")
    parser.add_argument("--libraries", required=True, help="a file that lists the Liberty files")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="1800", help="wall-clock limit in seconds")
    parser.add_argument("--hold", action="append", default=[], metavar="INPUT=VALUE",
                        help="another input held at a constant")
    parser.add_argument("--cut-lockup", action="append", default=[], metavar="PATTERN",
                        help="lockup latches of the layout netlist that feed only SI pins")
    parser.add_argument("--expect", choices=["equal", "different"], default="equal",
                        help="different: pass only on NOT EQUIVALENT, for a netlist with a planted fault")
    args = parser.parse_args()

    libraries = [os.path.realpath(path) for path in open(args.libraries).read().split()]
    for needed in [args.golden, args.netlist] + libraries:
        if not os.path.exists(needed):
            sys.exit(f"missing input {needed}")

    # eqcheck refuses a path through a link and inputs in its own folder.
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    copy_netlist(args.golden, os.path.join(inputs, "golden.v"), INSERTED_OUTPUTS)
    copy_netlist(args.netlist, os.path.join(inputs, "net.v"), INSERTED_OUTPUTS)
    if args.cut_lockup:
        cut_lockups(os.path.join(inputs, "net.v"), args.cut_lockup)

    held = dict(HELD)
    for item in args.hold:
        name, value = item.split("=")
        held[name] = int(value)

    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    job = [
        "input_paths: ['in/golden.v', 'in/net.v']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(libraries)}",
        # Register by register, from the first frame.
        "mode: strict",
        f"clock: {quoted(CLOCKS)}",
        # Two clocks: glitches and crossings are left to sign-off's own checks.
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if args.expect == "different":
        job.append("trace_vcd: 'difference.vcd'")
    open(os.path.join(work, "job.yaml"), "w").write("\n".join(job) + "\n")

    os.chdir(work)
    status = run(["eqcheck", "--config", "job.yaml"], "run.log")
    verdict = [line.strip() for line in open("run.log") if "Verdict" in line]
    print(verdict[-1] if verdict else f"no verdict; see {work}/run.log")
    if os.path.exists("report.json"):
        report = json.load(open("report.json"))
        registers = report.get("registers", {})
        compared = report.get("comparison", {}).get("compare_points_compared")
        print(f"registers paired {registers.get('paired')}, unpaired (golden, netlist) {registers.get('unpaired')}, "
              f"compare points {compared}")

    # Only exit 0 passes: 2 is no answer, which can hide a real fault.
    if args.expect == "equal":
        print(f"eqcheck exit {status} (only 0 passes)")
        sys.exit(0 if status == 0 else 1)

    # A planted fault must be found: exit 1 with NOT-EQUIVALENT in the verdict.
    print(f"eqcheck exit {status} (only 1, NOT EQUIVALENT, passes)")
    found = status == 1 and verdict and re.search(r"NOT[- ]EQUIVALENT", verdict[-1])
    if found:
        show_differences("report.json")
        print(f"waves of the difference in {work}/difference.vcd")
    sys.exit(0 if found else 1)


if __name__ == "__main__":
    main()
