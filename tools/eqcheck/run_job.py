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


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist of the flow equal to the RTL.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synth", default="build/synth", help="folder of the synthesis results")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="1800", help="wall-clock limit in seconds")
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
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in HELD.items()) + "}",
        "hints: ['in/hints']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    open(os.path.join(work, "job.yaml"), "w").write("\n".join(job) + "\n")

    os.chdir(work)
    # Only exit 0 passes: 2 is no answer, which can hide a real fault.
    status = run(["eqcheck", "--config", "job.yaml"], "run.log")
    verdict = [line for line in open("run.log") if "Verdict" in line]
    print(verdict[-1].strip() if verdict else f"no verdict; see {work}/run.log")
    print(f"eqcheck exit {status} (only 0 passes)")
    sys.exit(0 if status == 0 else 1)


if __name__ == "__main__":
    main()
