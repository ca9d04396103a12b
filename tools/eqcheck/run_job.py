#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

TOP = "unakite_lsc"
CLOCKS = ["clk", "axi_clk"]
HELD = {"scan_en": 0}
INSERTED_OUTPUTS = ["scan_out"]
# Findings of the reference that leave values open, so that the netlist may
# take any value there.
OPEN_VALUES = ("x", "undriven", "full_case", "parallel_case")


def run(command, log):
    print(f"running {command[0]} {command[1]}, log in {log}", flush=True)
    with open(log, "w") as out:
        return subprocess.call(command, stdout=out, stderr=subprocess.STDOUT)


def copy_netlist(source, target, names):
    """Copy a flat netlist with the named output ports turned into wires, and
    without instances that connect nothing (taps and fill have no function and
    no Liberty view)."""
    text = open(source).read()
    header_end = text.index(");")
    header = text[:header_end]
    for name in names:
        header, count = re.subn(rf"(,\s*{name}\b|\b{name}\s*,)", "", header, count=1)
        if not count:
            sys.exit(f"{source}: no port {name} in the module header")
    text = header + text[header_end:]
    for name in names:
        text, count = re.subn(rf"\boutput(\s+\[\d+:\d+\])?\s+{name}\s*;", rf"wire\1 {name};", text, count=1)
        if not count:
            sys.exit(f"{source}: no output declaration of {name}")
    text, empty = re.subn(r"(?m)^[ \t]*[A-Za-z_]\w*[ \t]+\S+[ \t]*\([ \t]*\);[ \t]*\n", "", text)
    print(f"{source}: {', '.join(names)} taken off, {empty} instances without connections left out")
    open(target, "w").write(text)


def move_registers(ladder, moves):
    """Point the synthesis ladder's row of each moved register at the netlist
    instance that now holds it. Hints guide the search and are not believed,
    so a wrong row costs time, never a false pass."""
    rows = open(ladder).read().splitlines()
    for move in moves:
        source, instance = move.split("=")
        found = False
        for index, row in enumerate(rows):
            fields = row.split("\t")
            if len(fields) == 6 and fields[0] == source:
                fields[2] = instance
                rows[index] = "\t".join(fields)
                found = True
        if not found:
            sys.exit(f"{ladder}: no register {source}")
    open(ladder, "w").write("\n".join(rows) + "\n")
    print(f"{len(moves)} registers sought in other instances")


def show_differences(report, count=4):
    comparison = json.load(open(report)).get("comparison", {})
    differences = comparison.get("differences", [])
    print(f"differences found: {comparison.get('differences_found', len(differences))}")
    for difference in differences[:count]:
        print(f"  {difference.get('golden')} differs in frame {difference.get('frames')}")


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist of the flow equal to the RTL.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synth", default="build/synth", help="folder of the synthesis results")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="1800", help="wall-clock limit in seconds")
    parser.add_argument("--hold", action="append", default=[], metavar="INPUT=VALUE",
                        help="another input held at a constant")
    parser.add_argument("--register", action="append", default=[], metavar="SOURCE=INSTANCE",
                        help="an RTL register that the netlist keeps in another instance, such as a spare flop")
    parser.add_argument("--expect", choices=["equal", "different"], default="equal",
                        help="different: pass only on NOT EQUIVALENT, for a netlist against a planted fault")
    args = parser.parse_args()

    rtl = [os.path.realpath(path) for path in json.load(open(args.design))["files"]]
    libraries = open(os.path.join(args.synth, "libraries.txt")).read().split()
    libraries = [os.path.realpath(path) for path in libraries]
    hints = os.path.join(args.synth, "hints")
    for needed in [args.netlist, hints] + rtl + libraries:
        if not os.path.exists(needed):
            sys.exit(f"missing input {needed}")

    # eqcheck refuses a path through a link and inputs in its own folder, so
    # it runs in the real path of the work folder, with the inputs in in/.
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    shutil.copytree(os.path.realpath(hints), os.path.join(inputs, "hints"))
    if args.register:
        move_registers(os.path.join(inputs, "hints", "ladder.txt"), args.register)
    copy_netlist(args.netlist, os.path.join(inputs, "net.v"), INSERTED_OUTPUTS)

    reference = os.path.join(inputs, "ref.v")
    findings = os.path.join(inputs, "ref.found")
    command = ["gatesyn", "ref", "--top", TOP, "-o", reference, "--findings", findings]
    command += [word for library in libraries for word in ("--lib", library)]
    command += [word for port in INSERTED_OUTPUTS for word in ("--remove-port", port)]
    if run(command + rtl, os.path.join(work, "ref.log")) != 0:
        sys.exit(f"the reference was not written; see {work}/ref.log")

    kinds = {line.split()[0] for line in open(findings) if line.strip()}
    if "stop" in kinds:
        sys.exit(f"the reference stopped; see {findings}")
    golden_x = "dont_care" if kinds & set(OPEN_VALUES) else "free"

    held = dict(HELD)
    for item in args.hold:
        name, value = item.split("=")
        held[name] = int(value)

    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        # Two clocks: glitches and crossings are left to sign-off's own checks.
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}",
        "hints: ['in/hints']",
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

    # Only exit 0 passes: 2 is no answer, which can hide a real fault.
    if args.expect == "equal":
        print(f"eqcheck exit {status} (only 0 passes)")
        sys.exit(0 if status == 0 else 1)

    # A planted fault must be found: exit 1 with a difference in the report.
    # No answer (2) or a refusal fails like a proof. The verdict line spells
    # it NOT-EQUIVALENT, so the hyphen is optional in the match.
    print(f"eqcheck exit {status} (only 1, NOT EQUIVALENT, passes)")
    found = status == 1 and verdict and re.search(r"NOT[- ]EQUIVALENT", verdict[-1])
    if found:
        show_differences("report.json")
        print(f"waves of the difference in {work}/difference.vcd")
    sys.exit(0 if found else 1)


if __name__ == "__main__":
    main()
