#!/usr/bin/env python3
"""Read the scan chain report of the stitch stage and write the chain lengths
as plusargs for the scan shift testbench."""

import argparse
import re
import sys

CHAIN = re.compile(r"^chain (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] flops (\d+) lockups (\d+) clocks (\S+)$")


def read_chains(path):
    """Chains of the report, checked against the flop and lockup lines that
    precede each chain line and against the totals."""
    declared_chains = None
    declared_flops = None
    declared_lockups = None
    chains = []
    flops = []
    lockups = []
    gates = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            words = text.split()
            if not words:
                continue
            if text.startswith("  flop ") and len(words) == 2:
                flops.append(words[1])
            elif text.startswith("  lockup ") and len(words) == 2:
                lockups.append(words[1])
            elif text.startswith("  gate ") and len(words) == 2:
                gates.append(words[1])
            elif words[0] == "chains" and len(words) == 2 and declared_chains is None:
                declared_chains = int(words[1])
            elif words[0] == "flops" and len(words) == 2 and declared_flops is None:
                declared_flops = int(words[1])
            elif words[0] == "lockups" and len(words) == 2 and declared_lockups is None:
                declared_lockups = int(words[1])
            elif words[0] == "spare" and len(words) == 3:
                continue
            elif CHAIN.match(text):
                index, port_in, port_out, length, latch_count, clocks = CHAIN.match(text).groups()
                index, length, latch_count = int(index), int(length), int(latch_count)
                if index != len(chains) or int(port_in) != index or int(port_out) != index:
                    raise ValueError(f"{path}:{number}: chain {index} out of order or on other ports")
                if length != len(flops) or latch_count != len(lockups):
                    raise ValueError(f"{path}:{number}: chain {index} says {length} flops and {latch_count} lockups,"
                                     f" and lists {len(flops)} and {len(lockups)}")
                if length == 0:
                    raise ValueError(f"{path}:{number}: chain {index} is empty")
                if len(gates) > 1:
                    raise ValueError(f"{path}:{number}: chain {index} lists {len(gates)} output gates")
                chains.append({"length": length, "lockups": latch_count, "clocks": clocks,
                               "first": flops[0], "last": flops[-1]})
                flops = []
                lockups = []
                gates = []
            else:
                raise ValueError(f"{path}:{number}: line not understood: {text[:80]}")
    if declared_chains is None or declared_flops is None or declared_lockups is None:
        raise ValueError(f"{path}: the chains, flops or lockups total is missing")
    if flops or lockups or gates:
        raise ValueError(f"{path}: {len(flops)} flops after the last chain line")
    if len(chains) != declared_chains:
        raise ValueError(f"{path}: {declared_chains} chains declared, {len(chains)} listed")
    if sum(chain["length"] for chain in chains) != declared_flops:
        raise ValueError(f"{path}: {declared_flops} flops declared, {sum(c['length'] for c in chains)} in the chains")
    if sum(chain["lockups"] for chain in chains) != declared_lockups:
        raise ValueError(f"{path}: {declared_lockups} lockups declared, {sum(c['lockups'] for c in chains)} in the chains")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--output", required=True, help="file of plusargs for the testbench")
    args = parser.parse_args()

    try:
        chains = read_chains(args.report)
    except (OSError, ValueError) as error:
        print(f"SCAN REPORT FAIL {error}")
        return 1

    for index, chain in enumerate(chains):
        print(f"chain {index}: {chain['length']} flops, {chain['lockups']} lockup latches, clocks {chain['clocks']}, "
              f"{chain['first']} to {chain['last']}")
    words = [f"+scan_chains={len(chains)}"]
    words += [f"+scan_length_{index}={chain['length']}" for index, chain in enumerate(chains)]
    with open(args.output, "w") as out:
        out.write(" ".join(words) + "\n")
    print(f"wrote {len(chains)} chain lengths to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
