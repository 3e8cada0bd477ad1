#!/usr/bin/env python3
"""Standard cells of a build at each stage, and what each stage added and removed, by instance name."""

import argparse
import collections
import os
import re
import sys

STAGES = ["floorplan", "place", "cts", "grt", "route", "final"]

# Instance name prefixes that the flow's steps give their cells
KINDS = [
    ("hold", "hold buffer"),
    ("rebuffer", "timing repair buffer"),
    ("remap", "logic rebuilt by timing repair"),
    ("scan_", "scan chain and scan_en buffer"),
    ("input", "input port buffer"),
    ("output", "output port buffer"),
    ("load", "load splitting buffer"),
    ("clkbuf", "clock tree buffer"),
    ("clockgate$", "clock gate"),
    ("clock_", "clock trunk and root cell"),
]


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.startswith("    - "):
                fields = line.split()
                cells[fields[1].replace("\\", "")] = fields[2]
    if not cells:
        raise SystemExit(f"cell_growth: no components in {path}")
    return cells


def standard(cells):
    return {name: master for name, master in cells.items()
            if not master.startswith(("DECAP", "FILLER", "TAPCELL", "fake"))}


def kind(name, master):
    if master.startswith("TIE"):
        return "tie cell"
    for prefix, label in KINDS:
        if name.startswith(prefix):
            return label
    return "synthesized cell"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder with the stages' DEF files")
    args = parser.parse_args()

    previous = None
    print(f"{'stage':<10} {'cells':>7} {'added':>7} {'removed':>8}  added by kind")
    for stage in STAGES:
        path = os.path.join(args.build, stage, "dlt.def")
        if not os.path.isfile(path):
            raise SystemExit(f"cell_growth: missing {path}")
        cells = standard(components(path))
        if previous is None:
            print(f"{stage:<10} {len(cells):>7}")
        else:
            added = [name for name in cells if name not in previous]
            removed = [name for name in previous if name not in cells]
            kinds = collections.Counter(kind(name, cells[name]) for name in added)
            gone = collections.Counter(kind(name, previous[name]) for name in removed)
            text = ", ".join(f"{label} {count}" for label, count in kinds.most_common())
            if removed:
                text += "; removed: " + ", ".join(f"{label} {count}" for label, count in gone.most_common())
            print(f"{stage:<10} {len(cells):>7} {len(added):>7} {len(removed):>8}  {text}")
        previous = cells
    print("final by kind: " + ", ".join(
        f"{label} {count}" for label, count in collections.Counter(
            kind(name, master) for name, master in previous.items()).most_common()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
