#!/usr/bin/env python3
"""Measure the share of flops behind a clock gate in a flat netlist, and hold
every ungated register group to a written reason."""

import argparse
import re
import sys
from collections import defaultdict

import layout_files
import verilog_netlist

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
TIE_HIGH = re.compile(r"^TIEHI")


def group_name(instance):
    """Register name without the bit index and the synthesis suffix, with the
    indices of generate scopes as [*]."""
    name = instance.split("$", 1)[0]
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def read_reasons(path):
    reasons = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split(None, 1)
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: a pattern needs a reason")
            expression = re.escape(words[0]).replace(r"\*", ".*")
            reasons.append({"pattern": words[0], "reason": words[1], "line": number,
                            "regex": re.compile(rf"^{expression}(\..*)?$"), "groups": 0})
    if not reasons:
        raise ValueError(f"{path} holds no reason")
    return reasons


class ClockTracer:
    def __init__(self, module, masters):
        self.module = module
        self.masters = masters
        self.drivers = defaultdict(list)
        self.aliases = {}
        self.memo = {}
        for name, direction in module.directions.items():
            if direction == "input":
                for bit in self.bits_of(name):
                    self.drivers[bit].append(("port", name))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.aliases[target] = source
        self.instances = {}
        for instance in module.instances:
            self.instances[instance.name] = instance
            pins = masters[instance.master]["pins"]
            for pin, bits in instance.pins.items():
                if pins.get(pin) == "OUTPUT":
                    for bit in bits:
                        self.drivers[bit].append((instance.name, pin))

    def bits_of(self, name):
        if name not in self.module.widths:
            return [name]
        high, low = self.module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def constant(self, bit):
        seen = set()
        while bit in self.aliases and bit not in seen:
            seen.add(bit)
            bit = self.aliases[bit]
        if bit in ("0", "1", "x", "z"):
            return bit
        drivers = self.drivers.get(bit, [])
        if len(drivers) == 1 and drivers[0][0] != "port":
            master = self.instances[drivers[0][0]].master
            if TIE_HIGH.match(master):
                return "1"
        return None

    def pin_bit(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1:
            return None
        return bits[0]

    def root(self, bit, depth=0):
        """How a clock pin's net is clocked: ('gated', gate), ('always on', gate),
        ('port', port) or ('fault', what was found)."""
        if bit in self.memo:
            return self.memo[bit]
        if depth > 200:
            return ("fault", f"clock path through {bit} is too deep or loops")
        if bit in self.aliases:
            result = self.root(self.aliases[bit], depth + 1)
        elif bit in ("0", "1", "x", "z"):
            result = ("fault", f"clock tied to {bit}")
        else:
            drivers = self.drivers.get(bit, [])
            if len(drivers) != 1:
                result = ("fault", f"clock net {bit} has {len(drivers)} drivers")
            elif drivers[0][0] == "port":
                result = ("port", drivers[0][1])
            else:
                instance = self.instances[drivers[0][0]]
                if CLOCK_GATE.match(instance.master):
                    enable = self.constant(self.pin_bit(instance, "ENA") or "z")
                    test = self.constant(self.pin_bit(instance, "SE") or "z")
                    source = self.root(self.pin_bit(instance, "CLK") or "z", depth + 1)
                    if source[0] == "fault":
                        result = source
                    elif enable == "1" or test == "1":
                        result = ("always on", instance.name)
                    else:
                        result = ("gated", instance.name)
                elif CLOCK_BUFFER.match(instance.master):
                    result = self.root(self.pin_bit(instance, "A") or "z", depth + 1)
                else:
                    result = ("fault", f"clock net {bit} is driven by {instance.name} ({instance.master})")
        self.memo[bit] = result
        return result

    def clock_port(self, bit):
        """The port at the root of a gated clock, through its gates."""
        kind, where = self.root(bit)
        while kind in ("gated", "always on"):
            kind, where = self.root(self.pin_bit(self.instances[where], "CLK"))
        return where if kind == "port" else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--reasons", required=True, help="ungated register groups and why")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--top")
    parser.add_argument("--min-percent", type=float, help="smallest gated share of flops")
    args = parser.parse_args()

    reasons = read_reasons(args.reasons)
    masters, _ = layout_files.read_lefs(args.lef)
    modules = verilog_netlist.read(args.netlist)
    top = verilog_netlist.top_module(modules, args.top)
    inner = sorted({instance.master for instance in top.instances if instance.master in modules})
    if inner:
        raise ValueError(f"the netlist is hierarchical ({', '.join(inner[:3])}); give a flat one")
    missing = sorted({instance.master for instance in top.instances if instance.master not in masters})
    if missing:
        raise ValueError(f"no LEF for {', '.join(missing[:5])}")

    tracer = ClockTracer(top, masters)
    faults = []
    by_port = defaultdict(lambda: [0, 0])
    ungated = defaultdict(lambda: {"flops": 0, "ports": set(), "why": set()})
    latches = 0
    for instance in top.instances:
        if LATCH.match(instance.master):
            latches += 1
            continue
        if not FLOP.match(instance.master):
            continue
        clock = tracer.pin_bit(instance, "CLK")
        if clock is None:
            faults.append(f"{instance.name} has no clock connection")
            continue
        kind, where = tracer.root(clock)
        if kind == "fault":
            faults.append(f"{instance.name}: {where}")
            continue
        port = tracer.clock_port(clock)
        by_port[port][0] += 1
        if kind == "gated":
            by_port[port][1] += 1
            continue
        group = ungated[group_name(instance.name)]
        group["flops"] += 1
        group["ports"].add(port)
        group["why"].add("clock gate always enabled" if kind == "always on" else "straight from the port")

    flops = sum(count for count, _ in by_port.values())
    gated = sum(count for _, count in by_port.values())
    share = 100.0 * gated / flops if flops else 0.0
    print(f"Clock gating of {args.netlist}")
    print(f"{'clock':<10} {'flops':>8} {'gated':>8} {'share':>8}")
    for port in sorted(by_port):
        count, behind = by_port[port]
        print(f"{port:<10} {count:>8} {behind:>8} {100.0 * behind / count:>7.1f}%")
    print(f"{'total':<10} {flops:>8} {gated:>8} {share:>7.1f}%")
    print(f"{latches} latches not counted")

    print(f"Ungated register groups, against {args.reasons}")
    unexplained = []
    for name in sorted(ungated):
        group = ungated[name]
        match = next((reason for reason in reasons if reason["regex"].match(name)), None)
        clocks = ",".join(sorted(group["ports"]))
        why = "; ".join(sorted(group["why"]))
        if match:
            match["groups"] += 1
            print(f"  {name:<48} {group['flops']:>6} {clocks:<8} {why}: {match['reason']}")
        else:
            unexplained.append(name)
            print(f"  {name:<48} {group['flops']:>6} {clocks:<8} {why}: UNEXPLAINED")

    failures = []
    if flops == 0:
        failures.append("no flop found")
    for fault in faults[:20]:
        failures.append(f"clock not traced: {fault}")
    if len(faults) > 20:
        failures.append(f"{len(faults) - 20} more flops whose clock was not traced")
    if unexplained:
        failures.append(f"{len(unexplained)} ungated groups have no reason: {', '.join(unexplained[:10])}")
    # A reason that matches nothing hides nothing, and the spares exist only in the layout.
    unused = [f"{reason['pattern']} (line {reason['line']})" for reason in reasons if reason["groups"] == 0]
    if unused:
        print(f"note: {len(unused)} reasons match no ungated group: {', '.join(unused[:5])}")
    if args.min_percent is not None and share < args.min_percent:
        failures.append(f"gated share {share:.1f}% is under {args.min_percent:g}%")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("CLOCK GATING FAIL")
        return 1
    print(f"CLOCK GATING PASS {gated} of {flops} flops gated ({share:.1f}%), "
          f"{len(ungated)} ungated groups explained")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, verilog_netlist.NetlistError, layout_files.LayoutError) as error:
        print(f"FAIL cannot check: {error}")
        print("CLOCK GATING FAIL")
        sys.exit(1)
