#!/usr/bin/env python3
"""Compare the RTL's pick and credit trace with the reference model's, run by
run, as the top bench with the trace module wrote them."""

import argparse
import os
import sys


def run_stem(log_dir, entry):
    name = ",".join(word.lstrip("+") for word in entry.split())
    return name, os.path.join(log_dir, name.replace("=", "_").replace(",", "_"))


def read_lines(path):
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def check_run(log_dir, entry):
    """Returns (problems, lines, picks). The traces are compared even when
    the run failed, so that a fault shows where the traces part."""
    name, stem = run_stem(log_dir, entry)
    problems = []
    if not os.path.exists(stem + ".log"):
        problems.append(f"no log {stem}.log")
    else:
        # Verilator ends a run with report lines of its own, which begin with "- ".
        log = [line.strip() for line in read_lines(stem + ".log") if line.strip() and not line.startswith("- ")]
        if not log or log[-1] != "BENCH PASS" or "BENCH FAIL" in log:
            problems.append(f"the run did not end with BENCH PASS (last line: {log[-1] if log else 'none'})")

    traces = {}
    for side in ("model", "rtl"):
        path = f"{stem}.{side}.trace"
        if not os.path.exists(path):
            problems.append(f"no {side} trace {path}")
        else:
            traces[side] = read_lines(path)
            if not traces[side]:
                problems.append(f"the {side} trace is empty")
    if len(traces) < 2:
        return problems, 0, 0

    model, rtl = traces["model"], traces["rtl"]
    for index in range(max(len(model), len(rtl))):
        left = model[index] if index < len(model) else "(end of trace)"
        right = rtl[index] if index < len(rtl) else "(end of trace)"
        if left != right:
            problems.append(f"traces differ from line {index + 1}\n  model: {left}\n  rtl:   {right}")
            break
    return problems, len(rtl), sum(" pick " in line for line in rtl)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, help="plusargs entries, one a line, as the bench ran them")
    parser.add_argument("--label", default="", help="name of the revision in the summary")
    parser.add_argument("log_dir")
    args = parser.parse_args()

    entries = [line.strip() for line in open(args.runs) if line.strip() and not line.startswith("#")]
    if not entries:
        print(f"TRACE FAIL no runs in {args.runs}")
        return 1

    passed, failed, total_lines, total_picks = 0, 0, 0, 0
    for entry in entries:
        name, _ = run_stem(args.log_dir, entry)
        problems, lines, picks = check_run(args.log_dir, entry)
        if problems:
            print(f"FAIL {name}: " + "\n  ".join(problems))
            failed += 1
        else:
            print(f"PASS {name}: {lines} lines, {picks} picks, identical")
            passed += 1
            total_lines += lines
            total_picks += picks
    label = f" {args.label}" if args.label else ""
    print(f"TRACE{label}: {total_lines} lines and {total_picks} picks identical in {passed} runs")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
