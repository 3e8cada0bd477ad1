#!/usr/bin/env python3
"""Timing-repair buffers of a routed build by the stage that added them, the net they split and their slack."""

import argparse
import collections
import os
import re
import sys

from layout_netlist import Netlist, number, placement, read_table

REPAIR = re.compile(r"^(rebuffer|load_slew|split|wire)\d")
PORT_BUFFER = re.compile(r"^(input|output)\d")
PASS_THROUGH = ("BUF", "INV", "HB")

# Macro band of the floorplan, um (y of the lower and upper macro edges)
BAND = (68.592, 153.132)


def stage_names(build, stage):
    names = set()
    inside = False
    with open(os.path.join(build, stage, "dlt.def")) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.startswith("    - "):
                names.add(line.split()[1].replace("\\", ""))
    return names


def root_of(name, netlist):
    """The net that the chain of repair buffers in front of a buffer started from."""
    while True:
        driver = netlist.input_driver(name)
        if not driver or not REPAIR.match(driver[0]):
            return netlist.pins[name].get("A"), driver
        name = driver[0]


def sinks(net, netlist, seen=None):
    """Pins past the repair buffers on a net, with the repair buffers passed."""
    seen = set() if seen is None else seen
    pins = []
    for load, pin in netlist.loads.get(net, []):
        if REPAIR.match(load) and load not in seen:
            seen.add(load)
            pins += sinks(netlist.output_net(load), netlist, seen)
        else:
            pins.append((load, pin))
    if net in netlist.outputs:
        pins.append((net, "port"))
    return pins


def span(driver, pins, places):
    points = [places[load] for load, _ in pins if load in places]
    if driver and driver[0] in places:
        points.append(places[driver[0]])
    if not points:
        return 0.0
    return max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)


def net_class(net, driver, pins, netlist, places):
    names = {pin for _, pin in pins}
    cells = [netlist.cells.get(load, "") for load, _ in pins]
    if net.startswith("scan_en") or "SE" in names and all(pin in ("SE", "port") for pin in names):
        return "scan_en tree"
    if net in netlist.inputs or (driver and PORT_BUFFER.match(driver[0])) or \
            any(pin == "port" or PORT_BUFFER.match(load) for load, pin in pins):
        return "port net"
    if "ENA" in names and sum(cell.startswith("ICG") for cell in cells) * 2 >= len(cells):
        return "clock gate enable tree"
    points = [places[load] for load, _ in pins if load in places]
    if driver and driver[0] in places:
        points.append(places[driver[0]])
    if points:
        low = min(y for _, y in points)
        high = max(y for _, y in points)
        if low < BAND[0] and high > BAND[1]:
            return "across the macro band"
        span = max(x for x, _ in points) - min(x for x, _ in points) + high - low
        if span > 100.0:
            return "long net, one side of the band"
    if len(pins) > 32:
        return "high fanout logic net (enables, selects)"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder with the stage DEFs and final/dlt.v")
    parser.add_argument("--census", required=True, help="folder of hold_census.tcl tables")
    parser.add_argument("--out", help="per-buffer table to write")
    args = parser.parse_args()

    netlist = Netlist(os.path.join(args.build, "final", "dlt.v"))
    places = placement(os.path.join(args.build, "final", "dlt.def"))
    floorplan = stage_names(args.build, "floorplan")
    placed = stage_names(args.build, "place")
    tree = stage_names(args.build, "cts")
    setup = {row["instance"]: row for row in read_table(os.path.join(args.census, "func_SS_setup.buffers.tsv"))}
    hold = {row["instance"]: row for row in read_table(os.path.join(args.census, "func_FF.buffers.tsv"))}

    buffers = [name for name in netlist.cells if REPAIR.match(name) or PORT_BUFFER.match(name)]
    rows = []
    for name in buffers:
        stage = ("floorplan" if name in floorplan else "place" if name in placed else
                 "cts" if name in tree else "later")
        if PORT_BUFFER.match(name):
            step = "port buffering (placement)"
        elif name.startswith("rebuffer") and stage == "place":
            step = "design repair in timing-driven placement"
        elif name.startswith("load_slew"):
            step = "slew repair after placement"
        elif stage == "cts":
            step = "setup repair, tree stage"
        else:
            step = f"other ({stage})"
        net, driver = root_of(name, netlist)
        pins = sinks(net, netlist)
        kind = "port net" if PORT_BUFFER.match(name) else net_class(net, driver, pins, netlist, places)
        slack = number(setup[name]["slack"]) if name in setup else float("inf")
        delay = number(setup[name]["delay"] or "0") if name in setup else 0.0
        hold_slack = number(hold[name]["slack"]) if name in hold else float("inf")
        hold_delay = number(hold[name]["delay"] or "0") if name in hold else 0.0
        rows.append(dict(name=name, cell=netlist.cells[name], step=step, kind=kind, fanout=len(pins),
                         span=span(driver, pins, places),
                         slack=slack, delay=delay, spare=slack - delay,
                         hold_ok=hold_slack - hold_delay >= 0.0))

    steps = sorted({row["step"] for row in rows})
    kinds = sorted({row["kind"] for row in rows})
    print("Timing-repair and port buffers in the final netlist, by step and net class")
    print(f"{'net class':<42}" + "".join(f"{index + 1:>7}" for index in range(len(steps))) + f"{'all':>7}")
    count = collections.Counter((row["step"], row["kind"]) for row in rows)
    for kind in kinds:
        values = [count[(step, kind)] for step in steps]
        print(f"{kind:<42}" + "".join(f"{value:>7}" for value in values) + f"{sum(values):>7}")
    print(f"{'all':<42}" + "".join(f"{sum(count[(s, k)] for k in kinds):>7}" for s in steps) + f"{len(rows):>7}")
    for index, step in enumerate(steps):
        print(f"  {index + 1} {step}")

    # Setup slack through each placement buffer at SS against its own delay
    print("\nPlacement-stage repair buffers whose func setup slack at SS exceeds their own delay")
    print("(hold at FF also kept: hold slack through the buffer >= its delay at FF;")
    print(" small: the net it splits has at most 8 pins within 60 um, so the driver can take it back)")
    print(f"{'net class':<42}{'count':>7}{'> delay':>9}{'> 2x':>7}{'small':>7}{'median fanout':>15}")
    chosen = [row for row in rows if row["step"] in ("design repair in timing-driven placement",
                                                    "slew repair after placement")]
    for kind in kinds + ["all"]:
        group = [row for row in chosen if kind in ("all", row["kind"])]
        if not group:
            continue
        once = sum(1 for row in group if row["spare"] > 0 and row["hold_ok"])
        twice = sum(1 for row in group if row["slack"] > 2 * row["delay"] and row["hold_ok"])
        small = sum(1 for row in group if row["spare"] > 0 and row["hold_ok"] and row["fanout"] <= 8
                    and row["span"] <= 60.0)
        fanouts = sorted(row["fanout"] for row in group)
        print(f"{kind:<42}{len(group):>7}{once:>9}{twice:>7}{small:>7}{fanouts[len(fanouts) // 2]:>15}")

    if args.out:
        with open(args.out, "w") as handle:
            handle.write("instance\tcell\tstep\tclass\tfanout\tspan\tsetup_slack\tdelay\thold_ok\n")
            for row in rows:
                handle.write(f"{row['name']}\t{row['cell']}\t{row['step']}\t{row['kind']}\t{row['fanout']}\t"
                             f"{row['span']:.0f}\t"
                             f"{row['slack']:.1f}\t{row['delay']:.1f}\t{int(row['hold_ok'])}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
