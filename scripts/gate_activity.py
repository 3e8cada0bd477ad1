#!/usr/bin/env python3
"""Local clock gates of a routed netlist: registers behind each, and how often each opens on the workload."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')

# Clock pin power of a flop and of a gate, W per switching edge pair at 0.7 V
# and 1.066 GHz, from their Liberty pin capacitances (0.49 and 2.13 fF)
FLOP_PIN_W = 0.49e-15 * 0.49 * 1.066e9
GATE_PIN_W = 2.13e-15 * 0.49 * 1.066e9


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--activity", required=True, help="sign-off's activity file (activity.tcl)")
    parser.add_argument("--power", required=True, help="sign-off's per-instance power table (instances.tsv)")
    parser.add_argument("--clock", default="clk_core", help="port whose toggle rate is a full clock")
    args = parser.parse_args()

    text = open(args.netlist).read()
    gates = {}
    flops = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        name = name.lstrip("\\")
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(body))
        if master.startswith("ICG") and not name.startswith("u_clock_control."):
            gates[name] = pins
        elif master.startswith(("SDF", "DFF")) and "CLK" in pins:
            flops[pins["CLK"]].append(name)
    if not gates:
        sys.exit("gate_activity.py: no local clock gate in %s" % args.netlist)

    activity = {}
    for line in open(args.activity):
        match = ACTIVITY.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if args.clock not in activity:
        sys.exit("gate_activity.py: no activity for %s" % args.clock)
    clock = activity[args.clock]

    power = {}
    header = None
    for line in open(args.power):
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            continue
        row = dict(zip(header, fields))
        power[row["instance"]] = float(row["total_w"])
    flop_w = [power[name] for names in flops.values() for name in names if name in power]
    if not flop_w:
        sys.exit("gate_activity.py: no register in the power table")
    flop_internal = sum(flop_w) / len(flop_w)

    never = rare = single = 0
    losing = 0
    saving = 0.0
    sizes = collections.Counter()
    for name, pins in gates.items():
        key = name + ".GCLK"
        if key not in activity or name not in power:
            sys.exit("gate_activity.py: no activity or power for %s" % name)
        duty = activity[key] / clock
        count = len(flops.get(pins["GCLK"], []))
        sizes[count] += 1
        never += duty == 0.0
        rare += duty < 0.05
        single += count == 1
        with_gate = power[name] + GATE_PIN_W + count * (flop_internal + FLOP_PIN_W) * duty
        without = count * (flop_internal + FLOP_PIN_W)
        if with_gate > without:
            losing += 1
            saving += with_gate - without

    print("local gates %d, registers behind them %d" % (len(gates), sum(k * v for k, v in sizes.items())))
    print("registers per gate: %s" % ", ".join("%d: %d" % item for item in sorted(sizes.items())))
    print("never open %d, open in under one cycle in twenty %d, driving one register %d" % (never, rare, single))
    print("gates that cost more than they save %d, %.3f mW" % (losing, saving * 1e3))


if __name__ == "__main__":
    main()
