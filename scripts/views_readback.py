#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

CORNERS = ("slow", "typical", "fast")
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
FLAVOURS = ("R", "L", "SL")
CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")
MACROS = ("fakeregfile_64x64", "fakeram7_256x32")
CLOCKS = {"clk", "axi_clk"}

# Representative ports of each interface with their clock and budget (ps)
CHECKS = [
    ("input", "req_valid", "clk", 500),
    ("output", "cpl_valid", "clk", 500),
    ("input", "sch0_rd_issue", "clk", 450),
    ("output", "sch0_cmd_valid", "clk", 450),
    ("input", "dfi0_rddata[0]", "clk", 625),
    ("output", "dfi0_wrdata[0]", "clk", 625),
    ("input", "ring_in_valid", "clk", 600),
    ("output", "ring_out_valid", "clk", 600),
    ("input", "axi_awvalid", "axi_clk", 1000),
    ("output", "axi_rdata[0]", "axi_clk", 1000),
]

# Lines that fail a session wherever they appear. Warnings fail only when
# they name a view, since the kit's own Liberty warns on every read.
ERROR_LINE = re.compile(r"^\s*\[?(error|fatal)\b|^\s*ERROR:|^\s*while executing|^Traceback|Segmentation fault",
                        re.IGNORECASE)
WARNING_LINE = re.compile(r"^\s*\[?warning\b", re.IGNORECASE)


class Session:
    def __init__(self, name, command, environment, required):
        self.name = name
        self.command = command
        self.environment = environment
        self.required = required
        self.values = {}
        self.problems = []
        self.warnings = 0
        self.seconds = 0.0


def view_files(views, design):
    files = {"gds": f"{design}.gds", "lef": f"{design}.lef", "netlist": f"{design}.v",
             "sdc_func": f"{design}_func.sdc", "sdc_shift": f"{design}_shift.sdc"}
    for corner in CORNERS:
        files[f"lib_{corner}"] = f"{design}_{corner}.lib"
        files[f"spef_{corner}"] = f"{design}_{corner}.spef"
    return {key: os.path.join(views, name) for key, name in files.items()}


def cell_libraries(platform, corner):
    # The flow takes each slow library and the same release at the other
    # corners; the kit has a second, later release of some fast ones.
    folder = os.path.join(platform, "lib", "NLDM")
    libraries = []
    for flavour in FLAVOURS:
        for group in CELL_GROUPS:
            prefix = f"asap7sc7p5t_{group}_{flavour}VT_SS_nldm_2"
            found = sorted(name for name in os.listdir(folder) if name.startswith(prefix) and name.endswith(".lib.gz"))
            if len(found) != 1:
                raise FileNotFoundError(f"{len(found)} libraries {prefix}* in the platform")
            libraries.append(os.path.join(folder, found[0].replace("_SS_", f"_{CORNER_TAGS[corner]}_")))
        libraries.append(os.path.join(folder, f"asap7sc7p5t_SEQ_{flavour}VT_{CORNER_TAGS[corner]}_nldm_220123.lib"))
    libraries += [os.path.join(folder, f"{macro}.lib") for macro in MACROS]
    for library in libraries:
        if not os.path.isfile(library):
            raise FileNotFoundError(f"no library {library}")
    return libraries


