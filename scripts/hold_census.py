#!/usr/bin/env python3
"""Hold buffers of a routed build by the session that added them, the check that drove them and the end they serve."""

import argparse
import collections
import os
import re
import statistics
import sys

from layout_netlist import Netlist, number, read_table

# Sessions that add hold buffers, in build order: log, stage folder, mode and corner
SESSIONS = [
    ("4_1_cts", "cts", "tree stage, func (scan_en free), SS+FF"),
    ("4_2_shift_hold_slow", "cts", "tree stage, shift, SS"),
    ("4_2_shift_hold_fast", "cts", "tree stage, shift, FF"),
    ("5_1_grt", "grt", "global routes, func (scan_en free), SS+FF"),
    ("5_4_eco_func_fast", "final", "routed ECO, func, FF"),
    ("5_4_eco_shift_fast", "final", "routed ECO, shift, FF"),
    ("5_4_eco_func_slow", "final", "routed ECO, func, SS"),
    ("5_4_eco_shift_slow", "final", "routed ECO, shift, SS"),
]

CLASSES = [
    "SRAM input",
    "port register",
    "synchronizer",
    "shift core-cmp",
    "scan link, one branch",
    "scan link, across branches",
    "scan link, across regions",
    "clock gate enable",
    "D, one branch",
    "D, across branches",
    "D, across regions",
    "scan_en net (no check at sign-off)",
    "no path within the limit",
]

HOLD = re.compile(r"^(hold|eco_hold_pad)")


