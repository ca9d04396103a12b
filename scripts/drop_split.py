#!/usr/bin/env python3

import argparse
import collections
import re
import subprocess
import sys


def solve(deck, raw, supply):
    """Operating point of the grid's SPICE deck, with every node's drop in volts."""
    lines = [line for line in open(deck) if not re.match(r"\.(OPTION|OP|SAVE|END)\b", line, re.I)]
    run = deck + ".run.sp"
    with open(run, "w") as handle:
        handle.writelines(lines)
        handle.write(f".options klu\n.control\nset filetype=ascii\nop\nwrite {raw}\nquit\n.endc\n.end\n")
    result = subprocess.run(["ngspice", "-b", run], capture_output=True, text=True)
    if result.returncode != 0 or "ASCII raw file" not in result.stdout + result.stderr:
        sys.exit(f"ngspice failed on {run}:\n{result.stderr[-2000:]}")
    names, values = [], []
    with open(raw) as handle:
        for line in handle:
            if line.startswith("Variables:"):
                break
        for line in handle:
            if line.startswith("Values:"):
                break
            names.append(line.split()[1][2:-1])
        for line in handle:
            parts = line.split()
            if parts:
                values.append(float(parts[-1]))
    if len(names) != len(values) or not names:
        sys.exit(f"{raw}: {len(names)} nodes and {len(values)} values")
    return {name: abs(supply - value) for name, value in zip(names, values)}


def read_network(deck, instance):
    resistors = collections.defaultdict(list)
    sinks = []
    sink = None
    with open(deck) as handle:
        for line in handle:
            if line.startswith("R"):
                _, a, b, value = line.split()
                a, b, ohms = a.lower(), b.lower(), float(value[2:])
                resistors[a].append((b, ohms))
                resistors[b].append((a, ohms))
            elif line.startswith("* Sink for "):
                sink = line[11:].strip()
            elif line.startswith("I") and sink and sink.rsplit("/", 1)[0].replace("\\", "") == instance:
                parts = line.split()
                sinks.append((parts[2] if parts[1] == "0" else parts[1]).lower())
    if not sinks:
        sys.exit(f"{deck}: no sink of {instance}")
    return resistors, sinks


def place(node):
    found = re.match(r"(?:itermnode|node)_(m\d)_(\d+)_(\d+)", node)
    if not found:
        sys.exit(f"unparsed node name {node}")
    return found.group(1).upper(), int(found.group(2)) / 1000, int(found.group(3)) / 1000


def main():
    parser = argparse.ArgumentParser(description="Split a macro's static drop by layer along the path of largest current.")
    parser.add_argument("deck", help="the supply network as written by the grid estimate")
    parser.add_argument("instance", help="macro instance, without escapes")
    parser.add_argument("--supply", type=float, required=True, help="source voltage: 0.7 for VDD, 0 for VSS")
    args = parser.parse_args()

    drop = solve(args.deck, args.deck + ".raw", args.supply)
    resistors, sinks = read_network(args.deck, args.instance)
    node = max(sinks, key=lambda name: drop[name])
    print(f"{args.instance}: worst pin {node} {drop[node] * 1e3:.2f} mV, best pin {min(drop[s] for s in sinks) * 1e3:.2f} mV")

    # From the worst pin, step to the neighbour that takes the most current
    # towards the feed, until a feed point is reached.
    path = [node]
    seen = {node}
    while drop[node] > 1e-7:
        steps = [((drop[node] - drop[other]) / ohms, other) for other, ohms in resistors[node]
                 if other not in seen and other in drop and drop[other] < drop[node]]
        if not steps:
            sys.exit(f"the path stops at {node}, {drop[node] * 1e3:.2f} mV short of a feed point")
        node = max(steps)[1]
        seen.add(node)
        path.append(node)

    parts = collections.OrderedDict()
    for before, after in zip(path, path[1:]):
        layer_a, layer_b = place(before)[0], place(after)[0]
        key = f"along {layer_a}" if layer_a == layer_b else "via " + "-".join(sorted((layer_a, layer_b)))
        parts[key] = parts.get(key, 0.0) + drop[before] - drop[after]
    for key, value in parts.items():
        print(f"  {key:<10} {value * 1e3:7.2f} mV")
    print("  path:")
    layer = None
    for name in path:
        here = place(name)
        if here[0] != layer:
            print(f"    {here[0]} ({here[1]:.3f}, {here[2]:.3f}) {drop[name] * 1e3:.2f} mV")
            layer = here[0]


if __name__ == "__main__":
    main()
