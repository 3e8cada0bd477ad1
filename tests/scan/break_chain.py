#!/usr/bin/env python3
"""Copies a stitched netlist with one scan flop taken out of its chain."""

import argparse
import re
import sys

NAME = r"(?:\\\S+ |[A-Za-z_][\w$]*)"
FLOP = re.compile(r"^\s*SDF\w+\s+(%s)\s*\((.*?)\);" % NAME, re.S | re.M)


def pin(body, name):
    return re.search(r"\.%s\(\s*(%s)\s*\)" % (name, NAME), body)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = {}
    for match in FLOP.finditer(text):
        scan_input = pin(match.group(2), "SI")
        output = pin(match.group(2), "QN")
        if scan_input and output:
            flops[match.group(1).strip()] = {
                "match": match,
                "si": scan_input.group(1).strip(),
                "qn": output.group(1).strip(),
            }
    driver = {flop["qn"]: name for name, flop in flops.items()}
    following = {}
    for name, flop in flops.items():
        if flop["si"] in driver:
            following[driver[flop["si"]]] = name

    # The first flop by name with flops directly before and after it. The one
    # after takes the scan input of the one before, so the chain is one flop
    # shorter and every other net stays as it was.
    for name in sorted(flops):
        flop = flops[name]
        if flop["si"] in driver and driver[flop["si"]] != name and name in following:
            after = flops[following[name]]
            break
    else:
        sys.exit("no scan flop with flops on both sides in %s" % args.netlist)

    match = after["match"]
    body = match.group(2)
    scan_input = pin(body, "SI")
    start = match.start(2) + scan_input.start(1)
    end = match.start(2) + scan_input.end(1)
    replacement = flop["si"] + (" " if flop["si"].startswith("\\") else "")
    with open(args.output, "w") as handle:
        handle.write(text[:start] + replacement + text[end:])
    print("%s taken out of its chain: %s now takes %s" % (name, following[name], flop["si"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