def plan_sessions(args, files, scripts):
    work = args.work
    sessions = [Session("lef", ["openroad", "-no_splash", "-exit", os.path.join(scripts, "readback_lef.tcl")],
                        {"TECH_LEF": args.tech_lef, "VIEW_LEF": files["lef"],
                         "PIN_LIST": os.path.join(work, "lef_pins.tsv")},
                        ["size", "class", "signal_pins", "supply_pins", "obstructions"])]
    check_list = " ".join(f"{direction} {port} {clock} {budget}" for direction, port, clock, budget in CHECKS)
    for corner in CORNERS:
        sessions.append(Session(
            f"liberty_{corner}", ["sta", "-no_splash", "-threads", "1", "-exit",
                                  os.path.join(scripts, "readback_liberty.tcl")],
            {"VIEW_LIB": files[f"lib_{corner}"], "CHECKS": check_list,
             "PORT_LIST": os.path.join(work, f"liberty_{corner}_ports.tsv"),
             "WRAPPER": os.path.join(work, f"liberty_{corner}_top.v")},
            ["library", "clock_pin", "arcs", "insertion", "check"]))
    # Hold in shift mode matters at the fast corner only.
    for corner, mode in (("slow", "func"), ("typical", "func"), ("fast", "func"), ("fast", "shift")):
        sessions.append(Session(
            f"netlist_{corner}_{mode}", ["sta", "-no_splash", "-threads", "1", "-exit",
                                         os.path.join(scripts, "readback_netlist.tcl")],
            {"LIBRARIES": " ".join(cell_libraries(args.platform, corner)), "VIEW_NETLIST": files["netlist"],
             "VIEW_SPEF": files[f"spef_{corner}"], "VIEW_SDC": files[f"sdc_{mode}"],
             "PORT_LIST": os.path.join(work, f"netlist_{corner}_{mode}_ports.tsv")},
            ["instances", "nets", "ports", "unannotated_unloaded", "unannotated_loaded",
             "partially_annotated", "worst_setup", "worst_hold"]))
    sessions.append(Session("gds", ["klayout", "-b", "-r", os.path.join(scripts, "readback_gds.py")],
                            {"VIEW_GDS": files["gds"], "EMPTY_ALLOWED": "^(" + "|".join(MACROS) + ")$"},
                            ["top_cells", "top", "cells", "empty_cells", "unexpected_empty_cells"]))
    return sessions


