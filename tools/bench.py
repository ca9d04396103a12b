#!/usr/bin/env python3

import argparse
import json
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Run each plusargs entry of the top bench, as sign-off does.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--library", action="append", default=[], help="cell and macro models")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--runs", help="file of plusargs entries, one a line, in place of the design's list")
    parser.add_argument("--add-file", action="append", default=[], help="source compiled after the bench")
    parser.add_argument("--add-top", action="append", default=[], help="top module besides the bench")
    parser.add_argument("--prefix-plusarg", help="passes +NAME=LOG_DIR/RUN to each run, for files that it writes")
    args = parser.parse_args()

    design = json.load(open(args.design))
    bench = design["bench"]
    os.makedirs(args.log_dir, exist_ok=True)
    file_list = os.path.join(args.log_dir, "bench.f")
    with open(file_list, "w") as out:
        for path in design["files"] + bench["files"] + args.add_file:
            out.write(path + "\n")

    # The simulator flags the queue's insertion vector as its known fault 1357,
    # whose values may differ from run to run, and names POPPY_OFF=link as the
    # way around it.
    environment = dict(os.environ)
    switches = [word for word in environment.get("POPPY_OFF", "").split(",") if word]
    environment["POPPY_OFF"] = ",".join(switches + ["link"])

    period = design["clocks"][0]["period_ns"]
    entries = bench["plusargs"]
    if args.runs:
        entries = [line.strip() for line in open(args.runs) if line.strip() and not line.startswith("#")]
    passed, failed = 0, 0
    for entry in entries:
        words = entry.split()
        name = ",".join(word.lstrip("+") for word in words)
        stem = os.path.join(args.log_dir, name.replace("=", "_").replace(",", "_"))
        log = stem + ".log"
        command = ["poppy", "sim", "-f", file_list, "--top", bench["top"], "--seed", "1"]
        command += [word for top in args.add_top for word in ("--top", top)]
        command += [word for library in args.library for word in ("-v", library)]
        command += words + [f"+period_ns={period}"]
        if args.prefix_plusarg:
            command.append(f"+{args.prefix_plusarg}={stem}")
        with open(log, "w") as out:
            try:
                status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout,
                                         env=environment)
            except subprocess.TimeoutExpired:
                status = "timeout"
        # As in sign-off, the last line must be BENCH PASS.
        lines = [line.strip() for line in open(log, errors="replace") if line.strip()]
        good = status == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines
        print(f"{'PASS' if good else 'FAIL'} {name} (exit {status}, log {log})")
        passed += bool(good)
        failed += not good
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
