#!/usr/bin/env python3
"""Writes the file list and chain lengths for the scan shift simulation."""

import argparse
import csv
import glob
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHAINS = 16

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def read_lengths(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    lengths = {}
    for row in rows:
        lengths[int(row["chain"])] = int(row["length"])
    if sorted(lengths) != list(range(CHAINS)):
        raise SystemExit("%s: chains %s, expected 0 to %d" % (path, sorted(lengths), CHAINS - 1))
    return [lengths[chain] for chain in range(CHAINS)]


def cell_wrappers(model_files, threshold):
    """Each RVT cell again under the name of another threshold voltage.

    The kit ships simulation models for RVT only, and the other flavours have
    the same function.
    """
    lines = ["`timescale 1ns/10ps", ""]
    for path in model_files:
        for match in MODULE.finditer(open(path).read()):
            name, ports, body = match.group(1), match.group(3), match.group(4)
            if not ports:
                lines += ["module %s_ASAP7_75t_%s;" % (name, threshold), "endmodule", ""]
                continue
            ports = [port.strip() for port in ports.split(",")]
            lines.append("module %s_ASAP7_75t_%s (%s);" % (name, threshold, ", ".join(ports)))
            for direction, names in DECLARATION.findall(body):
                lines.append("  %s %s;" % (direction, ", ".join(item.strip() for item in names.split(","))))
            connections = ", ".join(".%s(%s)" % (port, port) for port in ports)
            lines.append("  %s_ASAP7_75t_R rvt (%s);" % (name, connections))
            lines += ["endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain table that the stitch writes")
    parser.add_argument("--cell-models", required=True, help="the kit's stdcell Verilog folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--testbench", default=os.path.join(HERE, "dlt_scan_tb.sv"))
    parser.add_argument("macro_models", nargs="+")
    args = parser.parse_args()

    for path in [args.netlist, args.chains, args.testbench] + args.macro_models:
        if not os.path.isfile(path):
            raise SystemExit("missing %s" % path)
    os.makedirs(args.out, exist_ok=True)

    lengths = read_lengths(args.chains)
    with open(os.path.join(args.out, "chain_lengths.hex"), "w") as handle:
        handle.write("".join("%x\n" % length for length in lengths))

    models = sorted(glob.glob(os.path.join(args.cell_models, "asap7sc7p5t_*_RVT_TT_*.v")))
    models.append(os.path.join(args.cell_models, "empty.v"))
    if len(models) < 6:
        raise SystemExit("no cell models in %s" % args.cell_models)
    files = list(models)
    for threshold in ("L", "SL"):
        path = os.path.join(args.out, "cells_%s.v" % threshold)
        with open(path, "w") as handle:
            handle.write(cell_wrappers(models, threshold))
        files.append(path)
    files += args.macro_models + [args.netlist, args.testbench]
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("".join(os.path.abspath(path) + "\n" for path in files))

    print("scan simulation: %d chains of %d to %d flops" % (len(lengths), min(lengths), max(lengths)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
