#!/usr/bin/env python3
"""Sign-off power on the workload and cell area of a build, by group of cells."""

import argparse
import collections
import glob
import os
import re
import sys
import tomllib

from layout_netlist import cell_areas, read_table

GROUPS = [
    ("macros", lambda name, cell: cell.startswith("fake")),
    ("clock tree and clock gates", lambda name, cell: cell.startswith("ICG") or re.match(r"^(clkbuf|clock_)", name)),
    ("registers", lambda name, cell: re.match(r"^(SDF|DFF|DHL|DLL|ASYNC)", cell)),
    ("hold buffers", lambda name, cell: re.match(r"^(hold|eco_hold_pad)\d", name)),
    ("timing-repair buffers", lambda name, cell: re.match(r"^(rebuffer|load_slew|split|wire)\d", name)),
    ("port buffers", lambda name, cell: re.match(r"^(input|output)\d", name)),
    ("scan chain and scan_en buffers", lambda name, cell: name.startswith("scan_")),
    ("physical cells", lambda name, cell: re.match(r"^(DECAP|FILLER|TAPCELL)", cell)),
    ("combinational logic", lambda name, cell: True),
]


def group_of(name, cell):
    for label, test in GROUPS:
        if test(name, cell):
            return label


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="sign-off's per-instance power table (instances.tsv)")
    parser.add_argument("--limits", help="sign-off limits file with [power.macro_mw]")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files for cell areas")
    parser.add_argument("--split", nargs=2, action="append", default=[], metavar=("TABLE", "COLUMN"),
                        help="per-instance table (hold_census.py or repair_buffers.py --out) and its column, or columns joined by +")
    args = parser.parse_args()

    areas = cell_areas([path for pattern in args.lef for path in glob.glob(pattern)])
    rows = read_table(args.power)
    stated = {}
    if args.limits:
        with open(args.limits, "rb") as handle:
            stated = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    power = collections.Counter()
    area = collections.Counter()
    count = collections.Counter()
    by_instance = {}
    for row in rows:
        label = group_of(row["instance"], row["cell"])
        watts = float(row["total_w"])
        by_instance[row["instance"]] = (watts, areas.get(row["cell"], 0.0))
        power[label] += watts * 1000
        area[label] += areas.get(row["cell"], 0.0)
        count[label] += 1
        if row["cell"] in stated:
            power["macros, stated in the limits"] += stated[row["cell"]]

    total = sum(power.values())
    print(f"{'group':<40}{'cells':>8}{'area um2':>11}{'power mW':>10}{'share':>8}")
    for label in [label for label, _ in GROUPS] + ["macros, stated in the limits"]:
        if label == "physical cells" or not (count[label] or power[label]):
            continue
        print(f"{label:<40}{count[label]:>8}{area[label]:>11.1f}{power[label]:>10.2f}{power[label] / total:>8.1%}")
    print(f"{'all':<40}{sum(count.values()) - count['physical cells']:>8}"
          f"{sum(area.values()) - area['physical cells']:>11.1f}{total:>10.2f}")
    standard = total - power["macros"] - power["macros, stated in the limits"]
    print(f"standard cells alone: {standard:.2f} mW")

    for table, column in args.split:
        print(f"\nSplit by {column} of {os.path.basename(table)}")
        split_power = collections.Counter()
        split_area = collections.Counter()
        split_count = collections.Counter()
        for row in read_table(table):
            watts, cell_area = by_instance.get(row["instance"], (0.0, 0.0))
            key = " / ".join(row[part] for part in column.split("+"))
            split_power[key] += watts * 1000
            split_area[key] += cell_area
            split_count[key] += 1
        for key, value in split_power.most_common():
            print(f"  {key:<46}{split_count[key]:>7}{split_area[key]:>9.1f}{value:>9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