def inserted(log):
    counts = [int(value) for value in re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", open(log).read())]
    return sum(counts), counts


def hold_names(build, stage, nets):
    names = set()
    inside = False
    with open(os.path.join(build, stage, "dlt.def")) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.startswith("    - "):
                name = line.split()[1].replace("\\", "")
                if HOLD.match(name):
                    names.add(name)
    return names


def index(name):
    digits = re.findall(r"\d+", name)
    return (0 if name.startswith("hold") else 1, [int(value) for value in digits])


def sessions_of(build, logs):
    """Each hold buffer's session. Names count up within a stage, so a stage's
    new names are split among its sessions by the counts in their logs."""
    owner = {}
    known = set()
    for stage in ("cts", "grt", "final"):
        names = sorted(hold_names(build, stage, None) - known, key=index)
        known |= set(names)
        start = 0
        for log, session_stage, label in SESSIONS:
            if session_stage != stage:
                continue
            path = os.path.join(logs, log + ".log")
            count = inserted(path)[0] if os.path.isfile(path) else 0
            for name in names[start:start + count]:
                owner[name] = label
            start += count
        if start != len(names):
            raise SystemExit(f"hold_census: {stage} holds {len(names)} new hold buffers, its logs {start}")
    return owner


class Clocks:
    """Clock domain, regional gate and local gate of every register, by its clock pin."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def gates(self, net):
        if net in self.memo:
            return self.memo[net]
        found = driver = self.netlist.driver.get(net)
        result = ("", "")
        if found:
            name, pin = driver
            cell = self.netlist.cells[name]
            if cell.startswith("ICG"):
                regional, local = self.gates(self.netlist.pins[name].get("CLK"))
                match = re.match(r"u_clock_control\.u_gate_(\w+)\.u_icg", name)
                result = (match.group(1), local) if match else (regional, local or name)
            elif cell.startswith(("BUF", "INV", "HB")):
                result = self.gates(self.netlist.pins[name].get("A"))
        self.memo[net] = result
        return result

    def of(self, inst):
        pins = self.netlist.pins.get(inst, {})
        net = pins.get("CLK") or pins.get("clk") or pins.get("wclk") or pins.get("rclk")
        return self.gates(net) if net else ("", "")


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def classify(row, mode, netlist, clocks, domains):
    end, start = row["endpoint"], row["startpoint"]
    end_inst, start_inst = instance_of(end), instance_of(start)
    pin = end.rsplit("/", 1)[-1]
    if not end_inst or not start_inst:
        return "port register"
    if netlist.cells.get(end_inst, "").startswith("fake"):
        return "SRAM input"
    if re.search(r"\.stage_\d", end_inst):
        return "synchronizer"
    if netlist.cells.get(end_inst, "").startswith("ICG"):
        return "clock gate enable"
    start_domain = domains.get(start_inst, "")
    end_domain = domains.get(end_inst, "")
    if mode == "shift" and ("cmp" in (start_domain, end_domain)) and start_domain != end_domain:
        return "shift core-cmp"
    start_gates, end_gates = clocks.of(start_inst), clocks.of(end_inst)
    reach = ("one branch" if start_gates == end_gates else
             "across branches" if start_gates[0] == end_gates[0] else "across regions")
    return ("scan link, " if pin == "SI" else "D, ") + reach


def forward_class(name, netlist):
    """Class of a buffer that no listed path passes, by the first pin past the buffers and inverters."""
    seen = set()
    pending = [netlist.output_net(name)]
    while pending:
        net = pending.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        if net.startswith("scan_en"):
            return "scan_en net (no check at sign-off)"
        for load, pin in netlist.loads.get(net, []):
            cell = netlist.cells[load]
            if cell.startswith(("BUF", "INV", "HB")):
                pending.append(netlist.output_net(load))
            elif cell.startswith("ICG") and pin == "SE":
                return "scan_en net (no check at sign-off)"
    return "no path within the limit"


def removable(buffers, netlist, slack, delay, keep):
    """Buffers that can go while every path through each remaining one keeps
    `keep` ps of hold slack at every corner, smallest delay first, tree by tree."""
    parent = {}
    children = collections.defaultdict(list)
    for name in buffers:
        driver = netlist.input_driver(name)
        if driver and driver[0] in buffers:
            parent[name] = driver[0]
            children[driver[0]].append(name)
    removed = set()

    def below(node, corner):
        return max([(delay[corner][child] if child in removed else 0.0) + below(child, corner)
                    for child in children[node]] or [0.0])

    def above(node, corner):
        total = 0.0
        while node is not None:
            if node in removed:
                total += delay[corner][node]
            node = parent.get(node)
        return total

    def tree(node):
        nodes = [node]
        for child in children[node]:
            nodes += tree(child)
        return nodes

    first = next(iter(delay))
    for root in [name for name in buffers if name not in parent]:
        members = tree(root)
        for name in sorted(members, key=lambda member: delay[first][member]):
            removed.add(name)
            if any(slack[corner][member] - above(member, corner) - below(member, corner) < keep
                   for member in members for corner in slack):
                removed.discard(name)
    return removed


def percentile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))] if values else float("nan")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder with the stage DEFs and final/dlt.v")
    parser.add_argument("--logs", required=True, help="the flow's log folder")
    parser.add_argument("--census", required=True, help="folder of hold_census.tcl tables (func_FF, shift_FF, ...)")
    parser.add_argument("--keep", type=float, nargs="+", default=[0.0, 3.0], help="hold slack to keep, ps")
    parser.add_argument("--out", help="per-buffer table to write")
    parser.add_argument("--pre-repair", nargs="+", default=[], metavar="TABLE",
                        help="hold ends before the tree stage's repair (endpoint, startpoint, slack, ...)")
    parser.add_argument("--aim", type=float, default=10.0, help="the pre-repair tables' aim, ps")
    args = parser.parse_args()

    netlist = Netlist(os.path.join(args.build, "final", "dlt.v"))
    owner = sessions_of(args.build, args.logs)
    holds = set(owner)
    clocks = Clocks(netlist)

    # Timer tables per mode at FF, and SS hold where present
    tables = {}
    for mode in ("func", "shift"):
        prefix = os.path.join(args.census, f"{mode}_FF")
        tables[mode] = {
            "ends": read_table(prefix + ".ends.tsv"),
            "clocks": {row["pin"]: row for row in read_table(prefix + ".clocks.tsv")},
        }
    corners = [corner for corner in ("FF", "TT", "SS")
               if os.path.isfile(os.path.join(args.census, f"func_{corner}.buffers.tsv"))]
    through = {(mode, corner): {row["instance"]: row for row in
                                read_table(os.path.join(args.census, f"{mode}_{corner}.buffers.tsv"))}
               for mode in tables for corner in corners}
    domains = {instance_of(pin): row["clock"] for pin, row in tables["func"]["clocks"].items()}

    # Each buffer goes with the worst listed path through it, over both modes
    worst = {}
    ends_by_class = collections.defaultdict(dict)
    for mode, table in tables.items():
        for row in table["ends"]:
            row["mode"] = mode
            row["class"] = classify(row, mode, netlist, clocks, domains)
            launch = table["clocks"].get(instance_of(row["startpoint"]) + "/CLK")
            if launch:
                row["launch"] = number(launch["early"])
            else:
                row["launch"] = number(row["arrival"]) - number(row["data_delay"])
            slack = number(row["slack"])
            for name in filter(None, row["buffers"].split(",")):
                if name not in worst or slack < number(worst[name]["slack"]):
                    worst[name] = row
    buffer_class = {}
    for name in holds:
        buffer_class[name] = worst[name]["class"] if name in worst else forward_class(name, netlist)
        if name in worst:
            row = worst[name]
            ends_by_class[row["class"]][(row["mode"], row["endpoint"])] = row

    # Slack through each buffer and its own delay, per corner, worst of both modes
    slack = {corner: {} for corner in corners}
    delay = {corner: {} for corner in corners}
    for corner in corners:
        for name in holds:
            rows = [through[(mode, corner)][name] for mode in tables]
            slack[corner][name] = min(number(row["slack"]) for row in rows)
            value = max(number(row["delay"] or "0") for row in rows)
            delay[corner][name] = 0.0 if value == float("inf") else value
    gone = {keep: removable(holds, netlist, slack, delay, keep) for keep in args.keep}

    # Table: session by class
    labels = [label for _, _, label in SESSIONS]
    counts = collections.Counter((owner[name], buffer_class[name]) for name in holds)
    print("Hold buffers by session and end class (final layout, sign-off parasitics, FF)")
    print(f"{'class':<36}" + "".join(f"{index + 1:>7}" for index in range(len(labels))) + f"{'all':>7}")
    for label in CLASSES:
        row = [counts[(session, label)] for session in labels]
        if sum(row):
            print(f"{label:<36}" + "".join(f"{value:>7}" for value in row) + f"{sum(row):>7}")
    print(f"{'all':<36}" + "".join(f"{sum(counts[(s, c)] for c in CLASSES):>7}" for s in labels) + f"{len(holds):>7}")
    for position, label in enumerate(labels):
        print(f"  {position + 1} {label}")

    # Table: clock terms per class, over the ends that own buffers
    print("\nEnds that own hold buffers: clock terms at FF (ps, medians)")
    print("  launch early, capture late, reconvergence credit, skew = capture - launch - credit,")
    print("  library hold, need = skew + hold + 8 ps uncertainty, the data delay the end needs past the launch edge")
    print(f"{'class':<36}{'ends':>6}{'bufs':>6}{'launch':>8}{'capture':>8}{'credit':>7}{'skew':>7}"
          f"{'hold':>7}{'need':>7}{'slack':>7}")
    for label in CLASSES:
        rows = list(ends_by_class[label].values())
        if not rows:
            continue
        launch = [row["launch"] for row in rows]
        capture = [number(row["capture_latency"]) for row in rows]
        credit = [-number(row["crpr"]) for row in rows]
        skew = [c - l - r for c, l, r in zip(capture, launch, credit)]
        needs = [number(row["required"]) - row["launch"] for row in rows]
        print(f"{label:<36}{len(rows):>6}{sum(buffer_class[n] == label for n in holds):>6}"
              f"{statistics.median(launch):>8.1f}{statistics.median(capture):>8.1f}{statistics.median(credit):>7.1f}"
              f"{statistics.median(skew):>7.1f}{statistics.median(number(r['hold']) for r in rows):>7.1f}"
              f"{statistics.median(needs):>7.1f}{statistics.median(number(r['slack']) for r in rows):>7.1f}")

    # Worst paths per class
    print("\nWorst two ends per class (mode, slack, end, start, skew, hold, buffers on the path)")
    for label in CLASSES:
        rows = sorted(ends_by_class[label].values(), key=lambda row: number(row["slack"]))[:2]
        for row in rows:
            skew = number(row["capture_latency"]) - row["launch"] + number(row["crpr"])
            count = len(list(filter(None, row["buffers"].split(","))))
            print(f"  {label:<32} {row['mode']:<5} {number(row['slack']):6.1f}  {row['endpoint']}  <- "
                  f"{row['startpoint']}  skew {skew:.1f}  hold {number(row['hold']):.1f}  buffers {count}")

    # Table: removable at each kept slack, by session and class
    for keep, names in gone.items():
        print(f"\nHold buffers that can go with every path through the rest at >= {keep:g} ps at "
              f"{', '.join(corners)} ({len(names)} of {len(holds)}, "
              f"{sum(delay['FF'][n] for n in names) / 1000:.1f} ns of delay at FF)")
        by_session = collections.Counter(owner[name] for name in names)
        for label in labels:
            total = sum(1 for name in holds if owner[name] == label)
            if total:
                print(f"  {label:<44}{by_session[label]:>6} of {total:>6}")
        by_class = collections.Counter(buffer_class[name] for name in names)
        for label in CLASSES:
            total = sum(1 for name in holds if buffer_class[name] == label)
            if total:
                print(f"  {label:<44}{by_class[label]:>6} of {total:>6}")

    # Ends under the aim before the tree stage's repair, func with scan_en free
    for table in args.pre_repair:
        ends = collections.Counter()
        missed = collections.Counter()
        deficit = collections.Counter()
        for row in read_table(table):
            value = number(row["slack"])
            if value >= args.aim:
                continue
            if row["endpoint"].endswith("/SE"):
                label = "scan_en to SE pins (no check at sign-off)"
            else:
                label = classify(row, "func", netlist, clocks, domains)
            ends[label] += 1
            missed[label] += value < 0
            deficit[label] += args.aim - value
        print(f"\nEnds under {args.aim:g} ps at FF before the tree stage's repair: {os.path.basename(table)}")
        print(f"{'class':<40}{'ends':>7}{'missed':>8}{'ps to the aim':>15}")
        for label, value in ends.most_common():
            print(f"{label:<40}{value:>7}{missed[label]:>8}{deficit[label]:>15.0f}")
        print(f"{'all':<40}{sum(ends.values()):>7}{sum(missed.values()):>8}{sum(deficit.values()):>15.0f}")

    if args.out:
        with open(args.out, "w") as handle:
            handle.write("instance\tcell\tsession\tclass\tslack\tdelay\t" +
                         "\t".join(f"removable_{keep:g}" for keep in gone) + "\n")
            for name in sorted(holds, key=index):
                handle.write(f"{name}\t{netlist.cells[name]}\t{owner[name]}\t{buffer_class[name]}\t"
                             f"{slack['FF'][name]:.2f}\t{delay['FF'][name]:.2f}\t" +
                             "\t".join("1" if name in names else "0" for names in gone.values()) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