def run(session, args, view_paths):
    environment = dict(os.environ, DESIGN=args.design, QT_QPA_PLATFORM="offscreen", **session.environment)
    log_path = os.path.join(args.work, session.name + ".log")
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(session.command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
    except OSError as error:
        session.problems.append(f"cannot start {session.command[0]}: {error}")
        return session
    session.seconds = time.monotonic() - start
    if status is None:
        session.problems.append(f"timed out after {args.timeout} s")
    elif status != 0:
        session.problems.append(f"exit status {status}")

    done = False
    with open(log_path, errors="replace") as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if line.startswith("readback "):
                words = line.split()
                if len(words) < 2:
                    session.problems.append(f"line {number} not understood: {line}")
                elif words[1] == "done":
                    done = True
                else:
                    session.values.setdefault(words[1], []).append(words[2:])
            elif ERROR_LINE.search(line):
                session.problems.append(f"log line {number}: {line.strip()[:160]}")
            elif WARNING_LINE.search(line):
                session.warnings += 1
                if any(path in line for path in view_paths):
                    session.problems.append(f"warning on a view, log line {number}: {line.strip()[:160]}")
    if not done:
        session.problems.append("the session did not reach its end")
    for key in session.required:
        if key not in session.values:
            session.problems.append(f"no {key} reported")
    return session


def read_ports(path):
    ports = {}
    with open(path) as handle:
        for line in handle:
            name, direction = line.rstrip("\n").split("\t")[:2]
            ports[name] = direction.lower()
    return ports


def first(session, key):
    return session.values[key][0]


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and summarize them.")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--design", default="unakite_lsc")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder of the installed flow")
    parser.add_argument("--work", required=True, help="folder for logs and the summary")
    parser.add_argument("--jobs", type=int, default=4, help="sessions side by side, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    args.tech_lef = os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")
    scripts = os.path.dirname(os.path.abspath(__file__))
    files = view_files(args.views, args.design)
    problems = []
    lines = [f"views {os.path.abspath(args.views)}", f"technology LEF {args.tech_lef}", ""]

    # FILES
    for key, path in files.items():
        if not os.path.isfile(path):
            problems.append(f"files: {os.path.basename(path)} is missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"files: {os.path.basename(path)} is empty")
    if os.path.isdir(args.views):
        others = sorted(set(os.listdir(args.views)) - {os.path.basename(path) for path in files.values()})
        if others:
            lines.append(f"other files in the folder, not read: {' '.join(others)}")
            lines.append("")
    if not os.path.isfile(args.tech_lef):
        problems.append(f"files: no technology LEF {args.tech_lef}")
    if problems:
        finish(args, lines, problems, [])
        return

    # SESSIONS
    try:
        sessions = plan_sessions(args, files, scripts)
    except FileNotFoundError as error:
        finish(args, lines, problems + [f"platform: {error}"], [])
    view_paths = list(files.values())
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        sessions = list(pool.map(lambda session: run(session, args, view_paths), sessions))
    by_name = {session.name: session for session in sessions}
    for session in sessions:
        problems += [f"{session.name}: {problem}" for problem in session.problems]

    # LEF
    lef = by_name["lef"]
    lef_pins = {}
    if not lef.problems:
        width, height = map(float, first(lef, "size"))
        obstructions = first(lef, "obstructions")
        lines.append(f"LEF: {first(lef, 'class')[0]} {width:.3f} x {height:.3f} um, "
                     f"{first(lef, 'signal_pins')[0]} signal pins, {first(lef, 'supply_pins')[0]} supply pins, "
                     f"{obstructions[0]} obstructions on {obstructions[1] if len(obstructions) > 1 else 'no layer'}")
        if first(lef, "class")[0] != "BLOCK":
            problems.append("lef: the macro is not of class BLOCK")
        if int(obstructions[0]) == 0:
            problems.append("lef: no obstruction")
        edges = {}
        supplies = set()
        with open(lef.environment["PIN_LIST"]) as handle:
            for line in handle:
                name, use, direction, shapes, edge, layers = line.rstrip("\n").split("\t")
                if use in ("POWER", "GROUND"):
                    supplies.add(name)
                    continue
                lef_pins[name] = direction.lower()
                if int(shapes) == 0:
                    problems.append(f"lef: pin {name} has no shape")
                elif edge == "inside" or "," in edge:
                    problems.append(f"lef: pin {name} is not on exactly one edge ({edge})")
                key = (edge, layers)
                edges[key] = edges.get(key, 0) + 1
        for (edge, layers), count in sorted(edges.items()):
            lines.append(f"  {edge:6s} {layers:8s} {count:5d} pins")
        if supplies != {"VDD", "VSS"}:
            problems.append(f"lef: supply pins are {sorted(supplies)}, not VDD and VSS")
        if not lef_pins:
            problems.append("lef: no signal pin")

    # LIBERTY
    lines.append("")
    clock_to_output = {}
    for corner in CORNERS:
        session = by_name[f"liberty_{corner}"]
        if session.problems:
            lines.append(f"Liberty {corner}: not read, see {session.name}.log")
            continue
        clocks = {words[0] for words in session.values["clock_pin"]}
        library = first(session, "library")[0]
        lines.append(f"Liberty {corner}: library {library}, clock pins {' '.join(sorted(clocks))}, "
                     f"{first(session, 'arcs')[0]} arcs")
        if library != f"{args.design}_{corner}":
            problems.append(f"{session.name}: library is named {library}")
        if clocks != CLOCKS:
            problems.append(f"{session.name}: clock pins are {sorted(clocks)}, not {sorted(CLOCKS)}")
        for key in sorted(session.values):
            if key.startswith("arcs_"):
                lines.append(f"  {key[5:].replace('_', ' ')}: {session.values[key][0][0]}")
        for clock, short, long in session.values["insertion"]:
            lines.append(f"  insertion of {clock}: {short} ps (shortest) to {long} ps (longest)")
        for words in session.values.get("no_path", []):
            problems.append(f"{session.name}: no {words[0]} path through {words[1]}")
        lines.append("  check  port             clock    budget  setup/hold or clock-to-output  slack")
        budgets = {port: budget for _, port, _, budget in CHECKS}
        for check, direction, port, clock, figure, slack in session.values["check"]:
            lines.append(f"  {check:5s}  {port:15s}  {clock:7s}  {budgets.get(port, 0):6d}  "
                         f"{float(figure):8.1f}{'':23s}{float(slack):7.1f}")
            if direction == "output" and check == "setup":
                clock_to_output.setdefault(port, {})[corner] = float(figure)
        ports = read_ports(session.environment["PORT_LIST"])
        compare_ports(problems, session.name, "Liberty", ports, "LEF", lef_pins)

    # A view written with several corners loaded takes the slow clock-to-output.
    for port, figures in clock_to_output.items():
        if len(figures) == len(CORNERS) and not figures["fast"] < figures["typical"] < figures["slow"]:
            problems.append(f"liberty: clock-to-output of {port} is not ordered fast < typical < slow: "
                            + ", ".join(f"{corner} {figures[corner]:.1f}" for corner in CORNERS))

    # NETLIST, SPEF AND SDC
    lines.append("")
    for session in sessions:
        if not session.name.startswith("netlist_"):
            continue
        if session.problems:
            lines.append(f"{session.name}: not read, see {session.name}.log")
            continue
        loaded = first(session, "unannotated_loaded")
        partial = first(session, "partially_annotated")
        lines.append(f"{session.name}: {first(session, 'instances')[0]} instances, {first(session, 'nets')[0]} nets, "
                     f"{first(session, 'ports')[0]} ports; drivers without parasitics: "
                     f"{first(session, 'unannotated_unloaded')[0]} without loads, {loaded[0]} with loads, "
                     f"{partial[0]} partly; worst setup {first(session, 'worst_setup')[0]} ps, "
                     f"worst hold {first(session, 'worst_hold')[0]} ps")
        if int(loaded[0]) or int(partial[0]):
            problems.append(f"{session.name}: drivers with loads lack parasitics: {' '.join(loaded[1:] + partial[1:])}")
        for key in ("worst_setup", "worst_hold"):
            if float(first(session, key)[0]) < 0:
                problems.append(f"{session.name}: {key.replace('_', ' ')} slack is negative")
        ports = read_ports(session.environment["PORT_LIST"])
        compare_ports(problems, session.name, "netlist", ports, "LEF", lef_pins)

    # GDS
    lines.append("")
    gds = by_name["gds"]
    if not gds.problems:
        tops = first(gds, "top_cells")
        name, left, bottom, right, top = first(gds, "top")[:5]
        width, height = float(right) - float(left), float(top) - float(bottom)
        empty = first(gds, "empty_cells")
        lines.append(f"GDS: top cell {' '.join(tops)}, {width:.3f} x {height:.3f} um, {first(gds, 'cells')[0]} cells, "
                     f"empty: {' '.join(empty) or 'none'}")
        if tops != [args.design]:
            problems.append(f"gds: top cells are {tops}, not {args.design} alone")
        if not lef.problems:
            lef_width, lef_height = map(float, first(lef, "size"))
            if abs(width - lef_width) > 0.001 or abs(height - lef_height) > 0.001:
                problems.append(f"gds: {width:.3f} x {height:.3f} um, the LEF gives {lef_width:.3f} x {lef_height:.3f}")
        unexpected = first(gds, "unexpected_empty_cells")
        if unexpected:
            problems.append(f"gds: cells without layout: {' '.join(unexpected)}")

    finish(args, lines, problems, sessions)


def compare_ports(problems, name, kind, ports, other_kind, other):
    if not other:
        return
    missing = sorted(set(other) - set(ports))
    extra = sorted(set(ports) - set(other))
    if missing:
        problems.append(f"{name}: {len(missing)} {other_kind} pins are not {kind} ports: {' '.join(missing[:5])}")
    if extra:
        problems.append(f"{name}: {len(extra)} {kind} ports are not {other_kind} pins: {' '.join(extra[:5])}")
    turned = sorted(port for port in set(ports) & set(other) if ports[port] != other[port])
    if turned:
        problems.append(f"{name}: {len(turned)} ports differ in direction from the {other_kind}: {' '.join(turned[:5])}")


def finish(args, lines, problems, sessions):
    if sessions:
        lines.append("")
        lines.append("sessions: " + ", ".join(f"{session.name} {session.seconds:.0f} s, {session.warnings} warnings"
                                              for session in sessions))
    lines.append("")
    for problem in problems:
        lines.append(f"FAIL {problem}")
    if problems:
        lines.append(f"READBACK FAIL {len(problems)} problems")
    else:
        lines.append("READBACK PASS")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.work, "summary.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
